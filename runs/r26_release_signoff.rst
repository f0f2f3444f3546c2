r26: one clean ``make signoff`` of both revisions with spare cells (release 1.1)
===============================================================================

A fresh clone of main at commit 23be11c, with ``build`` linked to an empty
folder and nothing copied in by hand, ran without a stop::

  make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record

It took 2 h 55 min 13 s and peaked at 30.1 GB (the base's ECO), on a
machine that also ran a few short trials beside it (one of them stopped by
the memory killer, the run's own jobs untouched). It printed::

  base: SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  quant: SIGNOFF PASS pukeko_agg_quant: 29 passed; not applicable: lock, antenna, levels, faults, record

and the project's own checks passed on both final databases:
``scripts/check_floorplan.tcl`` (every rule, against
``signoff/reference/``), the scan shift simulation (base 8 chains, 8,498
flip-flops; drop 8,910), the four-state reset simulation of RTL and
netlist, and ``scripts/spare_cells_report.tcl`` (777 and 756 spare cells
present as placed, none used).

Run r26 repeats run r24's final databases: the ECOs made the same repairs
(base: one buffer, one slew driver, 4 cells resized for setup, 14 hold
cells, 50 changed and 363 neighbouring nets routed again, 16:01 at 12
threads and 30.1 GB; drop: 6 buffers, 13 resized, 4 hold cells, 62 and 290
nets, 17:37 and 29.7 GB), and ``--record`` wrote the same figures as r24's
rows, so ``runs/signoff.csv`` did not change. Every figure of
``runs/r24_spare_cells.rst`` (its "Figures" and "Spare cells" tables and
the clock spread) therefore holds for r26 too; the main ones:

=============================================  ==========================  ==========================
figure (sign-off's report of r26)              base                        drop
=============================================  ==========================  ==========================
setup WNS at SS, func                          +10.3 ps                    +2.7 ps
hold WNS at FF, func and shift                 +0.7 ps                     +5.7 ps
utilization of the L-shaped core (own check)   53.6%                       54.2%
spare cells (own check)                        777 in 37 clusters          756 in 36 clusters
power, workload run at TT                      85.1 mW                     85.6 mW
=============================================  ==========================  ==========================

The base's worst hold, +0.7 ps at FF, is the func-mode path from
``scan_in[4]`` (input delay at the reference register's arrival) through
two hold cells to ``g_lane[1].u_lane/through_entry[34]`` SI, whose leaf
buffer ``clkbuf_leaf_48`` reaches it 69 ps after its branch. The ECO's hold
repair had it at +5.3 ps with the pre-ECO extraction; the rerouted nets
took 4.6 ps of that. It stays as it is (see the README's open items).

.. image:: img/r24_units.png
   :width: 480

The base's final layout of r26 (``make record-figures``), coloured by
unit as in run r23: the file equals r24's picture (same MD5), and so does
the drop's (``img/r24_quant_units.png``). ``make record-figures`` also gave
the same clock-tree tables and worst endpoints as in r24.

After the run
-------------

From the main checkout, with ``build`` linked to the run's build folder
(commit 6193ee4 and after; on that build ``make flow-status
FLOW_VARIANT=base`` and ``make quant-flow-status`` find every stage
current, since the commits after 23be11c change no file that a stage of
``make signoff`` reads):

* ``signoff run --release`` (lock and record compared, the locked limits
  equal to the checkout's):

  ::

    SIGNOFF PASS pukeko_agg: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pukeko_agg_quant: 31 passed; not applicable: antenna, levels, faults

  (base 31:50, drop 33:08, each at 3 threads and 9.1 GB).
* ``make handoff`` built every view of both revisions, with the standalone
  SDCs (base 13:25, drop 11:28 at 2 threads). ``make handoff-sdc-check``:
  each of the 6 SDCs of each revision, read on its final database with that corner's SPEF, gives
  sign-off's worst setup and hold within 0.001 ps (base func FF: setup
  267.018, hold 0.699 ps, both equal to sign-off's).
* ``make flat-timing``: the same figures as run r24, recorded in
  ``doc/integration.rst``; the comparison fails in both revisions on the
  views' output-hold optimism at SS and, in the base, on ``in0_ready``'s
  output hold at FF (-0.886 ps flat).
* ``make xcheck`` on both revisions at 6193ee4, whose reset simulation
  script gained the ``--testbench`` option: both pass, as in the run.
* The rehearsal's metal-only ECO on this run's base database: runs r27
  to r30.
