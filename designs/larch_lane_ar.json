{
  "top": "larch_lane",
  "files": [
    "build/ar/src/rtl/common/larch_config_pkg.sv",
    "build/ar/src/rtl/common/larch_clock_gate.sv",
    "build/ar/src/rtl/common/larch_reset_sync.sv",
    "build/ar/src/rtl/common/larch_sync.sv",
    "build/ar/src/rtl/common/larch_sram_2p_256x32.sv",
    "build/ar/src/rtl/common/larch_sram_bank.sv",
    "build/ar/src/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "lane_clk",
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "larch_lane_tb",
    "files": [
      "build/ar/src/tests/bench/larch_tb_model.sv",
      "build/ar/src/tests/bench/larch_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/ar/src/tests/cases"
    ],
    "plusargs": [
      "+test=protocol +seed=1",
      "+test=protocol +seed=2",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/ar/src/model/larch_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/larch_lane.func.sdc"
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
