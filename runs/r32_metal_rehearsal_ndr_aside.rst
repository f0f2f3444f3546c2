r32: the rehearsal with the clock nets' non-default rule set aside while routing
================================================================================

Fourth attempt at the rehearsal's metal-only ECO, on run r26's base
database, from the main checkout at 5b54a81 with ``flow/metal_eco.tcl``
changed in the working tree: the rule set aside and given back as in
commit 9670c64, but without the clock nets' wiring put back, which run r33
adds::

  make rehearsal-signoff NUM_CORES=4 ROUTE_CORES=12 SIGNOFF_ARGS=--record

Reason: run r31 found that the 25 violations which the router's first pass
met in runs r27 to r30 are all on the 12 clock nets with a ``CTS_NDR``
rule, and that with the rule taken off those nets the router finds none on
the base's database.

The stage: the same patch (``spare_10``; the same 9 nets), the 9 nets routed
with every other net held as special wiring (``flow/metal_route.py``: 28, 4
and 0 violations, 2:31 at 4 threads, 4.5 GB), their wiring put back into
the base's database (1,606 shapes), the fillers out, the spare supply pins
off their nets and the non-default rule taken off the 12 clock nets while
the router works (none of the 9 has one). The router's first pass found
**0 violations** and it stopped there. The rules, supply pins and fillers
went back (93,943 fillers, as in the base). ``flow/metal_eco.tcl`` took
7:47 at 12 threads and 26.9 GB, against 15:37 in run r30.

Sign-off (28:56 at 4 threads)::

  SIGNOFF OPEN pukeko_agg_rehearsal (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
  OPEN  goals        6 of 7 items passed, 0 s
          fail fix_nets_rerouted: 23 (at most 12) [open: ...]
  PASS  routing      6 of 6 items passed, 854 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  drc          3 of 3 items passed, 1610 s

Every other check passed (``frozen``, ``equiv``, ``bench``, ``lvs``,
``slack`` with setup +10.3 ps and hold +0.7 ps as in the base, ``gatesim``,
``mutants``, ``ir`` and the rest), and so did the project's own checks.
Sign-off's routing note confirms that it holds nets with a non-default
rule to the LEF's spacing, as the router did here.

The miss, read from the two DEFs that ``frozen`` writes (start and final):
the 23 nets are the 9 changed ones, the 12 clock nets and 2 signal nets
(``net1163``, ``result_data[51]``). On the 12 clock nets every shape is
where it was, but every path is now marked ``TAPER``: the router wrote the
wiring of each net it had held under the default rule as tapered, so the
nets lost their rule on every path. The rule's layers have the default
width and twice the default spacing (``CTS_NDR_0`` to ``_4``: M2 width 18
nm, spacing 36 nm), so no shape changed width. The 2 signal nets lie
beside the fix's new wires; their statements come in another order, and
in run r33, whose routing is the same, each had gained one small patch
(4 by 18 nm) from the router.

=============================  ===================  ===================
figure (sign-off)              r26 base             r32 rehearsal
=============================  ===================  ===================
setup WNS at SS, func          +10.25 ps            +10.26 ps
hold WNS at FF                 +0.70 ps             +0.72 ps
nets rerouted                  (none)               23
cells added                    (none)               0
wire length                    527,836 um           527,874 um
=============================  ===================  ===================

Run r33 puts the clock nets' wiring back from the base after the router.
