{
  "top": "lgt_tile",
  "files": [
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_pkg.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_sync.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_clock_gate.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_table_ram.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_builder_lane.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_lookup_engine.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_part_tree.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_part.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_reset_sync.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_code_input.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_act_input.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_reduce.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_out_queue.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_sequencer.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_snapshot_cdc.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_regfile.sv",
    "build/grade-1g6_lp/eco/ro_write/src/rtl/lgt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "hclk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lgt_tile_tb",
    "files": [
      "build/grade-1g6_lp/eco/ro_write/src/tb/lgt_tb_pkg.sv",
      "build/grade-1g6_lp/eco/ro_write/src/tb/lgt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=short_sets",
      "+test=back_to_back",
      "+test=illegal",
      "+test=enable",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ahb",
      "+test=scan_enable",
      "+test=saturated",
      "+test=ro_write"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/grade-1g6_lp/eco/ro_write/src/model/lgt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "lgt_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_1g6_lp.sdc",
      "constraints/lgt_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
