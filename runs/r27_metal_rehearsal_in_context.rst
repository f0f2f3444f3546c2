r27: the rehearsal's metal-only ECO routed in the full design, on run r26's base
=================================================================================

Second of the rehearsal's attempts (the first is run r25). Commit 6193ee4,
from the main checkout with ``build`` linked to run r26's build folder::

  make rehearsal-signoff NUM_CORES=4 ROUTE_CORES=10 SIGNOFF_ARGS=--record

What changed from run r25, and why:

* Routing. Run r25 routed the 9 changed nets on a copy of the design whose
  every other net had become special wiring; sign-off then found two
  corner-spacing markers between new and held wires (M2 and M3, each at a
  patch shape the router had added next to a held wire's end), which the
  router had not reported. Here ``flow/metal_eco.tcl`` works on the base's
  database itself, with its route guides: ``global_route
  -start_incremental``, the patch (``eco/rehearsal/metal_patch.tcl``, which
  takes the wires off the nets it changes), ``global_route
  -end_incremental`` and ``detailed_route`` in the same incremental mode as
  the ECO stage, so every rule is checked with every net regular.
* Own checks. Without the DEF round trip the macros and tap cells keep
  their LOCKED status, and the floorplan check's "outline and macros" rule
  passes (it failed in r25).
* Reset simulation. Run r25's own reset check of the rehearsal failed
  (``result 8285..., expected 0285...``): ``tb/reset_xcheck_tb.sv`` expected
  bit 143 at 0 in the second result, where the rehearsal gives it the
  sequence bit. That was not listed in r25's record. The rehearsal's patch
  now changes that bench too (``eco/rehearsal/tb.patch``), and
  ``scripts/reset_xcheck.sh --testbench`` runs it. On the rehearsal's RTL
  and netlist it passes; on the base's RTL it fails (``XCHECK FAIL: checks
  failed with rst_n low for 4 cycles``), and the base's own bench still
  passes on the base.

The stage
---------

The same cluster as in r25 was chosen (``spare_10``, egress, 16.1 um from
the centre of bit 143's 17 loads), with the same cells: ``SDFHx1`` (the
sequence register), ``XNOR2x1``, ``NAND2x1``, ``NOR2x1`` and ``INVx2``; the
same 9 nets were changed (``net114``, the former tie net of bit 143;
``net12931``, egress's reset; ``result_valid``; ``u_egress/_00006_``;
``scan_chain_0_818``; the cluster's tie net; and the three new nets).

``flow/metal_eco.tcl`` took 19:05 at 10 threads and 27.8 GB, of which
15:28 in detailed routing over the whole die. The router's passes left 50,
25, 25, 1, 1 and 0 violations.

Sign-off
--------

::

  SIGNOFF FAIL pukeko_agg_rehearsal (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
  FAIL  goals        6 of 7 items passed, 0 s
          fail fix_nets_rerouted: 32 (at most 12)

Every other check passed: ``frozen`` (base layers, pins, pin order and
outline against r26's base database), ``equiv``, ``bench`` (12 runs),
``routing`` and ``drc`` (no marker), ``lvs``, ``slack``, ``clocks``,
``electrical``, ``ir``, ``power``, ``gatesim``, ``mutants``, ``rebuilt``
and the rest, and ``fix_cells_added`` = 0. The project's own checks passed:
``scripts/check_floorplan.tcl`` (every rule), the scan shift simulation
(8 chains, 8,498 flip-flops), the spare-cell report (the five cells above
used in egress, 777 present) and the reset simulation with the
rehearsal's bench.

The miss: the router cleared the 50 violations of its first pass by moving
23 nets besides the 9 changed ones (among them 11 signal nets in the three
lanes, beside the reset net ``net12931``, which runs across the die), so 32 nets
differ from the base's wiring where the goal allows 12. A metal-only fix
may move other wires, but the rehearsal asks for only the changed nets to
be routed, and the goal stays at 12.

=============================  ===================  ===================
figure (sign-off)              r26 base             r27 rehearsal
=============================  ===================  ===================
setup WNS at SS, func          +10.3 ps             +10.3 ps
hold WNS at FF                 +0.7 ps              +0.4 ps
nets rerouted                  (none)               32
cells added                    (none)               0
power, workload run at TT      85.1 mW              85.1 mW
wire length                    527,840 um           527,870 um
=============================  ===================  ===================

The worst hold is the base's path (``scan_in[4]`` to
``g_lane[1].u_lane/through_entry[34]`` SI), 0.3 ps less after its
neighbours moved. ``make rehearsal-signoff`` took 50:40 in all and peaked
at 27.8 GB. The next attempt is run r28.
