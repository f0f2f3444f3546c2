r42: the rehearsal's metal-only ECO on the clock-gated base
===========================================================

The rehearsal (``eco/rehearsal/``, result bit 143 as a sequence bit; not
shipped) made again on run r40's base database, the clock-gated base of
release 1.2 (``build/pukeko_agg/base-eco`` of the r40 build, whose base
stages run r41 reproduces; ``runs/r41_clean_run.rst``). Its patches applied
to the clock-gated RTL with no fuzz, as ``make rehearsal-src`` requires.
Commands, in a checkout of a38659e with ``build`` linked to run r40's build
folder, beside the clean run r41::

  make rehearsal-signoff NUM_CORES=4 ROUTE_CORES=8
  make rehearsal-signoff NUM_CORES=4 ROUTE_CORES=8 SIGNOFF_ARGS=--record   (flow/metal_eco.tcl of a85e643)
  make rehearsal-signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record   (sign-off again, the stage current)

The fix
-------

``eco/rehearsal/metal_patch.tcl`` chose cluster ``spare_10`` (egress,
16.9 um from the centre of bit 143's 16 loads), as in run r33, and used the
same five cells: ``spare_10_flop_0`` (``SDFHx1``), ``spare_10_xnor2_0``,
``spare_10_nand2_0``, ``spare_10_nor2_0`` and ``spare_10_inverter_0``. It
released the flush unit's tie from ``net114`` (bit 143) and changed 9 nets,
adding no cell: ``net114``, ``net10002`` (``rst``), ``result_valid``,
``u_egress/_02301_`` (``rst_local_n``), ``scan_chain_0_769``,
``spare_10_tie_low`` and the three new nets ``u_egress/sequence_held_n``,
``_next`` and ``_toggle``.

==============================================  ==========================================
step                                            result
==============================================  ==========================================
patch (``metal_patch.tcl``)                     0:04, 0.4 GB
the 9 nets routed, every other net held         54, 3, 0 violations; 4:01 at 4 threads,
(``flow/metal_route.py``)                       4.9 GB
``flow/metal_eco.tcl``, first attempt           13:49 at 8 threads, 25.4 GB; router's
                                                check 12:02, 0 violations after its
                                                first pass
``flow/metal_eco.tcl`` of a85e643               14:06 at 8 threads, 27.2 GB; router's
                                                check 11:20, 0 violations; 4 nets put
                                                back from the base (562 shapes); 73,766
                                                nets that the fix does not route equal
                                                to the base's
==============================================  ==========================================

First attempt: 13 nets rerouted
-------------------------------

Sign-off of the first attempt::

  SIGNOFF FAIL pukeko_agg_rehearsal (not signed off): 28 passed; failed: goals, record; not applicable: lock, antenna, levels, faults
  fail fix_nets_rerouted: 13 (at most 12)

(``record`` failed because the rehearsal's rows in ``runs/signoff.csv``
were still run r33's, on release 1.1's base; that run had no ``--record``.)
Every other check passed, ``frozen`` (base layers, pins, pin order, outline,
M8, M9, V7, V8) and ``equiv`` included, with setup +16.8 ps and hold
+5.8 ps as in the base.

Of the 13, 9 are the fix's. The router's check added one patch to each of
four nets beside the fix's new wires, and changed nothing else on them
(their wiring compared statement by statement between sign-off's DEFs of
the base and of the fix):

==================================  ======  ==================================  =========
net                                 layer   patch (DEF units, 1 nm), at         size
==================================  ======  ==================================  =========
``head[156]``                       M3      RECT ( -9 -18 9 -14 ) at 98577 78489  18 x 4 nm
``net10185``                        M3      RECT ( -9 -17 9 -14 ) at 29601 56205  18 x 3 nm
``g_lane[1].u_lane/_01304_``        M2      RECT ( -18 -9 -14 9 ) at 87777 78075  4 x 18 nm
``g_lane[1].u_lane/_00046_``        M3      RECT ( -9 14 9 18 ) at 96201 77877    18 x 4 nm
==================================  ======  ==================================  =========

Run r33 met the same on release 1.1's base with two nets (``net1163`` and
``result_data[51]``), within the goal. The goal stays at 12.

The stage changed (a85e643)
---------------------------

After the router's check, the stage compares the wiring of every net that
the fix does not route with a DEF of the base written at its start, puts
back from that DEF the wiring of each that differs, and checks all of them
equal to the base's, statement by statement (``flow/metal_eco.tcl``). The
comparison was seen to fail on a bad input: a copy of the stage's DEF with
the router's patch put back into ``head[156]`` gave ``differs:
head\[156\]``, where the stage's own DEF gave none of the four.

Its sign-off (second attempt) gave ``fix_nets_rerouted=9``, and ``goals``,
``frozen``, ``equiv``, ``drc`` and 24 other checks passed. ``drc`` ran its
deck on 64 of the die's 320 windows, which need not hold the four places;
the router's own rules over the whole die are sign-off's ``routing`` check.
That check was stopped by the memory guard (openroad exited with -9)
beside the clean run's ECO round (30 GB), so that sign-off ended
``SIGNOFF FAIL ... failed: routing``.

Third attempt: the patches are needed
-------------------------------------

Sign-off again on the same database (the stage current), started when the
clean run's ECO round had ended, so that its routing check ran beside no
round::

  SIGNOFF FAIL pukeko_agg_rehearsal (not signed off): 28 passed; failed: routing; not applicable: lock, antenna, levels, faults, record
  fail rules/Corner_Spacing/M2: 1 ... g_lane[1].u_lane/_01304_ and net10002 at 87.762 78.093 um
  fail rules/Corner_Spacing/M3: 3 ... g_lane[1].u_lane/_00046_ and net10002 at 96.219 77.893 um,
       head[156] and net10002 at 98.559 78.474 um, net10002 and net10185 at 29.583 56.190 um
  figures: ... setup_slack_ns=0.016791 hold_slack_ns=0.005771 ... fix_cells_added=0 fix_nets_rerouted=9

The four violations lie where the router had patched the four nets: each
patch closed a corner-spacing gap between that net's wire end and a new
wire of ``net10002`` (``rst``, which the fix taps). The router of
``flow/metal_route.py``, which routes the fix with every other net held as
special wiring, does not check corner spacing against special wires (run
r25 met the same), and the router's check in the full database then mends
the gap on the neighbour's side. The put-back was reverted (6e99f2e), so the
stage keeps the router's patches again: 13 nets rerouted, a miss of the
goal of 12, which stays as it is.

Every other check passed in all three sign-offs. The own checks on the
third attempt's database passed: the floorplan and scan rules, the scan
shift simulation (8 chains, 8,496 flip-flops), the spare-cell report (756
present as placed) and the four-state reset simulation with the
rehearsal's bench (six runs, ``XCHECK PASS``).

What is left
------------

The rehearsal on the clock-gated base is not signed off: with the router's
patches kept, ``goals`` misses (13 nets against 12); without them,
``routing`` fails. Ways not tried here: route ``net10002``'s new branch in
the full database from no wire with the clock nets' rule set aside (run r27
did so before that rule was known, and the router then moved 23 nets), or
hold the other nets as regular wiring in ``flow/metal_route.py`` so that its
router sees every rule. Each needs the stage's router (25 to 27 GB), which
cannot run beside the clean run's ECO rounds.

Picture
-------

``make rehearsal-picture`` on the second stage's database (the fix's 9 nets
bright by layer over the base's wires, the spare cells used filled; region
-1.7 to 35.8 um in x, 47.2 to 67.9 um in y, around the spare cluster). The
four places of the router's patches lie outside it (x from 29.6 to 98.6 um,
y from 56.2 to 78.5 um).

.. image:: img/r42_fix.png
