{
  "top": "pdaf_top",
  "files": [
    "build/eco/src/rtl/pdaf_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/commit_core_side.sv",
    "build/eco/src/rtl/commit_ring_side.sv",
    "build/eco/src/rtl/ring_node.sv",
    "build/eco/src/rtl/status_core_side.sv",
    "build/eco/src/rtl/status_ring_side.sv",
    "build/eco/src/rtl/tile_control.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/tile_confidence_divider.sv",
    "build/eco/src/rtl/tile_delay_lines.sv",
    "build/eco/src/rtl/tile_difference_unit.sv",
    "build/eco/src/rtl/tile_min_select.sv",
    "build/eco/src/rtl/tile_min_tree.sv",
    "build/eco/src/rtl/tile_offset_divider.sv",
    "build/eco/src/rtl/tile_texture_unit.sv",
    "build/eco/src/rtl/tile_datapath.sv",
    "build/eco/src/rtl/pdaf_tile.sv",
    "build/eco/src/rtl/top_filter_update.sv",
    "build/eco/src/rtl/top_back_pass.sv",
    "build/eco/src/rtl/top_group_queue.sv",
    "build/eco/src/rtl/top_normalizer.sv",
    "build/eco/src/rtl/top_output_stage.sv",
    "build/eco/src/rtl/sram_clock_gate.sv",
    "build/eco/src/rtl/sram_1r1w_128x64.sv",
    "build/eco/src/rtl/top_edge_class.sv",
    "build/eco/src/rtl/top_vertical_pass.sv",
    "build/eco/src/rtl/top_back_end.sv",
    "build/eco/src/rtl/sram_sp_256x64.sv",
    "build/eco/src/rtl/top_bank_array.sv",
    "build/eco/src/rtl/top_collector.sv",
    "build/eco/src/rtl/reset_tree.sv",
    "build/eco/src/rtl/top_control.sv",
    "build/eco/src/rtl/top_feeder.sv",
    "build/eco/src/rtl/top_forward_pass.sv",
    "build/eco/src/rtl/top_input_stage.sv",
    "build/eco/src/rtl/pdaf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.88889,
      "target_ns": 0.88889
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
      "build/eco/src/tb/pdaf_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls+latency +seed=2",
      "+test=malformed +seed=3",
      "+test=vertical+weights +seed=6",
      "+test=commit +seed=6",
      "+test=ring +seed=7",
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
