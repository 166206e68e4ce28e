{
  "top": "sre_top",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/common/*.sv",
    "rtl/port/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_tb",
    "files": [
      "tb/bench_pins.sv",
      "tb/sre_frame_pkg.sv",
      "tb/sre_model_pkg.sv",
      "tb/sre_env_pkg.sv",
      "tb/sre_test_pkg.sv",
      "tb/mac_driver.sv",
      "tb/axi_slave.sv",
      "tb/resend_sink.sv",
      "tb/ring_controller.sv",
      "tb/sre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 32,
    "plusargs": [
      "+test=workload",
      "+test=loss",
      "+test=duplicates",
      "+test=sources",
      "+test=boundaries",
      "+test=errors",
      "+test=exhaustion",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=release_race",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/sre_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "sre_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sre_top/settings.tcl",
    "sdc": ["constraints/sre_top.sdc"]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
