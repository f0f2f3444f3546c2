r19: the quantize revision routed, and its first sign-off (before the ECO)
==========================================================================

Variant ``quant`` of r17 continued from its global route through detailed
routing and the final report (ORFS at 8 threads, flow of commit 22b8863;
the results of the earlier stages were dated again in stage order, since
their content was unchanged). Detailed routing took 1 h 41 min at 25.7 GB,
with 28,062 violations after the first pass and 0 after the eighth. Then
``signoff run signoff/pukeko_agg_quant.toml -j 8`` judged the routed
database before any ECO, with the base's database from r14 as the
``[frozen]`` start::

  PASS  lock, rebuilt, placement, size, grid, structure, design, macros,
        parasitics, electrical, corners, equiv, crossings, frozen, coverage,
        bench, lvs, exceptions, constrained, sdc, power, rtl, ir, routing,
        gatesim, drc, mutants, goals
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.011901 ns (at least 0), g_lane[1].u_lane/s1_negative$_DFF_P_/QN
             to g_lane[1].u_lane/flush_total[113]$_SDFF_PP0_/D; 7 of 18535 endpoints miss, by 0.04534 ns in all
  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 61.835 ps (at most 60), g_lane[0].u_lane/flush_total[58]$_SDFF_PP0_/CLK; 1 of 8839 pins over
  ERROR record       runs/signoff.csv has no row for pukeko_agg_quant: run once with --record
  SIGNOFF FAIL pukeko_agg_quant (not signed off): 28 passed; failed: slack, clocks, record

What passed that matters for the drop: ``[frozen]`` (pins, pin order,
outline, M8, M9, V7 and V8 unchanged against the base's final database),
``[[rebuilt]]`` (the drop's abstract LEF equals the committed reference),
the floorplan rules, the bench on RTL and netlists, equivalence, mutants
(26 of 30, 19 of 20) and the goals (cells +1.6% over the base, 53.6% of
the L-shaped core by sign-off's figure).

=============================================  =====================  =====================
figure                                         base, r14 (after ECO)  drop, r19 (before ECO)
=============================================  =====================  =====================
setup WNS at SS, func                          +10.1 ps               -11.9 ps (7 endpoints)
hold WNS at FF                                 +2.3 ps                +2.1 ps
setup WNS at SS, shift                         +4.65 ns               +4.66 ns
clock slew (TT)                                38.6 ps                61.8 ps at 1 pin
clock skew, port skew                          106.9 ps, 32.0 ps      67.6 ps, 31.7 ps
data slew, worst                               0.3006 ns              0.2815 ns
static IR drop                                 1.56%                  1.56%
power, workload run at TT                      84.6 mW                85.1 mW
cells placed, wire length                      73,600, 520,461 um     74,782, 516,741 um
DRC (judged), routing, LVS (metal trace)       clean                  clean
=============================================  =====================  =====================

The setup misses are the lanes' read-modify-write loop, the same paths
that bind the base (S1 sign to the flush-total register through the S2
add); the base missed them too before its ECO (r12: +8.6 ps, r11: -47 ps).
The clock tree fix of r16 shows in the skew: 67.6 ps against 106.9 ps for
the base, whose skew was set by the register that the ECO moved. The one
clock pin over 60 ps is a lane 0 register at the end of a long leaf net;
the ECO stage repairs data slews only, so this miss needs the clock tree
stage (or a clock-net repair in the ECO) and is the first item for the
drop's next run.

An ECO stage on this database (``flow/eco.tcl`` with this run's SS and FF
extraction) was started after the sign-off: it resized 5 cells and marked
26 nets for routing. Its result is not part of this record.
