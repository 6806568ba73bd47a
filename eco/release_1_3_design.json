{
  "top": "blff",
  "files": [
    "build/release_1_3_src/rtl/clock_mux.sv",
    "build/release_1_3_src/rtl/clock_gate.sv",
    "build/release_1_3_src/rtl/sync_bits.sv",
    "build/release_1_3_src/rtl/reset_sync.sv",
    "build/release_1_3_src/rtl/tap_mem.sv",
    "build/release_1_3_src/rtl/turn_mem.sv",
    "build/release_1_3_src/rtl/lane_rx.sv",
    "build/release_1_3_src/rtl/lane_deskew.sv",
    "build/release_1_3_src/rtl/slice_sum.sv",
    "build/release_1_3_src/rtl/fir_group.sv",
    "build/release_1_3_src/rtl/fir_sum.sv",
    "build/release_1_3_src/rtl/tap_interp.sv",
    "build/release_1_3_src/rtl/turn_corr.sv",
    "build/release_1_3_src/rtl/reg_port.sv",
    "build/release_1_3_src/rtl/reg_core.sv",
    "build/release_1_3_src/rtl/mon_pipe.sv",
    "build/release_1_3_src/rtl/blff.sv"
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
      "build/release_1_3_src/tb/blff_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1_3_src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=../../build/release_1_3_src/tests/cases/workload",
      "+test=../../build/release_1_3_src/tests/cases/restarts",
      "+test=../../build/release_1_3_src/tests/cases/swap",
      "+test=../../build/release_1_3_src/tests/cases/resets",
      "+test=../../build/release_1_3_src/tests/cases/registers",
      "+test=../../build/release_1_3_src/tests/cases/turns",
      "+test=../../build/release_1_3_src/tests/cases/advance",
      "+test=../../build/release_1_3_src/tests/cases/monitor",
      "+test=../../build/release_1_3_src/tests/cases/saturation",
      "+test=../../build/release_1_3_src/tests/cases/ramp127",
      "+test=../../build/release_1_3_src/tests/cases/flags",
      "+test=../../build/release_1_3_src/tests/cases/testmode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/release_1_3_src/model/blff_model.py",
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
