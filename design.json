{
  "top": "blff",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/core_reset_sync.sv",
    "rtl/tap_mem.sv",
    "rtl/turn_mem.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_deskew.sv",
    "rtl/slice_sum.sv",
    "rtl/fir_group.sv",
    "rtl/fir_sum.sv",
    "rtl/tap_interp.sv",
    "rtl/turn_corr.sv",
    "rtl/reg_port.sv",
    "rtl/reg_core.sv",
    "rtl/mon_pipe.sv",
    "rtl/blff.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "rx_clk0", "period_ns": 15.036, "target_ns": 15.036},
    {"port": "rx_clk1", "period_ns": 15.036, "target_ns": 15.036},
    {"port": "rx_clk2", "period_ns": 15.036, "target_ns": 15.036},
    {"port": "rx_clk3", "period_ns": 15.036, "target_ns": 15.036},
    {"port": "cfg_clk", "period_ns": 40.0, "target_ns": 40.0},
    {"port": "test_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst0_n", "active": "low", "sync": false},
    {"port": "rx_rst1_n", "active": "low", "sync": false},
    {"port": "rx_rst2_n", "active": "low", "sync": false},
    {"port": "rx_rst3_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "blff_tb",
    "files": ["tb/blff_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restarts",
      "+test=swap",
      "+test=resets",
      "+test=registers",
      "+test=turns",
      "+test=advance",
      "+test=monitor",
      "+test=saturation",
      "+test=ramp127",
      "+test=flags",
      "+test=testmode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/blff_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/blff_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
