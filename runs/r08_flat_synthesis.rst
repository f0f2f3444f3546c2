r08: flat synthesis around the lanes
====================================

Placement of commit fb67a4a: the RTL of r07, synthesised flat except for
the three lanes, the flush unit, the egress FIFO, dispatch, the two ingress
units and the reset synchroniser (``SYNTH_KEEP_MODULES``). The lanes' shifters,
carry networks and leading-digit counters are flattened into them. Same
outline and flow otherwise, eight threads.

=========================  ================  ================
figure                     r07               r08
=========================  ================  ================
cells after synthesis      73,459            70,178
setup WNS, global place    -72.1 ps          +50.4 ps
setup WNS, placed          -78.7 ps          +38.6 ps
setup TNS, placed          -13.2 ns          0
hold WNS at FF, placed     -17.3 ps          -19.0 ps
hold TNS at FF, placed     -2.09 ns          -3.03 ns
utilization, L core        52.7%             51.1%
cells after placement      73,051            67,595
SLVT share                 28.0%             26.5%
=========================  ================  ================

Setup is from ``3_detailed_place.rpt`` and ``scripts/placed_timing.tcl`` at
SS (they agree), hold from the same script at FF, with ideal clocks. Every
rule of ``scripts/check_floorplan.tcl`` passed, with 8 chains of 1,053
flip-flops.

The worst path is still a lane's S2 into its WB register, now from the
total's sign through the total shifter and the add, with 26 cells and
38.6 ps to spare::

  g_lane[2].u_lane/s1_negative$_DFF_P_/QN (SDFHx1)                146 ps
  ... amount select, shifter, digit add
  g_lane[2].u_lane/flush_total[146]$_SDFF_PP0_/D (SDFHx1)       1140 ps  slack 38.6 ps

With the arithmetic visible in one module, abc mapped the whole stage for
delay and needed 3,300 fewer cells. The hold misses are at the macros'
write-data pins, as in r04, and are left to the repair after the clock tree.

Utilization fell below the 52% the outline was sized for, because the cells
shrank. The outline is kept: the clock tree and hold repair add cells, and
the figure at RTL freeze is taken from the final database.

.. image:: img/r08_place.png
