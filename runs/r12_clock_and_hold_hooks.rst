r12: macro clock buffers, hold isolation and repair margins
===========================================================

Commit eae7217 (flow hooks) on r11's placement: r11's results up to
``3_place.odb`` were copied into variant r12 in the order of their stages,
and ``make finish FLOW_VARIANT=r12 NUM_CORES=8`` ran the clock tree, global
and detailed routing, fill, the final report and the GDS. The RTL, the
synthesis and the placement are r11's. Then ``signoff run`` on the final
database (``-D run=build/pukeko_agg/r12``, 8 cores).

What changed against r11, and why (r11's reports):

* ``flow/post_cts.tcl`` gives each of the 12 macros a BUFx12 of its own
  beside its clock pins, fed from the branch net that feeds the lane's leaf
  buffer nearest to the pins. In r11 the pins hung on leaf nets up to 34 um
  from their drivers (clock slew 136 ps at TT on 213 register pins).
* Scan inputs and macro inputs with hold slack under 15 ps, on nets with
  other loads, get a net of their own behind one cell (HB1 for scan, BUFx2
  for macro pins) before hold repair. In r11 the worst setup path ran
  through a 209 ps HB4 delay cell that hold repair had put on
  ``flush_total[126]`` for a scan input and a macro data pin together with
  the loads of the path; 114 hold buffers shared a scan input with logic.
* repair_design keeps 20% of slew and capacitance at the tree stage and at
  global route (``flow/pre_global_route.tcl``), and setup repair at global
  route keeps 20 ps (r11 lost 35 ps from global route to the extracted
  design, and one BUFx10 with 81 loads reached 0.433 ns).

=====================================  ================================================
figure                                 r12
=====================================  ================================================
macro clock buffers                    12, nearest leaf buffer 3.2 to 35.8 um from the pins
inputs isolated before hold repair     3,021
hold buffers, tree stage               949 (r11: 2,050)
hold buffers, global route             514 (r11: 340)
setup WNS after global route (flow)    +14.5 ps (r11: -12.1 ps)
global route overflow                  0
detailed route violations              28,563, 4,231, 3,131, 125, 3, 1, 1, 0
detailed route time, peak memory       1 h 58 min, 25.6 GB
cells after routing, fill aside        73,585
utilization, L core, final             53.0% (``scripts/check_floorplan.tcl``), SLVT 24.7%
=====================================  ================================================

Sign-off (signoff 1.6d, report of this run): 25 checks passed, among them
placement, macros, grid, routing, DRC (0 judged, 36,852 stock markers), LVS
by metal trace, parasitics, corners, equivalence, gate-level simulation,
power, IR drop, bench, coverage and mutants (26 of 30, 19 of 20, with the
rest of sign-off running beside the prover)::

  SIGNOFF FAIL pukeko_agg (not signed off): 25 passed; failed: slack, electrical, record; open: clocks

Slack and electrical failed only because their pending rows no longer had
anything under them; the record failed because setup moved from r11's
-47.4 ps. The figures:

=====================================  ================================================
figure                                 r12 (sign-off)
=====================================  ================================================
setup WNS at SS, func                  +8.6 ps, ``g_lane[0].u_lane/s1_negative`` to ``flush_total[54]``
hold WNS, func and shift               +2.3 ps at FF, +16.5 ps at TT, +24.7 ps at SS
setup WNS at SS, shift                 +4.65 ns
data slew, worst                       0.3006 ns at SS (limit 0.32 ns)
clock slew at TT                       105.9 ps at 1 of 8,425 register clock pins (limit 60 ps)
clock skew, port skew                  76.8 ps, 32.7 ps
power (workload run, TT)               84.6 mW, of which macros 64.9 mW
static IR drop                         1.56% VDD (10.9 mV), 1.10% VSS
wire length                            520,635 um, 846,419 vias
=====================================  ================================================

The one clock pin over its limit, ``u_flush/f1_digit[141]$_DFF_P_/CLK``,
stands 37 um from the driver of its leaf net ``clknet_4_2__leaf_core_clk_regs``
(the other 14 sinks of that net are within 20 um); the register lies that
far from its cluster. The ECO stage (``flow/eco.tcl``) now gives such a
register a clock buffer of its own, fed from the branch of its leaf, and
is run on this database as r12-eco.

Excerpts, ``timing/func/SS/setup.rpt`` and ``clocks`` of the sign-off
report::

  setup/func/SS  pass  0.008561 ns (at least 0), g_lane[0].u_lane/s1_negative$_DFF_P_/QN to g_lane[0].u_lane/flush_total[54]$_SDFF_PP0_/D
  hold/func/FF   pass  0.002307 ns (at least 0), g_lane[1].u_lane/flush_total[97]$_SDFF_PP0_/QN to g_lane[1].u_lane/through_entry[108]$_DFF_P_/SI
  slew/func/TT   fail  105.94 ps (at most 60), u_flush/f1_digit[141]$_DFF_P_/CLK; 1 of 8425 pins over

.. image:: img/r12_final.png
