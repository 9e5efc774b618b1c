{
  "top": "dieppe",
  "files": [
    "rtl/dieppe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_macro.sv",
    "rtl/mbist.sv",
    "rtl/reg_port.sv",
    "rtl/window_load.sv",
    "rtl/seed_load.sv",
    "rtl/luma_out.sv",
    "rtl/ready_select.sv",
    "rtl/vector_out.sv",
    "rtl/bilinear_tap.sv",
    "rtl/absolute_difference.sv",
    "rtl/sad_tree.sv",
    "rtl/select_register.sv",
    "rtl/window_fetch.sv",
    "rtl/match_array.sv",
    "rtl/select.sv",
    "rtl/seeder.sv",
    "rtl/interpolator.sv",
    "rtl/refiner.sv",
    "rtl/dieppe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dieppe_tb",
    "files": [
      "tb/dieppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=fractions",
      "+test=modes",
      "+test=late_window",
      "+test=bist",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_offsets",
      "+test=reset_both",
      "+test=registers",
      "+test=channels"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dieppe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/dieppe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
