{
  "top": "pdaf_tile",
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
    "rtl/pdaf_tile.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pdaf_tile_tb",
    "files": [
      "tb/pdaf_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=shifted +seed=2",
      "+test=edges +seed=3",
      "+test=rows +seed=4",
      "+test=config +seed=5",
      "+test=latency +seed=6",
      "+test=ring +seed=7",
      "+test=core_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=resets +seed=10",
      "+test=commit_after_reset +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdaf_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [],
  "flow": {
    "config": "flow/pdaf_tile/setup.tcl",
    "sdc": [
      "constraints/pdaf_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  }
}
