r37: the clock-gated base after the second ECO round
====================================================

Run r36's database, with the second ECO round of commit be6f278 run on it
(``make do-eco-round2 FLOW_VARIANT=base NUM_CORES=6 ROUTE_CORES=12``, the
ECO stage's stamp recorded after it, then ``make signoff-base``). A clean
``make signoff`` runs both rounds in one stage and was not run.

The round read sign-off's extraction of r36's database, where its own
timing gave exactly sign-off's figures (setup -38.5 ps, hold +6.0 ps). It
resized 21 cells, added 4 hold cells and routed 167 nets and 1,144
neighbours again. The router stopped with DRT-1231 and ran again with a
wider neighbourhood (1,368 more nets), so the round took 1 h 13 min at 12
threads and 31.3 GB, far above the few minutes aimed at.

Sign-off::

  FAIL  electrical   11 of 13 items passed
    fail slew/func/SS: 1 pins over; worst u_flush/_10486_/C2 0.3323 ns (at most 0.32)
    fail slew/shift/SS: the same pin
  FAIL  record       17 of 20 items passed (figures differ from release 1.1's row)

Every other check passed, among them slack, clocks, power, ir, drc, lvs,
equiv, rtl, gatesim and goals. The own checks passed: floorplan and scan
rules on the final database (53.2% of the L-shaped core), scan shift,
reset simulation and 756 spare cells.

=====================================  ==========  ==========  ==========
figure (sign-off)                      r35         r36         r37
=====================================  ==========  ==========  ==========
``power_mw``, workload at TT           85.053      79.126      79.127
own logic and clock tree (goal 16.1)   20.184      14.250      14.252
setup at SS, func                      +10.3 ps    -38.5 ps    +13.5 ps
hold at FF, func and shift (goal 5)    +0.7 ps     +6.0 ps     +8.1 ps
clock slew at TT (limit 60)            52.3 ps     not read    37.9 ps
port skew (limit 62.5)                 41.2 ps     not read    51.4 ps
static IR drop (limit 3%)              1.56%       not read    1.56%
SLVT share (own check, limit 32%)      24.4%       not read    22.8%
=====================================  ==========  ==========  ==========

The slew miss is one flush-unit pin that the round's wider reroute left
12 ps over the limit. The ECO's ``repair_design`` runs before the routing
that made it, so a third pass or a slew margin on the nets that the round
reroutes is the next fix. It stands in ``signoff/pending``.
