r36: the clock-gated base, first ECO round
==========================================

The base with the clock gates of commit 91e102c, the spare cells' supply
pins at insertion and the hold margins of commits 7977119 to 4fa03d2, from
the main checkout's build folder::

  make place NUM_CORES=6
  make grt NUM_CORES=6
  make signoff-base NUM_CORES=6 ROUTE_CORES=12

Synthesis gave 64,887 cells against release 1.1's 70,166, because the
result FIFO's 2,160 enable muxes are gone. Placement filled 49.6% of the
L-shaped core, below the floorplan check's band of 50% to 64% (listed in
``signoff/pending``; the outline is frozen and nothing is added to reach the
size). The tree stage built a tree below each of the 35 gates; its setup
skew was 234.2 ps (release 1.1: 244.5 ps), and it isolated 5,283 scan and
macro inputs for hold repair (release 1.1: 3,128), since the gated subtrees
reach their leaves at other times than the free tree. After global route,
setup was +21.8 ps with 20 ps of margin and no overflow.

The first ECO's detailed route was stopped by the memory killer (30.3 GB,
with a sign-off and hand-off trials beside it) and was run again alone.
Before it, on sign-off's extraction, setup was -21.5 ps and hold -15.3 ps
against the 50 ps output margin. It added 573 hold cells, resized 6 cells
for setup and routed 1,153 nets again with 6,607 neighbours. Sign-off of
its database::

  SIGNOFF FAIL pukeko_agg (not signed off): 28 passed; failed: slack, record
  fail setup/func/SS: -0.038464 ns (at least 0), g_lane[1].u_lane/s1_leading_zeros[0]$_DFF_P_/QN
    to g_lane[1].u_lane/flush_total[62]$_SDFF_PP0_/D; 12 of 17781 endpoints miss, by 0.219 ns in all

The ECO's own timing had read +16.9 ps there. The path is lane 1's S1 to
write-back loop (P5's paths, both ends on the lane gate); its wires were
among the rerouted neighbours, and a 62-load buffer net and two long nets
on it came back slower. The fix is a second ECO round on sign-off's
extraction of the first round's database (``do-eco-round2`` in
``flow/flow.mk``, part of every ECO stage since), run r37.

Everything else passed. The power goal and the hold goal were met:

=====================================  ==========  ==========
figure (sign-off)                      r35         r36
=====================================  ==========  ==========
``power_mw``, workload at TT           85.053      79.126
own logic and clock tree               20.184      14.250
register files (view's estimate)       64.868      64.875
setup at SS, func                      +10.3 ps    -38.5 ps
hold at FF, func and shift             +0.7 ps     +6.0 ps
cells after synthesis                  70,166      64,887
=====================================  ==========  ==========

The worst hold is ``g_lane[0].u_lane/read_address[2]`` into
``s1_address[2]``, from the read-stage gate's subtree into the lane gate's,
at +6.0 ps in both modes. The record check failed on the figures that
differ from release 1.1's row in ``runs/signoff.csv``, as expected before a
run with ``--record``.
