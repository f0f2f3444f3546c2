r33: the rehearsal's metal-only ECO signed off
==============================================

Fifth attempt at the rehearsal's metal-only ECO, on run r26's base
database, from the main checkout with ``build`` linked to run r26's build
folder. The stage ran from the working tree with its files as committed in
9670c64 (the commit was made while the sign-off ran); the second sign-off
below ran at 9670c64 with ``signoff/pending`` emptied, as committed in
6ab332d::

  make rehearsal-signoff NUM_CORES=4 ROUTE_CORES=12 SIGNOFF_ARGS=--record

The first sign-off of this database failed only on its pending row (goal
``fix_nets_rerouted`` met, ``nothing fails under the pending row ...:
remove the row``); with ``signoff/pending`` emptied, the same command
signed it off without running the stage again (its database was current).

What changed from run r32: after the router, the 12 clock nets get their
non-default rule back and then their wiring, read from a DEF of the base's
database written at the start of the stage (``flow/metal_wires.tcl`` now
reads a net's rule and ``TAPER``); a second DEF written after is compared
with it, net by net, and the stage stops if any of the 12 differs. That
comparison was seen to fail on a bad input: a copy of the base's DEF with
one ``TAPER`` taken out of ``core_clk_regs`` gave ``differs:
core_clk_regs``, where the true DEF gave all 12 equal and the whole DEF
written again byte-identical.

The stage
---------

``eco/rehearsal/metal_patch.tcl`` chose cluster ``spare_10`` (egress, 16.1
um from the centre of bit 143's 17 loads) and used five of its cells:

=========================  ======================  ==========================================
spare cell                 type                    role in the fix
=========================  ======================  ==========================================
``spare_10_flop_0``        ``SDFHx1_ASAP7_75t_L``  the sequence register (D, QN)
``spare_10_xnor2_0``       ``XNOR2x1_ASAP7_75t_L`` toggle = XNOR2(QN, result_valid)
``spare_10_nand2_0``       ``NAND2x1_ASAP7_75t_L`` held_n = NAND2(rst_local_n, toggle)
``spare_10_nor2_0``        ``NOR2x1_ASAP7_75t_L``  D = NOR2(rst, held_n)
``spare_10_inverter_0``    ``INVx2_ASAP7_75t_L``   bit 143 = INV(QN), onto the former tie net
=========================  ======================  ==========================================

It changed 9 nets and added no cell: ``net114`` (bit 143, released from the
flush unit's tie), ``net12931`` (egress reset), ``result_valid``,
``u_egress/_00006_`` (``rst_local_n``), ``scan_chain_0_818``,
``spare_10_tie_low`` and the three new nets
``u_egress/sequence_held_n``, ``_next`` and ``_toggle``.

===========================================  ==========================================
step                                         result
===========================================  ==========================================
patch (``metal_patch.tcl``)                  0:04, 0.4 GB
the 9 nets routed, every other net held      28, 4, 0 violations; 2:47 at 4 threads,
(``flow/metal_route.py``)                    4.6 GB
``flow/metal_eco.tcl``                       8:21 at 12 threads, 26.6 GB
- wiring of the 9 nets put back              1,606 shapes
- router's check, clock rule set aside       0 violations after its first pass (4:45
                                             over the whole die); 6:50 in all
- clock rule and wiring given back           12 nets, 854 shapes, equal to the base's
- supply pins, fillers                       1,406 pins joined again; 93,943 fillers
                                             placed again as in the base
===========================================  ==========================================

Sign-off
--------

::

  SIGNOFF PASS pukeko_agg_rehearsal: 30 passed; not applicable: antenna, levels, faults, record
  PASS  goals        7 of 7 items passed, 0 s
  figures: ... fix_cells_added=0 fix_nets_rerouted=11

Every check passed: ``frozen`` (8 items: base layers, pins, pin order,
outline, M8, M9, V7 and V8 against r26's base database), ``equiv`` with the
resynthesised rehearsal RTL, ``rtl``, ``bench`` (the rehearsal's bench,
which fails on the base's RTL: ``make rehearsal-bench-base``), ``gatesim``,
``routing`` and ``drc``, ``lvs``, ``slack``, ``clocks``, ``electrical``,
``ir``, ``power``, ``mutants``, ``rebuilt`` (abstract LEF) and ``goals``.
The project's own checks passed: ``scripts/check_floorplan.tcl`` (every
rule), the scan shift simulation, the spare-cell report (777 present) and
the reset simulation with the rehearsal's bench on RTL and netlist.

=============================  ===================  ===================
figure (sign-off)              r26 base             r33 rehearsal
=============================  ===================  ===================
setup WNS at SS, func          +10.253 ps           +10.253 ps
hold WNS at FF                 +0.699 ps            +0.698 ps
cells added                    (none)               0
nets rerouted                  (none)               11 (at most 12)
power, workload run at TT      85.05 mW             85.05 mW
wire length                    527,836 um           527,874 um
=============================  ===================  ===================

The 11 nets, read from the start and final DEFs that ``frozen`` writes: the
9 changed nets, and ``net1163`` and ``result_data[51]``, which lie beside
the fix's new wires and each gained one patch from the router (4 by 18 nm,
on M2 and M3) with the rest of their wiring as in the base. The 12 clock
nets equal the base's.

.. image:: img/r33_fix.png

The fix's region (``scripts/fix_picture.py`` on the stage's database; 37 by
25 um, west edge at the left): the 9 routed nets bright (M2 blue, M3 red,
M4 green, M5 yellow, M6 violet), every other net's wires dimmed, cells as
outlines and the six spare cells that drive the fix's nets (the five
above and the cluster's tie cell) filled.
