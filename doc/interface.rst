Pukeko-AGG interface
====================

The engine has two record streams in, one result stream out, one clock, one
reset and the scan ports. Every stream uses valid/ready handshakes: a
transfer happens at a rising edge of ``core_clk`` where both valid and ready
are high. A source must hold valid and data stable until the transfer.

Two revisions of the engine ship, with the same ports and outline. The base
revision is specified in the sections below. The final RTL drop adds quantize
on flush, and what it changes is given in "Revision with quantize (final RTL
drop)" at the end.

Ports
-----

===============  =====  =====  ===================================================
port             dir    width  description
===============  =====  =====  ===================================================
core_clk         in     1      clock (800 MHz in ``func``, 100 MHz scan shift)
rst_n            in     1      asynchronous reset, active low
in0_valid        in     1      record stream 0 valid
in0_data         in     144    record stream 0 payload
in0_ready        out    1      record stream 0 ready, driven from a flip-flop
in1_valid        in     1      record stream 1 valid
in1_data         in     144    record stream 1 payload
in1_ready        out    1      record stream 1 ready, driven from a flip-flop
res_valid        out    1      result valid, driven from a flip-flop
res_data         out    144    result payload, driven from flip-flops
res_ready        in     1      result ready
scan_en          in     1      scan shift enable (0 in functional operation)
scan_in          in     8      scan chain inputs
scan_out         out    8      scan chain outputs
===============  =====  =====  ===================================================

Every input goes straight into a register and every output comes straight
from one.

Records
-------

============  ========  ==================================================
bits          field     meaning
============  ========  ==================================================
127:0         value     Decimal128 in DPD (IEEE 754-2008 interchange
                        format); ignored by flush and clear
136:128       group     group index, 0 to 383
138:137       opcode    0 accumulate, 1 flush, 2 clear, 3 configure
143:139       (spare)   ignored
============  ========  ==================================================

Lane ``group[8:7]`` owns the group, at entry ``group[6:0]``. A record for a
group at or above ``128 * LANES`` (384 with three lanes) is consumed and
answered with an error result, except a configure, whose group is ignored.

The configure payload sits in the value field:

===========  =========  ===================================================
bits         field      meaning
===========  =========  ===================================================
2:0          mode       rounding mode: 0 ties to even, 1 ties away from
                        zero, 2 toward positive, 3 toward negative, 4 toward
                        zero; codes 5 to 7 leave the mode unchanged
127:3        (spare)    ignored in the base revision
===========  =========  ===================================================

Results
-------

============  =========  ================================================
bits          field      meaning
============  =========  ================================================
127:0         value      Decimal128 in DPD; all zeros for an error result
136:128       group      the record's group
138:137       opcode     the record's opcode (1 for a flush result)
139           inexact    the result is not the exact total
140           overflow   the rounded total exceeds the Decimal128 range
141           error      the group is out of range
142           (spare)    0 in the base revision
143           (spare)    0
============  =========  ================================================

A flush returns the total of every accumulate to its group accepted after
the last clear (or reset) and before the flush, rounded to 34 digits as the
plan describes. A flush leaves the total in place. An error result carries
no flag but error.

Ordering
--------

Records are ordered by acceptance. Two records accepted in the same cycle
are ordered stream 0 first. Every observable effect follows that order:

* Operations on one group take effect in acceptance order, whichever
  streams they arrive on. A flush sees every accumulate and clear of its
  group accepted before it and none accepted after it.
* A flush uses the rounding mode of the last configure accepted before it.
  A configure and a flush accepted in the same cycle are ordered by stream,
  so a configure on stream 0 applies to a flush on stream 1 in that cycle,
  and not the other way round.
* Results leave in the acceptance order of the records that cause them
  (flushes and error records), across both streams.
* Two configures in one cycle: the one on stream 1 is later, so its mode
  stays.

The following cases are where requests meet on one group or resource, and
their outcome:

==================================================  =============================================
case                                                outcome
==================================================  =============================================
same group on both streams in one cycle             stream 0's record takes effect first
accumulate on one stream, flush of the same group   the flush includes the accumulate exactly when
on the other                                        it was accepted earlier
clear on one stream, accumulate of the same group   the accumulate survives exactly when it was
on the other                                        accepted after the clear
configure on one stream, flush on the other         the flush uses the new mode exactly when the
                                                    configure was accepted earlier
two records for one lane in one cycle               the older issues first, the other a cycle later
two flushes (or error records) in one cycle         the older issues first, and its result leaves
                                                    first
the same group in consecutive issue cycles          the second waits one cycle (hot-group
                                                    interlock), giving one record every two cycles
result FIFO full (``res_ready`` low)                flushes and error records wait at the stream
                                                    heads, holding their credit order; accumulates
                                                    and clears for other groups keep flowing on the
                                                    other stream until an older result-producing
                                                    record blocks them, and a configure waits while
                                                    the other stream holds an older flush, with the
                                                    records behind it
reset in mid-traffic                                every record in flight and every result not yet
                                                    taken is dropped, and every total is cleared
first access after reset                            ``in0_ready`` and ``in1_ready`` rise only after
                                                    the 128-cycle clear sweep, so the first record
                                                    accepted sees cleared totals
==================================================  =============================================

A waiting head never waits for a record that is younger than it, and the
order between two held records is stored when the younger one is accepted
and kept until one of them issues, so no stall, however long, can reverse it.

Throughput and latency
----------------------

Records for different lanes issue two per cycle (at most one flush or error
record per cycle). Records for one group issue at most one every two cycles.
With groups spread uniformly, at least 1.5 records per cycle are accepted
with three lanes, and 1.0 with two. A flush result is transferred at most 16
rising edges after its record's transfer, with ``res_ready`` held high, no
result waiting, and no other record accepted in the same cycle or still
waiting to issue (13 in the base revision).

Reset
-----

``rst_n`` may be asserted and released at any time, asynchronously to
``core_clk``. It is synchronized by two flip-flops, after which every
register resets synchronously, so ``core_clk`` must run during reset. A low
pulse on ``rst_n`` that spans no rising edge of ``core_clk`` may be ignored.
``in0_ready``, ``in1_ready`` and ``res_valid`` fall at the third rising edge
after ``rst_n`` falls (the fourth when ``rst_n`` falls close to an edge), and
a record or result transferred at that edge or an earlier one is dropped
with the rest. They stay low while reset is asserted and through the
128-cycle clear sweep after its release, so the ready outputs rise at the
133rd rising edge after ``rst_n`` rises (the 134th when ``rst_n`` rises
close to an edge). A reset drops every record in flight and every result
not yet taken, clears every total and sets the rounding mode to ties to
even. There is one clock domain, so there is no partial reset.

Scan
----

With ``scan_en`` high, every flip-flop shifts on ``core_clk`` (driven at up
to 100 MHz by the chip's test clock controller) along one of eight chains,
from ``scan_in[k]`` to ``scan_out[k]``. The chains invert at every scan
flip-flop, whose only output is inverted, so a shifted pattern comes out
complemented after an odd number of stages. Every clock gate passes the
clock whenever ``scan_en`` is high. The chains are inserted during
placement; in the RTL, ``scan_in`` is unused and ``scan_out`` is 0.


Revision with quantize (final RTL drop)
---------------------------------------

The drop lets a host ask for every flush to be rounded to a fixed exponent,
as a SQL ``DECIMAL(p, s)`` column needs. A configure turns quantize on with
a target exponent ``q``, and from then on a flush returns IEEE 754-2008
quantize(total, 1E(q)) under the configured rounding mode in place of the
34-digit rounding. When the coefficient at ``q`` would need more than 34
digits, the result is NaN with the new invalid flag. The arithmetic is given
step by step in the plan (section "Revision with quantize (final RTL
drop)"). Everything else, ports, records, ordering and reset included, is as
in the base revision, except as stated here. A host that sends zeros in the
new configure bits sees the base behaviour.

Configure payload
~~~~~~~~~~~~~~~~~

===========  =========  ===================================================
bits         field      meaning
===========  =========  ===================================================
2:0          mode       as in the base revision (codes 5 to 7 leave the
                        mode unchanged)
3            quantize   1 turns quantize on at the target, 0 turns it off
17:4         target     biased target exponent ``q`` (bias 6176), 0 to
                        12287
127:18       (spare)    ignored
===========  =========  ===================================================

The two settings are applied on their own. With bit 3 set and a target above
12287, the quantize setting (on or off, and the target) stays as it was,
the way mode codes 5 to 7 leave the mode, while the mode field still
applies. With bit 3 clear the target field is ignored, so a configure that
only sets the mode also turns quantize off.

The settings form one register in dispatch:

=========  =====  ===========  ==============================================
field      bits   after reset  written by
=========  =====  ===========  ==============================================
mode       3      0 (ties to   a configure with mode 0 to 4
                  even)
quantize   1      0 (off)      every configure with bit 3 clear (to 0), and
                               a configure with bit 3 set and a target of at
                               most 12287 (to 1)
target     14     any          a configure with bit 3 set and a target of at
                               most 12287 (never used while quantize is off)
=========  =====  ===========  ==============================================

Some payloads:

=============  ================================================
value          effect
=============  ================================================
``0x181E8``    quantize on at 1E-2 (target 6174), ties to even
``0x1820C``    quantize on at 1E0 (target 6176), toward zero
``0x3000F``    target 12288 is out of range and mode code 7 is
               ignored, so nothing changes
``0x00001``    quantize off, ties away from zero
=============  ================================================

Results with quantize
~~~~~~~~~~~~~~~~~~~~~

The result record keeps the base layout, with bit 142 now used:

============  =========  ================================================
bits          field      meaning
============  =========  ================================================
127:0         value      Decimal128 in DPD; all zeros for an error result
136:128       group      the record's group
138:137       opcode     the record's opcode (1 for a flush result)
139           inexact    the result is not the exact total
140           overflow   the rounded total exceeds the Decimal128 range
141           error      the group is out of range
142           invalid    quantize could not give a finite result
143           (spare)    0
============  =========  ================================================

With quantize off, every result is exactly the base revision's and invalid
is 0. With quantize on, a flush result is one of these:

============================================  ==========================  =================
total                                         value                       flags
============================================  ==========================  =================
finite, fits 34 digits at ``q``               the total quantized, at     inexact when
                                              exponent ``q``              anything nonzero
                                                                          was rounded off
finite, needs more than 34 digits at ``q``    canonical quiet NaN         invalid
zero (the coefficient at ``q`` is 0)          zero at exponent ``q``,     inexact when the
                                              sign as in the base         total was nonzero
                                                                          or inexact
NaN, or infinities of both signs              canonical quiet NaN         none
one infinity                                  canonical quiet NaN         invalid
============================================  ==========================  =================

Overflow is never set with quantize on, because ``q`` is in range and the
coefficient fits 34 digits. Error results are unchanged.

Worked results (``q`` unbiased, ties to even unless stated):

====================================  ======================  ======================  ========
total                                 mode, ``q``             result                  flags
====================================  ======================  ======================  ========
1/3 (0.333...3, 34 digits)            -2                      0.33                    inexact
1/3                                   toward positive, -2     0.34                    inexact
91 + 9 (stored as 0 and 9 with a      toward zero, 2          1E2                     none
pending carry)
-13                                   1                       -1E1                    inexact
-13                                   toward negative, 1      -2E1                    inexact
1E5                                   -28                     1E5 as 34 digits        none
1E5                                   -29                     NaN                     invalid
34 nines + 0.5                        0                       NaN (35 digits after    invalid
                                                              the increment)
34 nines + 0.5                        toward zero, 0          the 34 nines            inexact
+1E40 - 1E40                          0                       +0E0                    none
0E+6111                               -6176                   +0E-6176                none
1E-6176                               toward positive, 6111   1E+6111                 inexact
C + 1E-10 - C, with C =               toward positive, -10    1000000E-10             inexact
1234567890123456789012345678901234
(kept as +0E-4, inexact)
the same total                        any other mode, -10     +0E-10                  inexact
+5, -5                                toward negative, 3      -0E3                    none
empty group                           5                       +0E5                    none
+Infinity                             any                     NaN                     invalid
NaN                                   any                     NaN                     none
====================================  ======================  ======================  ========

The cancelled total in the table shows a limit that the base revision
already has: digits that a lane dropped while accumulating cannot come back,
so a quantize below the total's own exponent scales the kept total (rounded
there under the mode) rather than the true one.

Ordering of the settings
~~~~~~~~~~~~~~~~~~~~~~~~

The quantize setting follows the same rule as the mode. A flush uses the
register as it stands after every configure accepted before it, applied in
acceptance order, and stream 0 comes first within a cycle.

==================================================  =============================================
case                                                outcome
==================================================  =============================================
configure with a quantize setting on one stream,    the flush uses the new setting exactly when
flush on the other                                  the configure was accepted earlier
configure between two flushes of one group          the first flush uses the old setting and the
                                                    second the new one
two configures in one cycle                         stream 1's configure applies after stream 0's,
                                                    field by field, so a field that stream 1
                                                    leaves unchanged (mode code 5 to 7, or a
                                                    target above 12287 with bit 3 set) keeps
                                                    stream 0's value
==================================================  =============================================

Latency and reset
~~~~~~~~~~~~~~~~~

A flush result is transferred at most 15 rising edges after its record's
transfer, under the conditions of the base revision, against the same limit
of 16. Flushes can still issue one per cycle, since the 16 result credits
cover a credit loop of at most 15 cycles. A reset turns quantize off,
besides everything the base revision's reset does.
