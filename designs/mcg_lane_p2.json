{
  "top": "mcg_lane",
  "files": [
    "rtl/mcg_pkg.sv",
    "rtl/mcg_exp32.sv",
    "rtl/mcg_fma_pipe.sv",
    "rtl/mcg_fp32_fix64.sv",
    "rtl/mcg_fp32_fma.sv",
    "rtl/mcg_fp32_i2f.sv",
    "rtl/mcg_fp32_zq.sv",
    "rtl/mcg_icg.sv",
    "rtl/mcg_lane.sv",
    "rtl/mcg_lane_ctrl.sv",
    "rtl/mcg_lane_emit.sv",
    "rtl/mcg_lane_mul.sv",
    "rtl/mcg_lane_nrmbuf.sv",
    "rtl/mcg_lane_path.sv",
    "rtl/mcg_lane_payoff.sv",
    "rtl/mcg_lane_score.sv",
    "rtl/mcg_skid.sv",
    "rtl/mcg_sram_256x128.sv",
    "rtl/mcg_sram_64x256.sv"
  ],
  "inc": [],
  "defines": {
    "MCG_FMA_PIPES": "2"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mcg_lane_tb",
    "files": [
      "tb/mcg_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=pressure",
      "+test=resets",
      "+test=wide"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcg_lane_p2.mk",
    "sdc": [
      "constraints/mcg_lane.func.sdc"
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
