{
  "top": "larch_bf",
  "files": [
    "build/ar/src/rtl/common/larch_config_pkg.sv",
    "build/ar/src/rtl/common/larch_clock_gate.sv",
    "build/ar/src/rtl/common/larch_reset_sync.sv",
    "build/ar/src/rtl/common/larch_sram_2p_256x32.sv",
    "build/ar/src/rtl/common/larch_sram_bank.sv",
    "build/ar/src/rtl/common/larch_sram_block.sv",
    "build/ar/src/rtl/common/larch_sram_history.sv",
    "build/ar/src/rtl/common/larch_sync.sv",
    "build/ar/src/rtl/lane/*.sv",
    "build/ar/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "lane_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane_clk2",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lane_clk3",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "larch_bf_tb",
    "files": [
      "build/ar/src/tests/bench/larch_tb_model.sv",
      "build/ar/src/tests/bench/larch_bf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=deskew +seed=1",
      "+test=deskew +seed=2",
      "+test=marker_off",
      "+test=rehunt",
      "+test=lane_reset",
      "+test=reset_sweep",
      "+test=weights",
      "+test=backpressure",
      "+test=extremes",
      "+test=agc_step",
      "+test=registers"
    ],
    "data": [
      "build/ar/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/ar/src/model/larch_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "larch_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/larch_bf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_instant_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
