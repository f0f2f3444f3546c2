r30: the held-wire routing put back, with spare supply pins off their nets while routing
=======================================================================================

Last trial of the rehearsal's third attempt (runs r28 and r29 are the
others), on run r26's base database, from the main checkout at 6193ee4
with ``flow/metal_eco.tcl``, ``flow/metal_wires.tcl`` and
``flow/rehearsal.mk`` in the working tree as committed with this record
(apart from comments; see below)::

  make rehearsal-signoff NUM_CORES=4 ROUTE_CORES=12 SIGNOFF_ARGS=--record

The stage: the patch as in r27 (``spare_10``; the same 9 nets), the 9 nets
routed with every other net held as special wiring (28, 4 and 0
violations), their wiring put back into the base's database (1,606
shapes), the fillers taken out and the 1,406 supply pins of the
dont_touch spare gates and ties left on no net while the router works,
as the ECO stage's router saw them. The router's passes left 25, 25, 25,
1, 1 and 0 violations; its first pass found the same 25 metal-spacing
violations (8 on M1, 17 on M2) as r28 and r29. The fillers were placed
again exactly as in the base (93,943, same names, masters and places), and
the supply pins joined again. ``flow/metal_eco.tcl`` wrote
``6_1_fill.odb`` after 15:37 at 12 threads and 27.5 GB.

The script then stopped with ``invalid command name "lers"`` at its last
line: its comments had been edited while it ran, and OpenROAD reads a
script as it goes. The database had been written, but the make target
failed, so ORFS's final report and GDS and the full sign-off did not run.
Sign-off's ``frozen`` check alone, on that database (``signoff run
signoff/pukeko_agg_rehearsal.toml --only frozen``), passed every item
(base layers, pins, pin order, outline, M8, M9, V7, V8) and gave::

  figures: cells_added=0 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=32

the same counts as run r27 (whose full sign-off also counted one cell
removed, with ``frozen`` passing). Moving the spare supply pins off their
nets did not remove the 25 violations, and the router moved the same
number of nets to clear them.

Conclusion of the three attempts: with the other nets held as special
wiring the router keeps them but does not check corner spacing against
them (r25); in the base's database it checks every rule but meets 25
violations away from the fix that sign-off's DRC does not find, and
clears them by moving 23 nets (r27 to r30). Where the 25 lie was not
traced (the router's report keeps only the last pass). The goal
``fix_nets_rerouted`` (at most 12) stays, and its miss stands in
``signoff/pending`` with r27's figure, the best of the runs with a full
sign-off.
