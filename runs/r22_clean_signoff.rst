r22: both revisions by one ``make signoff`` from a clean checkout
=================================================================

A fresh clone of main at commit cdd024e, with ``build`` linked to an empty
folder, ran::

  make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record

from 16:26. At 17:00, while the base was in detailed routing, the clone
was fast-forwarded to d8a6786, which changes ``flow/eco.tcl`` alone (setup
repair with 15 ps to spare, run r21); no stage before the ECO reads that
file (the stage stamps list what each stage reads), and both ECOs ran after
the pull. So every result of this run is what a clean run of d8a6786
gives. Nothing was copied in by hand. Its detailed-route lock was shared
with run r21's folder while r21's ECO ran (a link to one lock file), so
that no two detailed routes ran at once. The base's flow repeated r20 and
r21 exactly up to the ECO (detailed-route violations 27,980, 4,025,
3,198, ..., the same final netlist).

.. image:: img/r22_units.png
   :width: 480

Base revision: SIGNOFF PASS
---------------------------

The ECO (``flow/eco.tcl`` of d8a6786, 16:50 at 12 threads, 29.3 GB):
sign-off's extraction gave setup -2.3 ps at SS and hold +3.0 ps at FF
before it; ``repair_design`` added 4 buffers for nets within 10% of the
slew limit, no clock sink was over 57 ps at TT, setup repair resized 48
cells (43 of them to a faster threshold) and swapped pins on 6 for +18.3 ps
on its own timing, hold repair added 12 delay cells, and 173 nets were
routed again. Sign-off of the ECO's database (``signoff run
signoff/pukeko_agg.toml -j 8 --record``)::

  signoff 1.6d: pukeko_agg (block, asap7)
  N/A   lock         (no locked limits folder beside the clone)
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  rebuilt, placement, size, grid, structure, design, equiv, macros,
        parasitics, electrical, corners, slack, crossings, lvs, coverage,
        bench, power, exceptions, constrained, clocks, sdc, ir, routing,
        gatesim, rtl, drc, mutants, goals
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The project's own checks on the same database, run by ``make signoff``::

  check_floorplan: all rules passed
  scan shift: PASS, 8 chains, 8424 flip-flops, 119 s
  XCHECK PASS (RTL and generic-gate netlist)

=============================================  ==================================================
figure (sign-off's report of r22)              base
=============================================  ==================================================
setup WNS at SS, func                          +13.7 ps (TT +194.4 ps, FF +263.8 ps)
hold WNS, func and shift                       +5.0 ps at FF, +17.4 ps at TT, +22.5 ps at SS
setup WNS at SS, shift                         +4.66 ns
clock slew (TT), skew, port skew               40.1 ps; clock skew 74.6 ps; port skew 40.1 ps (limit 62.5)
data slew, worst                               0.2817 ns at SS (limit 0.32)
static IR drop                                 1.56% VDD (10.9 mV), 1.10% VSS (7.7 mV)
power, workload run at TT                      84.6 mW, macros 64.9 mW (estimate)
DRC, routing, antennas, LVS                    0 judged DRC (37,505 stock markers), clean
mutants, all and control                       90% (27 of 30), 95% (19 of 20)
cells                                          70,166 after synthesis, 73,588 placed
=============================================  ==================================================

Worst paths
~~~~~~~~~~~

From sign-off's per-endpoint slack (``make record-figures``,
``scripts/worst_endpoints.py``). Setup at SS, func: every one runs from a
lane's S1 registers or the read-forward flag into the S1 leading-digit
counts or the flush-total register, the read-modify-write loop that sets
the clock::

  13.7 ps  g_lane[2].u_lane/read_forward       ->  g_lane[2].u_lane/s1_leading_zeros[2]   (read, S0 to S1)
  14.7 ps  g_lane[2].u_lane/read_forward       ->  g_lane[2].u_lane/s1_leading_zeros[0]   (read, S0 to S1)
  15.2 ps  g_lane[2].u_lane/s1_use_room        ->  g_lane[2].u_lane/flush_total[99]       (S1 to S2 add)
  16.9 ps  g_lane[2].u_lane/read_forward       ->  g_lane[2].u_lane/s1_leading_nines[0]   (read, S0 to S1)
  18.6 ps  g_lane[1].u_lane/read_forward_wb    ->  g_lane[1].u_lane/s1_leading_nines[1]   (read, S0 to S1)

Hold at FF (func; shift gives the same five): an ingress head into a
lane's S0 register, and scan inputs fed from the chain::

  5.0 ps  u_ingress0/head[127]                 ->  g_lane[2].u_lane/s0_coefficient[127]/D
  5.1 ps  g_lane[0].u_lane/read_coefficient[31] ->  g_lane[1].u_lane/s0_coefficient[98]/SI
  5.4 ps  g_lane[1].u_lane/s1_entry[198]       ->  g_lane[2].u_lane/flush_total[178]/SI
  5.4 ps  u_dispatch/tag_line[20]              ->  g_lane[1].u_lane/s1_addend[13]/SI
  5.5 ps  u_flush/f1_digit[103]                ->  g_lane[1].u_lane/flush_total[186]/SI

The hold figures sit at the 5 ps margin that the ECO's hold repair keeps.

Clock tree per unit
~~~~~~~~~~~~~~~~~~~

``scripts/clock_tree_report.tcl`` (``make record-figures``) on the final
database with sign-off's SPEF, one corner a session. Arrival at the clock
pins in ps (the insertion delay from the clock port), "far" the largest
distance from a register to its driving clock cell:

===================  =====  ============================  ===========================  ====
unit                 sinks  SS min / max / mean, skew     FF min / max / mean, skew    far
===================  =====  ============================  ===========================  ====
lane 0               1303   283.4 / 335.4 / 313.5, 52.1   163.7 / 195.5 / 176.6, 31.8  22.6
lane 1               1303   286.1 / 349.1 / 320.2, 63.0   161.8 / 207.7 / 182.7, 45.9  15.9
lane 2               1303   294.4 / 351.3 / 338.5, 57.0   170.3 / 211.4 / 197.6, 41.1  17.4
flush                1156   276.7 / 308.8 / 294.6, 32.0   158.2 / 182.8 / 169.9, 24.6  13.8
egress, result FIFO  2320   279.0 / 309.4 / 294.5, 30.4   159.7 / 182.7 / 170.1, 23.0  13.0
ingress 0            463    278.0 / 291.2 / 283.3, 13.2   157.8 / 167.6 / 162.5, 9.8   11.9
ingress 1            463    282.4 / 301.7 / 292.7, 19.3   161.9 / 178.6 / 169.5, 16.7  19.1
dispatch             112    280.6 / 300.0 / 286.3, 19.4   160.0 / 171.8 / 164.2, 11.8  18.5
lane 0 macros        8      326.9 / 343.6 / 338.4, 16.8   179.5 / 196.5 / 191.4, 17.0  3.2
lane 1 macros        8      321.8 / 334.4 / 325.9, 12.6   175.7 / 185.6 / 179.7, 9.9   3.1
lane 2 macros        8      343.8 / 371.4 / 351.4, 27.7   194.0 / 222.2 / 201.5, 28.2  3.2
block, registers     8425   276.7 / 351.3 / 307.4, 74.6   157.8 / 211.4 / 176.7, 53.5  22.6
===================  =====  ============================  ===========================  ====

What the tree gives and why: the block's registers span 74.6 ps at SS
(sign-off's clock skew, the same figure), down from 106.9 ps in r14,
where one flush register that the ECO hung one level up the tree arrived
36 ps before every other. The clock tree stage now gives such a register
a leaf buffer of its own (run r16) and the ECO leaves the tree alone, so
the earliest register is again within the flush and egress units. Most of
the spread is between units: the lanes' registers sit behind their
clock gate and the lane's bank buffers, one level deeper than the flush,
egress, ingress and dispatch registers (the worst setup path's clock
shows the lane's gate and three buffer levels behind it), so lane means
are 19 to 55 ps later at SS; within a unit the spread is 13 to 63 ps. Each
lane's macros arrive 6 to 25 ps after the mean of the lane's registers, as
the macro
clock buffers intend (their reads launch late and their writes capture
late). The farthest register, 22.6 um from its leaf buffer, is
``g_lane[0].u_lane/through_entry[217]``.

Build time and memory
~~~~~~~~~~~~~~~~~~~~~

Wall time and peak memory of the base's steps in this run (ORFS's logs and
``/usr/bin/time``). The machine also ran run r21's ECO and sign-off until
17:07, and a CI check at low priority from 17:25 to 17:41, so detailed
routing took longer than in r20 (28:47):

=============================================  ===========  ============
step                                           wall time    peak memory
=============================================  ===========  ============
synthesis                                      2:55         0.8 GB
floorplan and grid                             1:29         1.1 GB
placement                                      11:59        1.7 GB
clock tree                                     5:17         2.1 GB
global route                                   14:25        3.0 GB
detailed route (12 threads)                    34:38        25.7 GB
fill, final report, GDS                        5:10         3.0 GB
ECO (173 nets routed again, 12 threads)        16:50        29.3 GB
sign-off                                       17:34        9.0 GB
=============================================  ===========  ============

Drop: every check passes; the verdict failed on stale pending rows
--------------------------------------------------------------------

The drop's flow ran to global route beside the base's, and its detailed
route, ECO and sign-off after the base's ECO. Before the ECO, sign-off's
extraction gave what r19 and r20 found: setup -11.9 ps at SS and one lane
register clock pin at 61.8 ps at TT. The ECO (17:22 at 12 threads, 29.3
GB): ``scripts/clock_sink_slew.tcl`` listed that one sink of 8,863 over
57 ps and the ECO resized its leaf buffer from BUFx12 to BUFx24;
``repair_design`` buffered 1 net; setup repair resized 12 cells and swapped
pins on 3 for +15.7 ps on its own timing; hold repair added 3 delay cells;
57 nets were routed again.

Sign-off (``signoff run signoff/pukeko_agg_quant.toml -j 8 --record``, with
``-D base=`` the base's ECO database for ``[frozen]``) passed every check,
``frozen`` and ``rebuilt`` included, but ended::

  FAIL  slack        36 of 37 items passed
        fail pending/setup/func/SS: nothing fails under the pending row pukeko_agg_quant:slack:setup/func/SS: remove the row
  FAIL  clocks       10 of 12 items passed
        fail pending/slew/func/TT: nothing fails under the pending row pukeko_agg_quant:clocks:slew/func/TT: remove the row
        fail pending/slew/shift/TT: nothing fails under the pending row pukeko_agg_quant:clocks:slew/shift/TT: remove the row
  FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row pukeko_agg_quant:record: remove the row
  SIGNOFF FAIL pukeko_agg_quant (not signed off): 27 passed; failed: slack, clocks, record; not applicable: lock, antenna, levels, faults

The four rows of ``signoff/pending`` listed r19's misses (setup, the clock
pin's slew in both modes, and no recorded figures); this run closed all of
them, and sign-off fails a pending row under which nothing fails.
Commit b59d6f7 empties ``signoff/pending``. The project's own checks
passed on the drop's database::

  check_floorplan: all rules passed   (utilization 53.6% of the L core, SLVT 24.9%)
  scan shift: PASS, 8 chains, 8838 flip-flops, 97 s
  XCHECK PASS (the drop's RTL and generic-gate netlist)

``make signoff`` printed::

  base: SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  quant: SIGNOFF FAIL pukeko_agg_quant (not signed off): 27 passed; failed: slack, clocks, record; not applicable: lock, antenna, levels, faults

and took 3 h 10 min in all (16:26 to 19:36, ``/usr/bin/time``).

Sign-off of the drop again, on the same build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone, pulled to bf5c4ed (pending rows removed, this run's
``runs/signoff.csv``), ``make signoff-quant NUM_CORES=8`` found every
stage current by its stamp and ran sign-off and the own checks alone::

  SIGNOFF PASS pukeko_agg_quant: 30 passed; not applicable: lock, antenna, levels, faults
  check_floorplan: all rules passed
  scan shift: PASS, 8 chains, 8838 flip-flops, 77 s
  XCHECK PASS

=============================================  ==================================================
figure (sign-off's report, drop)               r22
=============================================  ==================================================
setup WNS at SS, func; shift                   +12.7 ps; +4.66 ns
hold WNS at FF, func and shift                 +5.3 ps
clock slew (TT), skew, port skew               37.8 ps; clock skew 67.6 ps; port skew 31.5 ps
data slew, worst                               0.2814 ns at SS (limit 0.32)
static IR drop                                 1.56% VDD (11.0 mV), 1.10% VSS (7.7 mV)
power, workload run at TT                      85.1 mW, macros 64.9 mW (estimate)
cells                                          71,279 after synthesis (+1.6% over the base)
flush latency (384-flush burst, quantize on)   14 cycles
mutants, all and control                       90%, 95%; coverage 100% of lines and branches
=============================================  ==================================================

Release bars, from the project's checkout on this run's databases
(``signoff run ... --release -j 8``; lock and record compared)::

  SIGNOFF PASS pukeko_agg: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS pukeko_agg_quant: 31 passed; not applicable: antenna, levels, faults

Not done in this run: a ``make signoff`` whose printed verdict for the
drop is PASS (it needs a clean run of b59d6f7 or later), and the drop's
hand-off views.
