r11: first full run, from a clean checkout to sign-off
======================================================

``make signoff NUM_CORES=8`` on a clean clone of commit deb954b, with an
empty build folder: synthesis, floorplan, placement, clock tree, global and
detailed routing, fill cells, the final report and the GDS, then
``signoff run signoff/pukeko_agg.toml``, the floorplan rules on the final
database and the four-state reset simulation. The flow took 3 h 25 min,
2 h 10 min of it in detailed routing (25.3 GB at its peak). Its placement is
byte for byte that of r08. Runs r09 and r10 started from this run's
databases.

=====================================  ================================================
figure                                 r11
=====================================  ================================================
cells after synthesis                  70,166 (63,881 logic, 8,425 registers)
cells after routing, fill aside        71,426
utilization, L core, final             52.6% (``scripts/check_floorplan.tcl``)
SLVT share, final                      25.5%
hold buffers after the tree            2,041
global route overflow                  0
detailed route violations              28,553, 4,041, 3,092, 106, 2, 1, 1, 0
antenna violations                     0
setup WNS at SS, func                  -47.4 ps (49 of 17,707 endpoints, -0.99 ns)
hold WNS, func and shift               +3.2 ps at FF, +15.3 ps at TT, +21.2 ps at SS
setup WNS at SS, shift                 +4.66 ns
clock skew, port skew                  77.5 ps, 27.1 ps
power (workload run, TT)               84.5 mW, of which macros 64.9 mW
static IR drop                         1.56% (10.9 mV)
DRC                                    0 judged, 37,213 markers in stock rules
wire length                            520,244 um, 836,861 vias
=====================================  ================================================

Sign-off figures are from signoff's report of this run. The verdict was
SIGNOFF FAIL. Every layout and logic check passed (placement, macros, grid,
routing, antenna, DRC, LVS by metal trace, parasitics, corners, equivalence
with the synthesised netlist and with the RTL, crossings, size, gate-level
simulation from four starts, power and IR drop), as did sdc, constrained,
exceptions and the goals. What failed:

* setup at SS, -47.4 ps, on the forward path from a lane's WB register
  through the carry network into S1's leading-digit count::

    fail setup/func/SS: -0.04737 ns (at least 0), g_lane[2].u_lane/flush_total[126]$_SDFF_PP0_/QN to g_lane[2].u_lane/s1_leading_zeros[2]$_DFF_P_/D; 49 of 17707 endpoints miss

* clock slew at TT, up to 136 ps against 60 ps, at 213 register clock pins.
  They sit on the leaf nets that the hook also gave the macro clock pins
  (``clknet_leaf_15_...``: 30 registers and 2 macro pins, the macros up to
  34 um away);
* data slew, up to 0.433 ns against 0.32 ns at 107 pins, all loads of one
  BUFx10 net with 81 loads in lane 1 (``g_lane[1].u_lane/net10947``);
* unread inputs ``in0_data[143:139]`` and ``in1_data[143:139]``, the
  record's spare bits, now listed under ``[[allow]]``;
* mutants at 25 of 30: the prover ran out of its 20 s of CPU on the
  redundant ``!current.empty`` mutant while the machine was loaded;
* the pending rows of every check that passed, which are removed, and the
  record row, since ``runs/signoff.csv`` did not exist yet.

The project's own checks on the final database and netlist: the floorplan
rules passed once the routing-layer rule stopped walking wires (the
version in deb954b stopped with "Invalid method" on a routed database), the
scan shift simulation passed on ``6_final.v`` (8 chains of 1,053, all
stages read back), and the four-state reset simulation passed on the RTL
and the generic-gate netlist.

A second sign-off run on the same database, with the spare bits allowed
and the pending rows updated (commit 34a163c), wrote ``runs/signoff.csv``
with ``--record``. It passed 24 checks, left slack, clocks and electrical
open as listed, and failed mutants at 25 of 30 for the same reason::

  SIGNOFF FAIL pukeko_agg (not signed off): 24 passed; failed: mutants, record; open: slack, clocks, electrical

(record failed only on its pending row, which is removed.)

Next: a routed-database ECO (repair_design for the slew, repair_timing for
the 49 endpoints) and a leaf buffer of their own for each lane's macro clock
pins, which also clears the clock slew.

.. image:: img/r11_final.png
