r44: the drop's size goal against main's base, and both revisions placed
=========================================================================

The drop's goal ``cells_over_base_pct`` divided its synthesized cells by
70,166, release 1.1's base. Main's base synthesizes to 64,887 cells (the
clock gates), so the goal read -4.27% for a drop 3.5% larger than the base,
and would have passed up to 77,182 cells. The goal now divides by 64,887,
the base's ``synth_cells`` row of ``runs/signoff.csv`` (run r40), and
``scripts/check_goal_base.py`` (in ``make test``) fails when the constant
and that row differ. This run measures the corrected figure and places both
revisions for the figures of the plan's "Size and frozen items".

Source: main at f1752cf with the goal, the check and the comments of the
commit that adds this record (no RTL, constraint or flow stage changed). A
fresh build folder, since the earlier builds were gone; one process per
command at 1 to 6 threads.

Synthesis and the drop's goals
------------------------------

``make synth`` and ``make quant-synth`` (one thread each), then sign-off's
size, bench and goals on the drop's synthesized netlist::

  signoff run signoff/pukeko_agg_quant.toml -D run=build/pukeko_agg/quant \
      --only size,bench,goals --record -j 6

  PASS  size         ... 61406 cells (at most 1.44e+05), buffers and ties aside; 96000 planned
  PASS  bench        15 of 15 items passed, 141 s
  ERROR goals        5 of 9 items passed
          pass bench_split_per_kcycle: 2000 (at least 2000)
          pass bench_hot_per_kcycle: 500 (at least 500)
          pass bench_uniform_per_kcycle: 1653 (at least 1500)
          pass bench_flush_latency_cycles: 14 (at most 16)
          error die_area_um2: this run measured no figure die_area_um2 ...
          pass cells_over_base_pct: 3.5169 (at most 10)
          error l_core_utilisation_pct: this run measured no figure utilisation_pct ...
          error own_power_mw: this run measured no figure power_mw ...
          error hold_slack_ns: this run measured no figure hold_slack_ns ...
  figures: ... synth_cells=67169 ... cells_over_base_pct=3.5169
  SIGNOFF FAIL pukeko_agg_quant (not signed off): 2 passed; failed: goals; ...

This is not a sign-off: ``--only`` leaves every layout check out, so the
four goals on layout figures (die area, utilization of the L-shaped core,
own power, hold) had no figure in this run and fail as not run. Their
recorded figures stay run r40's (run r41 rebuilt the drop to its final
report with the same design as the input of r40's ECO rounds, and its ECO
rounds were not run). The goal
that changed passes at 3.52% against the ceiling of 10%. ``--record``
renewed the figures of the three checks it ran, and only one of them
moved: ``pukeko_agg_quant,cells_over_base_pct`` from -4.2713 to 3.51688.
The drop's synthesized count, 67,169 cells, is the one recorded in run r40.

The own check on the goal's constant::

  python3 scripts/check_goal_base.py
  PASS goal base: cells_over_base_pct divides by the base's recorded synth_cells, 64887

It was seen to fail on the old constant (70166: exit 1, "divides by 70166,
but the base's recorded synth_cells is 64887"), on a copy of the record
with the base's row at 65100 (exit 1), and with that row removed (exit 2).

Placement
---------

``make check-floorplan`` and ``make quant-check-floorplan`` at 4 threads
each, side by side (5:30 of detailed placement for the drop)::

  base: OPEN utilization: 49.6% of the L-shaped core, outside 50% to 64% (pending floorplan_base_placed_utilization)
        PASS slvt share: 26.0% of 63078 cells (limit 32%)
        PASS scan chains: 8 chains of 1062 to 1062 flip-flops, SE from scan_en
  drop: PASS utilization: 51.0% of the L-shaped core (12505 of 24539 um2; target 52%)
        PASS slvt share: 24.1% of 65553 cells (limit 32%)
        PASS scan chains: 8 chains of 1113 to 1114 flip-flops, SE from scan_en

Every other rule (notch, pins, macros, layers, pin order, outline, supply
grid) passed on both. Each revision's ``spare_cells.txt`` lists 756 spare
cells in 36 clusters. The base's placed utilization is the open item of
run r36 again, at the same 49.6%.

.. image:: img/r44_drop_placed.png
   :alt: the drop after detailed placement, cells coloured by unit

The drop after detailed placement (``scripts/layout_picture.tcl`` on its
``3_place.odb``; colours as in the README).

What was not run
----------------

No layout past placement, and no full sign-off of either revision: the
change touches a goal's formula and comments, not the design.
