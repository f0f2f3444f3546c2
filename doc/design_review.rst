Design review
=============

The plan was reviewed against the requirements before any RTL was written,
and again after a second reading of the numerics and the dispatch ordering.
Each finding gives the failing case, its severity, the fix taken and the test
or run that covers it. Test names are runs of the testbench
(``tb/README.rst``), directed case files (``tests/cases/``) and model tests
(``tests/test_model.py``). Findings R8 to R12 came from the second reading.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - finding and failing case
     - severity
     - fix
     - covered by
   * - R1. A stored two-digit magnitude bound, rounded up at every add, grows a decade every 90 records, so 3,430 ones set overflow and from about 3,300 records a 0.5 operand is dropped.
     - high
     - No stored bound. S1 counts the total's digits exactly from its true digits after a carry propagation (see R8).
     - case ``r1_small_totals`` (5,000 x 1 and 4,000 x 123.45, hot and spread), model test against exact sums
   * - R2. The total never shifted right, so 1/3 plus 100000, and 8,000 x 12.50 into a total at exponent -34, overflowed.
     - high
     - The side with the larger exponent moves left by its room and the other right by the rest, and a 39-digit total moves right by one. Overflow is decided at flush only.
     - case ``r2_growth``, ``mixed_random_*``, random bench runs against the scoreboard
   * - R3. Round-robin arbitration reordered records across streams (an accumulate before a flush on the other stream, a configure over an interlocked flush, an accumulate over a credit-blocked flush).
     - high
     - Acceptance order is kept by stored counts of older records on the other stream. The older head wins, and conflicts are checked against every older held record (see R10 and R11).
     - bench run ``ordering`` and the random cross-stream runs
   * - R4. The lane clock gate stayed shut for a record arriving at an idle lane, through reset and through the clear sweep.
     - high
     - The enable, from ungated flip-flops, is any lane stage, an I1 head for the lane, reset or the sweep. The macros share the gate.
     - bench run ``reset``, four-state reset simulation
   * - R5. Eight result credits against a 13-cycle credit loop gave flush 8 of a burst a latency of 17 cycles.
     - high
     - A 16-entry result FIFO with 16 credits.
     - bench run ``latency`` (384-flush burst)
   * - R6. Two 2 x 2 macro blocks stacked in the west arm left 3.6 um between them.
     - high
     - No two blocks share an x range: lane 0 at the north-west corner, lane 1 south of the inner corner, lane 2 in the short leg.
     - first placement run and its picture, CI floorplan check
   * - R7. The typical-only macro view was derated by 10%, while the kit's flip-flops are 1.45 times slower at SS than at TT.
     - medium
     - The SDC scales the macro by the kit's SS/TT flip-flop ratio at the slow corner and by the FF/TT ratio at the fast corner.
     - placed timing at SS, S1 read path in the run record
   * - R8. One digit of margin does not cover pending carries. After +5 and -5 the digits hold nines with a pending carry, so the detector saw a large negative number, refused a 6-digit left shift and later dropped digits for no reason.
     - high
     - The total's carries are propagated in S1 before the digit count, so the count is exact.
     - case ``review_carry_nines``, model test against exact sums
   * - R9. A small operand made the total drop significant digits: 1234567890123456789012345678901234 plus 1E-10 kept about 28 correct digits.
     - high
     - The total moves left by its room and the operand right by the remainder. Both shifters are in S2.
     - case ``review_small_operand``
   * - R10. Ordering checks compared only stream heads, so a clear behind a credit-blocked flush overtook an accumulate queued in the other stream's skid buffer.
     - high
     - Each head is checked against every older record held by the other stream, skid buffer included.
     - bench run ``ordering`` (credit-blocked flush, queued accumulate, later clear on the other stream)
   * - R11. An 8-bit age stamp wraps while a flush waits for credit, so a later clear of the same group issued first.
     - high
     - Stored counts of older records (0 to 3) that only fall, in place of a stamp.
     - bench run ``ordering`` (stall of over 300 cycles, then a clear of the waiting group)
   * - R12. Digits and carries lost in a right shift never reached the rounding: 1E33 + 0.5000000001 flushed to 1E33, and +5, -5, 1E53 flushed one unit low under toward zero.
     - high
     - Every right shift is a floor with a sticky bit, the sticky bit takes part in flush rounding, and carries are propagated before the shift.
     - cases ``review_round_sticky`` and ``review_carry_nines``

Final RTL drop
--------------

The plan's section on quantize was reviewed against the requirements and the
base revision's specification as built. The latency (a result at edge 15
against the limit of 16), the credit loop (15 cycles against 16 credits) and
the utilization (about 56%) held. Four faults were shown, and the plan was
fixed before the drop's RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - finding and failing case
     - severity
     - fix
     - covered by
   * - Q1. The invalid test counted the total's digits plus ``e - q`` without regard for a zero coefficient. +1E40 - 1E40 holds an exact zero at exponent 40, and quantized to 1E0 it gave NaN with invalid where IEEE 754-2008 gives +0E0. A lone 0E+6111 failed the same way.
     - high
     - Invalid is raised only for a nonzero coefficient. A zero gives zero at exponent ``q`` whatever ``e - q`` is.
     - case ``quant_zero_gap``, model test against ``decimal`` quantize; passes in the drop's bench (run r17)
   * - Q2. The wide shift sat in the stage after F1, where the total is still in carry-save form and a negative one in ten's complement. 91 + 9 (stored as 9 and 0 with a carry) quantized to 1E2 toward zero gave 0E2 inexact in place of 1E2, and -13 read its round digit as 7.
     - high
     - The wide shift works on the magnitude after the carry propagation and the complement, in place of the base's 0-to-5-digit cut, with at most two added flush stages.
     - case ``quant_pending_carry``, bench run ``latency`` on the drop (``FIGURE flush_latency_cycles``, 384-flush burst, at most 16): pass, 14 cycles (run r17)
   * - Q3. With ``st`` set and ``q < e``, scaling the kept total ignored the mode. A true total of 1E-10 kept as +0 at ``e = -4`` gave +0E-10 toward positive, below the true value.
     - medium
     - The total is rounded at ``e`` under the mode first (round digit 0, sticky ``st``), then scaled by ``10**(e - q)`` and given the 34-digit test.
     - case ``quant_sticky_below`` in each directed mode; passes in the drop's bench (run r17)
   * - Q4. The ``[frozen]`` comparison against a base rebuilt in the same run cannot fail: a change to the floorplan or grid scripts moves both revisions together, and most of the grid cannot be compared by layer.
     - medium
     - The frozen items are also held to references committed from the signed-off base: the pin order, the abstract LEF (held with ``[[rebuilt]]``), and a listing of supply wires, vias and macro places. The die area is held by the locked goal.
     - floorplan check (``scripts/check_floorplan.tcl``) against those references, shown to fail once on a moved pin and on a changed strap pitch (run r17); passes on the drop's placed database (r17) and the base's final database (r14)

Power recovery (release 1.2)
----------------------------

The plan's section on clock gating for power was reviewed against the
requirements and the design as built (RTL, flow hooks, constraints, the
drop's and the rehearsal's patches). Five faults were shown, and the plan
was fixed before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - finding and failing case
     - severity
     - fix
     - covered by
   * - P1. The write-through register, gated with write-back by ``s1_valid``, misses the edge that writes the macro. Group g accumulates A in cycle 0, nothing in cycle 1 and B in cycle 3: in cycle 4 A is in write-back with S1 empty, so the register keeps the older total and B adds onto it, and A is lost without a flag.
     - high
     - Every forward source clocks on the same edge as the write that it mirrors. The write-through register stays on the lane gate, which is open whenever write-back writes.
     - hand mutant ``tests/mutants/p1_writeback_gate.patch``, caught by 10 of the bench's 12 runs; directed test ``make test-directed`` (``tests/directed/write_through_tb.sv``, case ``write_through_gaps``), which passes on the RTL and the synthesized netlist and fails all six gap-2 sequences on the mutant (``tb/README.rst``)
   * - P2. Separate read and write gates on the macros' clocks do not fit the flow's macro clock (one buffer per macro driving both pins from a branch of the lane tree, and the tree hook stops when the pins sit on two nets), and a gate in that path delays the macro clock behind S1, which cost 40 ps of S1 setup in an earlier run.
     - high
     - The macros keep their clock from the lane gate through the flow's macro buffers, with no new gate in that path.
     - the tree stage's hook joined all 24 macro pins as before (run r36); S1 setup at SS in the run records r36 and r37
   * - P3. The register files' view charges a flat 1.345 pJ per edge on each clock pin, access or not, on top of the specification's 2.5 mW each, so gating macro clocks would cut the figure by a charge that exists only in the view.
     - high
     - The target is set on ``power_mw`` less ``macro_power_mw``, the block's own logic and clock tree, and the macros' figure is reported beside it as an estimate.
     - goal ``own_power_mw`` in both sign-off configurations; the power tables by unit and kind in the plan's Power section (runs r35 and r36)
   * - P4. A registered enable opens the clock one edge late. The ingress head would miss R1 and take R2 twice, and the result FIFO's output register would show the result just taken with ``res_valid`` high, so the host would take it again while the read pointer skipped the next.
     - medium
     - An enable is the load condition of the same cycle, or a wider one from registered state with the load select kept, and never a registered copy.
     - hand mutants ``p4_ingress_head_gate.patch`` and ``p4_egress_output_gate.patch``, each caught by all 12 bench runs (``tb/README.rst``); gate-level runs from four starts in sign-off
   * - P5. Splitting S1 and write-back under separate gates parts their clock paths above the leaves, and 5% OCV on 400 to 535 ps of lane insertion costs an estimated 10 to 20 ps against +10.3 ps (base) and +2.7 ps (drop) of setup.
     - medium
     - S1, write-back and the write-through register stay under the lane gate. The lane's savings come from S0 and the read stage.
     - setup at SS of the S1 and write-back paths in the run records r36 and r37
