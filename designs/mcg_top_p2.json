{
  "top": "mcg_top",
  "files": [
    "rtl/mcg_pkg.sv",
    "rtl/mcg_axi.sv",
    "rtl/mcg_bank.sv",
    "rtl/mcg_clkrst.sv",
    "rtl/mcg_exp32.sv",
    "rtl/mcg_fma_pipe.sv",
    "rtl/mcg_fp32_fix64.sv",
    "rtl/mcg_fp32_fma.sv",
    "rtl/mcg_fp32_i2f.sv",
    "rtl/mcg_fp32_zq.sv",
    "rtl/mcg_front.sv",
    "rtl/mcg_icg.sv",
    "rtl/mcg_lane.sv",
    "rtl/mcg_lane_ctrl.sv",
    "rtl/mcg_lane_emit.sv",
    "rtl/mcg_lane_mul.sv",
    "rtl/mcg_lane_nrmbuf.sv",
    "rtl/mcg_lane_path.sv",
    "rtl/mcg_lane_payoff.sv",
    "rtl/mcg_lane_score.sv",
    "rtl/mcg_ng_corr.sv",
    "rtl/mcg_ng_ctrl.sv",
    "rtl/mcg_ng_icdf.sv",
    "rtl/mcg_ng_q21.sv",
    "rtl/mcg_ng_rng.sv",
    "rtl/mcg_normgen.sv",
    "rtl/mcg_seq.sv",
    "rtl/mcg_skid.sv",
    "rtl/mcg_sram_128x64.sv",
    "rtl/mcg_sram_256x128.sv",
    "rtl/mcg_sram_256x64.sv",
    "rtl/mcg_sram_64x256.sv",
    "rtl/mcg_top.sv",
    "rtl/mcg_xbar.sv"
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
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mcg_tb",
    "files": [
      "tb/mcg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench",
      "tests/cases/icdf_table.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=smallest",
      "+test=odd_underlyings",
      "+test=contention",
      "+test=malformed",
      "+test=drain_fence",
      "+test=table_load",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_lengths",
      "+test=correlation",
      "+test=batches"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "mcg_lane",
    "mcg_normgen"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcg_top_p2.mk",
    "sdc": [
      "constraints/mcg_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "steps_per_cycle_per_pipe",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
