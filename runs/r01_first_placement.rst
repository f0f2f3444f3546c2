r01: first full-size placement
==============================

The first run of the complete RTL through the ORFS flow, from the working
tree before commit 5b1e91c (the lane as first written), with a 180.36 x
150.12 um box and an earlier copy of the SDC. It went on through the clock
tree and global routing. Four threads.

Results
-------

=========================  =================  =====================
stage                      setup WNS / TNS    other
=========================  =================  =====================
synthesis                  n/a                70,431 cells
global placement           -131 ps / -31 ns   13.7% of tiles over
                                              (placer's estimate)
detailed placement         -143 ps / -37 ns   46% of the full core
clock tree and repair      -0.65 ps           hold +9.9 ps, 2,081
                                              hold buffers
global route               -31.7 ps / -91 ps  0 overflow
=========================  =================  =====================

Slack is at SS with 5% OCV and the macro derate. Placement slacks use ideal
clocks.

Diagnosis
---------

After placement, 330 of the 337 failing endpoints were lane WB registers
and the rest were S1 registers (``s1_leading``, ``s1_use_room``). The worst
S2 path ran from ``s1_excess_40`` through a ripple chain of MAJ gates into
the operand shifter's amount, then through the shifter and the digit add::

  g_lane[1].u_lane/s1_excess_40[0] ... MAJx2 x5 ... operand_amount[6]   499 ps
  ... u_operand_shift ... shifted_operand[136]                         825 ps
  ... flush_total[139]/D                                               1362 ps  slack -175 ps

Synthesis had folded the subtraction ``excess_42 - leading`` and the selects
around it into one rippling adder. The worst S1 path went from the macro's
read data (343 ps with the derate) through the carry network and the
leading-digit count, then a final select on the total's sign, arriving at
1235 ps against 1192 ps required (-43 ps).

Fix
---

Commit 5b1e91c computes ``42 + d - L`` with a parallel-prefix subtract kept
apart from the selects, and registers both leading counts in S1 so that the
sign's select moves to S2. The run also showed that the clock-tree step's
repair closes most of the placed deficit, so placement is judged on ideal
clocks with some allowance. The picture shows the three 2 x 2 macro blocks,
the empty notch and the pin rows.

.. image:: img/r01_place.png
