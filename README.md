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

![final layout of the base revision, run r22, cells coloured by unit](runs/img/r22_units.png)

Cells by unit: lane 0 blue, lane 1 orange, lane 2 green, ingress 0 red,
ingress 1 pink, dispatch olive, flush purple, egress and result FIFO cyan,
clock tree and repair buffers white; macros grey, the notch hatched
(`make record-figures`, `scripts/layout_picture.tcl`).

## Status

Figures are from run r22 (`runs/r22_clean_signoff.rst`): one
`make signoff NUM_CORES=8 ROUTE_CORES=12 SIGNOFF_ARGS=--record` from a
fresh clone with an empty `build/`, nothing copied in by hand. The clone
was of commit cdd024e and took commit d8a6786 before its ECO stages (the
only file that changed, `flow/eco.tcl`, is read by no earlier stage);
`runs/signoff.csv` is that run's `--record`. Every commit after d8a6786
changes documents, reporting targets and `signoff/pending` only, and `make flow-status` at
the last commit finds every stage of both revisions of r22's build
current.

**Base revision: signed off in run r22.** Sign-off of its ECO database
ended:

    SIGNOFF PASS pukeko_agg: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

and the project's own checks on the same database passed (floorplan and
scan rules against `signoff/reference/`, scan shift simulation of the 8
chains, four-state reset simulation).

**Drop (quantize on flush): signed off on r22's database.** Its RTL,
model, cases and testbench are patches under `eco/quant/` that `make`
applies to a copy in `build/quant/src`; it is built as flow variant
`quant` in the base's outline, pins, macro places and straps. In r22 every
check of the drop passed, `[frozen]` against the base's database included,
but its verdict was `SIGNOFF FAIL` on four stale rows of `signoff/pending`
(r19's misses, which r22 closed: sign-off fails a pending row under which
nothing fails). With the rows removed (b59d6f7), `make signoff-quant` on
r22's unchanged build (every stage current by its stamp) ended:

    SIGNOFF PASS pukeko_agg_quant: 30 passed; not applicable: lock, antenna, levels, faults

with the project's own checks passing. So the drop's pass rests on r22's
build and a second sign-off, not on the verdict that `make signoff`
printed; a clean `make signoff` of the current commit, which would print
both passes at once, has not been run.

**Release bars:** `signoff run --release` passed on both configurations
from this checkout on r22's
databases (lock and record checks included):

    SIGNOFF PASS pukeko_agg: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS pukeko_agg_quant: 31 passed; not applicable: antenna, levels, faults

Release 1.0 is not declared: its last condition, one `make signoff` from a
clean checkout of the release commit reproducing both verdicts, is open
(r22 printed the drop's verdict as FAIL for the pending rows above).

| target (specification) | base (r22) | drop (r22) | source |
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
| slew at most 320 ps | 281.7 ps | 281.4 ps | electrical |
| static IR drop 3% per rail, each macro at 2.5 mW | 1.56% (10.9 mV); the analysis took 5.4 mW a macro | 1.56% (11.0 mV) | ir |
| power, workload run | 84.6 mW at TT (macros 64.9 mW, an estimate on the typical-only macro view) | 85.1 mW (macros 64.9 mW) | power |
| routing, antennas, DRC, LVS (metal trace) | clean; 0 judged DRC markers | clean; 0 judged DRC markers | routing, drc, lvs |
| equivalence with synthesis and RTL | pass (scan_en = 0) | pass (scan_en = 0) | equiv, rtl |
| scan: 8 chains within 10% | 8 chains of 1,053, shift simulation passes | 8 chains of 1,104 to 1,105, shift simulation passes | own checks |
| no unknown control output after reset | pass, RTL and generic-gate netlist | pass, the drop's RTL and netlist | `make xcheck` |
| outline, pins, macros and grid as frozen | as the references (`signoff/reference/`) | `[frozen]` against the base and `[[rebuilt]]` pass; as the references | own check, frozen, rebuilt |
| die area at most 30,650 um2 (locked goal) | 30,641 um2 | 30,641 um2 | goals |

What is closed: the specification of both revisions (`doc/plan.rst`,
`doc/interface.rst`), the review table with Q1 to Q4
(`doc/design_review.rst`), the reference model with its directed cases,
the RTL of both revisions at full size, the testbench with its workload
figures and the quantize run, coverage and mutants in CI, the constraints
for both modes, the flow from synthesis to GDS with the L-shaped
floorplan, macro placement, power grid, scan chains, clock and hold hooks
and the routed-database ECO stage, stages that restart by the content of
what they read (runs r18, r21), the committed references of the frozen
outline with their generators and checks, the base's sign-off in one
clean `make signoff` (r22), the drop's sign-off on r22's database, the
release bars of both configurations, the hand-off views of the base
(`make handoff` on r22's database: GDS, database, abstract LEF, Liberty
at SS, TT and FF, netlists, SPEF per corner, SDC per mode, pin order) and
the integration notes (`doc/integration.rst`).

What is open:
- Release 1.0: one clean `make signoff` of the current commit printing
  both passes (about 3.2 hours), then the release commit.
- The drop's hand-off views: `make handoff REVISION=quant-eco` has not
  been run on r22's database (the base's were, and `doc/integration.rst`
  gives their arcs).
- The ECO's detailed route still works over the whole die in each early
  pass; a small ECO takes about 16 minutes at 12 threads (r20, r22), not
  the few minutes aimed at. Two `make signoff` runs on one machine must not
  overlap their detailed routes: the lock holds within one build folder
  only (r20 lost the drop's ECO to the memory killer that way).
- The mutants count has no margin of its own: 27 of 30 needs the prover to
  show at least one of two redundant mutants (`!sweep_active` in
  `sweep_done`, `!current.empty` in `total_moves_right`) equivalent within
  its 20 s of CPU. CI runs the function checks before placement with cores
  of their own for that reason (r18). The other survivors change no output
  by our reasoning (`tb/README.rst`).
- CI took 16 minutes on a clean clone of 181c488 at low priority beside a
  detailed route, 21 minutes when last landed.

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
| utilization at freeze | 51.1% after placement (r08, same placement as r11 and r12), 52.6% in the final database (r11); 53.0% in r22 |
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
| `make flow-status FLOW_VARIANT=V` | which stages of variant V are current, without running any |
| `make check-floorplan`, `make early` | the floorplan rules and the early sign-off on the placed database |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make signoff` | both revisions from scratch in two phases: the base's flow and ECO beside the drop's flow to global route, then the base's sign-off beside the drop's detailed route, ECO and sign-off; detailed routes one at a time at `ROUTE_CORES` threads; each sign-off followed by the floorplan rules, scan shift and reset simulations; prints each verdict (`SIGNOFF_ARGS=--record` records them). Run r22 took about 3.3 hours at `NUM_CORES=8 ROUTE_CORES=12` |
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
