r15: the ECO's detailed route in single steps (on r12)
======================================================

The ECO stage's detailed route took 41 minutes in r13 for 31 changed nets,
as long as three passes of a full route. This run asked whether the router
can be held to the changed nets once they are routed. It repeated r13's ECO
(``flow/eco.tcl``, 8 threads, sign-off's SS and FF SPEF of r12) on a copy of
r12's database, with the one ``detailed_route`` call replaced by the
router's single-step mode: one incremental sweep of the whole die
(``drt::step_dr 7 0 3 8 0 8 0.95 3 1``, which routes the nets that lost
their wires), then passes that rip up only around violations (rip-up
mode 0, the router's own costs from its fourth iteration on) until none
were left.

The ECO made the same edits as in r13 (one far register given a clock
buffer, 31 nets to route again). The router's log:

======================  =================================  ==================================
pass                    r13, router's own schedule          r15, single steps
======================  =================================  ==================================
pin access              7 min                               8 min
first sweep             19.2 min, 207 violations            17.0 min, 207 violations
second pass             19.4 min, 46 violations             20.8 min, 80 violations
third pass              1.2 min, 43 violations              2.4 min (guide tiles), 0
fourth pass             1.7 min, 0                          not needed
routing, total          41.5 min                            40.2 min
peak memory             28.2 GB                             27.5 GB
======================  =================================  ==================================

The second pass swept the whole die again, although it was told to work
only around violations: with 207 violations the router stays in its
optimization flow, which builds a worker for every tile of the die and
re-checks each one. Once the count had fallen to 80, it switched to tiles
along the violating nets' guides, which took 2.4 minutes. Stepping
therefore saves nothing, and the ECO keeps the router's own schedule. The
run was stopped after routing (0 violations, 0 antenna violations), so no
database was signed off from it.

What was kept (commit a1db9ec): an ECO round that changes no net now skips
detailed routing and keeps the wiring as it is. The ECO's cost then falls
to the extraction, the timing repair and the final report once the flow
itself leaves sign-off nothing to repair, which is where the stage's time
is saved. The one register that the ECO gave its own clock buffer in r13
is the target of the clock tree stage's fix (see the clock tree part of
``doc/plan.rst``).

Not run: a step schedule that starts with a violation-only pass, because a
pass at iteration 0 reworks every tile whatever its rip-up mode, and the
changed nets have no violations to be found until they are routed.
