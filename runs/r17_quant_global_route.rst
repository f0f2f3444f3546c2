r17: the quantize revision through global route (variant ``quant``)
====================================================================

The final RTL drop, applied from ``eco/quant/*.patch`` to a copy under
``build/quant/src``, built by the base's flow scripts and settings as
variant ``quant`` (ORFS with ``VERILOG_FILES`` set to the patched copy,
6 threads, flow of commit 22b8863, which includes the clock tree fix of
r16). It stopped after global route, because two detailed routes of this
size do not fit in memory together and the base's clean run (r14) held the
router. Detailed routing, the ECO and sign-off of the drop are open.

.. image:: img/r17_quant_grt.png
   :width: 480

Function checks on the patched copy (``signoff run
signoff/pukeko_agg_quant.toml --only lock,design,bench,mutants,coverage``,
4 threads, commit 0bdb213)::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
        all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
        control: 95 % (at least 70), 19 of 20 caught
  figures: bench_split_per_kcycle=2000 bench_hot_per_kcycle=500
           bench_uniform_per_kcycle=1653 bench_flush_latency_cycles=14

The first run of this check, at commit 92d7300, failed mutants at 25 of 30:
a new survivor in the drop's flush (bit 0 of digit 5 of the F4 vector
forced to 0 in the sticky reduction) needed a total whose only nonzero
dropped digit is a 1 one or two places below the round digit. The
quantize run now sweeps a lone digit through every place and every bit
(``tb/README.rst`` of the patched copy), which catches it.

Implementation figures (flow's two-corner session; setup at SS with a
20 ps margin in repair, hold at FF):

==================================================  ====================  ====================
figure                                              base (r14, r12)       drop (r17)
==================================================  ====================  ====================
cells after synthesis, macros included              70,178                71,291 (+1.6%)
flush unit, cells after synthesis                   8,103                 9,272
utilization of the L core, placed                   51.1%                 51.8%
SLVT share, placed                                  not recorded          26.6%
registers left on branch nets, given a buffer       (1, no fix in r14)    4
hold isolation cells at the tree stage              3,021                 3,300
global route: setup WNS, TNS                        +14.5 ps, 0           +19.5 ps, 0
global route: overflow                              0                     0
global route: hold buffers                          514                   214
global route: wire length                           not compared          646,684 um
==================================================  ====================  ====================


The floorplan check (``scripts/check_floorplan.tcl``, utilization target
52%) passes on the placed database, including the three rules that hold
the frozen items to the references made from the signed-off base: pin
order (490 pin shapes with the supply straps), outline and the 12 macros'
places and orientations, and the 396 rows of the supply grid.

The drop came out 1.6% above the base, not the 8% planned. The wide shift
took the place of the base's 0-to-5-digit cut and reuses its rounding and
increment, so the added logic is one coarse shift stage, the fine shift
and the target registers. No logic was added to reach a size, and the
size goals in ``signoff/pukeko_agg_quant.toml`` are ceilings.

Stage times (wall, peak memory) at 6 threads, beside r14's detailed
route: synthesis 9.4 min (0.5 GB), floorplan 3.2 min (1.1 GB), placement
20.9 min (1.8 GB), clock tree 11.3 min (2.2 GB), global route 22.7 min
(3.1 GB).

The frozen checks were shown to fail once, on scratch copies of the
signed-off base's database (commit 4e2a8b8): one pin (``in0_data[7]``)
moved by two M4 tracks with odb, and the M8 and M9 strap pitch changed from
21.6 to 23.4 um in a copy of ``flow/pdn.tcl`` with the grid rebuilt. A
rebuild with the unchanged ``flow/pdn.tcl`` passed as the control::

  moved pin:    FAIL pin order: ... 1 rows missing, first {notch_west,10,in0_data[7],INPUT,M4,114.924,94.380,...};
                1 rows new, first {notch_west,10,in0_data[7],INPUT,M4,114.924,94.476,...}
  strap pitch:  FAIL pin order: ... 31 rows missing ... 28 rows new
                FAIL supply grid: ... 16 rows missing, first {supply VDD M8 STRIPE ... 21.600 3};
                16 rows new, first {supply VDD M8 STRIPE ... 23.400 3}
  control:      check_floorplan: all rules passed

Not run: detailed route, the ECO and sign-off of the drop's layout, and so
its ``[frozen]`` and ``[[rebuilt]]`` checks against the base.
