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

![placed layout, run r08](runs/img/r08_place.png)

## Status

The design is **not signed off**. The RTL, testbench, reference model and
constraints are complete at full size (three lanes, 12 macros), and the
flow meets setup at placement. The clock tree, routing, GDS and the full
sign-off run are in progress on commit deb954b, so every layout, timing and
power check stands open in `signoff/pending`.

Figures come from `signoff run signoff/pukeko_agg.toml --only
lock,design,bench,mutants,coverage` on the RTL of commit 1d5adc0 (unchanged
since) and from placement run r08 of commit fb67a4a, unless the row says
otherwise.

| target (specification) | measured | source |
|---|---|---|
| split lanes: 2 records per cycle | 2000 per 1,000 cycles | bench, 1d5adc0 |
| hot group: 1 record per 2 cycles | 500 per 1,000 cycles | bench, 1d5adc0 |
| uniform groups: at least 1.5 per cycle | 1653 per 1,000 cycles | bench, 1d5adc0 |
| flush latency at most 16 cycles | 13 | bench, 1d5adc0 |
| bench passes (12 runs) | pass | bench, 1d5adc0 |
| coverage: 90% of lines and branches | every line and branch | coverage, 1d5adc0 |
| mutants: 85% of 30, 70% of 20 in control | 26 of 30 on an idle machine (25 under load), 19 of 20 | mutants, c9c945a and 1d5adc0 |
| size about 48,000 cells (ceiling 96,000) | 70,178 after synthesis | r08 |
| utilization 52% of the L-shaped core | 51.1% after placement | r08 |
| SLVT at most 32% of cells | 26.5% | r08 |
| setup at SS, 800 MHz | +38.6 ps placed, ideal clocks (target at placement: -60 ps) | r08 |
| hold at FF | -19.0 ps placed, ideal clocks, at macro write data | r08 |
| early sign-off (lock, taps, sdc, constrained, exceptions) | PARTIAL, all five pass | r03 and the CI run of cb87556 |
| floorplan and scan rules (`scripts/check_floorplan.tcl`) | all pass, 8 chains of 1,053 | r08 |
| no unknown control output after reset (`make xcheck`) | pass, RTL and generic-gate netlist | e69d887 |
| static IR drop 3% per rail | not run | |
| routing, DRC, LVS, antennas | not run | |

What is closed: the specification (`doc/plan.rst`, `doc/interface.rst`),
the review table, the reference model with its directed cases, the RTL at
full size, the testbench with its workload figures, coverage and mutants in
CI, the constraints for both modes, the four-state reset simulation, and
the flow through placement with the L-shaped floorplan, macro placement,
power grid and stitched scan chains, meeting setup at SS after placement
(run r08).

What is open: the clock tree, routing, GDS and the full sign-off in both
modes (`make signoff`), the scan shift simulation through the chains of the
final netlist, power and IR drop, RTL freeze and the drop (quantize on
flush). Hold is left to the repair after the clock tree. The design is flat
with one sign-off level, so no flat-timing script is needed.

The mutants check passes at 26 of 30 only because the prover shows one
mutant (an `!current.empty` term that an earlier branch makes redundant) to
be equivalent within its time. Under heavy load that proof times out, as it
did for the run of 1d5adc0 beside two placement runs, and the four other
survivors change no output by our reasoning (`tb/README.rst`).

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
| `make signoff` | rebuilds to GDS, then runs `signoff`, the floorplan rules on the final database and `make xcheck` (hours, outside CI) |

`build/` may be a link to a scratch disk. Each ORFS stage keeps its
database, so a stage restarts from the previous one.
