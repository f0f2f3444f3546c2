r38: the clock-gated drop after two ECO rounds (recipe of be6f278)
==================================================================

The drop (quant) on the clock-gated RTL, built by ``make signoff`` stages
up to the final report, then the ECO stage of commit be6f278 (both rounds
in one stage) and ``make signoff-quant``. Its flow had reached global
route with +20.1 ps of setup at the 20 ps margin and no overflow; after
detailed routing the flow's final report, like sign-off, read -41.9 ps.

======================================  =====================  =====================
figure                                  first round            second round
======================================  =====================  =====================
setup at SS on extraction, before       -41.9 ps               -31.7 ps
setup in the ECO's own timing, after    (not kept)             +15.1 ps
setup at SS in sign-off, after          -31.7 ps               -30.3 ps
hold at FF on extraction, before        -7.3 ps                +7.2 ps
cells resized / hold cells added        20 / 349               29 / 8
nets routed again                       787 + 5,400            193 + 1,060 + 1,056
time, peak memory (12 threads)          42 min, 32.1 GB        55 min, 31.7 GB
======================================  =====================  =====================

Nets routed again: changed ones, then the neighbours within 0.54 um of
touched cells, then (second round) those within 2.16 um after DRT-1231.

Sign-off (``build/signoff-quant.out`` of the run, excerpt)::

  FAIL  slack        35 of 36 items passed
    fail setup/func/SS: -0.030331 ns (at least 0), g_lane[1].u_lane/s1_leading_zeros[0]$_DFF_P_/QN
         to g_lane[1].u_lane/flush_total[174]$_SDFF_PP0_/D; 3 of 18625 endpoints miss, by 0.04595 ns in all
  FAIL  record       16 of 22 items passed (figures differ from release 1.1's row)
  SIGNOFF FAIL pukeko_agg_quant (not signed off): 29 passed; failed: slack, record

Every other check passed, among them electrical, clocks, power, ir, drc,
lvs, equiv, rtl, gatesim, bench, coverage, mutants and goals. Figures:
``power_mw`` 79.492 (release 1.1's drop: 85.607), own logic and clock tree
14.625 mW (goal 16.6), hold +6.9 ps (goal 5), 67,169 synthesized cells,
54.5% of the L-shaped core.

What the round missed
---------------------

The second round repaired the worst path in its own timing with 28
threshold-flavour swaps, one resize and pin swaps (-31.7 to +15.1 ps), and
sign-off then read -30.3 ps on the same endpoint. Two causes, both in
``flow/eco.tcl`` as it stood:

- The nets that a repair changed were timed on wire load models
  (``[WARNING EST-0027] no estimated parasitics. Using wire load models.``),
  that is with no wire, while the rest kept sign-off's extraction. The
  path's nets of 14.8 and 20.0 fF were counted as their pins alone.
- A flavour swap counted as a changed cell, so its nets and its
  neighbours' within 0.54 um lost their wires and were routed again, and
  the router's DRT-1231 stop widened that to 2.16 um.

Commit 88ddef5 times changed nets on placement estimates (read under
sign-off's extraction, which is read again over them), at 1.3 times the
platform's wire values: on run r37's base, the 300 worst setup paths
timed on estimates alone read 73.9 ps better than on the extraction at the
median at the platform's values, -0.5 ps at 1.3 times and -75.8 ps at 1.6
times (a trial script, not committed). Flavour swaps keep their place and
wires, since the kit's flavours of a cell differ only in implant layers.
A third round runs when the flow's final report of the second misses.

The layout picture of this run was not made: the next ECO replaced its
database.
