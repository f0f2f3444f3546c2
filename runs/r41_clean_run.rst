r41: clean run of a38659e (in progress)
=======================================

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

RESULT41
