r39: the drop's first ECO round with changed nets on estimates
==============================================================

Commit 88ddef5 in this checkout's build: the drop's stages up to the final
report were current (``make quant-flow-status``), so ``make eco-quant
NUM_CORES=8 ROUTE_CORES=12`` ran only the ECO stage, on the same routed
database as run r38's first round. The run was stopped after its first
round, to leave the routing lock to the clean run of the same commit; the
figures below are the flow's final report of that round (its extraction
read the same setup as sign-off's within 0.01 ps in runs r36 to r38).
Sign-off did not run.

======================================  =====================  =====================
figure                                  r38, first round       r39, first round
======================================  =====================  =====================
setup at SS on extraction, before       -41.9 ps               -41.9 ps
setup in the ECO's own timing, after    (not kept)             +15.0 ps
setup at SS after routing               -31.7 ps (sign-off)    -8.0 ps (flow report)
hold at FF after routing                +7.2 ps (sign-off)     +4.4 ps (flow report)
cells resized (to another size)         20 (not counted)       93 (6)
hold cells added                        349                    104
nets routed again                       787 + 5,400            734 + 5,173
time, peak memory (12 threads)          42 min, 32.1 GB        49 min, 32.5 GB
======================================  =====================  =====================

The round's own timing no longer counts the changed nets without wire
(``[WARNING EST-0027]`` is gone from its log), and 87 of its 92 resized
cells were flavour swaps that kept their wires. Its setup came out 23.7 ps
nearer sign-off's than r38's round did. It added fewer hold cells, since
their nets now carry wire delay, and hold after routing (+4.4 ps) sits
under sign-off's 5 ps goal: ``scripts/eco_converged.py`` on this report
asks for the second round, which repairs hold with 10 ps to spare.
The 49 minutes include time shared with the clean run's placement.

.. image:: img/r39_units.png
   :alt: the drop after r39's first ECO round, cells coloured by unit

``ODB=build/pukeko_agg/quant-eco/results/6_final.odb PNG=runs/img/r39_units.png
openroad -no_splash -exit scripts/layout_picture.tcl``.
