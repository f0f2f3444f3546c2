Pukeko-AGG design plan
======================

Pukeko-AGG sums Decimal128 values into 384 group totals for the database
accelerator. Records arrive on two 144-bit valid/ready streams from the column
decompressor, are decoded from densely packed decimal (DPD) to BCD, and go to
the lane that owns their group. Each of the three lanes keeps 128 totals in
four 128x64 register-file macros, as 40 BCD digits in carry-save form, so an
accumulate never waits for a carry to ripple. A flush reads a total,
propagates its carries, rounds it to 34 digits under the configured IEEE
754-2008 rounding mode, encodes it back to DPD and sends it out on the result
stream. The engine runs at 800 MHz in ASAP7 and is closed flat in an L-shaped
outline. The chip carries 16 copies.

The bit layouts of records and results, and the ordering rules that a host
can observe, are given in the interface specification (``doc/interface.rst``).
This document covers how the engine computes, its pipeline, clocks, reset,
scan, floorplan and power grid.

Two revisions ship in the same outline. The sections up to "Size" describe
the base revision. The final RTL drop adds quantize on flush, and section
"Revision with quantize (final RTL drop)" gives its arithmetic, pipeline and
build.

Numbers and operations
----------------------

Operands
~~~~~~~~

An operand is decoded in I1 into a sign, a 34-digit BCD coefficient ``X``, a
14-bit biased exponent ``eO`` (bias 6176, so the exponent is ``eO - 6176``)
and a class (finite, infinity or NaN), following the Decimal128 interchange
format of IEEE 754-2008. Every one of the 1,024 declet codes is decoded by
the standard DPD table, so the non-canonical codes give the values that the
standard assigns them. A signaling NaN is treated as a quiet NaN. I1 also
counts the operand's significant digits, ``nO`` (0 for a zero coefficient,
up to 34).

The total
~~~~~~~~~

Each group's total is one 256-bit entry, split over the lane's four macros
(bank ``j`` holds entry bits ``64j+63`` to ``64j``).

============  ========  ==========================================================
bits          field     meaning
============  ========  ==========================================================
159:0         digit     40 BCD digits, digit ``i`` in bits ``4i+3:4i``
199:160       carry     bit ``160+i`` is a pending +1 into digit ``i``
213:200       exponent  biased exponent of digit 0 (bias 6176)
214           inexact   the true total is above the kept value (digits were
                        dropped)
215           nan       a NaN was accumulated, or infinities of both signs
216           pinf      a positive infinity was accumulated
217           ninf      a negative infinity was accumulated
218           negzero   every accumulated operand was a negative zero
219           poszero   every accumulated operand was a positive zero
220           empty     nothing was accumulated since the last clear
255:221       (zero)    written as zero, ignored on read
============  ========  ==========================================================

The coefficient is the 40-digit ten's complement value
``V = sum((digit[i] + carry[i]) * 10**i) mod 10**40``, negative when its
true top digit is 9. The alignment rule below keeps ``-2*10**38 <= V <
2*10**38``, so the true top digit is always 0 or 9 and a lane never wraps.

A clear, and the sweep after reset, write the cleared entry: all digits and
carries zero, exponent 6176 (that is, 0E0), ``negzero``, ``poszero`` and
``empty`` set, every other flag clear.

Accumulate
~~~~~~~~~~

An accumulate of a finite operand works as follows. The steps are exact
integer operations, and the reference model (``model/``) performs exactly
the same ones.

1. Propagate the total's carries: the true digits ``t[39:0]`` of ``V`` come
   from a carry-propagate add of the digit and carry vectors, dropping the
   carry out of digit 39. ``V`` is negative when ``t[39] = 9``.

2. Count the total's digits. ``nT`` is 40 less the number of leading digits
   equal to the sign digit (0 for ``V >= 0``, 9 for ``V < 0``). For a
   negative total this is the digit count of ``-V - 1``, so the bound
   ``V * 10**s >= -10**38`` holds exactly when ``nT + s <= 38``. The
   total's room is ``rT = 38 - nT``, between -1 and 38. When ``inexact`` is
   set, ``rT`` is limited to at most 0, since shifting an inexact total left
   would claim digits that are not known.

3. If ``empty`` is set, the total's exponent ``eT`` is taken to be ``eO``
   for this add. The operand's room is ``rO = 38 - nO``.

4. Choose the shifts. With ``d = eT - eO``, the total moves left by

   ``sT = min(max(d, 0), rT, d + rO)``

   where the term ``rT`` is left out when the total is exactly zero and not
   inexact, and the term ``d + rO`` is left out when the operand is zero.
   The operand moves left by ``sO = sT - d``. A negative shift is a right
   shift. The new exponent is ``eT - sT``. In words: both sides are aligned
   to the smaller exponent when each fits in 38 digits there; otherwise the
   side with the larger exponent moves left by its room and the other side
   moves right by the remainder, and a total of 39 digits moves right by one.

5. Shift the total. A left shift fills zeros below. A right shift by ``k``
   is a floor division of ``V`` by ``10**k`` (the top is filled with the
   sign digit, and for ``k >= 40`` the result is 0 or -1). ``dropT`` is set
   when the dropped part ``V mod 10**k`` is not zero.

6. Shift the operand. A right shift by ``k`` keeps ``floor(X / 10**k)``
   (0 for ``k >= 34``), and ``dropO`` is set when the dropped digits are
   not all zero.

7. A negative operand enters as the nines' complement of its shifted
   coefficient over 40 digits, with a carry into digit 0 when ``dropO`` is
   clear. With ``dropO`` set the carry is left out, which gives the floor of
   the negative operand, matching the floor of a right-shifted total.

8. Add digit by digit: digit ``i`` of the sum is ``(t'[i] + o[i] + c) mod
   10`` and its carry goes to ``carry[i+1]`` of the new entry, where ``c``
   is the operand's carry for digit 0 and 0 elsewhere. The carry out of
   digit 39 is dropped, and ``carry[0]`` is always written as 0.

9. ``inexact`` becomes ``inexact | dropT | dropO``. ``empty`` is cleared.
   ``negzero`` stays set only while every operand is a negative zero, and
   ``poszero`` only while every operand is a positive zero.

Because the shifted total and the shifted operand each lie in
``[-10**38, 10**38)``, their sum lies in ``[-2*10**38, 2*10**38)``.
After a single drop, the kept value is the floor of the true total, and
``inexact`` records that a remainder exists. The kept value can end up one
unit below the floor after any accumulate in which both sides drop digits
(the total already inexact or dropping digits in this add, and the operand
dropping digits), because the two remainders can add to more than one unit
and that carry is not kept. These losses add up: each accumulate that drops
digits can lose up to one unit in the total's last place, and up to two when
a 39-digit total moves right while the operand drops digits, so the error
grows with the number of such records and can reach the result's own digits
(1E33 plus 10,000 times 9E-5 flushes to 1E33). An inexact total never moves
left, so after a cancellation every later operand below its exponent is
floored to it until a clear: 1234567890123456789012345678901234 + 1E-10 -
1234567890123456789012345678901234 flushes to +0E-4 with inexact set, and
1,000 more records of 1E-5 leave it there.

Examples (exponents unbiased):

* 1234567890123456789012345678901234E0 plus 1E-10. The total has 34
  digits, so ``rT = 4``, ``d = 10`` and ``sT = 4``. The total moves left 4
  digits and the operand right 6, which drops its only digit. The new total
  is the old one at exponent -4, inexact. A flush returns the 34-digit
  total unchanged, with inexact set.
* 1E33 plus 0.5000000001. ``sT = 4``, so the total becomes
  10000000000000000000000000000000000000E-4 and the operand 5000E-4 with
  ``dropO`` set. A flush in ties-to-even rounds
  1000000000000000000000000000000005000E-4 with a remainder, which is more
  than half, up to 1000000000000000000000000000000001E0.
* +5, then -5, then 1E53, all others at exponent 0. After the first two the
  digits hold 0 and 9s with a pending carry, whose true value is 0. Step 1
  sees the zero, so the total has no room term, and 1E53 moves left 37, its
  room, into a total at exponent 16 with nothing dropped. A flush returns
  exactly 1E53 (as 1000000000000000000000000000000000E20).

Accumulating an infinity or a NaN leaves the digit and carry vectors, the
exponent and ``inexact`` exactly as read: a NaN sets ``nan``, an infinity sets ``pinf`` or
``ninf``, and both infinities together also set ``nan``. Such an operand
clears ``negzero``, ``poszero`` and ``empty``.

The exponent field is 14 bits. A total rises above the largest Decimal128
exponent (biased 12287) only through right shifts, by one for each tenfold
growth of a total already at 39 digits, which no realistic record count
reaches. The field would wrap at 16383, and we do not guard it.

Flush
~~~~~

A flush reads the total (with forwarding, like an accumulate), leaves it in
place, and returns one Decimal128 value with flags. The rounding mode is the
one most recently configured before the flush was accepted. These steps are
the base revision's flush, which the drop keeps while quantize is off.

1. Specials. With ``nan`` set, or both ``pinf`` and ``ninf``, the result is
   the canonical quiet NaN (sign 0, combination 11111, every other bit 0).
   Otherwise ``pinf`` gives +Infinity and ``ninf`` gives -Infinity (sign,
   combination 11110, every other bit 0). Specials carry no flags.

2. Magnitude. The true digits ``t`` and the sign come from a carry-propagate
   add as in an accumulate. For ``V >= 0`` the magnitude is ``M = V``. For
   ``V < 0`` it is ``M = -V`` when ``inexact`` is clear, and ``M = -V - 1``
   (the nines' complement) when it is set, since the true value is then
   ``-(M + f)`` with ``0 < f < 1``. In both cases ``inexact`` stays the
   sticky bit ``st``.

3. Digit count and rounding position. With ``n`` the digit count of ``M``
   (at most 39), a result of more than 34 digits drops ``k = n - 34``
   digits: the kept coefficient is ``R = floor(M / 10**k)``, the round digit
   is digit ``k - 1`` of ``M``, and the sticky bit also takes any nonzero
   digit below it. The exponent rises by ``k``. For ``n <= 34``, ``R = M``,
   the round digit is 0 and the sticky bit is ``inexact`` alone, so a
   remainder held only in ``inexact`` counts as less than half a unit.

4. Rounding. The coefficient is incremented when the mode asks for it:

   ======================  ===============================================
   mode (code)             increment when
   ======================  ===============================================
   ties to even (0)        round digit > 5, or = 5 with sticky or odd ``R``
   ties away (1)           round digit >= 5
   toward positive (2)     positive, and round digit or sticky nonzero
   toward negative (3)     negative, and round digit or sticky nonzero
   toward zero (4)         never
   ======================  ===============================================

   The result is inexact when the round digit or the sticky bit is nonzero.
   An increment that reaches 10**34 gives 10**33 with the exponent one
   higher.

5. Exponent range. The biased exponent is never below 0, because the total's
   exponent is never below the smallest operand's. Above 12287, a nonzero
   coefficient is padded with trailing zeros to bring the exponent down to
   12287 when it still fits 34 digits (this is exact and raises no flag),
   and a zero coefficient simply takes 12287. The padding raises no flag,
   and ``inexact`` from the total stays set. An exact total always has room
   to return to its smallest operand exponent, so padding happens only with
   ``inexact`` set, after some 20,000 records. Otherwise the result
   overflows: overflow and inexact are set and the value follows the mode.
   Ties to even and ties away give infinity of the total's sign. Toward zero
   gives the largest finite value (34 nines, exponent 6111) of that sign.
   Toward positive gives +Infinity for a positive total and the negative
   largest finite value for a negative one, and toward negative the mirror.

6. Sign of a zero. A nonzero result, and a zero result that is inexact,
   take the total's sign. An exact zero is negative when ``negzero`` is set
   and ``empty`` is clear, or when the mode is toward negative and
   ``poszero`` is clear. Otherwise it is positive, so an empty group
   returns +0E0.

7. The coefficient is encoded in canonical DPD with the combination field
   of the standard.

An exact result has the smallest operand exponent, as IEEE addition prefers,
unless an accumulate since the last clear shifted either side right. After
that only its value is exact: 10 + 1E38 - 1E38 returns 1E1, not 10E0.

Worked flush examples (ties to even unless stated):

==============================================  ===================================  ==========
total (true value, flags)                       result                               flags
==============================================  ===================================  ==========
5000 x 1, exponent 0                            5000E0                               none
1E33 + 0.5000000001 (see above)                 1000000000000000000000000000000001   inexact
+5, -5 (exact zero, mode toward negative)       -0E0                                 none
-5 (exact), toward zero                         -5E0                                 none
10**38 at exponent 6111                         +Infinity                            overflow,
                                                                                     inexact
==============================================  ===================================  ==========

Configure
~~~~~~~~~

A configure sets the rounding mode for every flush accepted after it. The
mode after reset is ties to even. In the base revision the rest of the
payload is ignored.

Pipeline and latency
--------------------

Every lane has the same fixed latency and never stalls. Dispatch resolves
every hazard before a record enters a lane, so no stall signal fans out over
the 222-bit datapath.

=====  ==========  ===========================================================
edge   stage       work
=====  ==========  ===========================================================
0      I0          record accepted into the two-entry skid buffer
1      I1          DPD to BCD, operand digit count, head register
2      D / S0      lane select, ordering, interlock, credits; S0 holds the
                   read address
3      (macro)     the macros register the read address
4      S1          read data, forwarding, carry propagation of the total,
                   digit count, exponent difference
5      S2 / WB     shift amounts, both shifts, carry-save add; the WB
                   register drives the write and the flush output
6      F1          flush: lane select on arrival
7-11   F2-F6       carry propagation and sign, magnitude and digit count,
                   digit drop with round digit and sticky, increment,
                   overflow, padding, specials and DPD encode
12     E           result FIFO; ``res_valid`` rises
=====  ==========  ===========================================================

A flush result is transferred at the 13th edge after its record's, against
the limit of 16. The drop's quantize fits in the spare cycles. The table is
the base revision's pipeline. The drop changes only the flush stages.

Read-modify-write loop
~~~~~~~~~~~~~~~~~~~~~~

The loop runs from the WB register of record A through S1 and S2 of record
B back to WB, two cycles. Dispatch therefore never issues a group to its
lane in the cycle after it issued the same group there, so a hot group takes
one record every two cycles. S1 forwards from two places, newest first: the
WB register, which is written to the macros at the end of the cycle, and a
write-through register that holds what was written at the edge that also
registered this read. The macro model returns X for a read of an address
written at the same edge, so the testbench catches any reliance on the
macro there. The write happens one edge after WB, so a record three cycles
behind takes the write-through value, and one four or more cycles behind
reads the macro.

The S2 add is the end of the loop's longest path (about 1.1 ns of the 1.25 ns
at SS after placement, run r08). Each digit forms the plain binary sum of
the two shifted digits and, beside it, the sum with 6 added to the total's
digit. The second sum carries out of four bits exactly when the digits add
to 10 or more, so its carry is the digit's decimal carry and picks the
corrected sum. No digit waits for a compare. The carries are not propagated
between digits, which is what keeps the total in carry-save form.

Dispatch
~~~~~~~~

Each stream holds up to three records: two in its skid buffer and one in its
I1 head. When a record is accepted, it counts the records then held by the
other stream, plus a stream 0 record accepted in the same cycle if it is on
stream 1. That count (0 to 3) is the number of older records ahead of it on
the other stream, which are always the first ones of that stream's queue. It
drops by one each time the other stream issues a record. The count never
wraps, however long a head waits, which is why we use it in place of an age
stamp.

A head issues in a cycle when all of these hold:

* none of the older records that the other stream holds (head or skid
  buffer) has the same group, unless both are configures;
* none of them is a configure when the head is a flush, or a flush when the
  head is a configure;
* none of them is a configure waiting in the skid buffer when the head is a
  configure (two configure heads issue together, oldest applied first);
* none of them produces a result (a flush, or any record with an out-of-range
  group other than a configure) when the head produces one;
* its lane did not take the same group in the previous cycle;
* a result-producing head holds one of the 16 result credits;
* when both heads want the same lane, or both produce results, the older
  issues and the younger waits.

A credit is taken when a flush or error record issues and returned when its
result leaves on the result stream. The loop from issue to the reuse of a
returned credit is 13 cycles with the FIFO empty and ``res_ready`` high, so
16 credits let flushes run at one per cycle. At most one result-producing
record issues per cycle, so the flush unit takes one input per cycle and
needs no queue, and neither the lanes nor the flush unit ever stall on
``res_ready``.

Configuration and the flush tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configure issues in dispatch and writes the mode register. A flush or error
record issues a tag (valid, error, lane, group, opcode and the mode in force)
into a delay line matched to the lane latency, so the tag reaches F1 in the
cycle that the lane's WB register holds the flush's total. A flush waits
while the other stream holds an older configure, so it never issues in the
same cycle as one and always carries the mode register as it stands.

Clocks, reset and modes
-----------------------

There is one clock port, ``core_clk``. In the functional mode ``func`` it
carries the 800 MHz clock ``core_clk`` (1.25 ns, 35 ps setup and 8 ps hold
uncertainty). In the mode ``shift`` the chip's test clock controller drives
the same port at 100 MHz, and the SDC names that clock ``scan_clk``. The
chip selects between the two clocks ahead of the engine, so the engine
needs no clock mux. Capture uses ``core_clk`` and is timed by ``func``.

``rst_n`` passes through a two-stage synchronizer (``agg_reset_sync``), after
which every register resets synchronously. ASAP7's scan flip-flops have no
asynchronous reset, which is why the reset is synchronous. Each unit
re-registers the reset to keep its fanout short.

Registers that hold still most of the time sit behind clock gates
(``agg_clock_gate``, an ``ICGx1`` cell), 35 in all. Each lane has a gate for
its S1, write-back and write-through registers and its four macros, opened
by a record in any lane stage, a valid I1 head on either stream for this
lane, reset, or the clear sweep. The lane's S0 registers have a gate of
their own, open while either head holds a record for the lane, and its
read-stage registers one that opens when S0 holds a record. Each flush
stage (F1 to F6) is clocked only at the edge that loads it, and so is each
flush-tag register in dispatch, whose first gate opens while either head
holds a flush or error record. The result FIFO has one gate per store
entry, open only at the edge that writes that entry, and one for its
output register, open while a result is valid at its input or output.
Every enable comes from ungated flip-flops, the stage valid bits among
them, or from the same cycle's load condition. It is never a registered
copy of a load condition, which would open the clock one edge late. Every
gate's test enable is ``scan_en``, so every flip-flop shifts in ``shift``.
In capture a flip-flop behind a closed gate holds its value.

The clock tree has a short root to the clock gates and the free
registers' tree, and one tree below each gate. It is built of BUFx12 cells
with clusters of at most 20 um, and is estimated on M5 wires. The tree
builder would put the macros on a tree of their own, clocked ahead of the
registers that feed and read them, so their 24 clock pins are taken off
before the tree is built. Afterwards each macro gets a BUFx12 of its own
beside its clock pins, fed from the branch net that feeds its lane's leaf
buffer nearest to the pins, so a macro sits at the depth of the registers
around it and no leaf net carries a wire out to a macro. Scan inputs and
macro inputs that are near missing hold, on nets with other loads, get a
net of their own behind one cell, so that hold repair delays only them and
not the setup paths that share their driver. Timing repair runs after that,
with the port budgets read against the built tree. After routing, an ECO
stage repairs slew, setup and hold on sign-off's extraction.

The tree builder gives a cluster of one register no leaf buffer and hangs
that register straight on a branch net. In run r12 one flush register,
placed among lane 1's registers 24 um from any other flush register, ended
37 um from its branch buffer, one buffer shallower than every other
register, with 114 ps of clock slew at SS. So after the tree is built, every
register on a branch net gets a BUFx12 of its own beside it, fed from that
net, which puts it at the depth of the leaves around it. On r12's placement
this took the register to 0.4 um from its driver and the spread of register
clock arrivals at SS from 74 to 56 ps, with setup and hold unchanged at the
tree stage.

Floorplan
---------

The die is a rectangle of 191.7 x 159.84 um (1.2:1) with a core margin of
1.08 um. Its north-east corner, 40% of the width and 45% of the height
(76.68 x 71.82 um, from x = 115.02 and y = 88.02 um), is left for the
column decompressor. We keep the die rectangular in the database and cover
the notch with a placement blockage and routing obstructions on M1 to M9,
and the rows under and beside it end at its edges. The L-shaped core is
24,539 um2.

The outline comes from the first placements. Cells, taps and macros took
12,736 um2 after placement, and 12,736 / 0.52 is 24,490 um2 of L-shaped
core. The notch removes 18% of the box, so the box is about 29,900 um2,
which gives 191.7 x 159.84 um at 1.2:1 on the site and row grid. The
measured figure at that size is 52.0% (run r03). The drop's 8% more logic
then brings it to about 56%.

Each lane's four macros (8.36 x 33.6 um each) form a 2 x 2 block 46.72 um
wide and 67.2 um high, two columns with a 30 um channel between them. The
macros' pins are on M4 along one edge, so the west column is mirrored (MY)
and both columns face the channel, where the lane's datapath sits. Every
block touches the core's south or north edge, since short rows beside a
macro get no taps, and no two blocks share an x range:

=====  =====================  ==================================================
lane   x range (um)           position
=====  =====================  ==================================================
0      1.1 to 47.8            north-west corner, channel opening south
1      68.3 to 115.0          south edge, just west of the inner corner
2      129.5 to 176.2         south edge of the short leg, under the notch
=====  =====================  ==================================================

The short leg is 87 um high, so 20 um of rows remain above lane 2's block
for ingress 1. Dispatch falls at the inner corner, about equally far from
the three lanes, and the flush unit and result FIFO take the west edge below
lane 0.

Pins are placed by script on tracks: ``in0_*`` (146 pins) along the notch's
west inner edge on M4, ``in1_*`` (146) along its south inner edge on M5,
``res_*`` (146) on the west edge below lane 0 on M4, and ``core_clk``,
``rst_n`` and the 17 scan pins on the south edge west of lane 1 on M5.

Power grid
----------

Signals route on M2 to M7 (clocks from M4 up), and M8 and M9 carry only the
supply. The grid has M1 and M2 rails on every row, M5 straps (0.12 um at
5.4 um pitch), M6 straps (0.288 um at 5.4 um), M7 straps (0.544 um at
10.8 um) and M8 and M9 straps (1.6 um at 21.6 um) that are the block's
supply pins. Each macro's M4 rails are joined by M5 straps of its own at
2.16 um pitch. The cut pitches of the M6 to M7 and M8 to M9 connections are
set so that the vias keep the kit's spacing. The limit on static drop is 3%
of the supply on each rail, with each macro taken at 2.5 mW.

Size
----

The first synthesis gave 71,329 cells (11,909 um2 with the macros), against
the estimate of 48,000. Each lane is about 14,400 cells, the result FIFO
12,100, the flush unit 8,500 and the two ingress units 2,800 each. We keep
three lanes, because the requirements fix 384 groups and 12 macros, and
two lanes would give 256 groups and about 1.50 records per cycle on uniform
traffic, at the edge of the 1.5 target. The locked ceiling is 96,000 cells.

Spare cells
-----------

A fix found after tape-out should cost metal masks only, so the block
carries spare cells that a late change can wire up. The fixes we expect
are small changes to control logic: a flag that sets or clears under one
more condition, a compare that takes one more term, a select between two
existing values, and now and then a state bit of its own. The mix follows
from that. Each cluster holds these 21 cells, all LVT like the flip-flops:

==============  ==========================  ======  ================================
function        cell                        count   typical use
==============  ==========================  ======  ================================
inverter        ``INVx2_ASAP7_75t_L``       2       polarity, and the mux's select
buffer          ``BUFx2_ASAP7_75t_L``       2       a long new net, a hold fix
NAND, NOR       ``NAND2x1``, ``NOR2x1``     2, 2    enables and qualifiers
3-input         ``NAND3x1``, ``NOR3x1``     1, 1    wider qualifiers
AOI, OAI        ``AOI21x1``, ``OAI21x1``,   1 each  set and clear terms of a flag
                ``AOI22x1``, ``OAI22x1``
XOR, XNOR       ``XOR2x1``, ``XNOR2x1``     1, 1    compares, parity, toggles
mux             ``AO22x1``                  2       a 2-to-1 select, with an inverter
flip-flop       ``SDFHx1_ASAP7_75t_L``      2       a new state bit
tie             ``TIELOx1_ASAP7_75t_L``     1       holds the spares' inputs low
==============  ==========================  ======  ================================

The kit has no 2-to-1 mux cell, so a mux is an ``AO22x1`` with one
inverter on the select. Each revision has 36 clusters, 756 cells in all
(runs r40 and r44), which is 1.2% of the base's 64,887 cells after
synthesis. About 1% is the usual start, and 36 points is the grid that
gives every unit some clusters inside its own area. A cluster takes about 6 x 2.2 um.

The clusters stand on a grid of 20 um pitch, every other line shifted by
half a pitch, over the whole L-shaped core. A point is dropped if its
cluster would come within 4 um of the notch, of a macro or of the core's
edge, so none sits in the notch or a macro halo. Each cluster is named for
the unit with the most cells within 10 um of it after global placement,
and a unit without a grid point of its own gets one cluster at its densest
legal spot. Instances are named ``spare_NN_KIND_N`` (``spare_07_nand2_1``),
and the flow writes every spare's cluster, unit and place to
``spare_cells.txt`` in its results folder.

The spares are created by the global placement hook
(``flow/spare_cells.tcl``), the same in both revisions, after global
placement and ahead of scan stitching, and detailed placement legalizes
them with the rest. Every input of a gate is tied to its cluster's tie
cell, and gates, ties and tie nets are dont_touch, so that no repair
resizes, moves or removes them. OpenROAD's ``global_connect`` skips
dont_touch cells, so the hook joins every spare's supply pins to VDD and
VSS before it marks them, and stops if a pin is left on no net (run r24
found 1,406 on no net when the marks came first). The flip-flops are left free, because the
tree builder stops on a dont_touch register (ODB-0370). Their D is tied
low and their clock pin is on ``core_clk``, so the tree reaches them and a
fix that needs a register has a clocked one nearby.

The spare flip-flops are scan flip-flops like every other register, with
SE on ``scan_en``, so the stitcher puts them on the chains by place and
the chains stay balanced. The project's scan checks treat them as any
other element: the floorplan check requires them on a chain, and the scan
shift simulation shifts through them. A fix that uses one keeps it on its
chain, since only D and the functional load of QN change. The spare gates
are combinational and have no scan role. A spare output that stays unused
is left unconnected.


Power
-----

Power is sign-off's figure for the final netlist with its extraction, at TT,
on the whole ``workload`` run of the testbench. The 12 register files take
most of it, but their figure is an estimate: their view charges a flat
1.345 pJ on every edge of ``rclk`` and ``wclk``, access or not, and sign-off
adds the specification's 2.5 mW for each on top. The block's own logic and
clock tree (``power_mw`` less ``macro_power_mw``) is therefore the figure we
work on, with a goal of at most 80% of release 1.1's in each revision's
sign-off configuration (16.1 mW in the base, 16.6 mW in the drop).

``make power-table`` (``scripts/power_table.py``) splits a sign-off run's
``power/instances.tsv`` by unit and by kind. Clock buffers and gates are
found by tracing the clock from ``core_clk`` through the netlist, wherever
they sit. A register's internal power is counted as its clock pin's. The
script fails unless its totals equal the run's ``power_mw`` and
``macro_power_mw``.

Release 1.1's base (run r35, which repeats run r26) against the clock-gated
base after its first ECO round (run r36), in mW:

========================  ======  ======  ======
unit                      r35     r36     change
========================  ======  ======  ======
lane 0                     3.242   2.986  -0.256
lane 1                     3.143   2.987  -0.156
lane 2                     2.535   1.941  -0.594
ingress 0                  0.805   0.801  -0.004
ingress 1                  0.857   0.846  -0.011
dispatch                   0.407   0.326  -0.081
flush                      1.583   0.395  -1.188
result FIFO store          2.220   0.034  -2.186
result FIFO output         0.202   0.061  -0.141
clock tree                 4.354   3.176  -1.178
top                        0.836   0.697  -0.139
own logic and clock tree  20.184  14.250  -5.934
register files            64.868  64.875  +0.007
total                     85.053  79.126  -5.927
========================  ======  ======  ======

========================  ======  ======  ======
kind                      r35     r36     change
========================  ======  ======  ======
register clock pins        7.958   4.233  -3.725
register outputs           0.691   0.586  -0.105
clock buffers and gates    4.351   3.170  -1.181
combinational              6.953   6.053  -0.900
leakage                    0.232   0.208  -0.024
========================  ======  ======  ======

Release 1.1 clocked 4,632 of its 8,499 registers on every edge. Of those,
2,497 changed on fewer than 1% of the cycles (from sign-off's activity):
all 2,160 of the result FIFO's store, 109 in the flush unit, 29 of the
FIFO's output side, 31 in dispatch (15 of them the flush tag), 62 in the two
ingress units and 76 at the top (74 of them spare flip-flops). The lanes sat
behind their gates, which were open on about 65% of the cycles.

The measures follow that table:

* Result FIFO store, 11% of the own power: one gate per entry, open only
  at the edge that writes the entry, in place of 2,160 enable muxes. Saved
  2.19 mW, and synthesis gives 5,279 fewer cells (64,887 against 70,166).
* Flush unit, 7.8%: one gate per stage, opened by the stage's load. Saved
  1.19 mW for six gates.
* Result FIFO output register: a gate open while a result waits on either
  side, with its select kept. Saved 0.14 mW.
* Lanes: gates for S0 (open while a head holds a record for the lane) and
  for the read stage (open with S0's valid). S1, write-back, the
  write-through register and the macros stay on the lane gate, whose
  enable is unchanged, so the worst setup paths keep one clock path. Saved
  1.0 mW over the three lanes.
* Flush tag in dispatch: one gate per register. Saved 0.08 mW.
* The clock tree fell by 1.18 mW, because the leaf buffers below a closed
  gate stop.

The ingress units were left as they are. Their registers are busy on this
workload (27 and 35 quiet registers each), so a gate would cost about as
much as it saves. The spare flip-flops stay on the free clock, because a
fix that uses one must find it clocked.

The drop with the same gates (36, one more for its quantize stage) was
re-closed in run r40: 79.487 mW against release 1.1's 85.607 mW, and
14.621 mW in its own logic and clock tree against 20.75 mW (goal
16.6 mW), of which the lanes 8.057 mW, the clock tree 3.244 mW, the two
ingress units 1.701 mW, flush 0.436 mW, dispatch 0.373 mW and the result
FIFO 0.095 mW (``make power-table`` on that run's sign-off,
``runs/r40_reclose.rst``). Release 1.1's drop has no table by unit here:
run r35 rebuilt only the base to sign-off, and r26's sign-off folders were
not kept.


Revision with quantize (final RTL drop)
---------------------------------------

The drop adds quantize on flush. A configure sets a target exponent ``q``,
and every flush accepted after it returns IEEE 754-2008 quantize(total,
1E(q)) under the configured mode, or NaN with the invalid flag when the
coefficient would need more than 34 digits. The configure fields, the result
bit and the ordering rules are in the interface specification. About 8% more
logic goes into the configure decode, the flush tag and the flush unit.

Both revisions ship. The base revision goes without quantize until the host
query team approves the SQL scale semantics, so its signed-off RTL, scripts
and database stay exactly as they are. The drop is kept as a patch under
``eco/`` (RTL, model, generated cases and testbench), which make applies to
a copy under ``build/``. Make therefore still rebuilds the base's signed-off
database from the checkout, and builds the drop as the ORFS variant
``quant`` from the patched copy with the same flow scripts and settings. The
outline, pins, macro placement and power grid are frozen for the drop.

Flush with quantize
~~~~~~~~~~~~~~~~~~~

With quantize off, a flush follows the base revision's steps exactly. With
quantize on, the steps are these, with ``e`` the total's biased exponent and
``q`` the biased target:

1. Specials. With ``nan`` set, or both ``pinf`` and ``ninf``, the result is
   the canonical quiet NaN with no flag. With one infinity flag alone, it is
   the canonical quiet NaN with invalid set, as IEEE quantize of an infinity
   to a finite exponent gives.

2. Magnitude. The sign, ``M`` and the sticky bit ``st`` come from the
   carry-propagate add and the complement exactly as in the base step 2, so
   pending carries are resolved and a negative total is a magnitude before
   any digit is looked at.

3. Rounding position. For ``q >= e`` the rounding drops ``k = q - e``
   digits: ``R = floor(M / 10**k)``, the round digit is digit ``k - 1`` of
   ``M`` (0 for ``k = 0``), and the sticky bit is ``st`` together with any
   nonzero digit below the round digit. ``M`` has at most 39 digits, so any
   ``k`` of 40 or more gives ``R = 0``, round digit 0 and a sticky bit of
   ``st`` or ``M != 0``. For ``q < e`` the rounding is at ``e`` itself:
   ``R = M``, the round digit is 0 and the sticky bit is ``st``.

4. Rounding. ``R`` is incremented under the mode table of the base step 4.
   The result is inexact when the round digit or the sticky bit is nonzero.

5. Scaling. For ``q < e`` the rounded ``R`` is multiplied by ``10**(e -
   q)``. The coefficient is now at exponent ``q``.

6. Invalid. A nonzero coefficient of 10**34 or more (more than 34 digits)
   gives the canonical quiet NaN with invalid set and inexact and overflow
   clear. The test is made after the increment, so 34 nines rounded up fail
   it, and after the scaling. A zero coefficient never fails it, whatever ``e
   - q`` is.

7. Sign and encoding. A nonzero coefficient takes the total's sign. A zero
   follows the base step 6, with this flush's inexact flag. The value is
   encoded at exponent ``q``. The base step 5 does not apply, because ``q``
   is never above 12287, and overflow is never set.

For an exact total this is exactly IEEE quantize, and the model's tests
compare it with Python's ``decimal`` module. The rounding at ``e`` in steps
3 and 4 matters only for a total with ``st`` set. Such a total has already
lost digits below ``e``, which no target can bring back, so quantize below
``e`` rounds the kept total at ``e`` under the mode (counting the lost
remainder as less than half a unit, as the base flush does) and scales it.
Scaling the kept total without that rounding would break the directed
modes. For ``q > e`` the round digit and sticky bit are those of the true
total, so the result is the correctly rounded quantize whenever the kept
total is the floor of the true one.

Examples (exponents unbiased, ties to even unless stated):

* 91 + 9. The entry holds digit 0 as 0, digit 1 as 9 and a pending carry
  into digit 1. Step 2 resolves it to ``M = 100``, and quantize to 1E2
  toward zero keeps ``R = 1`` with round digit 0 and no sticky bit, giving
  1E2 exact. Reading the stored digits instead would see 90 and give 0E2.
* -13. The entry holds the ten's complement ...987, whose digit 0 is 7.
  Step 2 gives ``M = 13``, so quantize to 1E1 has round digit 3: -1E1 in
  ties to even, -2E1 toward negative, both inexact.
* 1234567890123456789012345678901234 + 1E-10 -
  1234567890123456789012345678901234. The kept total is +0 at exponent -4
  with ``st`` set. Quantize to 1E-10 toward positive rounds at -4 to 1E-4
  and scales it to 1000000E-10, inexact. Toward negative, toward zero and
  both ties modes give +0E-10, inexact. The mirrored negative total gives
  -1000000E-10 toward negative.
* +1E40 - 1E40. The total is an exact zero at exponent 40, and quantize to
  1E0 gives +0E0 with no flag, although a one-digit total there would need
  41 digits.
* 9999999999999999999999999999999999 + 0.5 quantized to 1E0. ``R`` is the
  34 nines with round digit 5, which rounds up to 10**34 and fails step 6.
  Toward zero it stays the 34 nines, inexact.

Configure and the flush tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Dispatch's configuration register gains the quantize bit and the 14-bit
target beside the mode. A configure with bit 3 clear turns quantize off, and
one with bit 3 set and a target of at most 12287 turns it on at that target.
A set bit 3 with a larger target leaves both as they were. Reset turns
quantize off, and the target needs no reset because it is never used while
quantize is off. The flush tag carries the quantize bit
and the target down its delay line with the mode, 15 more bits per tag
stage. The ordering rule is the mode's: a flush waits while the other stream
holds an older configure, so it always carries the register as it stands,
and two configures issued in one cycle are applied oldest first.

Flush pipeline
~~~~~~~~~~~~~~

The base flush cuts the magnitude right by at most 5 digits (39 down to 34).
Quantize needs a right shift of 0 to 40 digits with a sticky OR, and for
``q < e`` a left scaling of up to 33 digits after the increment. The right
shift works on the magnitude, so it can start only after the carry
propagation (F2) and the complement (F3). It replaces the base's cut, whose
amount becomes ``n - 34`` (at least 0) with quantize off and ``q - e`` (0 to
40) with it on. The exponent difference is formed in F2 from the tag and
the total's exponent.

=====  ========  ==============================================================
edge   stage     work
=====  ========  ==============================================================
6      F1        lane select on arrival, the tag with ``q``
7      F2        carry propagation and sign, ``q - e``
8      F3        magnitude and digit count, shift amount
9-10   F4, F5    right shift of 0 to 40 digits with round digit and sticky
11     F6        increment
12     F7        scaling for ``q < e`` or exponent padding, invalid, specials,
                 sign of zero and DPD encode
13     E         result FIFO; ``res_valid`` rises
=====  ========  ==============================================================

This split adds one stage, and a result is transferred at the 14th edge
after its record's. The budget allows a second added stage, if timing asks
for one, so a result leaves at most 15 edges after its record, against the
limit of 16. The credit loop grows by the same amount, to at most 15
cycles, which 16 credits still cover at one flush per cycle. The 16-entry
result FIFO therefore stays as it is.

Each of the drop's seven flush stages has a clock gate of its own, opened
by the stage's load as in the base, so the drop has 36 gates. The target
exponent and the quantize bit ride the gated flush-tag registers, while
the configured ``q`` in dispatch stays on the free clock with the rounding
mode.

Size and frozen items
~~~~~~~~~~~~~~~~~~~~~

The drop was planned at about 8% more cells than the base, or about 56% of
the L-shaped core in the frozen outline (191.7 x 159.84 um, the notch from
x = 115.02 um and y = 88.02 um). The base synthesizes to 64,887 cells and
the drop to 67,169, 3.5% more (64,899 and 67,181 with the 12 macros), and
after placement the drop fills 51.0% of the L-shaped core against the
base's 49.6% (run r44). The wide shift replaced the base's 0-to-5-digit cut
and reuses its rounding and increment, so the added logic is the coarse
shift stage, the fine shift and the target registers. Nothing is added to
reach the planned size, and the size goals of the drop are ceilings: at
most 10% more cells than the base's synthesized count as recorded in
``runs/signoff.csv``, whose constant in the goal ``make test`` holds equal
to that row (``scripts/check_goal_base.py``).

The drop's sign-off configuration, ``signoff/pukeko_agg_quant.toml``, holds
it to the same locked limits, names the patched design and keeps pins, pin
order, outline and the M8 and M9 supply layers with their vias in a
``[frozen]`` table against the base's final database. That comparison alone
cannot fail when a floorplan or grid script changes both revisions together,
because make rebuilds the base from the same scripts. The frozen items are
therefore also held to references committed from the signed-off base, each
with its generator: the pin order, the block's abstract LEF (held with
``[[rebuilt]]`` for both revisions), and a listing of every supply wire and
via and every macro's place and orientation, which the floorplan check
(``scripts/check_floorplan.tcl``) compares with both revisions' final
databases. The die area is held by the locked goal. ``make signoff`` builds
and signs off both revisions.


Build and run time
------------------

``make signoff`` rebuilds and signs off both revisions from a clean
checkout, at NUM_CORES threads for each flow and ROUTE_CORES threads for
detailed routing and the ECO. The figures below are the base's and the
drop's steps in run r23 (``NUM_CORES=8 ROUTE_CORES=12`` on an otherwise
idle 15-core machine with 48 GB; wall time and peak memory from ORFS's logs
and ``/usr/bin/time``, GB being a million of its kilobytes). The two revisions share the machine in both
phases, so each step is slower than it would be alone:

==========================================  ================  ================
step                                        base              drop
==========================================  ================  ================
synthesis                                   3:09, 0.9 GB      3:06, 0.9 GB
floorplan, grid                             1:46, 1.1 GB      1:38, 1.1 GB
placement                                   9:08, 1.8 GB      8:54, 1.8 GB
clock tree                                  4:10, 2.2 GB      4:19, 2.2 GB
global route                                12:20, 3.1 GB     9:48, 3.1 GB
detailed route (12 threads)                 30:19, 27.2 GB    38:40, 27.1 GB
fill, final report, GDS                     4:51, 3.2 GB      4:46, 3.2 GB
sign-off extraction for the ECO             2:18, 2.0 GB      2:11, 2.0 GB
ECO stage (12 threads)                      19:20, 29.2 GB    15:51, 29.7 GB
ECO's final report and GDS                  4:50, 3.2 GB      4:32, 3.2 GB
sign-off                                    18:20, 9.0 GB     14:24, 10.6 GB
project's own checks (floorplan, scan,      about 4 min,      about 3 min,
reset simulation)                           below 2 GB        below 2 GB
==========================================  ================  ================

The whole of run r23, both revisions with both ECOs and sign-offs, took
2 h 58 min at these thread counts (run r22: 3 h 10 min with other work
on the machine).

Detailed routing and the ECO are the only steps that need more than a few
GB, and two of them do not fit in 48 GB together (run r20 lost the drop's
ECO to the kernel's memory killer when a second run's detailed route ran
beside it). ``make signoff`` therefore runs in two phases:

1. the base's flow to its ECO beside the drop's flow to global route, each
   at NUM_CORES threads; global route is a stage of its own, so that only
   detailed routing waits for the lock;
2. the base's sign-off (9 GB) beside the drop's detailed route and ECO,
   and then the drop's sign-off, whose ``[frozen]`` check reads the base's
   ECO database.

Detailed routing and the ECO take one lock
(``flock`` on ``build/pukeko_agg/.detailed-route.lock``), so that one runs
at a time within a build folder; two build folders on one machine do not
share it, and their runs must not overlap their routing. Each stage keeps
a stamp of what it read and is redone only when that changes (runs r18
and r21), so a second ``make signoff`` on the same build folder redoes
only what changed.

The ECO's detailed route still works over the whole die in every early
pass, and stepping it by hand was no faster (run r15); at 12 threads an
ECO that reroutes 57 to 173 nets takes 16 to 19 minutes in all (run r23:
of the base's 16:33 of detailed routing, pin access took 2:06 and the two
passes over the whole die 11:45), and a round that changes no net skips
routing. The earlier figures of r14
(detailed route 107 minutes, ECO 49 minutes at 8 threads) were taken with
other work on the machine.
