# Pukeko-AGG

Pukeko-AGG is the Decimal128 group-by aggregation engine of a database
accelerator. It takes two 144-bit record streams, decodes each value from
densely packed decimal to BCD, and adds it into one of 384 group totals held
in three lanes of four 128x64 register-file macros (12 macros). Totals are
kept as 40 BCD digits in carry-save form, so an accumulate needs no carry
propagation. A flush propagates the carries, rounds to 34 digits under one
of the five IEEE 754-2008 rounding modes, encodes DPD again and sends the
result out on a 144-bit result stream. The block is implemented flat in
ASAP7 at 800 MHz in an L-shaped outline, with OpenROAD-flow-scripts and our
own floorplan, power grid, scan and repair hooks. Two revisions ship in the
same outline: the base, and the final RTL drop, which adds quantize on
flush (a per-query target exponent and an invalid flag).

![final layout of the base revision of release 1.1, runs r24 and r26 (the same picture), cells coloured by unit](runs/img/r24_units.png)

Cells by unit: lane 0 blue, lane 1 orange, lane 2 green, ingress 0 red,
ingress 1 pink, dispatch olive, flush purple, egress and result FIFO cyan,
clock tree and repair buffers white; macros grey, the notch hatched
(`make record-figures`, `scripts/layout_picture.tcl`). Run r23 made the
same file as run r22 (equal MD5).

## Status

**Main is working toward release 1.2 (power recovery), not yet
released.** Release 1.1 (commit 6ab332d) stays the signed-off release. Both
revisions of main are signed off in run r40, but not yet in one clean
`make signoff` (run r41 signed off the base and stopped in the drop's
ECO rounds), and the rehearsal of a metal-only
fix misses its goal on the clock-gated base (run r42). Since a38659e, the
commit of r40's flow, main's commits change documents, run records,
comments, the drop's size goal (run r44) and `make test`, not the RTL, the
constraints or a command of the flow. On main:

- Clock gates on the registers that hold still (35 in the base, 36 in the
  drop; `doc/plan.rst`, "Clocks, reset and modes" and "Power"). The
  block's own logic and clock tree fell from 20.18 mW (run r35, release
  1.1's base rebuilt) to 14.25 mW in the base (runs r36, r37) and from
  20.75 to 14.63 mW in the drop (run r38), under the goals of 16.1 and
  16.6 mW; the totals from 85.05 to 79.13 mW and from 85.61 to 79.49 mW.
  The testbench (locked) passes with the release figures, and hand
  mutants of review findings P1 and P4 are caught by it (`tb/README.rst`);
  a directed test of P1 runs in CI.
- The ECO stage (`flow/eco.tcl`, `flow/flow.mk`): port budgets read again
  on sign-off's extraction, hold repaired with 10 ps to spare, outputs
  50 ps above their budget for chip tops, and further rounds on sign-off's
  extraction of the previous round (`do-eco-rounds`: the second always, a
  third when the flow's final report of the second misses setup, 5 ps of
  hold, slew or capacitance, `scripts/eco_converged.py`). Since commit
  88ddef5 the nets that a round changes are timed on placement estimates
  at 1.3 times the platform's wire values, where they had been timed on
  wire load models with no wire (run r38: +15.1 ps in the ECO, -30.3 ps in
  sign-off), and threshold-flavour swaps keep their wires. Since 3c41d25
  a setup repair that stops with RSZ-0074 goes on without buffer moves.
  On the drop the first round now ends at -8.0 ps of setup after routing
  (r39; r38's first round: -31.7 ps), the second at +10.9 ps with hold
  +4.0 ps in the flow's final report (run r40).
- **Both revisions are signed off on main in run r40**
  (`runs/r40_reclose.rst`), but not in one clean `make signoff`, so this
  is not yet release 1.2. Base: `SIGNOFF PASS pukeko_agg: 28 passed`,
  setup +16.8 ps, hold +5.8 ps, 79.126 mW with 14.251 mW own (goal 16.1).
  Drop: `SIGNOFF PASS pukeko_agg_quant: 30 passed`, setup +15.5 ps, hold
  +8.8 ps, 79.487 mW with 14.621 mW own (goal 16.6). The own checks pass
  on both; both rows of `runs/signoff.csv` are r40's but one (below).
- **The drop's size goal measures it against main's base** (run r44,
  `runs/r44_drop_size_goal.rst`). `cells_over_base_pct` divided the
  drop's cells by release 1.1's base (70,166), so r40 recorded -4.27% for
  a drop 3.5% larger than main's base, and the goal would have passed up
  to 77,182 cells. It now divides by the base's recorded `synth_cells`
  (64,887, run r40), and `scripts/check_goal_base.py` in `make test`
  fails when the constant and that row differ (seen to fail on the old
  constant). Sign-off's size, bench and goals checks on the drop's
  synthesized netlist give 3.52% against the ceiling of 10%, and
  `--record` renewed that one figure. It was a run of those three checks
  alone, not a sign-off: the four goals on layout figures had none in it,
  and stand at r40's. Placed again in r44: the base fills 49.6% of the
  L-shaped core (the open item of r36), the drop 51.0%, with chains of
  1,062 and of 1,113 to 1,114 flip-flops.
- The specification (`doc/interface.rst`, `doc/plan.rst`,
  `doc/integration.rst`) states the reset edges as counted (ready low at
  the third edge after `rst_n` falls, high at the 133rd after it rises),
  the accumulator's true error bound, that a configure waits behind an
  older flush on the other stream, the latency condition, the throughput
  with two lanes, main's scan chain lengths and polarity, and that the
  RTL has no chains.
- Run r40: the clean run of 88ddef5 (a fresh
  clone, `make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record`)
  built both revisions to the final report and the base's first ECO round
  (-21.2 ps setup, +0.5 ps hold in the flow's report), and stopped in the
  base's second round on RSZ-0074. The base's later rounds and sign-off
  continue on that build with 3c41d25; the drop's rounds ran on this
  checkout's build, whose drop stages are the same (r39), since one
  routing lock could not serve both revisions' rounds in time.
  The base's third round was lost once to the memory killer and ran
  again alone before its sign-off.
- **Run r41, one clean `make signoff NUM_CORES=8 ROUTE_CORES=12
  SIGNOFF_ARGS=--record` of a38659e from a fresh clone, is not finished**
  (`runs/r41_clean_run.rst`). The base is done: its three ECO rounds
  gave the same flow reports as run r40's, its final database the same
  design (`6_final.def` and `6_final.v` identical to r40's), and its
  sign-off printed `SIGNOFF PASS pukeko_agg: 28 passed; not applicable:
  lock, frozen, antenna, levels, faults, record` with r40's figures
  (`--record` left `runs/signoff.csv` unchanged); the own checks passed.
  The drop's stages to its final report built the same design as the
  input of r40's drop rounds (`6_final.def` and `6_final.v` identical);
  its first ECO round had started when this was written, at 5 h 25 min.
  With three ECO rounds a revision, a clean run holds the routing lock
  for about 7 hours (two detailed routes of 51 to 67 minutes and six
  rounds of 31 to 81 minutes at 25 to 33 GB, which cannot run side by side
  in 48 GB), against 2 h 55 min for release 1.1 (r26). Its build folder
  was not kept, so a clean run starts again from nothing.
- **Release bars, hand-off and flat timing on run r40's databases** (run
  r43, `runs/r43_views_and_bars_r40.rst`). The base's release bar:
  `SIGNOFF PASS pukeko_agg: 30 passed; not applicable: frozen, antenna,
  levels, faults`, lock and record compared; the drop's: `SIGNOFF PASS pukeko_agg_quant: 31
  passed; not applicable: antenna, levels, faults`. `make handoff` wrote
  every view of both revisions; `make handoff-sdc-check` gives sign-off's
  worst setup and hold within 1 ps for all 6 SDCs of each revision; `make
  flat-timing` passes on the base (views at most 0.19 ps optimistic on any
  port path, setup pessimism 9.0 to 10.2 ps; flat hold at FF +5.81 ps
  inside the engines, +24.2 ps at the outputs and +44.1 ps at the inputs)
  and on the drop (0.17 ps, 7.7 to 8.2 ps; +9.14, +20.0 and +45.3 ps).
  The clean run's base is the same design as r40's (r41); its drop is
  still to be compared before these stand for a release.
- **What release 1.2 still needs:** one clean `make signoff` to its end
  (run r41 stopped in the drop's ECO rounds), the drop's final database
  compared with run r40's so that run r43's bars, views and flat timing
  stand for it (or are made again on it), the rehearsal signed off on the
  clock-gated base, and CI on the release commit.
- **The rehearsal of a metal-only fix is not signed off on the
  clock-gated base** (run r42, `runs/r42_metal_rehearsal_clock_gated.rst`).
  Its patches apply to the new RTL with no fuzz, and the fix is wired from
  the same egress spare cluster (9 nets, no cell added), but the router's
  check patches four neighbouring nets (a 4 by 18 nm patch each), so
  sign-off counts 13 nets rerouted against the goal of 12: `SIGNOFF FAIL
  pukeko_agg_rehearsal: 28 passed; failed: goals, record`. Putting their
  base wiring back (commit 74c9947, reverted in 6e99f2e) gave 9 nets and
  passed every check but `routing`: the patches mend corner-spacing gaps
  to the fix's new `rst` branch (four violations on M2 and M3), which the
  held-wiring router does not see. The goal stays at 12.
- Spare cells get their supply pins at insertion; `make power-table`;
  `make release-bars` under the routing lock; the floorplan check reads
  open items from `signoff/pending`.
- Hand-off timing views carry sign-off's OCV, with a setup and a hold view
  per mode and corner, written one corner a session
  (`scripts/handoff_timing_view.tcl`). On run r35's base they are at most
  0.13 ps optimistic against flat timing on every port path at SS, TT and
  FF (setup pessimism 9.4 to 11.3 ps), where release 1.1's views fail the
  same comparison by 49.9 ps; flat timing joins each output's wire to the
  top's net, and `in0_ready`'s flat output hold at FF reads +4.87 ps.
- Equivalence: sign-off's `rtl` check leaves 32 compare points of the base
  (bits 142 and 143 of the result FIFO's 15 store entries and output
  register) and 16 of the drop (bit 143) to 20,000 random cycles (runs
  r35, r38); `equiv` proves them against the synthesized netlist. They
  hold a constant 0 from a tie cell but are neither reset nor loaded in
  reset, so the prover cannot rely on their start value. They are kept
  because a metal-only fix drives them from spare cells, as the rehearsal
  does with bit 143 (`doc/integration.rst`, "Host protocol"). Adding the
  local reset to their gate enables and the output register's select made
  the proof full on synthesized netlists with no hook lost; it needs a new
  re-close and was not taken.

**Release 1.1 is commit 6ab332d, the signed-off release.** Release 1.0
(commit e55a1ba) stays buildable from its commit. Release 1.1 adds spare
cells to both revisions, a rehearsed metal-only ECO, hand-off SDCs that
stand alone, and flat timing of a two-engine test top (listed under
"Release 1.1 against release 1.0" below). Release 1.1 builds from its
commit: main's commits after 6ab332d change the README and run records up
to 91e102c, and from there the RTL, constraints and flow toward release
1.2 (above). The figures of this section come from runs r26 and r31 to
r33, at the commits they name.

- **Both revisions with spare cells: SIGNOFF PASS in one clean `make
  signoff`** (run r26, `runs/r26_release_signoff.rst`). A fresh clone of
  23be11c with an empty `build/` and nothing done by hand ran `make signoff
  NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record` without a stop, in
  2 h 55 min at 30.1 GB peak:

      base: SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
      quant: SIGNOFF PASS pukeko_agg_quant: 29 passed; not applicable: lock, antenna, levels, faults, record

  The own checks passed on both (floorplan and scan rules, scan shift,
  reset simulation of RTL and netlist, spare cells). Run r26 repeats run
  r24's databases: the same repairs, and `--record` wrote r24's figures
  again (`runs/signoff.csv` unchanged), the same layout pictures. Base:
  setup +10.3 ps at SS, hold +0.7 ps at FF, 53.6% of the L-shaped core,
  777 spare cells in 37 clusters. Drop: +2.7 ps, +5.7 ps, 54.2%, 756 in
  36 clusters. The commits from 23be11c to release 1.1 change the
  rehearsal's stage and trial, the reset simulation's bench option (its
  default runs as before: `make xcheck` passes again on both revisions at
  6193ee4), records and documents; at release 1.1, `make flow-status
  FLOW_VARIANT=base` and `make quant-flow-status` find every stage of both
  revisions current on r26's build.

  ![final layout of the base with spare cells, runs r24 and r26 (the same picture)](runs/img/r24_units.png)
- **Run r34 repeated the clean run at 9670c64:** a fresh clone with an
  empty `build/` ran `make signoff NUM_CORES=8 ROUTE_CORES=12
  SIGNOFF_ARGS=--record` without a stop (3 h 32 min beside other runs,
  30.2 GB peak) and printed `base: SIGNOFF PASS pukeko_agg: 28 passed` and
  `quant: SIGNOFF PASS pukeko_agg_quant: 29 passed`. Its record file was
  not written in the time left; its log is not committed.
- **Release bars pass on both configurations** (on r26's databases, from
  this checkout at 9670c64, lock and record compared). At 6ab332d the base's
  bar passed again (30 passed); the drop's bar there ended `SIGNOFF FAIL
  ... failed: routing` because its routing check's OpenROAD was killed by
  the memory killer (exit -9) beside the clean run r34, with 30 other checks
  passing; it was not run again. At 9670c64:

      SIGNOFF PASS pukeko_agg: 30 passed; not applicable: frozen, antenna, levels, faults
      SIGNOFF PASS pukeko_agg_quant: 31 passed; not applicable: antenna, levels, faults

- **Hand-off of r26:** `make handoff` wrote every view of both revisions
  with the standalone SDCs (13:25 and 11:28 at 2 threads); `make
  handoff-sdc-check` gives sign-off's worst setup and hold within 0.001 ps
  for all 6 SDCs of each revision (it was seen to fail on the other
  revision's figures in r24).
- **Flat timing of a two-engine top** (`make flat-timing` on r26, the same
  figures as r24; `doc/integration.rst`, "Flat timing in a test top"):
  inside the engines flat hold is not worse than alone at SS, TT or FF
  (base FF +5.4 ps flat, +4.7 ps alone for internal endpoints). The
  comparison fails in both revisions, and these stay open as what the top
  must add: the views are up to 46.6 ps optimistic on output hold at SS
  (the script allows 40), and in the base `in0_ready` misses output hold
  into an ideally clocked top flip-flop by 0.9 ps at FF.
- **Metal-only ECO rehearsed: SIGNOFF PASS** (run r33,
  `runs/r33_metal_rehearsal_pass.rst`). The rehearsal revision
  (`eco/rehearsal/`, result bit 143 as a sequence bit; not shipped) is
  wired on r26's base database from one egress spare cluster (a
  flip-flop, XNOR2, NAND2, NOR2 and an inverter): 9 nets changed, no cell
  added, every other wire kept. `make rehearsal-signoff NUM_CORES=4
  ROUTE_CORES=12 SIGNOFF_ARGS=--record` at 9670c64 (with `signoff/pending`
  emptied) printed

      SIGNOFF PASS pukeko_agg_rehearsal: 30 passed; not applicable: antenna, levels, faults, record

  with `frozen` (base layers, pins, pin order, outline, M8, M9, V7, V8),
  `equiv`, `bench` and `goals` (`fix_cells_added` 0, `fix_nets_rerouted`
  11 of at most 12) passing, setup +10.3 ps and hold +0.7 ps as in the
  base, and the own checks passing. The stage took 8:21 at 12 threads
  (26.6 GB), of which the router 6:50. Earlier attempts: r25 (the other
  nets held as special wiring: two corner-spacing markers), r27 (routed in the base's database: 32 nets
  moved), r28 to r30 (the held wiring put back: the router's first pass met
  25 spacing violations). Run r31 found that those 25 are on the 12 clock
  nets with the clock tree's non-default rule, on the base's database
  with nothing changed, and none with the rule set aside; runs r32 and
  r33 set it aside while the router works and put those nets' wiring back
  from the base after.

  ![the rehearsal's fix, run r33: the 9 routed nets bright by layer over the base's wires, the spare cells used filled](runs/img/r33_fix.png)

**Release 1.1 against release 1.0:**
- Spare cells in both revisions (`doc/plan.rst`, "Spare cells"), placed by
  a global placement hook, with the ECO stage joining their supply pins.
  They cost margin: base setup at SS +13.7 ps (r23) to +10.3 ps (r26), hold
  at FF +5.0 to +0.7 ps; drop +12.7 to +2.7 ps and +5.3 to +5.7 ps;
  utilization 53.0% to 53.6% of the L-shaped core.
- The hand-off carries one standalone SDC per mode and corner
  (`scripts/handoff_sdc.tcl`), and `make handoff-sdc-check` compares them
  with sign-off.
- `make flat-timing` times a two-engine test top flat and with the views.
- The rehearsal revision (`eco/rehearsal/`) and its metal-only stage
  (`flow/metal_eco.tcl` and its helpers), with `make rehearsal-signoff`.
- `scripts/reset_xcheck.sh --testbench` (its default unchanged).

**Release 1.0 is commit e55a1ba.** One `make signoff NUM_CORES=8
ROUTE_CORES=12 SIGNOFF_ARGS=--record` from a fresh clone of that commit,
with an empty `build/` and nothing copied in by hand (run r23,
`runs/r23_release_signoff.rst`, 2 h 58 min), printed:

    base: SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    quant: SIGNOFF PASS pukeko_agg_quant: 29 passed; not applicable: lock, antenna, levels, faults, record

and the project's own checks passed on both final databases (floorplan
and scan rules against `signoff/reference/`, scan shift simulation of the
8 chains, four-state reset simulation). Run r23 repeats run r22 exactly:
the same repairs and counts, and `--record` wrote the same figures, so
`runs/signoff.csv` (r22's and r23's record of both revisions) did not
change. Commits after e55a1ba add run records, documents and one status
target (`make quant-flow-status`); no stage of the flow, sign-off or the
own checks reads them, and on run r23's build `make flow-status
FLOW_VARIANT=base` and `make quant-flow-status` at the last of them find
every stage of both revisions current.

**Base revision: signed off in runs r23 (release 1.0), r24 and r26 (with spare cells)** (flow variant `base-eco`).

**Drop (quantize on flush): signed off in runs r23 (release 1.0), r24 and r26** (flow variant
`quant-eco`). Its RTL, model, cases and testbench are patches under
`eco/quant/` that `make` applies to a copy in `build/quant/src`; it is
built in the base's outline, pins, macro places and straps, and
`[frozen]` against the base's database and `[[rebuilt]]` against the
committed abstract LEF pass.

![final layout of the drop, run r23, cells coloured by unit](runs/img/r23_quant_units.png)

The drop's final layout (run r23), coloured as the base's above.

**Release bars of release 1.0:** `signoff run --release` on both configurations, from
the checkout of that time on run r23's databases (lock and record compared):

    SIGNOFF PASS pukeko_agg: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pukeko_agg_quant: 31 passed; not applicable: antenna, levels, faults

**Hand-off views of release 1.0:** `make handoff` wrote every view of both revisions
from run r23's databases (GDS, database, abstract LEF, Liberty at SS, TT
and FF, netlists, SPEF per corner, SDC per mode, pin order);
`doc/integration.rst` describes them and gives arcs of both.

The table gives the signed-off release's figures (release 1.1: runs r26
and r35 for the base, which give the same figures, and r26 for the drop)
and main's two clock-gated revisions, signed off in run r40 but not in
one clean run, so not released. Release 1.0's figures
stay in `runs/r23_release_signoff.rst`.

| target (specification) | release 1.1 base (r26, r35) | release 1.1 drop (r26) | main's base (r40, SIGNOFF PASS, not released) | main's drop (r40, SIGNOFF PASS, not released) | source |
|---|---|---|---|---|---|
| split lanes: 2 records per cycle | 2000 per 1,000 cycles | 2000 | 2000 | 2000 | bench |
| hot group: 1 record per 2 cycles | 500 per 1,000 cycles | 500 | 500 | 500 | bench |
| uniform groups: at least 1.5 per cycle | 1653 per 1,000 cycles | 1653 | 1653 | 1653 | bench |
| flush latency at most 16 cycles | 13 | 14 | 13 | 14 | bench |
| bench passes, on RTL and netlists | pass, gate-level from four starts | pass | pass | pass | bench, gatesim |
| coverage: 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | coverage |
| mutants: 85% of 30, 70% of 20 in control | 90%, 95% | 90%, 95% | 86.7% (26 of 30), 95% | 90%, 95% | mutants |
| size about 48,000 cells (ceiling 96,000) | 70,166 after synthesis | 71,279 | 64,887 | 67,169 | size |
| utilization 52% at RTL freeze | 53.6% final | 54.2% final | 49.6% placed (pending), 53.1% final | 54.5% final | own check |
| SLVT at most 32% of cells | 24.4% | 24.5% | 22.8% | 21.5% | own check |
| setup at SS, 800 MHz, func | +10.3 ps | +2.7 ps | +16.8 ps | +15.5 ps | slack |
| hold at FF, func and shift (goal 5 ps from release 1.2) | +0.7 ps | +5.7 ps | +5.8 ps | +8.8 ps | slack, goals |
| clock slew at most 60 ps | 52.3 ps | within | 35.6 ps | 43.0 ps | clocks |
| port skew at most 62.5 ps | 41.2 ps | within | 50.4 ps | 24.8 ps | clocks |
| slew at most 320 ps | pass | pass | pass | pass | electrical |
| static IR drop 3% per rail | 1.56% | within | 1.56% | 1.56% | ir |
| power, workload run at TT | 85.05 mW, 20.18 mW own | 85.61 mW, 20.75 mW own (r34) | 79.13 mW, 14.25 mW own (goal 16.1) | 79.49 mW, 14.62 mW own (goal 16.6) | power, goals |
| routing, DRC, LVS | clean | clean | clean | clean | routing, drc, lvs |
| equivalence with synthesis and RTL | pass | pass | pass | pass | equiv, rtl |
| die area at most 30,650 um2 | 30,641 um2 | 30,641 um2 | 30,641 um2 | 30,641 um2 | goals |


What is closed: the specification of both revisions (`doc/plan.rst`,
`doc/interface.rst`), the review table with Q1 to Q4
(`doc/design_review.rst`), the reference model with its directed cases,
the RTL of both revisions at full size, the testbench with its workload
figures and the quantize run, coverage and mutants in CI, the constraints
for both modes, the flow from synthesis to GDS with the L-shaped
floorplan, macro placement, power grid, scan chains, clock and hold hooks
and the routed-database ECO stage, stages that restart by the content of
what they read (runs r18, r21), the committed references of the frozen
outline with their generators and checks, both revisions signed off in
one clean `make signoff` (r23), the release bars of both configurations,
the hand-off views of both revisions (r23) and the integration notes
(`doc/integration.rst`). Since release 1.0: spare cells in both revisions,
signed off in one clean `make signoff` (r26) with the release bars of both
configurations passing; the hand-off's standalone SDCs, checked against
sign-off's slack; flat timing of a test top of two engines; the rehearsal
revision with its metal-only stage, signed off (r33).

What is open:
- The ECO's detailed route still works over the whole die in its first
  two passes; an ECO that reroutes a few dozen to 173 nets takes 16 to 19
  minutes at 12 threads (r23: 16:33 of detailed routing for 173 nets, of
  which 11:45 in the two whole-die passes), not the few minutes aimed at.
  The rehearsal's way (the changed nets routed with every other net held,
  then checked by the router in the full database) was not taken into the
  ECO stage: the held routing of the base ECO's 50 nets kept one violation
  for over 40 passes in r25's trial (`make eco-held-trial`), the router's check of the result is itself
  one pass over the whole die (4:45 of the rehearsal stage's 8:21 in r33), and a
  changed ECO stage changes both revisions' signed-off databases, which
  needs a new clean run of both.
  Two `make signoff` runs on one machine must not overlap their detailed
  routes: the lock holds within one build folder only (r20 lost the drop's
  ECO to the memory killer that way).
- The rehearsal's stage sets the clock nets' non-default rule (twice the
  spacing) aside while the router checks the fix, so the fix's new wires
  are held to the LEF's spacing from the clock wires, as sign-off holds
  them. With the rule kept (r28 to r30), the router's first pass on the
  same wiring found 25 violations, as many as on the base alone (r31), so
  the fix adds no shortfall of that rule; this rests on the count, not on
  comparing the two sets. Of the 11 nets that sign-off counts as rerouted
  in r33, 2 (`net1163`, `result_data[51]`) keep the base's wiring with one
  patch added to each by the router (4 by 18 nm, on M2 and M3, beside the
  fix's new wires).
- Why the router finds those 25 on a database that it wrote clean was not
  traced into its source (r31: the markers sit where it tapers the clock
  nets at their pins).
- The mutants count has no margin of its own: 27 of 30 needs the prover to
  show at least one of two redundant mutants (`!sweep_active` in
  `sweep_done`, `!current.empty` in `total_moves_right`) equivalent within
  its 20 s of CPU. CI runs the function checks before placement with cores
  of their own for that reason (r18). The other survivors change no output
  by our reasoning (`tb/README.rst`).
- Release 1.1's flat timing (r24, r26): its views' output-hold optimism
  at SS (46.4 and 46.6 ps against the 40 ps that `scripts/flat_compare.tcl`
  then allowed), `in0_ready`'s output hold of -0.9 ps at FF into a top
  flip-flop, the base's hold of +0.7 ps at FF, and spare gates joined to
  their supplies in the ECO stage. Main replaces the views (at most 0.13 ps
  optimistic on r35's base and 0.19 ps on r40's, 5 ps allowed; r43), adds output hold margin in the
  flow and the ECO, a 5 ps hold goal, and joins the spare gates at
  insertion; these stand for release 1.1 until release 1.2 is declared.
- ECO rounds take 31 to 81 minutes each at 12 threads (runs r38 to r41),
  since the router sweeps the whole die even for a hundred nets, and a
  DRT-1231 stop reroutes a wider neighbourhood. A clean run with three
  rounds a revision holds the routing lock for about 7 hours (run r41),
  and the ECO stage keeps one stamp for all its rounds, so a run stopped
  in a revision's rounds repeats them all. The flow's report reads hold 1
  to 4 ps below sign-off's, so `scripts/eco_converged.py` asks for a third
  round that sign-off would not need (run r40: the base's second round
  signed off at +5.8 ps of hold where the report read +3.6 ps); changing
  that changes the recipe of the signed-off databases and was left.
- The rehearsal of a metal-only fix on the clock-gated base misses its
  goal (run r42: 13 nets rerouted, at most 12): the held-wiring router does
  not see corner spacing to the wires it holds, and the router's check in
  the full database mends each gap on the neighbour's side. Not tried:
  routing the fix's branch of `rst` in the full database from no wire, or
  holding the other nets as regular wiring while the fix is routed.
- An ECO script edited while a round runs breaks that round's end (the
  interpreter reads the file as it goes: run r40's drop, second round,
  stopped after writing its database with "Ambiguous command name").
- The drop's flush unit spreads its clock arrival by 66.5 ps at SS in r24
  (base 76.5 ps); the r23 trace found a routing detour of one leaf net, and
  the flow was not changed (`runs/r24_spare_cells.rst`).
- Flat timing within a real chip top has not been run, and the timing
  views are estimates (`doc/integration.rst`, "What was not checked").
- Runs r14 to r19 name commits that never landed (`runs/runs.rst`).

CI takes about 25 to 30 minutes, over its earlier aim of about 20 and
well within the 180-minute limit: 26:31 for `.ci/run` (6 threads, empty
HOME) on a clean clone of 7bad952, 24:19 on c1fc221, and 1,761 s for
the CI of c1fc221's landing. In the 26:31, the function checks and
synthesis take about 9 minutes side by side, the base's floorplan and
placement about 17 (global placement 466 s and the spare cells with scan
stitching 146 s of it), and the two checks of the placed database about
2. Earlier commits took 11:38 to 14:14 (3143c77, 8e81856, 4f2caa6);
what made later commits slower was not traced.

The design is flat with one sign-off level; `make flat-timing` times a
test top of two engines for integration, not for sign-off.

## RTL freeze

The RTL was frozen at commit 1d5adc0 for release 1.1 (`design.json`
changed since only in its list of bench cases). Main has changed `rtl/`
once since, in 91e102c, for release 1.2's power goal: clock gates on the
registers that hold still (`doc/plan.rst`, "Power"). From the freeze the
outline, the pin order, the macro placement and the power grid stay as
they are, for this revision and for the drop. The
references in `signoff/reference/` hold them (pin order, abstract LEF,
supply wires and vias, macro places), made by `scripts/write_references.tcl`
and `scripts/write_abstract_lef.tcl` from the signed-off base:

| item | value |
|---|---|
| die (bounding box) | 191.7 x 159.84 um, 30,641 um2 |
| notch (north-east, kept out) | 76.68 x 71.82 um, from x = 115.02 and y = 88.02 um |
| L-shaped core | 24,539 um2 |
| utilization at freeze | 51.1% after placement (r08, same placement as r11 and r12), 52.6% in the final database (r11); 53.0% in r22 and r23 |
| pins | placed by `flow/floorplan.tcl`: `in0_*` notch west edge (M4), `in1_*` notch south edge (M5), `res_*` west edge (M4), clock, reset and scan south edge (M5) |

Later RTL changes need a reason from a report, a review or a failing test.

## Documents

| document | contents |
|---|---|
| `doc/plan.rst` | specification: numbers and operations, pipeline, clocks, reset, floorplan, both revisions, build and run time |
| `doc/interface.rst` | ports, record and result layouts, ordering rules, both revisions |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/integration.rst` | placing and connecting the engine on the chip, hand-off views |
| `tb/README.rst` | testbench runs |
| `runs/runs.rst` | table of implementation runs and a record of each |

## Tools

The project needs the machine's sign-off command `signoff` (version 1.6d),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3
with pytest. `.ci/run` installs pytest and checks that the rest is present.
Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Building and checking

| command | what it does |
|---|---|
| `make test` | the CI test: `scripts/check_goal_base.py` (the drop's size goal divides by the base's recorded `synth_cells`), then model tests and `signoff run signoff/pukeko_agg.toml --only lock,design,bench,mutants,coverage` and the directed test beside synthesis, then floorplan and placement, then `signoff run --early` on the placed database beside `scripts/check_floorplan.tcl` (`.ci/run` pins 6 threads) |
| `make sim TEST=workload` | a quick Verilator run of one testbench run |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | ORFS stages into `build/pukeko_agg/base/`, each redone only when what it reads changed |
| `make flow-status FLOW_VARIANT=base`, `make quant-flow-status` | which stages of the base or the drop are current, without running any |
| `make check-floorplan`, `make early` | the floorplan rules and the early sign-off on the placed database |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make signoff` | both revisions from scratch in two phases: the base's flow and ECO beside the drop's flow to global route, then the base's sign-off beside the drop's detailed route, ECO and sign-off; detailed routes one at a time at `ROUTE_CORES` threads; each sign-off followed by the floorplan rules, scan shift and reset simulations; prints each verdict (`SIGNOFF_ARGS=--record` records them). Run r23 took 2 h 58 min at `NUM_CORES=8 ROUTE_CORES=12` on an otherwise idle 15-core machine |
| `make record-figures FLOW_VARIANT=V`, `make quant-record-figures` | for a run record: layout picture by unit, clock tree per unit at SS and FF, five worst setup and hold endpoints per mode, into `build/record/` |
| `make eco FLOW_VARIANT=V` | the ECO stage on variant V's final database (`flow/eco.tcl`): sign-off's SS and FF extraction read per corner, the platform's kept-out cells set, repair_design, clock drivers of sinks over 57 ps at TT strengthened (`scripts/clock_sink_slew.tcl`), setup repair with 15 ps to spare and hold repair, with every present cell locked, changed nets rerouted (none, no routing), fill, then ORFS's final report and GDS into variant V-eco |
| `make quant-src`, `quant-place`, `quant-eco`, ... | the drop: `eco/quant/*.patch` applied to a copy in `build/quant/src`, and the base's stages run on it as variant `quant` |
| `make handoff FLOW_VARIANT=V` | hand-off views of V-eco into `build/handoff/`: GDS, database, abstract LEF, a setup and a hold Liberty view per mode and corner with sign-off's OCV (`lib/pukeko_agg_MODE_CORNER_setup.lib` and `_hold.lib`, `scripts/handoff_timing_view.tcl`, one corner a session), netlists, SPEF per corner, a standalone SDC per mode and corner, pin order |
| `make handoff-sdc-check FLOW_VARIANT=V` | each standalone SDC of the hand-off read on the final database with its SPEF, worst setup and hold against sign-off's within 1 ps (`HANDOFF_TIMING` names the sign-off run's timing folder) |
| `make flat-timing FLOW_VARIANT=V` | the test top of two engines (`tests/cases/flat_top/flat_top.v`, from `make flat-top`) timed in sta at SS, TT and FF, flat from netlist and SPEF in func and shift and with the Liberty views in func, compared with sign-off's block-alone figures and between the two (`scripts/flat_compare.tcl`: fails where the views are more than 5 ps optimistic on a port path) |
| `make rehearsal-synth`, `rehearsal-metal`, `rehearsal-signoff` | the rehearsal of a metal-only fix (`eco/rehearsal/`, not shipped): patched copy and its synthesis, the metal-only ECO stage on the base's final database (spares rewired by `eco/rehearsal/metal_patch.tcl`, the changed nets routed with the rest held by `flow/metal_route.py`, that wiring put back and checked by the router in the base's database with the clock nets' non-default rule set aside, then their rule and wiring put back, by `flow/metal_eco.tcl`), and its sign-off with `signoff/pukeko_agg_rehearsal.toml` |
| `make metal-route-trial` | a trial, not a stage: the detailed router's first passes on the base's final database with nothing changed, with the clock nets' non-default rule kept and set aside (`flow/metal_route_trial.tcl`; run r31) |
| `make rehearsal-picture` | the fix's region on the metal-only stage's database, routed nets bright (`scripts/fix_picture.py`), into `build/record/rehearsal-metal/` |
| `make rehearsal-bench-base` | the rehearsal's bench on the base's RTL; every run must fail |
| `make spare-report FLOW_VARIANT=V` | spare cells per unit on V's final database, each present, unused ones tied (`scripts/spare_cells_report.tcl`) |
| `make eco-held-trial` | a trial, not a stage: the base's ECO nets routed again with every other wire held as before the ECO |
| `make scan-sim` | the scan shift simulation through every chain of the final netlist (`SCAN_NETLIST=` a placed database before routing) |
| `make check-final`, `make check-final-db FLOW_VARIANT=V` | the floorplan and scan rules on the final database (the second without rebuilding it) |

`build/` may be a link to a scratch disk. Each stage keeps a stamp of what
it read in `build/pukeko_agg/VARIANT/stamps`, so a checkout laid anew over
an existing `build/` redoes nothing, and a changed file redoes its stage
and the stages after it.
