{
  "top": "lgt_part",
  "files": [
    "rtl/lgt_pkg.sv",
    "rtl/lgt_clock_gate.sv",
    "rtl/lgt_table_ram.sv",
    "rtl/lgt_builder_lane.sv",
    "rtl/lgt_lookup_engine.sv",
    "rtl/lgt_part_tree.sv",
    "rtl/lgt_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": null,
  "bench": {
    "top": "lgt_tile_tb",
    "files": [
      "rtl/lgt_sync.sv",
      "rtl/lgt_reset_sync.sv",
      "rtl/lgt_code_input.sv",
      "rtl/lgt_act_input.sv",
      "rtl/lgt_reduce.sv",
      "rtl/lgt_out_queue.sv",
      "rtl/lgt_sequencer.sv",
      "rtl/lgt_snapshot_cdc.sv",
      "rtl/lgt_regfile.sv",
      "rtl/lgt_tile.sv",
      "tb/lgt_tb_pkg.sv",
      "tb/lgt_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part_w0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=stalls +seed=2",
      "+test=short_sets",
      "+test=back_to_back",
      "+test=illegal",
      "+test=enable",
      "+test=resets",
      "+test=reset_sweep",
      "+test=ahb",
      "+test=scan_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lgt_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/grade_1g6_lp.sdc",
      "constraints/lgt_part.sdc"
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
