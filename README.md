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

![final layout of the base revision, runs r22 and r23 (the same picture), cells coloured by unit](runs/img/r22_units.png)

Cells by unit: lane 0 blue, lane 1 orange, lane 2 green, ingress 0 red,
ingress 1 pink, dispatch olive, flush purple, egress and result FIFO cyan,
clock tree and repair buffers white; macros grey, the notch hatched
(`make record-figures`, `scripts/layout_picture.tcl`). Run r23 made the
same file as run r22 (equal MD5).

## Status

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

**Base revision: signed off in run r23** (flow variant `base-eco`).

**Drop (quantize on flush): signed off in run r23** (flow variant
`quant-eco`). Its RTL, model, cases and testbench are patches under
`eco/quant/` that `make` applies to a copy in `build/quant/src`; it is
built in the base's outline, pins, macro places and straps, and
`[frozen]` against the base's database and `[[rebuilt]]` against the
committed abstract LEF pass.

![final layout of the drop, run r23, cells coloured by unit](runs/img/r23_quant_units.png)

The drop's final layout (run r23), coloured as the base's above.

**Release bars:** `signoff run --release` on both configurations, from
this checkout on run r23's databases (lock and record compared):

    SIGNOFF PASS pukeko_agg: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pukeko_agg_quant: 31 passed; not applicable: antenna, levels, faults

**Hand-off views:** `make handoff` wrote every view of both revisions
from run r23's databases (GDS, database, abstract LEF, Liberty at SS, TT
and FF, netlists, SPEF per corner, SDC per mode, pin order);
`doc/integration.rst` describes them and gives arcs of both.

| target (specification) | base (r23) | drop (r23) | source |
|---|---|---|---|
| split lanes: 2 records per cycle | 2000 per 1,000 cycles | 2000 | bench |
| hot group: 1 record per 2 cycles | 500 per 1,000 cycles | 500 | bench |
| uniform groups: at least 1.5 per cycle | 1653 per 1,000 cycles | 1653 | bench |
| flush latency at most 16 cycles | 13 | 14 (with the 384-flush burst, quantize on) | bench |
| bench passes, on RTL and netlists | pass, gate-level from four starts | pass, gate-level from four starts | bench, gatesim |
| coverage: 90% of lines and branches | 100% and 100% | 100% and 100% | coverage |
| mutants: 85% of 30, 70% of 20 in control | 90% (27 of 30), 95% (19 of 20) | 90% (27 of 30), 95% (19 of 20) | mutants |
| size about 48,000 cells (ceiling 96,000); drop about 8% more | 70,166 after synthesis | 71,279 (+1.6%) | size |
| utilization 52% at RTL freeze, about 56% with the drop | 53.0% final (`scripts/check_floorplan.tcl`) | 53.6% final | own check |
| SLVT at most 32% of cells | 24.8% | 24.9% | own check |
| setup at SS, 800 MHz, func | +13.7 ps | +12.7 ps | slack |
| hold at FF, func and shift | +5.0 ps | +5.3 ps | slack |
| shift at 100 MHz | setup +4.66 ns, hold +5.0 ps | setup +4.66 ns, hold +5.3 ps | slack |
| clock slew at most 60 ps | 40.1 ps | 37.8 ps | clocks |
| port skew at most 62.5 ps | 40.1 ps (clock skew 74.6 ps) | 31.5 ps (clock skew 67.6 ps) | clocks |
| slew at most 320 ps | 305.3 ps at FF (281.7 ps at SS) | 289.3 ps at FF (281.4 ps at SS) | electrical |
| static IR drop 3% per rail, each macro at 2.5 mW | 1.56% (10.9 mV); the analysis took 5.4 mW a macro | 1.56% (11.0 mV) | ir |
| power, workload run | 84.6 mW at TT (macros 64.9 mW, an estimate on the typical-only macro view) | 85.1 mW (macros 64.9 mW) | power |
| routing, antennas, DRC, LVS (metal trace) | clean; 0 judged DRC markers | clean; 0 judged DRC markers | routing, drc, lvs |
| equivalence with synthesis and RTL | pass (scan_en = 0) | pass (scan_en = 0) | equiv, rtl |
| scan: 8 chains within 10% | 8 chains of 1,053, shift simulation passes | 8 chains of 1,104 to 1,105, shift simulation passes | own checks |
| no unknown control output after reset | pass, RTL and generic-gate netlist | pass, the drop's RTL and netlist | `make xcheck` |
| outline, pins, macros and grid as frozen | as the references (`signoff/reference/`) | `[frozen]` against the base and `[[rebuilt]]` pass; as the references | own check, frozen, rebuilt |
| die area at most 30,650 um2 (locked goal) | 30,641 um2 | 30,641 um2 | goals |

Every figure in the table is sign-off's or the own checks' from run r23
(the same as run r22's) unless the row names another run.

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
(`doc/integration.rst`).

What is open:
- The ECO's detailed route still works over the whole die in its first
  two passes; an ECO that reroutes a few dozen to 173 nets takes 16 to 19
  minutes at 12 threads (r23: 16:33 of detailed routing for 173 nets, of
  which 11:45 in the two whole-die passes), not the few minutes aimed at.
  Two `make signoff` runs on one machine must not overlap their detailed
  routes: the lock holds within one build folder only (r20 lost the drop's
  ECO to the memory killer that way).
- The mutants count has no margin of its own: 27 of 30 needs the prover to
  show at least one of two redundant mutants (`!sweep_active` in
  `sweep_done`, `!current.empty` in `total_moves_right`) equivalent within
  its 20 s of CPU. CI runs the function checks before placement with cores
  of their own for that reason (r18). The other survivors change no output
  by our reasoning (`tb/README.rst`).
- Flat timing of the block within a chip has not been run, and the timing
  views are estimates (`doc/integration.rst`, "What was not checked").
- Runs r14 to r19 name commits that never landed (`runs/runs.rst`).

CI takes about 12 minutes, within its aim of about 20: 11:38 for
`.ci/run` (6 threads, empty HOME) on a clean clone of 3143c77 on an idle
machine, and 13:50 on e55a1ba at low priority with 4 threads beside the
start of run r23.

The design is flat with one sign-off level, so no flat-timing script is
needed.

## RTL freeze

The RTL is frozen at commit 1d5adc0 (`rtl/` unchanged since; `design.json`
changed only in its list of bench cases). From here the outline, the pin order, the macro placement and the
power grid stay as they are, for this revision and for the drop. The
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
| `make test` | the CI test: model tests and `signoff run signoff/pukeko_agg.toml --only lock,design,bench,mutants,coverage` beside synthesis, floorplan and placement, then `signoff run --early` on the placed database beside `scripts/check_floorplan.tcl` (`.ci/run` pins 6 threads) |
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
| `make handoff FLOW_VARIANT=V` | hand-off views of V-eco into `build/handoff/`: GDS, database, abstract LEF, Liberty at SS, TT and FF (estimates), netlists, SPEF per corner, SDC per mode, pin order |
| `make scan-sim` | the scan shift simulation through every chain of the final netlist (`SCAN_NETLIST=` a placed database before routing) |
| `make check-final`, `make check-final-db FLOW_VARIANT=V` | the floorplan and scan rules on the final database (the second without rebuilding it) |

`build/` may be a link to a scratch disk. Each stage keeps a stamp of what
it read in `build/pukeko_agg/VARIANT/stamps`, so a checkout laid anew over
an existing `build/` redoes nothing, and a changed file redoes its stage
and the stages after it.
