r10: global-route layer adjustments on M2 and M3 (failed)
=========================================================

The first full run (clean checkout of deb954b) spent 47 minutes in the
second pass of detailed routing, with 28,553 violations after the first,
most of them on M2 and M3::

  [INFO DRT-0199]   Number of violations = 28553.
  Viol/Layer          M1     M2     V2     M3     V3     M4 ...
  Recheck             14   5070      0   3052      0    582 ...
  Short                0   2395     80    448     12    124 ...

Its global route had used 43.8% of M2 and 40.6% of M3 against 3.9% of M7,
with the platform's adjustment of 0.25 on every layer. This experiment
restarted global routing from that run's clock-tree database with an
uncommitted PRE_GLOBAL_ROUTE_TCL that kept more of M2 and M3 free
(adjustments of 0.50 on M2, 0.40 on M3 and 0.25 on M4 to M7), four threads.

=================  ====================  ====================
layer              usage, 0.25 (tracks)  usage, r10 (tracks)
=================  ====================  ====================
M2                 243,210               172,691
M3                 303,933               276,996
M4                 125,756               190,708
M7                 15,948                29,465
overflow           0                     12 (9 on M4)
wire length        649,798 um            672,002 um
=================  ====================  ====================

Global routing then stopped with congestion::

  [ERROR GRT-0116] Global routing finished with congestion.

The connections pushed off M2 crowded M4 above the lanes' datapaths. The
adjustments are not kept. A milder M2 setting, or a lower placement density
in the lane channels, is the next thing to judge at global route.
