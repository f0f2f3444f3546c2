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

![final layout of the base revision, run r14, cells coloured by unit](runs/img/r14_units.png)

Cells by unit: lane 0 blue, lane 1 orange, lane 2 green, ingress 0 red,
ingress 1 pink, dispatch olive, flush purple, egress and result FIFO cyan,
clock tree and repair buffers white; macros grey, the notch hatched
(`scripts/layout_picture.tcl`).

## Status

**Base revision: signed off in run r14**, one `make signoff` from a fresh
clone of commit 6e7daa4 with an empty `build/` at 8 threads, nothing
copied in by hand (`runs/r14_clean_signoff.rst`). Its sign-off run
(`--record`, which wrote `runs/signoff.csv`) ended:

    SIGNOFF PASS pukeko_agg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and the project's own checks on the same database passed (floorplan and
scan rules, scan shift simulation, four-state reset simulation). r14's
final netlist equals r13's, so r13's signed-off layout is now reproduced by
one command.

**Drop (quantize on flush): not signed off.** Its RTL, model, cases and
testbench are patches under `eco/quant/`; its function checks pass
(bench, coverage 100%, mutants 26 of 30 and 19 of 20). Run r17 took it
through global route in the frozen outline, and run r19 routed it and
signed off its database before any ECO: `SIGNOFF FAIL` with 28 checks
passed (frozen and rebuilt among them) and three open: setup -11.9 ps at
SS on 7 endpoints of the lanes' loop, one clock pin at 61.8 ps of slew
(limit 60), and no `runs/signoff.csv` row for the drop yet. The drop's ECO
and a sign-off that passes are open.

Commits after 6e7daa4 changed the flow: the clock tree stage now gives a
register left on a branch net a leaf buffer of its own (r16), the ECO has
no far-register step and skips routing when no net changed (r15), stages
restart by content (r18), and `make signoff` builds and signs off both
revisions. These were run through global route (r16, r17) but not yet in a
clean `make signoff`, which is the next run. The figures below name their
run; the table's commit is 6e7daa4 for r14 and 0bdb213 (patches) with the flow
of 22b8863 for r17 and r19.

| target (specification) | base | drop | source |
|---|---|---|---|
| split lanes: 2 records per cycle | 2000 per 1,000 cycles | 2000 | bench, r14; drop bench, r17 |
| hot group: 1 record per 2 cycles | 500 per 1,000 cycles | 500 | bench, r14, r17 |
| uniform groups: at least 1.5 per cycle | 1653 per 1,000 cycles | 1653 | bench, r14, r17 |
| flush latency at most 16 cycles | 13 | 14 (with the 384-flush burst, quantize on) | bench, r14, r17 |
| bench passes, on RTL and netlists | pass, gate-level from four starts | pass, gate-level from four starts | bench, gatesim, r14, r19 |
| coverage: 90% of lines and branches | 100% and 100% | 100% and 100% | coverage, r14, r17 |
| mutants: 85% of 30, 70% of 20 in control | 27 of 30 (2 proved equivalent), 19 of 20 | 26 of 30 (1 proved equivalent), 19 of 20 | mutants, r14, r17 |
| size about 48,000 cells (ceiling 96,000); drop about 8% more | 70,166 after synthesis | 71,279 (+1.6%) | r14, r17 |
| utilization 52% at RTL freeze, about 56% with the drop | 51.1% placed, 53.0% final | 51.8% placed | r14, r17 |
| SLVT at most 32% of cells | 24.7% | 26.6% placed | r14, r17 (`scripts/check_floorplan.tcl`) |
| setup at SS, 800 MHz, func | +10.1 ps | -11.9 ps before the ECO | r14, r19 |
| hold at FF, func and shift | +2.3 ps | +2.1 ps | r14, r19 |
| shift at 100 MHz | setup +4.65 ns, hold +2.3 ps | setup +4.66 ns, hold +2.1 ps | r14, r19 |
| clock slew at most 60 ps | 38.6 ps | 61.8 ps at 1 pin (miss) | r14, r19 |
| port skew at most 62.5 ps | 32.0 ps (clock skew 106.9 ps) | 31.7 ps (clock skew 67.6 ps) | r14, r19 |
| slew at most 320 ps | 300.6 ps | 281.5 ps | r14, r19 |
| static IR drop 3% per rail, each macro at 2.5 mW | 1.56% (10.9 mV); the analysis took 5.4 mW a macro | 1.56% | r14, r19 |
| power, workload run | 84.6 mW at TT (macros 64.9 mW, an estimate on the typical-only macro view) | 85.1 mW | r14, r19 |
| routing, antennas, DRC, LVS (metal trace) | clean; 0 judged DRC markers | clean | r14, r19 |
| equivalence with synthesis and RTL | pass (scan_en = 0) | pass | r14, r19 |
| scan: 8 chains within 10% | 8 chains of 1,053, shift simulation passes | 8 chains of 1,104 to 1,105 placed | r14, r17 |
| no unknown control output after reset | pass, RTL and generic-gate netlist | pass (RTL and netlist of the patched copy) | r14; `make xcheck` with the drop's files |
| outline, pins, macros and grid as frozen | as the references (`signoff/reference/`) | as the references (placed, r17); `[frozen]` and `[[rebuilt]]` pass (r19) | r14, r17, r19 |
| die area at most 30,650 um2 (locked goal) | 30,641 um2 | 30,641 um2 | r14, r17 |

What is closed: the specification of both revisions (`doc/plan.rst`,
`doc/interface.rst`), the review table with Q1 to Q4, the reference model
with its directed cases, the RTL of both revisions at full size, the
testbench with its workload figures and the quantize run, coverage and
mutants in CI, the constraints for both modes, the flow from synthesis to
GDS with the L-shaped floorplan, macro placement, power grid, scan chains,
clock and hold hooks and the routed-database ECO stage, the committed
references of the frozen outline with their generators and checks, the
hand-off views (`make handoff`, run on r14's database: GDS,
database, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, pin order)
and integration notes
(`doc/integration.rst`), and the base's clean sign-off (r14).

What is open:
- The drop's ECO and a passing sign-off: r19 misses setup by 11.9 ps and
  the clock slew at one pin, and has no recorded row yet.
- One clean `make signoff` of the current commit for both revisions. r14
  signed off the base with the flow of 6e7daa4; the flow changes since
  then (above) are tested only to global route.
- Release 1.0 (`signoff run --release` on both configurations).
- `make signoff` of both revisions takes about 6 hours at 8 threads, most
  of it in detailed routing, which the two revisions cannot run side by
  side in 48 GB (`doc/plan.rst`, "Build and run time").
- The mutants count has no margin of its own: it passes only while the
  prover shows at least one of two redundant mutants (`!sweep_active` in
  `sweep_done`, `!current.empty` in `total_moves_right`) equivalent within
  its 20 s of CPU (both in r14, one in r17). CI runs the function checks
  before placement with cores of their own for that reason (r18). The other
  survivors change no output by our reasoning (`tb/README.rst`).
- CI took 21 minutes on a clean clone of 8473ffd, against an aim of 20.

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
| utilization at freeze | 51.1% after placement (r08, same placement as r11 and r12), 52.6% in the final database (r11); 53.0% in r13 |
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | ORFS stages into `build/pukeko_agg/base/`, each redone only when what it reads changed |
| `make flow-status FLOW_VARIANT=V` | which stages of variant V are current, without running any |
| `make check-floorplan`, `make early` | the floorplan rules and the early sign-off on the placed database |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make signoff` | both revisions from scratch: flows side by side (one detailed route at a time), the ECO stage of each (variants `base-eco`, `quant-eco`), then `signoff` on each ECO database with the floorplan rules, scan shift and reset simulations; prints each verdict (`SIGNOFF_ARGS=--record` records them) |
| `make eco FLOW_VARIANT=V` | the ECO stage on variant V's final database (`flow/eco.tcl`): sign-off's SS and FF extraction read per corner, repair_design and repair_timing with every present cell locked, changed nets rerouted (none, no routing), fill, then ORFS's final report and GDS into variant V-eco |
| `make quant-src`, `quant-place`, `quant-eco`, ... | the drop: `eco/quant/*.patch` applied to a copy in `build/quant/src`, and the base's stages run on it as variant `quant` |
| `make handoff FLOW_VARIANT=V` | hand-off views of V-eco into `build/handoff/`: GDS, database, abstract LEF, Liberty at SS, TT and FF (estimates), netlists, SPEF per corner, SDC per mode, pin order |
| `make scan-sim` | the scan shift simulation through every chain of the final netlist (`SCAN_NETLIST=` a placed database before routing) |
| `make check-final`, `make check-final-db FLOW_VARIANT=V` | the floorplan and scan rules on the final database (the second without rebuilding it) |

`build/` may be a link to a scratch disk. Each stage keeps a stamp of what
it read in `build/pukeko_agg/VARIANT/stamps`, so a checkout laid anew over
an existing `build/` redoes nothing, and a changed file redoes its stage
and the stages after it.
