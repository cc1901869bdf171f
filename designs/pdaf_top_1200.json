{
  "top": "pdaf_top",
  "files": [
    "rtl/pdaf_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/commit_core_side.sv",
    "rtl/commit_ring_side.sv",
    "rtl/ring_node.sv",
    "rtl/status_core_side.sv",
    "rtl/status_ring_side.sv",
    "rtl/tile_control.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_confidence_divider.sv",
    "rtl/tile_delay_lines.sv",
    "rtl/tile_difference_unit.sv",
    "rtl/tile_min_select.sv",
    "rtl/tile_min_tree.sv",
    "rtl/tile_offset_divider.sv",
    "rtl/tile_texture_unit.sv",
    "rtl/tile_datapath.sv",
    "rtl/pdaf_tile.sv",
    "rtl/top_filter_update.sv",
    "rtl/top_back_pass.sv",
    "rtl/top_group_queue.sv",
    "rtl/top_normalizer.sv",
    "rtl/top_output_stage.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/top_edge_class.sv",
    "rtl/top_vertical_pass.sv",
    "rtl/top_back_end.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/top_bank_array.sv",
    "rtl/top_collector.sv",
    "rtl/reset_tree.sv",
    "rtl/top_control.sv",
    "rtl/top_feeder.sv",
    "rtl/top_forward_pass.sv",
    "rtl/top_input_stage.sv",
    "rtl/pdaf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "clk_ring",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdaf_top_tb",
    "files": [
      "tb/pdaf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls+latency +seed=2",
      "+test=malformed +seed=3",
      "+test=vertical+weights +seed=6",
      "+test=commit+write_behind_commit+commit_with_open_write+write_at_commit_return +seed=6",
      "+test=ring+write_during_slow_apply +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=resets +seed=10",
      "+test=queue+queue_limit +seed=11",
      "+test=reset_traffic +seed=13",
      "+test=long_frame +seed=14"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdaf_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "pdaf_tile",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/pdaf_top/setup.tcl",
    "sdc": [
      "constraints/pdaf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_beats_per_kcycle",
    "claimed": null
  }
}
