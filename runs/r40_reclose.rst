r40: re-close of both clock-gated revisions with the new ECO recipe
===================================================================

Commits 88ddef5 (changed nets on placement estimates at 1.3 times the
platform's wire values, flavour swaps kept on their wires, up to three ECO
rounds) and 3c41d25 (setup repair goes on without buffer moves after
RSZ-0074).

How it ran
----------

- A fresh clone of 88ddef5 with an empty ``build/`` ran ``make signoff
  NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record``. It built both
  revisions to the final report (the base's stages gave the same repairs
  and counts as run r36's, the drop's as r38's) and the base's first ECO
  round, and stopped in the base's second round on ``[ERROR RSZ-0074]
  Failed to build tree from global routes for pin
  'g_lane\[0\].u_lane/place8300/Y'`` (2 h 43 min). Commit 3c41d25 mends
  that; the first round does not reach the changed lines.
- Base: on that clone, pulled to 3c41d25, ``make do-eco-rounds
  FLOW_VARIANT=base`` ran the second round and the third, which the flow's
  report asks for (hold +3.55 ps). The third round was killed by the
  memory killer beside the drop's sign-off and record figures, and ran
  again alone (``make do-eco-round ECO_ROUND=3``); the ECO stage's stamp
  was recorded and ``make signoff-base NUM_CORES=8 ROUTE_CORES=12
  SIGNOFF_ARGS=--record`` signed it off. A sign-off run on the second
  round's database (no abstract LEF written, no ``--record``) is given at
  the end.
- Drop: in this checkout's build, whose drop stages are those of the
  clone (r39), ``make do-eco-rounds FLOW_VARIANT=quant`` ran the second and
  third rounds after r39's first, the ECO stage's stamp was recorded, and
  ``make signoff-quant NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record``
  signed it off. Its [frozen] check read a copy of the clean run's base
  after its first round (pins, outline and M8/M9, which no round changes).
  The second round's ECO script was edited under it (3c41d25) and stopped
  after writing its database with ``Ambiguous command name "g"``; its final
  report and GDS were then made by the stage's own make recipe. Neither
  round hit RSZ-0074, so both ran the lines of the final script.

ECO rounds
----------

Flow's final report after each round (its extraction agrees with
sign-off's on setup; its hold reads 1 to 4 ps lower than sign-off's):

======  ======  ===========================  ===========================  ================
rev.    round   setup / hold after routing   cells resized / hold cells   nets routed again
======  ======  ===========================  ===========================  ================
base    1       -21.2 / +0.5 ps              7 / 35                       1,106 + 6,411
base    2       +14.8 / +3.6 ps              23 / (repair to +10 ps)      117 + 908
base    3       +16.8 / +3.5 ps              1 / few                      18 + 184
drop    1       -8.0 / +4.4 ps (r39)         93 / 104                     734 + 5,173
drop    2       +10.9 / +4.0 ps              3 / 31                       104 + 989 + 1,073
drop    3       +15.5 / +6.6 ps              2 / 11                       66 + 601
======  ======  ===========================  ===========================  ================

The base's second round stopped on RSZ-0074 after 6 resizes and went on
with flavour swaps, sizing and pin swaps (-21.2 to +15.3 ps in its own
timing). The drop's second round met DRT-1231 and routed 1,073 more nets
within 2.16 um. Rounds took 12 to 81 minutes at 12 threads, 27 to 32 GB.

Base: SIGNOFF PASS
------------------

``build/signoff-base.out`` of the clone::

  SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
  figures: ... synth_cells=64887 ... power_mw=79.126 setup_slack_ns=0.016791
           hold_slack_ns=0.005771 ... own_power_mw=14.251

The own checks passed: floorplan and scan rules on the final database
(53.1% of the L-shaped core, SLVT 22.8% of 72,729 cells), scan shift of
8,496 flip-flops, reset simulation, 756 spare cells as placed. Clock slew
at TT 35.6 ps, port skew at SS 50.4 ps, static IR drop 1.56% (VDD).
``--record`` wrote the base's row, copied into ``runs/signoff.csv``.
Against release 1.1's base (r35): 85.053 to 79.126 mW, own logic and clock
tree 20.184 to 14.251 mW (goal 16.1), setup +10.3 to +16.8 ps, hold +0.7
to +5.8 ps (goal 5).

Worst endpoints and clock tree at SS (``make record-figures
FLOW_VARIANT=base`` on the clone)::

  max slack, mode func, corner SS
    16.8 ps  g_lane[2].u_lane/s1_negative$_DFF_P_/QN  ->  g_lane[2].u_lane/flush_total[122]$_SDFF_PP0_/D
    17.1 ps  g_lane[0].u_lane/s1_leading_zeros[4]$_SDFF_PP0_/QN  ->  g_lane[0].u_lane/flush_total[26]$_SDFF_PP0_/D
  min slack, mode func, corner FF
     5.8 ps  u_flush/f4_kept[0]$_DFF_P_/QN  ->  u_flush/f3_magnitude[63]$_DFF_P_/SI
     9.0 ps  u_egress/store[1014]$_DFF_P_/QN  ->  u_egress/res_data[27]$_DFFE_PP_/SI

  unit                    sinks     min     max    mean    skew
  lane 0 / 1 / 2           1303   315.0   387.4   344.0    30.8 / 36.0 / 64.1
  flush                    1156   325.7   388.9   351.1    63.2
  egress, result FIFO      2320   311.1   347.7   321.4    36.6
  ingress 0 / 1         463/463   310.6   336.4   326.0    16.0 / 19.9
  dispatch                  112   317.7   357.1   338.3    39.4
  block, registers         8497   310.6   388.9   336.6    78.3

.. image:: img/r40_units.png
   :alt: the base after r40's third ECO round, cells coloured by unit

Drop: SIGNOFF PASS
------------------

``build/signoff-quant.out``::

  SIGNOFF PASS pukeko_agg_quant: 30 passed; not applicable: antenna, levels, faults, record
  figures: ... synth_cells=67169 ... power_mw=79.487 period_ns=1.25 setup_slack_ns=0.015458
           hold_slack_ns=0.008782 ... cells_over_base_pct=-4.2713 l_core_utilisation_pct=54.538
           own_power_mw=14.621

The own checks passed: floorplan and scan rules on the final database
(54.5% of the L-shaped core, SLVT 21.5% of 75,045 cells, 8 chains of 1,113
to 1,114 flip-flops), scan shift of 8,910 flip-flops, reset simulation of
RTL and netlist, 756 spare cells as placed. ``--record`` wrote the drop's
row of ``runs/signoff.csv``.

=====================================  ================  ================
figure (sign-off)                      release 1.1 (r26)  r40
=====================================  ================  ================
``power_mw``, workload at TT           85.607            79.487
own logic and clock tree (goal 16.6)   20.75             14.621
setup at SS, func                      +2.7 ps           +15.5 ps
hold at FF, func and shift (goal 5)    +5.7 ps           +8.8 ps
clock slew at TT (limit 60)            within            43.0 ps
port skew at SS (limit 62.5)           within            24.8 ps
static IR drop (limit 3%)              within            1.56% (VDD)
cells after synthesis                  71,279            67,169
=====================================  ================  ================

Worst endpoints (``build/record/quant/worst_endpoints.txt``)::

  max slack, mode func, corner SS
    15.5 ps  g_lane[0].u_lane/s1_leading_nines[2]$_DFF_P_/QN  ->  g_lane[0].u_lane/flush_total[138]$_SDFF_PP0_/D
    15.5 ps  g_lane[1].u_lane/s1_leading_nines[0]$_DFF_P_/QN  ->  g_lane[1].u_lane/flush_total[186]$_SDFF_PP0_/D
  min slack, mode func, corner FF
     8.8 ps  g_lane[0].u_lane/s0_address[6]$_DFF_P_/QN  ->  spare_29_flop_0/SI
     9.0 ps  u_ingress1/head[154]$_SDFFCE_PP0P_/QN  ->  g_lane[2].u_lane/s0_coefficient[16]$_DFF_P_/SI

Clock tree at SS (``build/record/quant/clock_tree_SS.log``, arrival in ps)::

  unit                    sinks     min     max    mean    skew
  lane 0                   1303   340.2   386.2   360.2    46.0
  lane 1                   1303   358.7   417.7   382.1    59.0
  lane 2                   1303   347.4   394.1   374.1    46.7
  flush                    1465   336.5   374.7   354.8    38.2
  egress, result FIFO      2320   352.3   369.7   361.8    17.3
  ingress 0 / 1         478/478   345.0   364.9   356.0    19.0
  dispatch                  187   346.8   366.3   355.3    19.5
  block, registers         8911   336.5   428.2   364.4    91.7

Power by unit (``make power-table POWER_RUN=build/signoff/pukeko_agg_quant
POWER_CONFIG=signoff/pukeko_agg_quant.toml``, mW)::

  unit                      cells  internal  switching  leakage  total
  lane 0 / 1 / 2       14006/15186/14189                    2.987 / 3.111 / 1.959
  ingress 0 / 1              2222/2274                      0.839 / 0.862
  dispatch                   1883                           0.373
  flush                      9192                           0.436
  egress store / output      2160/4641                      0.034 / 0.061
  clock tree                 1247     1.472      1.764    0.007   3.244
  top                        8955                           0.714
  own logic and clock tree  75955     8.246      6.166    0.209  14.621
  macros                       12    33.249      0.071    1.547  64.867

.. image:: img/r40_quant_units.png
   :alt: the drop after r40's third ECO round, cells coloured by unit

Base after its second round (before the third)
------------------------------------------------------

``signoff run signoff/pukeko_agg.toml -j 4 -D run=<clone>/build/pukeko_agg/base-eco``
on the second round's database::

  ERROR rebuilt      there is no file .../base-eco/results/pukeko_agg.lef
  FAIL  record       power_mw 79.126, synth_cells 64887 against release 1.1's row
  SIGNOFF FAIL pukeko_agg (not signed off): 27 passed; failed: rebuilt, record
  figures: ... power_mw=79.126 setup_slack_ns=0.014833 hold_slack_ns=0.005806 own_power_mw=14.251

Every other check passed, slack, electrical, clocks, power, ir, drc, lvs,
equiv, rtl, gatesim, bench, coverage, mutants and goals among them. The
abstract LEF is written by ``make signoff-base`` before sign-off, and the
record needs ``--record``; the recipe runs a third round first, since the
flow's report read hold +3.55 ps where sign-off reads +5.8 ps.
