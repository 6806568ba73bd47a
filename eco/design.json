{
  "top": "blff",
  "files": [
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_bits.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/core_reset_sync.sv",
    "build/eco/src/rtl/tap_mem.sv",
    "build/eco/src/rtl/turn_mem.sv",
    "build/eco/src/rtl/lane_rx.sv",
    "build/eco/src/rtl/lane_deskew.sv",
    "build/eco/src/rtl/slice_sum.sv",
    "build/eco/src/rtl/fir_group.sv",
    "build/eco/src/rtl/fir_sum.sv",
    "build/eco/src/rtl/tap_interp.sv",
    "build/eco/src/rtl/turn_corr.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reg_core.sv",
    "build/eco/src/rtl/mon_pipe.sv",
    "build/eco/src/rtl/blff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "rx_clk0",
      "period_ns": 15.036,
      "target_ns": 15.036
    },
    {
      "port": "rx_clk1",
      "period_ns": 15.036,
      "target_ns": 15.036
    },
    {
      "port": "rx_clk2",
      "period_ns": 15.036,
      "target_ns": 15.036
    },
    {
      "port": "rx_clk3",
      "period_ns": 15.036,
      "target_ns": 15.036
    },
    {
      "port": "cfg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "test_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blff_tb",
    "files": [
      "build/eco/src/tb/blff_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases/",
      "+test=restarts +cases=build/eco/src/tests/cases/",
      "+test=swap +cases=build/eco/src/tests/cases/",
      "+test=resets +cases=build/eco/src/tests/cases/",
      "+test=registers +cases=build/eco/src/tests/cases/",
      "+test=turns +cases=build/eco/src/tests/cases/",
      "+test=advance +cases=build/eco/src/tests/cases/",
      "+test=monitor +cases=build/eco/src/tests/cases/",
      "+test=saturation +cases=build/eco/src/tests/cases/",
      "+test=ramp127 +cases=build/eco/src/tests/cases/",
      "+test=flags +cases=build/eco/src/tests/cases/",
      "+test=testmode +cases=build/eco/src/tests/cases/"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/blff_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/blff_func.sdc"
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
