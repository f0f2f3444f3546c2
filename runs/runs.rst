Implementation runs
===================

Every run is at full size (three lanes, 12 macros) with the ORFS flow in
``flow/``. Slack is setup at SS (0.63 V, 100 C) with 5% OCV and the macro
derate, hold at FF. Placement figures use ideal clocks. Utilization is cells,
taps and macros over the L-shaped core (the core less the notch).

Runs r14 to r19 name commits that are not in this repository's history
(6e7daa4, 22b8863, 0bdb213, c9081f9, a1db9ec, 92d7300, 4e2a8b8, fc417e5).
Those commits did not land; their changes were committed again in their
final form as 614c3aa to b38aba7: the stage stamps in fd9bd74, the clock
tree fix and the ECO changes of r15 and r16 in b6c006a, the floorplan
references in c9c1846, the drop's patches in 82d6628 and the hand-off in
b49fa68. Their records stand as what those runs showed, but no landed
commit reproduces them by hash; run r20 is the clean run of a landed
commit.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - box and utilization
   * - :doc:`r01 <r01_first_placement>`
     - working tree before 5b1e91c
     - global route
     - -143 ps placed, -31.7 ps routed
     - -37.3 ns placed, -0.09 ns routed
     - +9.9 ps after repair
     - 0 at global route
     - not run
     - 180.36 x 150.12 um, 56.2%
   * - :doc:`r02 <r02_second_placement>`
     - working tree with the prefix subtract
     - detailed placement
     - -71.8 ps
     - -6.08 ns
     - not run
     - not run
     - not run
     - 184.63 x 153.9 um, 56.0%
   * - :doc:`r03 <r03_sized_outline>`
     - 359f276
     - detailed placement
     - -138.4 ps
     - -38.3 ns
     - -21.3 ps (FF, ideal clocks)
     - not run
     - not run
     - 191.7 x 159.84 um, 52.0%
   * - :doc:`r04 <r04_dual_subtract>`
     - c9c945a
     - detailed placement
     - -109.1 ps
     - -26.2 ns
     - -17.1 ps (FF, ideal clocks)
     - not run
     - not run
     - 191.7 x 159.84 um, 52.2%
   * - :doc:`r05 <r05_and_or_select>`
     - c9c945a plus an uncommitted change
     - detailed placement
     - -101.8 ps
     - -19.5 ns
     - not run
     - not run
     - not run
     - 191.7 x 159.84 um
   * - :doc:`r06 <r06_macro_clock_pins>`
     - c9c945a placement, f348831 hooks
     - repair after the clock tree (stopped)
     - -44.8 ps after 1,187 repair iterations
     - -9.84 ns
     - not run
     - not run
     - not run
     - 191.7 x 159.84 um
   * - :doc:`r07 <r07_speculative_add>`
     - 1d5adc0
     - detailed placement
     - -78.7 ps
     - -13.2 ns
     - -17.3 ps (FF, ideal clocks)
     - not run
     - not run
     - 191.7 x 159.84 um, 52.7%
   * - :doc:`r08 <r08_flat_synthesis>`
     - fb67a4a
     - detailed placement
     - +38.6 ps
     - 0
     - -19.0 ps (FF, ideal clocks)
     - not run
     - not run
     - 191.7 x 159.84 um, 51.1%
   * - :doc:`r09 <r09_macro_branch_clock>`
     - deb954b placement plus an uncommitted hook
     - repair at global route (stopped)
     - -39.0 ps after 260 repair iterations
     - -9.68 ns
     - +9.8 ps after the tree's repair
     - 0 at global route
     - not run
     - 191.7 x 159.84 um
   * - :doc:`r10 <r10_layer_adjustments>`
     - deb954b clock tree plus an uncommitted hook
     - global route (failed, GRT-0116)
     - not reached
     - not reached
     - not reached
     - 12
     - not run
     - 191.7 x 159.84 um
   * - :doc:`r11 <r11_first_full_run>`
     - deb954b, clean checkout
     - GDS and sign-off (FAIL: setup, slews)
     - -47.4 ps (sign-off, SS)
     - -0.99 ns
     - +3.2 ps (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um, 52.6%
   * - :doc:`r12 <r12_clock_and_hold_hooks>`
     - eae7217 on r11's placement
     - GDS and sign-off (FAIL: one clock pin's slew; stale pending rows)
     - +8.6 ps (sign-off, SS)
     - 0
     - +2.3 ps (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um, 53.0%
   * - :doc:`r13 <r13_routed_eco>`
     - 9ed9845, ECO stage on r12 (variant r12-eco)
     - GDS and sign-off (SIGNOFF PASS)
     - +10.1 ps (sign-off, SS)
     - 0
     - +2.3 ps (FF)
     - incremental
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um, 53.0%
   * - :doc:`r15 <r15_eco_route_steps>`
     - r13's ECO on a copy of r12, detailed route in single steps
     - detailed route of the ECO (stopped there)
     - not timed
     - not timed
     - not timed
     - incremental
     - 0 router markers after 3 passes
     - 191.7 x 159.84 um
   * - :doc:`r16 <r16_branch_register>`
     - 22b8863 (clock tree fix), from r12's placement
     - global route
     - +19.99 ps (global route)
     - 0
     - +9.31 ps (tree stage)
     - 0
     - not run
     - 191.7 x 159.84 um
   * - :doc:`r17 <r17_quant_global_route>`
     - quantize revision (eco/quant, 0bdb213), flow of 22b8863
     - global route
     - +19.5 ps (global route)
     - 0
     - not timed
     - 0
     - not run
     - 191.7 x 159.84 um, 51.8% placed
   * - :doc:`r18 <r18_stage_stamps>`
     - c9081f9 (stage stamps), flow to placement
     - placement
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 191.7 x 159.84 um, 51.1% placed
   * - :doc:`r14 <r14_clean_signoff>`
     - 6e7daa4, one ``make signoff`` from a clean clone
     - GDS, ECO and sign-off (SIGNOFF PASS)
     - +10.1 ps (sign-off, SS)
     - 0
     - +2.3 ps (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um, 53.0%
   * - :doc:`r19 <r19_quant_first_signoff>`
     - quantize revision (0bdb213), r17 continued to GDS
     - GDS and sign-off before the ECO (FAIL: setup, one clock pin's slew)
     - -11.9 ps (sign-off, SS)
     - -0.045 ns
     - +2.1 ps (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um
   * - :doc:`r20 <r20_clean_both_revisions>`
     - 933f93c, ``make signoff`` of both revisions from a clean clone
     - base: GDS, ECO, sign-off (FAIL: data slew at 2 pins after the ECO); drop: ECO killed for memory
     - +10.1 ps (sign-off, SS)
     - 0
     - +5.1 ps (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um
   * - :doc:`r21 <r21_eco_dont_use>`
     - c362d09 from a clean clone, then the ECO redone at cdd024e by stage stamps
     - base: GDS, ECO, sign-off (FAIL: setup -4.3 ps at SS)
     - -4.3 ps (sign-off, SS)
     - -0.005 ns
     - +5.1 ps (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um
   * - :doc:`r22 <r22_clean_signoff>`
     - cdd024e from a clean clone, d8a6786 before its ECOs, ``make signoff`` of both revisions
     - base: GDS, ECO, SIGNOFF PASS; drop: GDS, ECO, every check passed, verdict FAIL on 4 stale pending rows; PASS on the same build after they were removed
     - +13.7 ps (sign-off, SS)
     - 0
     - +5.0 ps (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um, 53.0%
   * - :doc:`r23 <r23_release_signoff>`
     - e55a1ba from a clean clone, ``make signoff`` of both revisions (release 1.0)
     - base: GDS, ECO, SIGNOFF PASS; drop: GDS, ECO, SIGNOFF PASS; hand-off views of both; release bars of both
     - +13.7 ps base, +12.7 ps drop (sign-off, SS)
     - 0
     - +5.0 ps base, +5.3 ps drop (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um, 53.0% base, 53.6% drop
   * - :doc:`r24 <r24_spare_cells>`
     - f6eba1f from a clean clone, the base's ECO and sign-off redone at 7f11288 by stage stamps after two ECO fixes
     - base: GDS, ECO, SIGNOFF PASS; drop: GDS, ECO, SIGNOFF PASS; both with spare cells (777 and 756)
     - +10.3 ps base, +2.7 ps drop (sign-off, SS)
     - 0
     - +0.7 ps base, +5.7 ps drop (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um, 53.6% base, 54.2% drop
   * - :doc:`r25 <r25_metal_rehearsal>`
     - d864267 and later, on r24's base database
     - rehearsal revision: metal-only ECO from spare cells, sign-off
     - see record
     - see record
     - see record
     - none (9 nets routed with all other wires held)
     - 0 router markers
     - as the base
   * - :doc:`r26 <r26_release_signoff>`
     - 23be11c from a clean clone, one ``make signoff`` of both revisions with spare cells, no stop
     - base: GDS, ECO, SIGNOFF PASS; drop: GDS, ECO, SIGNOFF PASS; release bars of both; hand-off and flat timing of both
     - +10.3 ps base, +2.7 ps drop (sign-off, SS)
     - 0
     - +0.7 ps base, +5.7 ps drop (FF)
     - 0 at global route
     - 0 judged, 0 router markers
     - 191.7 x 159.84 um, 53.6% base, 54.2% drop
   * - :doc:`r27 <r27_metal_rehearsal_in_context>`
     - 6193ee4, on r26's base database
     - rehearsal: changed nets routed in the base's database; sign-off FAIL on goal fix_nets_rerouted (32, at most 12) only
     - +10.3 ps (SS)
     - 0
     - +0.4 ps (FF)
     - none (incremental)
     - 0 judged, 0 router markers
     - as the base
   * - :doc:`r28, r29 <r28_metal_rehearsal_wires_back>`
     - 6193ee4 and working tree, on r26's base database
     - rehearsal: held-wire routing put back and checked in the base's database; stopped after the router's first pass
     - not timed
     - not timed
     - not timed
     - none (incremental)
     - r28: 0 router markers at the end
     - as the base
   * - :doc:`r30 <r30_metal_rehearsal_supply_pins>`
     - 6193ee4 and working tree, on r26's base database
     - rehearsal: as r28 with fillers out and spare supply pins off while routing; stage stopped after writing its database; frozen alone: 32 nets rerouted
     - not timed
     - not timed
     - not timed
     - none (incremental)
     - 0 router markers
     - as the base
   * - :doc:`r31 <r31_router_on_base>`
     - 5b54a81 and working tree (by hand); ``make metal-route-trial`` at 9670c64, on r26's base database
     - trial: the router's first passes on the base's final database, nothing changed: 25 spacing violations on the 12 clock nets with their non-default rule, 0 with it set aside
     - not timed
     - not timed
     - not timed
     - none (no global route)
     - 25 router markers (rule kept), 0 (set aside)
     - as the base
   * - :doc:`r32 <r32_metal_rehearsal_ndr_aside>`
     - 5b54a81 and working tree, on r26's base database
     - rehearsal: clock rule set aside while the router checks; router's first pass 0 violations; sign-off OPEN on goal fix_nets_rerouted (23: the clock nets written back tapered)
     - +10.3 ps (SS)
     - 0
     - +0.7 ps (FF)
     - none (incremental)
     - 0 judged, 0 router markers
     - as the base
   * - :doc:`r33 <r33_metal_rehearsal_pass>`
     - 9670c64 (signoff/pending emptied for the second sign-off), on r26's base database
     - rehearsal: as r32 with the clock nets' wiring put back from the base; SIGNOFF PASS, 11 nets rerouted, no cell added
     - +10.3 ps (SS)
     - 0
     - +0.7 ps (FF)
     - none (incremental)
     - 0 judged, 0 router markers
     - as the base
   * - :doc:`r35 <r35_release_rebuild>`
     - a4f50df (release 1.1), clean build; the drop stopped after global route
     - base sign-off: SIGNOFF PASS, 85.053 mW (20.184 mW own)
     - +10.3 ps (SS)
     - 0
     - +0.7 ps (FF)
     - 0 at global route
     - 0 judged
     - 191.7 x 159.84 um, 53.6% final
   * - :doc:`r36 <r36_power_gates>`
     - 91e102c to 4fa03d2 (clock gates, hold margins)
     - base ECO, first round; sign-off FAIL on setup (12 endpoints) and record; 79.126 mW (14.250 mW own)
     - -38.5 ps (SS)
     - -0.22 ns
     - +6.0 ps (FF)
     - 0 at global route
     - 0 judged
     - 191.7 x 159.84 um, 49.6% placed
   * - :doc:`r37 <r37_power_eco_round2>`
     - be6f278 (second ECO round on r36's database)
     - base ECO, second round; sign-off FAIL on one slew pin (0.332 ns at SS) and record; 79.127 mW (14.252 mW own)
     - +13.5 ps (SS)
     - 0
     - +8.1 ps (FF)
     - 0 at global route
     - 0 judged
     - 191.7 x 159.84 um, 53.2% final
   * - :doc:`r38 <r38_drop_eco_two_rounds>`
     - be6f278 (drop, both ECO rounds in one stage)
     - drop ECO, two rounds; sign-off FAIL on setup (3 endpoints) and record; 79.492 mW (14.625 mW own)
     - -30.3 ps (SS)
     - -0.046 ns
     - +6.9 ps (FF)
     - 0 at global route
     - 0 judged
     - 191.7 x 159.84 um, 54.5% final
   * - :doc:`r39 <r39_drop_eco_estimates>`
     - 88ddef5 (ECO stage only, on r38's routed drop)
     - drop ECO, first round, stopped; flow report only
     - -8.0 ps (SS, flow report)
     - not read
     - +4.4 ps (FF, flow report)
     - 0 at global route
     - not judged
     - 191.7 x 159.84 um
   * - :doc:`r40 <r40_reclose>`
     - 88ddef5 clean clone, then 3c41d25 (ECO rounds)
     - both SIGNOFF PASS (not one clean run): base 79.126 mW (14.251 own), drop 79.487 mW (14.621 own)
     - +16.8 ps base, +15.5 ps drop (SS)
     - 0
     - +5.8 ps base, +8.8 ps drop (FF)
     - 0 at global route
     - 0 judged
     - 191.7 x 159.84 um, 54.5% final (drop)
   * - :doc:`r41 <r41_clean_run>`
     - a38659e clean clone
     - clean ``make signoff``: base SIGNOFF PASS (same design and figures as r40); drop to its final report, stopped in its first ECO round
     - +16.8 ps base (SS)
     - 0
     - +5.8 ps base (FF)
     - 0 at global route
     - 0 judged (base)
     - 191.7 x 159.84 um, 53.1% final (base)
   * - :doc:`r42 <r42_metal_rehearsal_clock_gated>`
     - a38659e, then 74c9947 (reverted in 6e99f2e)
     - rehearsal's metal-only fix on r40's base; SIGNOFF FAIL on goals (13 nets rerouted, goal 12), then on routing (4 corner-spacing violations with the neighbours' wiring put back)
     - +16.8 ps (SS)
     - 0
     - +5.8 ps (FF)
     - none (metal-only)
     - 4 corner-spacing (second stage), 0 (first)
     - 191.7 x 159.84 um
   * - :doc:`r43 <r43_views_and_bars_r40>`
     - a38659e, on r40's databases
     - release bars, hand-off, SDC check and flat timing of both revisions
     - +16.8 ps base, +15.5 ps drop (SS)
     - 0
     - +5.8 ps base, +8.8 ps drop (FF)
     - none (no new layout)
     - 0 judged
     - 191.7 x 159.84 um
   * - :doc:`r44 <r44_drop_size_goal>`
     - f1752cf with the drop's size goal against main's base
     - synthesis and placement of both revisions; the drop's size, bench and goals checks (``--only``): ``cells_over_base_pct`` 3.52% (at most 10)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 191.7 x 159.84 um, 49.6% base, 51.0% drop (placed)
