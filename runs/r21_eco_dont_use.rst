r21: the ECO without its kept-out cells, and a restart by content
=================================================================

A second clean clone, of commit c362d09 (r20's flow with the HB cells
allowed only before hold repair), ran ``make signoff NUM_CORES=8
ROUTE_CORES=12 SIGNOFF_ARGS=--record`` from 14:50. Its base repeated r20
exactly up to the ECO: the same detailed-route violation counts (27,980,
4,025, 3,198, ...) and a final netlist byte for byte r20's (SHA-1
``4e964b2416ea...``). Its ECO made the same edits, and ``u_flush/wire14975``
was again an HB1xp67, now ``HB1xp67_ASAP7_75t_R`` beside a second one,
``u_flush/wire14977``. Moving the line that allows the HB cells had changed
nothing, so the cause was elsewhere: ORFS sets the cells kept out
(``DONT_USE_CELLS``) in each stage's script (``resize.tcl``, ``cts.tcl``,
``global_route.tcl``, ...), never in ``load_design``, and ``flow/eco.tcl``
did not set them, so its repairs could pick any cell of the platform,
delay cells, scan flip-flops and clock gates included.

The run was stopped at 16:24, during the drop's detailed route and the
base's sign-off (which would have judged the same database as r20's), and
commit cdd024e sets ``DONT_USE_CELLS`` in the ECO session.

Restart by content
------------------

In the same clone, pulled to cdd024e, ``make eco FLOW_VARIANT=base``
redid the ECO alone, as the stamps said::

  stage synth: current, results kept
  stage floorplan: current, results kept
  stage place: current, results kept
  stage cts: current, results kept
  stage grt: current, results kept
  stage route: current, results kept
  stage finish: current, results kept
  stage parasitics: current, results kept
  stage eco: rerun (changed flow/eco.tcl); cleared eco

With the kept-out cells set, the ECO's ``repair_design`` inserted 4
buffers of the allowed sizes, setup repair resized 5 cells and swapped
pins on 4 (-2.3 ps before, +5.6 ps on the ECO's own timing), hold repair
added 12 HB4xp67 delay cells, and 54 nets were routed again (87 in r20).

``make signoff-base`` on that database (sign-off at 8 threads, then the
project's own checks)::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.004311 ns (at least 0), g_lane[2].u_lane/s1_leading_nines[0]$_DFF_P_/QN
             to g_lane[2].u_lane/flush_total[91]$_SDFF_PP0_/D; 2 of 17707 endpoints miss, by 0.004525 ns in all
  SIGNOFF FAIL pukeko_agg (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, levels, faults

The slew miss is gone, and the ECO's own timing of +5.6 ps came out at
-4.3 ps: the nets it changes are timed on estimates until they are routed
again, and routed they came out about 10 ps slower on this path, whose last
cell (an AOI221x1) drives 13.6 fF to the lane's ``flush_total[91]``. Hold
+5.1 ps at FF, clock skew 74.6 ps, clock slew 40.1 ps, port skew 40.1 ps,
power 84.6 mW. Commit d8a6786 gives the ECO's setup repair 15 ps to spare
instead of 5, against that error. Run r22 was already running from a clean
clone; it took that commit before its ECO stages (below, r22).
