{
  "top": "pukeko_agg",
  "files": [
    "rtl/agg_pkg.sv",
    "rtl/agg_carry_prefix.sv",
    "rtl/agg_clock_gate.sv",
    "rtl/agg_digit_count.sv",
    "rtl/agg_digit_shift.sv",
    "rtl/agg_dispatch.sv",
    "rtl/agg_dpd_decode.sv",
    "rtl/agg_dpd_encode.sv",
    "rtl/agg_egress.sv",
    "rtl/agg_flush.sv",
    "rtl/agg_ingress.sv",
    "rtl/agg_lane.sv",
    "rtl/agg_leading_count.sv",
    "rtl/agg_prefix_or.sv",
    "rtl/agg_reset_sync.sv",
    "rtl/agg_sram_128x64.sv",
    "rtl/pukeko_agg.sv"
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
      "tb/agg_tb_model.sv",
      "tb/pukeko_agg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases +cases=r1_small_totals,r1_small_totals_spread,r2_growth,r5_burst_values,review_carry_nines,review_small_operand,review_round_sticky,specials,rounding_modes,errors,mixed_random_1,mixed_random_2,mixed_random_3,room_counts,drop_operand,drop_total,far_operand"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/pukeko_model.py",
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