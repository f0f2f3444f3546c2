r20: both revisions by one ``make signoff`` from a clean checkout
=================================================================

A fresh clone of main at commit 933f93c, with ``build`` linked to an empty
folder, ran::

  make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record

from 13:09. This was the first run with global route as a stage of its own
outside the routing lock, detailed routing and the ECO at 12 threads, and
``make signoff`` signing off the base beside the drop's detailed route. Two
commits were pulled into the clone while it ran, each before any stage
that reads the changed file (the stage stamps name every file a stage
reads):

- 0ba8a25 at 13:30, before the ECO stages: ``scripts/clock_sink_slew.tcl``
  took the clock tree's dummy loads for sinks and wrote names with escaped
  brackets in a form the ECO could not read back (found by running it on
  this run's tree-stage database).
- c362d09 at 14:50, after the base's ECO and before the drop's: a first
  attempt at the fix below.

Base revision: one miss, made by the ECO
----------------------------------------

The base's flow to the final database took 58.5 minutes (ORFS's own
total), the ECO 16 minutes. Sign-off of the ECO's database::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst u_flush/_09524_/A1 0.3638 ns (at most 0.32), u_flush/wire14975/Y 0.3624 ns (at most 0.32)
        fail slew/shift/SS: (the same two pins)
  SIGNOFF FAIL pukeko_agg (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, levels, faults, record

Every other check passed, with setup +10.1 ps at SS, hold +5.1 ps at FF,
clock skew 74.5 ps and clock slew 40.1 ps, and the project's own checks
passed (floorplan and scan rules, scan shift of 8 chains, reset
simulation).

Cause: ``u_flush/wire14975`` is a buffer that the ECO's ``repair_design``
inserted on a flush net that was within its 10% slew margin, and it chose
an HB1xp67 delay cell. The cell stands at x = 143.9 um and its load at
x = 57.3 um, so one weak cell drove 86 um of wire. Before the ECO no pin
was over the limit (the ECO's own report). Commit c362d09 moved the line
that allows the HB cells to just before hold repair, on the reading that
they were allowed too early; run r21 showed that this changed nothing.
The real cause is that ORFS sets the cells kept out (``DONT_USE_CELLS``) in
each stage's own script and not in ``load_design``, so the ECO session had
no cell kept out at all. Commit cdd024e sets them in the ECO. The ECO's
other edits were 2 more slew buffers, 18 cells resized for setup (-2.3 ps
before the ECO), 12 hold buffers and 87 nets routed again.

Clock tree per unit (``make record-figures`` on this database, SS)::

  unit                    sinks     min     max    mean    skew farthest
  lane 0                   1303   283.4   335.5   313.5    52.1     22.6
  lane 1                   1303   286.1   349.2   320.2    63.0     15.9
  lane 2                   1303   294.4   351.3   338.4    56.9     17.4
  flush                    1156   276.8   308.8   294.6    32.0     13.8
  egress, result FIFO      2320   279.0   309.4   294.5    30.4     13.0
  block, registers         8425   276.8   351.3   307.4    74.5     22.6

The skew of r14 (106.9 ps) came from one flush register that the ECO hung
one level up the tree; with the clock tree stage giving such a register a
leaf buffer of its own (run r16) the block's registers span 74.5 ps.

Drop: routed, its ECO stopped
-----------------------------

The drop's flow reached global route beside the base's flow (slack
+19.5 ps at global route, as in r17) and was routed after the base's ECO.
Its sign-off extraction before the ECO gave what r19 found: setup
-11.9 ps at SS on 13 endpoints (TNS -45.3 ps), hold +2.1 ps at FF, and one
register clock pin at 61.8 ps at TT (``g_lane[0].u_lane/flush_total[58]``,
limit 60). The ECO stage, with c362d09's script:

- ``scripts/clock_sink_slew.tcl`` listed that one sink over 57 ps (of 8,863
  clock pins of registers and macros), and the ECO resized its leaf buffer
  ``clkbuf_leaf_8_g_lane[0].u_lane/g_bank[0].u_bank.clk`` from BUFx12 to
  BUFx24;
- ``repair_timing`` took setup from -11.9 to +5.3 ps on the ECO's timing
  (5 cells resized, 2 pin swaps), and hold repair added 3 buffers; 28 nets
  were to be routed again.

The ECO's detailed route was then killed by the kernel for want of memory:
run r21 had been started at 14:50 from a second clone with its own build
folder, so its own routing lock did not hold this one back, and its base's
detailed route (25 GB) ran beside this ECO's (26 GB) on the 48 GB machine.
The drop has no verdict from this run. The lock serializes detailed routes
within one build folder only; two ``make signoff`` runs on one machine
must not overlap their routing.

``make signoff`` printed ``base: Elapsed time: ...`` as the base's verdict,
the last line of its log rather than the verdict line (fixed in 9a3bba1).

Stage times of the base (wall, peak memory; ORFS's logs and
``/usr/bin/time``): synthesis 2:44 (0.9 GB), floorplan and grid 1:26
(1.1 GB), placement 8:00 (1.8 GB), clock tree 4:00 (2.2 GB), global route
9:24 (3.1 GB), detailed route at 12 threads 28:47 (26.4 GB), fill, final
report and GDS 4:33 (3.2 GB), extraction for the ECO 2:05 (2.0 GB), ECO
with the route of 87 nets at 12 threads 16:17 (29.2 GB) and its report
4:12, sign-off 16:53 (9.0 GB). The base's flow ran beside the drop's to
global route; r14's slower figures (107 minutes of detailed routing at 8
threads) were taken with other work on the machine.
