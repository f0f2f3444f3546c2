{
  "top": "pukeko_agg",
  "files": [
    "build/quant/src/rtl/agg_pkg.sv",
    "build/quant/src/rtl/agg_carry_prefix.sv",
    "build/quant/src/rtl/agg_clock_gate.sv",
    "build/quant/src/rtl/agg_digit_count.sv",
    "build/quant/src/rtl/agg_digit_shift.sv",
    "build/quant/src/rtl/agg_dispatch.sv",
    "build/quant/src/rtl/agg_dpd_decode.sv",
    "build/quant/src/rtl/agg_dpd_encode.sv",
    "build/quant/src/rtl/agg_egress.sv",
    "build/quant/src/rtl/agg_flush.sv",
    "build/quant/src/rtl/agg_ingress.sv",
    "build/quant/src/rtl/agg_lane.sv",
    "build/quant/src/rtl/agg_leading_count.sv",
    "build/quant/src/rtl/agg_prefix_or.sv",
    "build/quant/src/rtl/agg_reset_sync.sv",
    "build/quant/src/rtl/agg_sram_128x64.sv",
    "build/quant/src/rtl/pukeko_agg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pukeko_agg_tb",
    "files": [
      "build/quant/src/tb/agg_tb_model.sv",
      "build/quant/src/tb/pukeko_agg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/quant/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset",
      "+test=backpressure",
      "+test=errors",
      "+test=specials",
      "+test=rounding",
      "+test=ordering",
      "+test=alignment",
      "+test=random +seed=1 +passes=2",
      "+test=quantize",
      "+test=cases +cases=r1_small_totals,r1_small_totals_spread,r2_growth,r5_burst_values,review_carry_nines,review_small_operand,review_round_sticky,specials,rounding_modes,errors,mixed_random_1,mixed_random_2,mixed_random_3,room_counts,drop_operand,drop_total,far_operand,quant_zero_gap,quant_pending_carry,quant_sticky_below,quant_modes,quant_random_1 +case_dir=build/quant/src/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/quant/src/model/pukeko_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
