{
  "top": "bmr",
  "files": [
    "rtl/bmr_pkg.sv",
    "rtl/bmr.sv",
    "rtl/reset_sync.sv",
    "rtl/sync2.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp.sv",
    "rtl/sram_tp.sv",
    "rtl/slot_mem.sv",
    "rtl/ingest.sv",
    "rtl/slot_ctrl.sv",
    "rtl/lag_array.sv",
    "rtl/lag_lane.sv",
    "rtl/peak_pick.sv",
    "rtl/interpolate.sv",
    "rtl/shift_apply.sv",
    "rtl/cordic.sv",
    "rtl/phase_hist.sv",
    "rtl/phase_correct.sv",
    "rtl/egress.sv",
    "rtl/regs.sv",
    "rtl/reg_port.sv",
    "rtl/tap.sv",
    "rtl/mbist.sv"
  ],
  "inc": [],
  "defines": [
    "FUNCTIONAL"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "tck",
      "period_ns": 50,
      "target_ns": 50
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmr_tb",
    "files": [
      "tb/bmr_ref_pkg.sv",
      "tb/bmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=halfload",
      "+test=idle",
      "+test=stalls",
      "+test=regs",
      "+test=hist",
      "+test=lags",
      "+test=framing",
      "+test=bist",
      "+test=tap",
      "+test=resets",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bmr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
