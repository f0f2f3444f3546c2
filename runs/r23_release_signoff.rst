r23: both revisions pass sign-off in one clean ``make signoff`` of e55a1ba
==========================================================================

A fresh clone of main at commit e55a1ba, with ``build`` linked to an empty
folder on a machine with nothing else in it, ran::

  make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record

from 20:37 to 23:35 (2 h 57 min 43 s, ``/usr/bin/time``; peak memory
29.7 GB, in the drop's ECO). Nothing was copied in, pulled or redone by
hand. Every stage of both revisions ran from no stamp. It ended::

  base: SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  quant: SIGNOFF PASS pukeko_agg_quant: 29 passed; not applicable: lock, antenna, levels, faults, record

and the project's own checks passed on both final databases. ``lock`` is
not applicable in the clone, which has no locked limits folder beside it;
the release bars below compare it.

This run repeats run r22 exactly. The detailed routes and ECOs gave the
same violation counts, cell counts and repairs; ``--record`` wrote the
same figures, so ``runs/signoff.csv`` of the clone was unchanged (``git
status`` clean after the run); and the base's layout picture is the same
file as r22's (``runs/img/r22_units.png``, equal MD5). Every figure of the
base below is therefore r22's as well.

.. image:: img/r23_quant_units.png
   :width: 480

The drop's final layout, coloured as the base's: lane 0 blue, lane 1
orange, lane 2 green, ingress 0 red, ingress 1 pink, dispatch olive, flush
purple, egress and result FIFO cyan, clock tree and repair buffers white,
macros grey, the notch hatched (``make quant-record-figures``).

Base revision
-------------

The ECO (``flow/eco.tcl``, 19:19 at 12 threads beside the drop's flow,
29.2 GB): sign-off's extraction gave setup -2.3 ps at SS and hold +3.0 ps
at FF before it; ``repair_design`` added 4 buffers, no clock sink was over
57 ps at TT, setup repair resized 48 cells (43 to a faster threshold) and
swapped pins on 6, hold repair added 12 delay cells, and 173 nets were
routed again. Sign-off and the own checks::

  PASS  rebuilt, placement, grid, size, structure, macros, design, equiv,
        parasitics, electrical, slack, corners, crossings, bench, coverage,
        lvs, exceptions, constrained, clocks, sdc, routing, power, gatesim,
        rtl, drc, ir, mutants, goals
  SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  check_floorplan: all rules passed
  scan shift: PASS, 8 chains, 8424 flip-flops, 116 s
  XCHECK PASS (RTL and generic-gate netlist)

Drop (quantize on flush)
------------------------

The drop's flow ran to global route beside the base's, and its detailed
route, ECO and sign-off after the base's ECO. The ECO (15:51 at 12
threads, 29.7 GB): ``scripts/clock_sink_slew.tcl`` found one of 8,863
clock sinks over 57 ps at TT (``g_lane[0].u_lane/flush_total[58]``, 61.8
ps) and the ECO resized its leaf buffer from BUFx12 to BUFx24;
``repair_design`` buffered 1 net; setup repair resized 12 cells and
swapped pins on 3; hold repair added 3 delay cells; 57 nets were routed
again. Sign-off (``signoff run signoff/pukeko_agg_quant.toml -j 8 --record
-D base=`` the base's ECO database) and the own checks::

  PASS  rebuilt, placement, grid, size, structure, macros, design, equiv,
        frozen, parasitics, electrical, slack, corners, crossings, bench,
        coverage, lvs, exceptions, constrained, clocks, sdc, routing,
        power, gatesim, rtl, drc, ir, mutants, goals
  SIGNOFF PASS pukeko_agg_quant: 29 passed; not applicable: lock, antenna, levels, faults, record
  check_floorplan: all rules passed   (utilization 53.6% of the L core, SLVT 24.9%)
  scan shift: PASS, 8 chains, 8838 flip-flops, 79 s
  XCHECK PASS (the drop's RTL and generic-gate netlist)

=============================================  ========================  ==========================
figure (sign-off's report of r23)              base                      drop
=============================================  ========================  ==========================
setup WNS at SS, func                          +13.7 ps                  +12.7 ps
hold WNS at FF, func and shift                 +5.0 ps                   +5.3 ps
setup WNS at SS, shift                         +4.66 ns                  +4.66 ns
clock slew (TT)                                40.1 ps                   37.8 ps
clock skew; port skew (limit 62.5 ps)          74.6 ps; 40.1 ps          67.6 ps; 31.5 ps
data slew, worst (limit 320 ps)                305.3 ps at FF            289.3 ps at FF
static IR drop, VDD                            1.56% (10.9 mV)           1.56% (11.0 mV)
power, workload run at TT                      84.6 mW (macros 64.9)     85.1 mW (macros 64.9)
DRC, routing, antennas, LVS                    clean, 0 judged DRC       clean, 0 judged DRC
cells after synthesis; placed                  70,166; 73,588            71,279 (+1.6%); 74,785
registers                                      8,425                     8,839
bench: split, hot, uniform per 1,000 cycles    2000, 500, 1653           2000, 500, 1653
flush latency                                  13 cycles                 14 cycles
coverage; mutants all and control              100%; 90%, 95%            100%; 90%, 95%
=============================================  ========================  ==========================

The worst data slew is at FF in both revisions (base
``g_lane[2].u_lane/_20190_/A3``, drop ``g_lane[1].u_lane/_14492_/B``);
run r22's record and the README before this run gave the SS figure
(281.7 and 281.4 ps) as the worst, which it is not.

Worst paths of the drop
~~~~~~~~~~~~~~~~~~~~~~~

From sign-off's per-endpoint slack (``make quant-record-figures``,
``scripts/worst_endpoints.py``). The base's ten are r22's, listed in
that record. Setup at SS, func: the lanes' S1 sign and leading-nines
registers into the flush-total register, the same read-modify-write loop
that sets the base's clock::

  12.7 ps  g_lane[1].u_lane/s1_negative         ->  g_lane[1].u_lane/flush_total[71]
  13.9 ps  g_lane[1].u_lane/s1_negative         ->  g_lane[1].u_lane/flush_total[113]
  14.0 ps  g_lane[1].u_lane/s1_negative         ->  g_lane[1].u_lane/flush_total[143]
  15.9 ps  g_lane[1].u_lane/s1_negative         ->  g_lane[1].u_lane/flush_total[123]
  16.1 ps  g_lane[2].u_lane/s1_leading_nines[0] ->  g_lane[2].u_lane/flush_total[67]

Hold at FF (func; shift gives the same five): scan inputs fed from the
chain into the flush unit's context registers, the flush's context into
its result register, and a flush total into a macro's write data::

  5.3 ps  u_dispatch/flush_tag[18]            ->  u_flush/stage_context[4]/SI
  5.4 ps  u_dispatch/tag_line[84]             ->  u_flush/stage_context[7]/SI
  6.8 ps  u_flush/stage_context[94]           ->  u_flush/result_data[136]/D
  7.0 ps  u_dispatch/flush_tag[25]            ->  u_dispatch/tag_line[89]/SI
  7.6 ps  g_lane[1].u_lane/flush_total[209]   ->  g_lane[1].u_lane/g_bank[3].u_bank.u_regfile/wdata_in[17]

Shift at SS has +4.66 ns at ``scan_in[1]`` into the result FIFO.

Clock tree of the drop
~~~~~~~~~~~~~~~~~~~~~~

``scripts/clock_tree_report.tcl`` on the drop's final database with
sign-off's SPEF, one corner a session; arrival at the clock pins in ps,
"far" the largest distance from a register to its driving clock cell in
um. The base's table is r22's.

===================  =====  ============================  ===========================  ====
unit                 sinks  SS min / max / mean, skew     FF min / max / mean, skew    far
===================  =====  ============================  ===========================  ====
lane 0               1303   298.6 / 336.4 / 322.4, 37.8   170.1 / 192.4 / 182.7, 22.4  21.9
lane 1               1303   293.0 / 337.3 / 322.6, 44.3   166.6 / 194.9 / 182.0, 28.4  17.8
lane 2               1303   298.4 / 349.6 / 333.3, 51.2   169.4 / 212.4 / 190.8, 43.0  18.8
flush                1465   282.0 / 342.0 / 303.6, 60.0   160.6 / 208.9 / 174.1, 48.3  13.9
egress, result FIFO  2320   282.2 / 320.0 / 305.2, 37.9   160.5 / 187.1 / 175.4, 26.6  11.3
ingress 0            478    285.2 / 311.1 / 294.7, 25.9   163.4 / 181.1 / 169.1, 17.8  15.9
ingress 1            478    294.5 / 320.7 / 309.0, 26.2   166.4 / 192.6 / 180.0, 26.2  18.5
dispatch             187    292.9 / 312.8 / 298.9, 19.8   165.3 / 182.4 / 170.1, 17.1  10.6
lane 0 macros        8      339.7 / 355.6 / 347.5, 15.9   187.3 / 203.2 / 195.1, 15.9  3.2
lane 1 macros        8      332.2 / 336.2 / 334.4, 4.0    182.1 / 187.7 / 184.9, 5.6   3.5
lane 2 macros        8      337.9 / 353.6 / 344.3, 15.7   186.0 / 201.9 / 191.8, 15.9  3.2
block, registers     8839   282.0 / 349.6 / 313.7, 67.6   160.5 / 212.4 / 179.3, 51.8  21.9
===================  =====  ============================  ===========================  ====

The drop's registers span 67.6 ps at SS against the base's 74.6 ps, and
the lanes span less (38 to 51 ps against 52 to 63). Its flush unit spans
60.0 ps against the base's 32.0 ps: the drop adds 309 flush registers
(the quantize stage), and their latest arrivals come with the lanes'
(342 ps against a lane maximum of 337 to 350 ps), so they appear to share
leaf buffers placed for lane logic; this was read from the table, not
traced buffer by buffer. No bar is set on skew per unit, and sign-off's
clock skew and port skew checks pass on both revisions.

Build time and memory
~~~~~~~~~~~~~~~~~~~~~

Wall time and peak memory of each revision's steps (ORFS's logs and
``/usr/bin/time``). The two flows share the machine in both phases of
``make signoff``, so each step is slower than alone: the drop's detailed
route ran beside the base's sign-off, and the base's ECO beside the drop's
global route and report.

=============================================  ================  ================
step                                           base              drop
=============================================  ================  ================
synthesis                                      3:09, 0.9 GB      3:06, 0.9 GB
floorplan and grid                             1:46, 1.1 GB      1:38, 1.1 GB
placement                                      9:08, 1.8 GB      8:54, 1.8 GB
clock tree                                     4:10, 2.2 GB      4:19, 2.2 GB
global route                                   12:20, 3.1 GB     9:48, 3.1 GB
detailed route (12 threads)                    30:19, 27.2 GB    38:40, 27.1 GB
fill, final report, GDS                        4:51, 3.2 GB      4:46, 3.2 GB
sign-off extraction for the ECO                2:18, 2.0 GB      2:11, 2.0 GB
clock sink slew listing                        0:29, 1.1 GB      0:30, 1.1 GB
ECO (12 threads)                               19:20, 29.2 GB    15:51, 29.7 GB
ECO's final report and GDS                     4:50, 3.2 GB      4:32, 3.2 GB
sign-off                                       18:20, 9.0 GB     14:24, 10.6 GB
=============================================  ================  ================

Peak memory is the maximum resident size that ``/usr/bin/time`` prints,
in millions of its kilobytes. Of the base's ECO, detailed routing took
16:33 for 173 nets: pin access 2:06, the first pass over the whole die
5:37, the second 6:08, and the later passes, which work only around the
remaining violations, about 2:40 together. The two whole-die passes are what
keeps a small ECO from taking minutes.

Hand-off views
~~~~~~~~~~~~~~

In the same clone, after sign-off, ``make handoff FLOW_VARIANT=base
NUM_CORES=4`` (7:48, 2.0 GB) and ``make handoff REVISION=quant-eco
FLOW_VARIANT=quant NUM_CORES=4`` (7:26) wrote every view of both
revisions into ``build/handoff/base-eco`` and ``build/handoff/quant-eco``:
GDS, database, abstract LEF, netlist with and without supplies, Liberty at
SS, TT and FF, SPEF per corner from sign-off's extraction, the SDCs and the
pin order. The abstract LEF of both is the same file as
``signoff/reference/pukeko_agg.lef`` (equal MD5), and the base's Liberty
views give the same arcs as r22's. Arcs of the drop's views
(``logs/timing_views.txt``, clock propagated to the pin, 5 fF load; the
clock tree path arcs of ``core_clk`` from the Liberty files, the smaller
and the larger of rise and fall):

==================  ===============  =========  =========  =========
port                arc              SS (ps)    TT (ps)    FF (ps)
==================  ===============  =========  =========  =========
``res_valid``       clock-to-output      489.0      362.9      289.9
``res_data[0]``     clock-to-output      412.0      304.8      243.5
``in0_ready``       clock-to-output      414.2      304.2      241.1
``in0_data[0]``     setup                 23.8      -12.5      -26.7
``in0_data[0]``     hold                 114.1      101.4       93.7
``in1_data[0]``     setup                 41.7       -1.4      -18.9
``in1_data[0]``     hold                 104.7       93.1       85.6
``res_ready``       setup                173.7      129.3      113.5
``core_clk``        clock tree, min      208.7      162.7      135.8
``core_clk``        clock tree, max      309.1      243.9      206.0
==================  ===============  =========  =========  =========

Release bars
~~~~~~~~~~~~

From the project's checkout (the locked limits beside it), on this run's
databases, each in a folder of its own::

  signoff run signoff/pukeko_agg.toml --release -j 4 -D run=<r23>/base-eco --out ...
  signoff run signoff/pukeko_agg_quant.toml --release -j 4 -D run=<r23>/quant-eco -D base=<r23>/base-eco --out ...

took 24 minutes each, side by side, and ended::

  PASS  lock         2 of 2 items passed
  PASS  record       20 of 20 items passed
  SIGNOFF PASS pukeko_agg: 30 passed; not applicable: frozen, antenna, levels, faults

  PASS  lock         1 of 1 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS pukeko_agg_quant: 31 passed; not applicable: antenna, levels, faults

So release 1.0 is commit e55a1ba: both revisions pass sign-off in one
clean ``make signoff`` of it, and the release bars pass on both.

Not done in this run: flat timing of the block within a chip, and an ECO
whose detailed route works only around the changed nets.

After the run, the clone was pulled to the commits that add this record
and ``make quant-flow-status``; ``make flow-status FLOW_VARIANT=base`` and
``make quant-flow-status`` on r23's build then reported every stage of
both revisions current (synth to eco). ``make flow-status
FLOW_VARIANT=quant``, which the README named before, hashes the base's RTL
for the drop and so reports every stage stale; ``quant-flow-status``
replaces it.
