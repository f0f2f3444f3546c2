r13: ECO on r12's routed database (variant r12-eco)
===================================================

The ECO stage of commit 9ed9845 (``flow/eco.tcl``) on r12's final
database, in variant ``r12-eco``, then ``signoff run --record`` on its
final database (8 cores). The stage ran as ``make eco FLOW_VARIANT=r12``
runs it, with one difference: sign-off's extraction of r12
(``signoff run --only parasitics``, SS and FF SPEF) was taken from the run
that had just made it on the same database rather than made again.

What the stage did, from its log (``logs/6_0_eco.log``):

=====================================  ================================================
step                                   r13
=====================================  ================================================
timing read before (sign-off SPEF)     setup +8.6 ps at SS, hold +2.3 ps at FF, TNS 0
registers far from their leaf buffer   1 (``u_flush/f1_digit[141]``), given ``clkbuf_eco_0``
repair_design, 10% margins             7 slew misses, 5 buffers in 7 nets
repair_timing -setup, 5 ps margin      no setup miss
repair_timing -hold, 5 ps margin       9 endpoints, 9 hold buffers
cells resized, cells moved             0; only the 15 new cells were legalised
nets routed again                      31
detailed route violations              207, 46, 43, 0 (41 min at 8 threads, 28.2 GB)
antenna violations                     0
=====================================  ================================================

The router works over the whole die in every pass however few nets
changed, so the stage takes about as long as three passes of a full
detailed route.

Sign-off of the ECO's database (figures from signoff's report of this run),
whose verdict was::

  SIGNOFF PASS pukeko_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(record wrote ``runs/signoff.csv`` and so compared nothing). Mutants passed
at 26 of 30 and 19 of 20 with the other checks running beside the prover.

=====================================  ================================================
figure                                 r13
=====================================  ================================================
setup WNS at SS, func                  +10.1 ps, ``g_lane[0].u_lane/s1_negative`` to ``flush_total[54]``
hold WNS, func and shift               +2.3 ps at FF, +13.2 ps at TT, +24.2 ps at SS
setup WNS at SS, shift                 +4.65 ns
data slew, worst                       0.3006 ns at SS (limit 0.32 ns)
clock slew at TT                       38.6 ps, 0 of 8,425 register clock pins over 60 ps
clock skew, port skew                  106.9 ps, 32.0 ps (port skew limit 62.5 ps)
utilization, L core, final             53.0% (``scripts/check_floorplan.tcl``), SLVT 24.7%
power (workload run, TT)               84.6 mW, of which macros 64.9 mW
static IR drop                         1.56% VDD (10.9 mV), 1.10% VSS (7.7 mV)
DRC                                    0 judged, 37,157 markers in stock rules
wire length, cells                     520,461 um, 846,526 vias; 73,600 cells, fill aside
=====================================  ================================================

The clock skew figure rose from 76.8 ps (r12) to 106.9 ps: the register
moved to the branch of its old leaf now arrives earlier than the registers
of that leaf. No bar applies to that figure; port skew and every slack
pass.

The project's own checks on this database: the floorplan rules all pass
(``make check-final-db FLOW_VARIANT=r12-eco``), the scan shift simulation
passes on its ``6_final.v`` (8 chains of 1,053, 121 s), and the four-state
reset simulation passes on the RTL and the generic-gate netlist.

Excerpts of the sign-off report::

  setup/func/SS  pass  0.01008 ns (at least 0), g_lane[0].u_lane/s1_negative$_DFF_P_/QN to g_lane[0].u_lane/flush_total[54]$_SDFF_PP0_/D
  hold/func/FF   pass  0.002273 ns (at least 0), g_lane[2].u_lane/s1_entry[93]$_DFF_P_/QN to g_lane[2].u_lane/through_entry[82]$_DFF_P_/SI
  slew/func/TT   pass  38.571 ps (at most 60), g_lane[0].u_lane/s1_entry[158]$_DFF_P_/CLK; 0 of 8425 pins over
  slew/func/SS   pass  0 pins over; worst g_lane[2].u_lane/_25476_/B 0.3006 ns (at most 0.32)

.. image:: img/r13_final.png
