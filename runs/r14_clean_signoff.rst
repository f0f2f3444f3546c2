r14: the base revision by one ``make signoff`` from a clean checkout
====================================================================

A fresh clone of main at commit 6e7daa4, with ``build`` linked to an empty
folder, ran::

  make signoff NUM_CORES=8 SIGNOFF_ARGS=--record

from 01:06 to 05:31 (4 h 25 min at 8 threads throughout, with other
work on the machine at low priority). Nothing was copied in by hand: synthesis,
floorplan, placement, clock tree, routing, the final report, sign-off's
extraction, the ECO stage, sign-off and the project's own checks all ran
from the clone's files. The flow of that commit is r12's flow with r13's
ECO stage, and the run reproduced them exactly: every stage's log gave the
same repair counts as r12, detailed routing the same violation counts
(28,563, 4,231, 3,131, ...), the ECO the same edits as r13 (one far
register given a clock buffer, 5 slew buffers, 9 hold buffers, 31 nets
routed again), and the final netlist is byte for byte r13's.

.. image:: img/r14_units.png
   :width: 480

Sign-off of the ECO's database, ``signoff run signoff/pukeko_agg.toml
--record -j 8``::

  signoff 1.6d: pukeko_agg (block, asap7)
  N/A   frozen       the configuration freezes nothing
  N/A   lock         (no locked limits folder beside the clone)
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement, size, grid, structure, design, crossings, equiv, macros, lvs,
        bench, parasitics, electrical, slack, corners, coverage, power,
        exceptions, constrained, clocks, sdc, rtl, ir, gatesim, routing, drc,
        mutants, goals
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pukeko_agg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(The limits in the clone equal the locked ones. The ``[[rebuilt]]`` entry
for the abstract LEF came after this commit, as did the references.)

The project's own scripts on the same database, run by ``make signoff``
after sign-off: ``make check-final-db`` (every floorplan and scan rule,
including pin order, macros and the supply grid against
``signoff/reference``), ``make scan-sim`` (8 chains of 1,053 flip-flops on
the final netlist) and ``make xcheck`` (RTL and generic-gate netlist)::

  check_floorplan: all rules passed
  scan shift: PASS, 8 chains, 8424 flip-flops, 106 s
  XCHECK PASS (RTL and generic-gate netlist)

Figures
-------

Figures from sign-off's report of this run, unless the row says otherwise.

=============================================  ==================================================
figure                                         r14
=============================================  ==================================================
setup WNS at SS, func                          +10.1 ps (TT +195.7 ps, FF +264.6 ps)
hold WNS at FF, func and shift                 +2.3 ps at FF, +13.2 ps at TT, +24.2 ps at SS
setup WNS at SS, shift                         +4.65 ns
clock slew (TT), port skew                     38.6 ps; port skew 32.0 ps (limit 62.5)
data slew, worst                               0.3006 ns at SS (limit 0.32)
static IR drop                                 1.56% VDD (10.9 mV), 1.10% VSS
power, workload run at TT                      84.6 mW, macros 64.9 mW (estimate)
DRC, routing, antennas, LVS                    0 judged DRC (37,157 stock markers), clean
utilization of the L core, SLVT share          53.0%, 24.7% (``scripts/check_floorplan.tcl``)
mutants, all and control                       27 of 30 (2 proved equivalent), 19 of 20
=============================================  ==================================================

Worst paths
-----------

The five worst setup paths at SS (func) all run from a lane's S1
registers (the sign and the leading-nines count of the read total) through
the S2 carry-propagate add into the lane's flush-total register, the
read-modify-write loop that sets the clock:

========  ==================================================  ==========================================
slack     startpoint                                          endpoint
========  ==================================================  ==========================================
+10.1 ps  ``g_lane[0].u_lane/s1_negative``                    ``g_lane[0].u_lane/flush_total[54]``
+11.2 ps  ``g_lane[2].u_lane/s1_negative``                    ``g_lane[2].u_lane/flush_total[184]``
+14.3 ps  ``g_lane[2].u_lane/s1_negative``                    ``g_lane[2].u_lane/flush_total[94]``
+14.3 ps  ``g_lane[2].u_lane/s1_leading_nines[2]``            ``g_lane[2].u_lane/flush_total[62]``
+17.1 ps  ``g_lane[2].u_lane/s1_negative``                    ``g_lane[2].u_lane/flush_total[91]``
========  ==================================================  ==========================================

The five worst hold paths at FF (func; shift gives the same) are short
register-to-register hops, three of them scan inputs of one lane's S0
registers fed from the scan chain:

========  ==================================================  ==============================================
slack     startpoint                                          endpoint
========  ==================================================  ==============================================
+2.3 ps   ``g_lane[2].u_lane/s1_entry[93]``                   ``g_lane[2].u_lane/through_entry[82]`` (S1 to forward)
+3.5 ps   ``g_lane[2].u_lane/s0_address[1]``                  ``g_lane[2].u_lane/sweep_address[6]`` (scan input)
+5.6 ps   ``g_lane[1].u_lane/s1_opcode[0]``                   ``g_lane[2].u_lane/s0_coefficient[23]`` (scan input)
+6.0 ps   ``u_flush/f5_rounded[83]``                          ``u_flush/f5_rounded[82]`` (scan input)
+6.0 ps   ``g_lane[1].u_lane/s1_addend[133]``                 ``g_lane[2].u_lane/s0_coefficient[35]`` (scan input)
========  ==================================================  ==============================================

Clock tree per unit
-------------------

``scripts/clock_tree_report.tcl`` on the final database with sign-off's
SPEF, one corner a session. Arrival at the register clock pins in ps;
"far" is the largest distance from a register to its driving clock cell:

===================  =====  ============================  ===========================  ====
unit                 sinks  SS min / max / mean, skew     FF min / max / mean, skew    far
===================  =====  ============================  ===========================  ====
lane 0               1303   299.0 / 368.1 / 340.2, 69.1   172.9 / 218.6 / 194.4, 45.7  22.6
lane 1               1303   301.6 / 359.9 / 331.7, 58.3   171.3 / 214.7 / 188.2, 43.4  15.9
lane 2               1303   311.6 / 362.1 / 347.8, 50.6   180.6 / 217.2 / 201.8, 36.6  17.4
flush                1156   261.2 / 331.9 / 313.6, 70.8   151.0 / 196.8 / 181.2, 45.9  13.8
egress, result FIFO  2320   294.0 / 331.7 / 310.2, 37.6   168.0 / 196.6 / 179.5, 28.6  13.0
ingress 0            463    293.3 / 308.6 / 299.2, 15.3   166.6 / 177.5 / 172.0, 10.9  11.9
ingress 1            463    297.8 / 318.3 / 309.5, 20.5   171.2 / 188.4 / 179.4, 17.2  19.1
dispatch             112    294.2 / 314.2 / 301.5, 20.0   168.1 / 180.2 / 173.2, 12.1  18.5
lane 0 macros        8      355.3 / 374.2 / 368.4, 18.9   198.8 / 218.0 / 212.3, 19.2  3.2
lane 1 macros        8      335.8 / 342.0 / 338.7, 6.2    183.9 / 189.1 / 186.5, 5.2   3.1
lane 2 macros        8      351.9 / 383.1 / 360.9, 31.2   197.4 / 228.6 / 205.8, 31.2  3.2
block, registers     8425   261.2 / 368.1 / 323.7, 106.9  151.0 / 218.6 / 186.3, 67.6  22.6
===================  =====  ============================  ===========================  ====

The block's skew (106.9 ps at SS, sign-off's figure too) is set by one
register: the flush register ``f1_digit[141]`` that the ECO hung one level
up the tree arrives at 261.2 ps, while no other unit's earliest register
arrives before 293 ps. Within each unit the tree holds 15 to 71 ps at SS,
and each lane's macros arrive 7 to 28 ps after the mean of their lane's
registers, as the macro clock buffers intend. The clock tree stage now
gives such a register a leaf buffer of its own and the ECO no longer moves
it (run r16, commit 22b8863), which took the spread at the tree stage from
74 to 56 ps; that flow has not yet been through a full run.

Build time and memory
---------------------

=============================================  ===========  ============
step                                           wall time    peak memory
=============================================  ===========  ============
synthesis                                      6:15         0.5 GB
floorplan and grid                             4:18         1.1 GB
placement                                      20:30        1.8 GB
clock tree                                     9:03         2.2 GB
global route                                   27:55        3.2 GB
detailed route                                 1:46:49      26.1 GB
fill, final report, GDS                        7:30         3.3 GB
sign-off extraction for the ECO                4:41         2.0 GB
ECO stage (repair, route of 31 nets, report)   49:09        28.4 GB
sign-off                                       22:36        9.0 GB
project's own checks                           about 4 min
=============================================  ===========  ============

``make handoff`` (commit fc417e5) then wrote the hand-off views from this
database and sign-off's extraction: GDS, database, abstract LEF, Liberty at
SS, TT and FF (one corner a session; ``res_valid`` clock-to-output 477.6,
359.7 and 293.1 ps), netlists, SPEF per corner, SDC and the pin order.

Not checked in this run: the flow changes after 6e7daa4 (clock tree fix,
ECO without its far-register step, stage stamps, both revisions in
``make signoff``).
