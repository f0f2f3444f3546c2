r35: release 1.1's base rebuilt, the power figures before clock gating
======================================================================

A worktree at commit a4f50df (the RTL and flow of release 1.1), with an
empty build folder, ran::

  make signoff NUM_CORES=8 ROUTE_CORES=12

to have release 1.1's sign-off power per instance, which no earlier run
kept. The base went through its flow and ECO unchanged, and its sign-off
(``make signoff-base NUM_CORES=4``, started by hand once the ECO was done)
printed::

  SIGNOFF PASS pukeko_agg: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with run r26's figures again: setup +10.3 ps at SS, ``power_mw`` 85.053 and
``macro_power_mw`` 64.868, so the block's own logic and clock tree took
20.184 mW. The floorplan check gave 53.6% of the L-shaped core and the
spare-cell report 777 cells, as in r26.

The drop's part was stopped after its global route, so that the clock-gated
base could take the routing lock first. Its detailed route, ECO and
sign-off were not run, so the drop's release 1.1 power stands only as the
total that run r34 gave (85.61 mW, 20.75 mW own), without a table by unit.

``make power-table POWER_RUN=...`` on this run gives the table in the
plan's Power section. The main lines, in mW:

=========================  ======
unit                       r35
=========================  ======
lane 0, 1, 2               3.242, 3.143, 2.535
result FIFO store          2.220
flush                      1.583
clock tree                 4.354
own logic and clock tree   20.184
=========================  ======

All 2,160 registers of the result FIFO's store were clocked on every edge
and changed on fewer than 1% of the cycles, 2.173 mW of clock-pin power.
