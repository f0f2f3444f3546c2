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
own floorplan, power grid, scan and repair hooks.

![final layout, run r13](runs/img/r13_final.png)

## Status

The design is signed off in run r13. Run r13 is the ECO stage on the routed database of run r12, and its
sign-off run (`signoff run signoff/pukeko_agg.toml --record`, 8 cores)
ended:

    SIGNOFF PASS pukeko_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

r12 (commit eae7217, from r11's placement) gave the macros clock buffers of
their own, gave scan and macro inputs near missing hold a net of their own
before hold repair, and kept margins of slew, capacitance and setup in
repair; r13 (commit 9ed9845) gave the one register that stood 37 um from
its leaf buffer a clock buffer of its own and repaired seven slew misses
(five buffers) and nine hold endpoints (`runs/r12_clock_and_hold_hooks.rst`,
`runs/r13_routed_eco.rst`). `runs/signoff.csv` is r13's record.

Figures come from signoff's report of run r13, unless the row names another
run. The RTL has not changed since commit 1d5adc0.

| target (specification) | measured | source |
|---|---|---|
| split lanes: 2 records per cycle | 2000 per 1,000 cycles | bench, r13 |
| hot group: 1 record per 2 cycles | 500 per 1,000 cycles | bench, r13 |
| uniform groups: at least 1.5 per cycle | 1653 per 1,000 cycles | bench, r13 |
| flush latency at most 16 cycles | 13 | bench, r13 |
| bench passes (12 runs), on RTL and netlists | pass, gate-level from four starts | bench, gatesim, r13 |
| coverage: 90% of lines and branches | 100% and 100% | coverage, r13 |
| mutants: 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20 (commit 8e30cc4, case `far_operand`) | mutants, r13 |
| size about 48,000 cells (ceiling 96,000) | 70,166 after synthesis | r13 |
| utilization 52% of the L-shaped core at RTL freeze | 51.1% placed (r08), 53.0% final | r08, r13 |
| SLVT at most 32% of cells | 24.7% | r13 (`scripts/check_floorplan.tcl`) |
| setup at SS, 800 MHz, func | +10.1 ps | r13 |
| hold at FF, func and shift | +2.3 ps | r13 |
| shift at 100 MHz | setup +4.65 ns, hold +2.3 ps | r13 |
| clock slew at most 60 ps | 38.6 ps | r13 |
| port skew at most 62.5 ps | 32.0 ps | r13 |
| slew at most 320 ps | 300.6 ps | r13 |
| static IR drop 3% per rail, macros at 2.5 mW | 1.56% (10.9 mV) | r13 |
| power, workload run | 84.6 mW at TT (macros 64.9 mW) | r13 |
| routing, antennas, DRC, LVS (metal trace) | clean; 0 judged DRC markers (37,157 in stock rules) | r13 |
| equivalence with synthesis and RTL | pass (scan_en = 0) | r13 |
| scan: 8 chains within 10% | 8 chains of 1,053, shift simulation passes on the final netlist | r13 |
| no unknown control output after reset | pass, RTL and generic-gate netlist | r13 (`make xcheck`) |
| floorplan and scan rules on the final database | all pass | r13 (`make check-final-db`) |
| wire length | 520,461 um | r13 |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`),
the review table, the reference model with its directed cases, the RTL at
full size, the testbench with its workload figures, coverage and mutants in
CI, the constraints for both modes, the flow from synthesis to GDS with the
L-shaped floorplan, macro placement, power grid, stitched scan chains, the
macro clock and hold-isolation hooks, the routed-database ECO stage, the
scan shift and four-state reset simulations, RTL freeze, and the sign-off
of run r13.

What is open: the drop (quantize on flush), to be closed in the same
outline. Run r13 was made as `make signoff` makes it, but not in one
command from a clean checkout: r12 started from r11's placement (r11 was
`make signoff` from a clean checkout of deb954b, and the configuration of
the stages up to placement has not changed since), and r13 reused r12's
sign-off extraction instead of making it again.

The mutants check had passed at 26 of 30 only when the prover showed one
redundant mutant (an `!current.empty` term) equivalent within its 20 s of
CPU, which it did not under load (r11, and the CI of the previous landing).
One survivor that had been read as unreachable was not: the constant 85 of
`very_far_above` turned to 69 changes the result of an operand 69 or 70
places below a one-digit total. The case `far_operand` (commit 8e30cc4)
catches it, and the check now passes at 26 of 30 with the redundant mutant
still a survivor. Four survivors remain that change no output by our
reasoning (`tb/README.rst`), and the count has no margin: one of the
replaced mutants (`!sweep_active` in `sweep_done`) counts only while the
prover shows it equivalent in time.

The design is flat with one sign-off level, so no flat-timing script is
needed.

## RTL freeze

The RTL is frozen at commit 1d5adc0 (`rtl/` unchanged since; `design.json`
changed only in its list of bench cases). From here the outline, the pin order, the macro placement and the
power grid stay as they are, for this revision and for the drop:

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
| `doc/plan.rst` | specification: numbers and operations, pipeline, clocks, reset, floorplan |
| `doc/interface.rst` | ports, record and result layouts, ordering rules |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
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
| `make test` | the CI test: model tests, `signoff run signoff/pukeko_agg.toml --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, and `scripts/check_floorplan.tcl` |
| `make sim TEST=workload` | a quick Verilator run of one testbench run |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | ORFS stages into `build/pukeko_agg/base/` |
| `make check-floorplan`, `make early` | the floorplan rules and the early sign-off on the placed database |
| `make xcheck` | the four-state reset simulation in Icarus |
| `make signoff` | rebuilds to GDS (variant `base`), runs the ECO stage on it (variant `base-eco`), then runs `signoff` on the ECO's database, the floorplan rules on it, the scan shift simulation and `make xcheck` (hours, outside CI) |
| `make eco FLOW_VARIANT=V` | the ECO stage on variant V's final database (`flow/eco.tcl`): sign-off's SS and FF extraction read per corner, registers far from their leaf buffer given a clock buffer, repair_design and repair_timing with every present cell locked, changed nets rerouted, fill, then ORFS's final report and GDS into variant V-eco |
| `make scan-sim` | the scan shift simulation through every chain of the final netlist (`SCAN_NETLIST=` a placed database before routing) |
| `make check-final`, `make check-final-db FLOW_VARIANT=V` | the floorplan and scan rules on the final database (the second without rebuilding it) |

`build/` may be a link to a scratch disk. Each ORFS stage keeps its
database, so a stage restarts from the previous one.
