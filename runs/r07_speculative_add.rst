r07: speculative digit add in the lanes
=======================================

Placement of commit 1d5adc0, in which each digit of the S2 add forms the
plain binary sum and the sum with 6 added side by side, and the carry out of
the second picks one. Same outline and flow as r04, four threads.

=========================  ================  ================
figure                     r04               r07
=========================  ================  ================
setup WNS, placed          -109.1 ps         -78.7 ps
setup TNS, placed          -26.2 ns          -13.2 ns
hold WNS at FF, placed     -17.1 ps          -17.3 ps
utilization, L core        52.2%             52.7%
cells after placement      71,667            73,051
SLVT share                 27.8%             28.0%
=========================  ================  ================

Setup is from the flow's own report (``3_detailed_place.rpt``), hold from
``scripts/placed_timing.tcl`` at FF, and utilization, SLVT share and the
other floorplan rules from ``scripts/check_floorplan.tcl``, which passed.

Diagnosis
---------

The add gained 30 ps, much less than its depth promised. From the operand
shifter's output to the WB register the path still has ten gates::

  g_lane[2].u_lane/u_operand_shift/_3644_/Y (AO32x1)               822 ps
  ... AND2, OA21, AO21, AO221, INV, BUF, OAI21, OR3, OA211, AO21
  g_lane[2].u_lane/flush_total[87]$_SDFF_PP0_/D                   1270 ps  slack -78.7 ps

Synthesis kept every module, however small, as its own hierarchy. The
shifter and the carry networks are modules of their own, so abc mapped the
lane's logic with the shifter's outputs as inputs arriving at time zero, saw
the add as short, and recovered area on it.

Fix
---

Run r08 synthesises flat except for the lanes and the other large units,
so that abc sees each lane stage whole.
