{
  "top": "bmr",
  "files": [
    "build/bmr_eco1/src/rtl/bmr_pkg.sv",
    "build/bmr_eco1/src/rtl/bmr.sv",
    "build/bmr_eco1/src/rtl/reset_sync.sv",
    "build/bmr_eco1/src/rtl/sync2.sv",
    "build/bmr_eco1/src/rtl/clock_gate.sv",
    "build/bmr_eco1/src/rtl/sram_sp.sv",
    "build/bmr_eco1/src/rtl/sram_tp.sv",
    "build/bmr_eco1/src/rtl/slot_mem.sv",
    "build/bmr_eco1/src/rtl/ingest.sv",
    "build/bmr_eco1/src/rtl/slot_ctrl.sv",
    "build/bmr_eco1/src/rtl/lag_array.sv",
    "build/bmr_eco1/src/rtl/lag_lane.sv",
    "build/bmr_eco1/src/rtl/peak_pick.sv",
    "build/bmr_eco1/src/rtl/interpolate.sv",
    "build/bmr_eco1/src/rtl/shift_apply.sv",
    "build/bmr_eco1/src/rtl/cordic.sv",
    "build/bmr_eco1/src/rtl/phase_hist.sv",
    "build/bmr_eco1/src/rtl/phase_correct.sv",
    "build/bmr_eco1/src/rtl/egress.sv",
    "build/bmr_eco1/src/rtl/regs.sv",
    "build/bmr_eco1/src/rtl/reg_port.sv",
    "build/bmr_eco1/src/rtl/tap.sv",
    "build/bmr_eco1/src/rtl/mbist.sv"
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
      "build/bmr_eco1/src/tb/bmr_ref_pkg.sv",
      "build/bmr_eco1/src/tb/bmr_tb.sv"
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
