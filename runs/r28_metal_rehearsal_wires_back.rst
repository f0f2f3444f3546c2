r28 and r29: the held-wire routing put back into the base's database (stopped)
==============================================================================

Third attempt at the rehearsal's metal-only ECO, in two trials on run
r26's base database, from the main checkout (``make rehearsal-signoff
NUM_CORES=4 ROUTE_CORES=12 SIGNOFF_ARGS=--record``) at 6193ee4 with the
stage's scripts changed in the working tree: r28 ran ``flow/metal_eco.tcl``
and ``flow/rehearsal.mk`` as committed with run r30's record but without
the filler and supply-pin steps, r29 without the supply-pin step. Both
were stopped by hand after the detailed router's first pass; neither
reached sign-off.

Reason for the attempt: run r25's routing with every other net held as
special wiring kept all other wires but missed two corner-spacing
markers; run r27's routing in the full design checked every rule but moved
23 other nets. Here the 9 changed nets are routed first with the other
nets held (``flow/metal_route.py``: 28, 4 and 0 violations, 2:41 at 4
threads, 4.5 GB), their wiring is put back into the base's database after
the patch and the incremental global route (``flow/metal_wires.tcl``, which
reads the DEF's wiring statements into the database; all 9 nets came back
statement for statement as in the DEF, 1,606 shapes), and the detailed
router then checks and repairs it there (``flow/metal_eco.tcl``).

* r28 (fillers in place): the
  router's first pass found 25 violations, all metal spacing (8 on M1, 17
  on M2), the same set that run r27 had kept after its own first pass, and
  no short. The other 25 of r27's first pass had come from routing the
  changed nets from no wire, and were gone. The later passes went 25, 25,
  1, 1, 0 (stage 16:43 at 12 threads, 27.8 GB); sign-off was stopped
  before it finished, since these 25 are what moved r27's other nets.
* r29: the fillers taken out while the router works and placed again
  after (as the flow's routing and the ECO stage do). The first pass again
  found the same 25 (``Number of components: 79636``, so the fillers were
  out); stopped there.

What is left that differs from the ECO stage's routing, which ended at 0
violations on this database: the ECO stage connects the supply pins of
the dont_touch spare gates and ties after its routing (``global_connect``
skips dont_touch cells), so its router saw those pins on no net; here they
are on VDD and VSS. Run r30 routes with them off their nets, as the ECO
stage's router saw them, and joins them again after.
