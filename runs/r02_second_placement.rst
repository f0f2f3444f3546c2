r02: placement with the prefix subtract
=======================================

The same flow, from the working tree after the lane's prefix subtract and
before the split leading count (both in commit 5b1e91c), with the committed
constraints and a 184.63 x 153.9 um box. Placement only, four threads.

==========================  ================  ======================
figure                      r01               r02
==========================  ================  ======================
setup WNS at placement      -143 ps           -71.8 ps
setup TNS at placement      -37.3 ns          -6.08 ns
utilization, L-shaped core  56.2%             56.0%
SLVT share                  27.3%             28.7%
==========================  ================  ======================

The subtract took about 100 ps off the worst path. Utilization was still 4
points over the 52% target, so the box grows by 3.8% each way to 191.7 x
159.84 um for the next run, which keeps the 1.2:1 aspect. The floorplan
check passed every rule on this database: pin sides, macro orientations and
blocks, the notch keep-out, routing layers, eight chains of 1,050 or 1,051
flip-flops with their SE on ``scan_en``, and the SLVT share. With one macro
moved into another lane's x range and one turned to R0 by script, the check
failed the two macro rules and exited 1.

.. image:: img/r02_place.png
