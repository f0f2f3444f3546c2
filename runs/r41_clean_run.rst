r41: clean run of a38659e (not finished)
========================================

A fresh clone of a38659e (main after run r40's records) with an empty
``build/`` and nothing done by hand, on the 15-core, 48 GB machine::

  make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record

started at 22:47 (UTC). Beside it ran the rehearsal (run r42), the hand-off
views, their SDC check and flat timing, and the release bars on run r40's
databases, at 2 to 8 threads; they made its stages slower (the base's
detailed route took 1:06:43, against 50:58 in run r40's clean run), but
not different: each stage's result is compared below with run r40's.

Why it does not end in one sitting
----------------------------------

The routing lock serialises every step that needs 25 to 33 GB: two
detailed routes (51 to 67 minutes each) and up to three ECO rounds a
revision (run r40: base 41, 32 and 32 minutes, drop 49, 81 and 36 minutes
of ``flow/eco.tcl`` at 12 threads, 31 to 33 GB each, plus about 10 minutes
a round of extraction, final report and GDS). Two of them do not fit side
by side in 48 GB. That is about 7 hours from the first detailed route to
the drop's sign-off, 3 hours more than the one round of release 1.1's ECO
stage took (r26: 2 h 55 min in all). The build folder of this clone is
kept, and the same command on it goes on from the stage stamps, each stage
redone only when the content of what it reads changed.

Stages against run r40
----------------------

ODB files differ in their bytes from run to run even where the design is
the same (run r40's own 5_1_grt.odb differed from this run's, with
identical logs), so the comparison is on the DEF that the final report
writes (``6_final.def``) and on the logs.

==========================  ==========  ===========================================
stage                       time        against run r40
==========================  ==========  ===========================================
base synthesis              3:03        (netlist not compared; placement equal)
base floorplan, place       15:13       ``3_place.odb`` byte-identical
base clock tree             5:15        ``4_cts.odb`` byte-identical
base global route           16:10       log identical but for times; ODB bytes
                                        differ
base detailed route         1:06:43     28.2 GB
base final report           4:49        ``6_final.def`` identical (MD5)
base ECO round 1            47:06       31.6 GB; ``6_report_round1.json``
                                        identical (setup -21.2, hold +0.5 ps)
base ECO round 2            35:34       31.3 GB; ``6_report_round2.json``
                                        identical (setup +14.8, hold +3.6 ps)
base ECO round 3            28:58       31.6 GB; ``6_report_round3.json``
                                        identical (setup +16.8, hold +3.5 ps);
                                        ``6_final.def`` and ``6_final.v``
                                        identical to r40's final base
base sign-off               19:41       same figures, see below
drop synthesis to global    as above    ``3_place.odb``, ``4_cts.odb``
route                                   byte-identical
drop detailed route         51:49       28.7 GB, beside the base's sign-off
drop final report           5:12        ``6_final.def`` and ``6_final.v``
                                        identical to the input of r40's drop
                                        rounds
==========================  ==========  ===========================================

The base's sign-off, with its own checks after it::

  SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  figures: ... synth_cells=64887 ... power_mw=79.126 period_ns=1.25 setup_slack_ns=0.016791
           hold_slack_ns=0.005771 ... own_power_mw=14.251
  scan shift: PASS, 8 chains, 8496 flip-flops
  PASS spare cells: 756 present as placed
  XCHECK PASS (six runs)

``--record`` wrote the same figures, so ``runs/signoff.csv`` did not change.
(``lock`` is not applicable in a clone outside the project's folder, as in
runs r23 and r26.)

Where it stands
---------------

At 5 h 25 min (04:12) the drop's first ECO round had started. The run is
stopped there; the drop's ECO stage (three rounds, about 3 hours at 12
threads with its extractions and reports) and sign-off are what is left.
The same command on this clone's build goes on from the stage stamps: every
stage up to the drop's final report, and the base's ECO and sign-off, are
current, and the drop's ECO stage, which keeps one stamp for all its
rounds, runs again from its first round.
