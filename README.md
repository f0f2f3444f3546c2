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

![final layout, run r11](runs/img/r11_final.png)

## Status

The design is **not signed off**. The first full run (r11), `make signoff`
from a clean checkout of commit deb954b, built the GDS and ran the whole
sign-off: every layout, logic and function check passed, and setup at SS
misses by 47.4 ps on 49 endpoints, with clock slew and data slew over their
limits on a few hundred pins. These misses stand in `signoff/pending` with
their figures, and a routed-database ECO is the next step
(`runs/r11_first_full_run.rst`).

Figures come from signoff's report of run r11 (commit deb954b), unless the
row names another run. The RTL has not changed since commit 1d5adc0.

| target (specification) | measured | source |
|---|---|---|
| split lanes: 2 records per cycle | 2000 per 1,000 cycles | bench, r11 |
| hot group: 1 record per 2 cycles | 500 per 1,000 cycles | bench, r11 |
| uniform groups: at least 1.5 per cycle | 1653 per 1,000 cycles | bench, r11 |
| flush latency at most 16 cycles | 13 | bench, r11 |
| bench passes (12 runs), on RTL and netlists | pass, gate-level from four starts | bench, gatesim, r11 |
| coverage: 90% of lines and branches | 100% and 100% | coverage, r11 |
| mutants: 85% of 30, 70% of 20 in control | 26 of 30 and 19 of 20, without the prover deciding the redundant mutant (commit 8e30cc4, case `far_operand`) | mutants |
| size about 48,000 cells (ceiling 96,000) | 70,166 after synthesis | r11 |
| utilization 52% of the L-shaped core at RTL freeze | 51.1% placed, 52.6% final | r08, r11 |
| SLVT at most 32% of cells | 25.5% | r11 |
| setup at SS, 800 MHz, func | -47.4 ps, 49 of 17,707 endpoints | r11 (open) |
| hold at FF, func and shift | +3.2 ps | r11 |
| shift at 100 MHz | setup +4.66 ns, hold +3.2 ps | r11 |
| clock slew at most 60 ps | 136 ps at 213 register clock pins | r11 (open) |
| slew at most 320 ps | 433 ps at 107 pins of one net | r11 (open) |
| static IR drop 3% per rail, macros at 2.5 mW | 1.56% (10.9 mV) | r11 |
| power, workload run | 84.5 mW at TT (macros 64.9 mW) | r11 |
| routing, antennas, DRC, LVS (metal trace) | clean; 0 judged DRC markers | r11 |
| equivalence with synthesis and RTL | pass (scan_en = 0) | r11 |
| scan: 8 chains within 10% | 8 chains of 1,053, shift simulation passes on the final netlist | r11 |
| no unknown control output after reset | pass, RTL and generic-gate netlist | r11 (`make xcheck`) |
| floorplan and scan rules on the final database | all pass | r11, with the rules of commit e10a6b2 |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`),
the review table, the reference model with its directed cases, the RTL at
full size, the testbench with its workload figures, coverage and mutants in
CI, the constraints for both modes, the flow from synthesis to GDS with the
L-shaped floorplan, macro placement, power grid, stitched scan chains and
macro clock hooks, placed setup met at SS (run r08), the first full
sign-off run from a clean checkout (r11), the scan shift and four-state
reset simulations, and RTL freeze.

What is open: setup at SS (-47.4 ps), clock slew and data slew, and the
drop (quantize on flush). The flow after r11 gives each macro a clock buffer
of its own beside its clock pins, gives scan and macro inputs that are near
missing hold a net of their own before hold repair (r11's worst path ran
through a 209 ps delay cell that hold repair had shared with a scan input),
keeps 20% of slew and capacitance and 20 ps of setup in hand at the tree and
global route, and has a scripted ECO stage on the routed database
(`make eco`, `flow/eco.tcl`). These are judged by run r12, which starts
from r11's placement; until its record is in `runs/`, no figure here comes
from them.

A second sign-off run on r11's database with the committed configuration
(spare record bits allowed, pending rows with figures) wrote
`runs/signoff.csv` (`signoff run ... --record`): 24 checks passed, slack,
clocks and electrical stand open as listed, and mutants failed at 25 of
30, because signoff's other checks ran beside the prover. The design is flat with one sign-off level, so no flat-timing
script is needed.

The mutants check had passed at 26 of 30 only when the prover showed one
redundant mutant (an `!current.empty` term) equivalent within its 20 s of
CPU, which it did not under load (r11, and the CI of the previous landing).
One survivor that had been read as unreachable was not: the constant 85 of
`very_far_above` turned to 69 changes the result of an operand 69 or 70
places below a one-digit total. The case `far_operand` (commit 8e30cc4)
catches it, and the check passes at 26 of 30 with the redundant mutant
still a survivor. Four survivors remain that change no output by our
reasoning (`tb/README.rst`), and the count has no margin: one of the
replaced mutants (`!sweep_active` in `sweep_done`) counts only while the
prover shows it equivalent in time.

## RTL freeze

The RTL is frozen at commit 1d5adc0 (`rtl/` unchanged since; `design.json`
changed only in its list of bench cases). From here the outline, the pin order, the macro placement and the
power grid stay as they are, for this revision and for the drop:

| item | value |
|---|---|
| die (bounding box) | 191.7 x 159.84 um, 30,641 um2 |
| notch (north-east, kept out) | 76.68 x 71.82 um, from x = 115.02 and y = 88.02 um |
| L-shaped core | 24,539 um2 |
| utilization at freeze | 51.1% after placement (r08, same placement as r11), 52.6% in the final database (r11) |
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
| `make signoff` | rebuilds to GDS, then runs `signoff`, the floorplan rules on the final database, the scan shift simulation and `make xcheck` (hours, outside CI) |
| `make scan-sim` | the scan shift simulation through every chain of the final netlist (`SCAN_NETLIST=` a placed database before routing) |
| `make check-final` | the floorplan and scan rules on the final database |

`build/` may be a link to a scratch disk. Each ORFS stage keeps its
database, so a stage restarts from the previous one.
