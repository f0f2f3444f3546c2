Pukeko-AGG integration notes
============================

Pukeko-AGG is delivered as one flat hard block, ``pukeko_agg``, of
191.7 x 159.84 um in ASAP7, and the chip places 16 copies of it. The block
takes two 144-bit record streams from the column decompressor and returns
one 144-bit result stream to the host result writer, all on one 800 MHz
clock. It is L-shaped: the north-east corner is left to the decompressor,
and the record pins sit on the two inner edges of that corner so that the
decompressor's outputs reach them directly.

Two revisions ship, release 1.0 of both: the base revision (flow variant
``base-eco``) and the final RTL drop, which adds quantize on flush (variant
``quant-eco``). Release 1.0 of both is signed off in run r23, one ``make
signoff`` from a clean checkout. Release 1.1 adds spare cells to both,
signed off in run r26 (one clean ``make signoff``, the release bars
passing), and a rehearsed metal-only fix (below); the figures below name
the run they come from. Both have the same outline, pins, pin order, macro placement
and supply straps, so one integration serves both. What the ports do is
specified in ``doc/interface.rst``, and this document covers how to place,
connect and time the block.

Outline
-------

The block's origin is its lower-left corner, and the figures below assume
orientation R0. A mirrored copy moves the notch and every pin edge with it.

================================  ===========================================
item                              value
================================  ===========================================
bounding box (die)                191.7 x 159.84 um, 30,641 um2
notch (north-east corner)         76.68 x 71.82 um, from x = 115.02 um and
                                  y = 88.02 um to the box's corner
core margin                       1.08 um on every side
L-shaped core                     24,539 um2
================================  ===========================================

Inside the block the notch holds no cells and no wires on any layer from M1
to M9. The abstract LEF (``scripts/write_abstract_lef.tcl``) gives the full
box as the macro's size, with obstructions over the L-shaped area only, so a
router can use the notch on every layer. Most placers still treat the size
as one rectangle, so the decompressor needs a top floorplan that allows it to
overlap the block's box in the notch.

Pins
----

Every signal pin is 0.024 um wide and reaches 0.192 um into the block from
its edge, on a routing track. Signals route on M2 to M7 inside the block.

=====================================  =====  ====================  =====  ====================
pins                                   count  edge                  layer  span (um)
=====================================  =====  ====================  =====  ====================
``in0_*`` (valid, ready, data[0:143])  146    notch west inner      M4     y = 90.25 to 156.54
                                              edge, x = 115.02
``in1_*`` (valid, ready, data[0:143])  146    notch south inner     M5     x = 117.28 to 188.36
                                              edge, y = 88.02
``res_*`` (valid, ready, data[0:143])  146    west edge, x = 0      M4     y = 3.37 to 89.24
``scan_*``, ``rst_n``, ``core_clk``    19     south edge, y = 0     M5     x = 4.76 to 64.62
=====================================  =====  ====================  =====  ====================

Within each stream the order is valid, ready, then data bit 0 upward, going
north on the west edges and east on the south edges. The south edge runs
``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]`` and so on to ``scan_out[7]``,
then ``scan_en``, ``rst_n`` and ``core_clk``, which is nearest the middle of
the die. Data bits 139 to 143 of both record streams are spare and not read.

``signoff/reference/pin_order.csv`` is the integration view of the pins: it
lists every pin with its edge, its place in the order, direction, layer,
centre and size, and the supply pins with the edge ``core``. It was written
from the signed-off base (``scripts/write_references.tcl``), and sign-off
holds the drop's pins and pin order to the base's.

Supplies
--------

The supply pins are the block's top straps, 1.6 um wide at a pitch of
21.6 um, with M8 horizontal and M9 vertical. They stop short of the notch.

=====  =====  ===========================  ==================================
net    layer  strap centres (um)           extent
=====  =====  ===========================  ==================================
VDD    M9     x = 8.68 + 21.6 k, k = 0..8  k = 0..4 full height, k = 5..8 up
                                           to y = 87.02
VDD    M8     y = 8.68 + 21.6 k, k = 0..6  k = 0..3 full width, k = 4..6 up
                                           to x = 114.02
VSS    M9     x = 5.08 + 21.6 k, k = 0..8  k = 0..5 full height, k = 6..8 up
                                           to y = 87.02
VSS    M8     y = 5.08 + 21.6 k, k = 0..7  k = 0..3 full width, k = 4..7 up
                                           to x = 114.02
=====  =====  ===========================  ==================================

The block has no other supply pins, so the chip's grid must connect to
these straps. The block's own grid goes down through M7, M6 and M5 straps to
the M1 and M2 rails, and each macro's M4 rails have M5 straps of their own.

The limit on static IR drop is 3% of the supply on each rail. Run r23 signed
the base off at 1.56% (10.9 mV) on VDD and 1.10% (7.7 mV) on VSS, at 0.7 V,
and the drop at 1.56% (11.0 mV) and 1.10% (7.7 mV),
with the power of the workload run (84.6 and 85.1 mW at TT) and every M9 strap fed
over its whole length as an ideal source. That power has 5.4 mW in each
macro, more than the 2.5 mW that the specification sets for the analysis. In the chip
the drop of the chip's grid down to these straps comes on top, because the
drops of the two levels add. With the block's share as measured, the chip's
grid may therefore drop at most 1.44% (10.1 mV) to VDD and 1.90% (13.3 mV)
to VSS at the block's M9 straps, or less if the block is given a larger
share.

Clock and reset
---------------

``core_clk`` is the only clock port. In the functional mode it carries the
800 MHz clock (1.25 ns, 35 ps setup and 8 ps hold uncertainty). For scan
shift the chip's test clock controller drives the same port at 100 MHz, and
the chip selects between the two ahead of the block. The block's tree
starts at the pin, and the mean clock arrival at its registers was 307.4 ps
at SS, 222.8 ps at TT and 176.7 ps at FF in the base, and 313.7, 226.2 and
179.3 ps in the drop (r23).

Every port budget is measured against that mean arrival, not against the
pin. The budgets below hold when the chip clocks the registers on the other
side of each stream at the same time as the block's registers, which is what
a top tree gets when it treats the block as a sink with the insertion delay
of its timing view. Each port is budgeted with a ``BUFx2_ASAP7_75t_R``
driver and a 5 fF load.

===============================  =========  =========================
ports                            direction  budget (func)
===============================  =========  =========================
``in0_valid``, ``in0_data``      in         500 ps
``in1_valid``, ``in1_data``      in         500 ps
``in0_ready``, ``in1_ready``     out        500 ps
``res_ready``                    in         625 ps
``res_valid``, ``res_data``      out        625 ps
``scan_in``, ``scan_out``        in, out    625 ps (5 ns in shift)
===============================  =========  =========================

Every input goes straight into a register and every output comes straight
from one. The port skew, the spread of clock arrival at the port registers,
was 40.1 ps in the base and 31.5 ps in the drop (r23). Hold at FF closed
with +5.0 ps and +5.3 ps inside the block (r23),
so flat timing of the chip can show hold misses inside the block that the
block's own run did not.

``rst_n`` is asynchronous and active low. Two flip-flops synchronize it,
after which every register resets synchronously, so ``core_clk`` must run
during reset. Its wire from the pin to the first synchronizer stage is
bounded to one period (``set_max_delay`` of 1.25 ns), and it has no hold
relation to the clock. ``in0_ready``, ``in1_ready`` and ``res_valid`` fall
at the third rising edge after ``rst_n`` falls (the fourth when ``rst_n``
falls close to an edge), and a record or result transferred at that edge or
an earlier one is dropped with the rest. The ready outputs rise at the 133rd
rising edge after ``rst_n`` rises (the 134th when ``rst_n`` rises close to
an edge), once the clear sweep of the 128 entries is done.

Modes and scan
--------------

There are two modes, each with its own SDC:

=========  ==============  ==================  ===================================
mode       SDC             clock on core_clk   held by case analysis
=========  ==============  ==================  ===================================
func       ``func.sdc``    core_clk, 800 MHz   ``scan_en`` = 0
shift      ``shift.sdc``   scan_clk, 100 MHz   ``scan_en`` = 1, ``rst_n`` = 1
=========  ==============  ==================  ===================================

Capture runs on ``core_clk`` and is timed by ``func``. With ``scan_en``
high, every flip-flop shifts along one of eight chains from ``scan_in[k]``
to ``scan_out[k]``, and the lane clock gates pass the clock. The stitcher
splits the scan flip-flops into eight chains of equal count: the base has
8,496, so every chain has 1,062 (runs r40 and r41), and the drop has 8,910,
so six chains have 1,114 and two have 1,113 (run r40). A pattern shifted in
appears at ``scan_out[k]`` one chain length of shift cycles later, with the
polarity that the interface specification gives (section "Scan"): as
shifted in on every chain of the base, and complemented on the drop's two
chains of 1,113. The first stage of the reset synchronizer is the only
flip-flop on no chain. ``scan_en`` must change only while the clock is
stopped between modes, and it must be 0 in functional operation.

Host protocol
-------------

The streams use valid/ready, and a record is taken at a rising edge where
both are high. A configure record (opcode 3) carries its settings in the
value field:

=====  ========  =========  ==================================================
bits   field     revision   meaning
=====  ========  =========  ==================================================
2:0    mode      both       rounding mode: 0 ties to even, 1 ties away, 2
                            toward positive, 3 toward negative, 4 toward
                            zero; 5 to 7 leave the mode as it was
3      quantize  drop       1 turns quantize on at the target, 0 turns it off
17:4   target    drop       biased target exponent (bias 6176), 0 to 12287
=====  ========  =========  ==================================================

The base revision ignores bits 127:3, so a host that sends zeros there sees
the base behaviour from both revisions. The drop uses result bit 142 as an
invalid flag. The full rules, including a target out of range, are in the
interface specification (``doc/interface.rst``, section "Revision with
quantize (final RTL drop)").

Result bits 142 and 143 in the base, and bit 143 in the drop, are spare:
they read 0, and the result FIFO stores them in each of its 15 entries and
in its output register so that a metal-only fix can drive them from spare
cells without new flip-flops (the rehearsal revision drives bit 143 that
way, ``eco/rehearsal/``). Those stored bits are neither reset nor loaded in
reset, so sign-off's equivalence of the layout with the RTL cannot rely on
their start value, and proves them only over 20,000 random cycles: 32
compare points of the base and 16 of the drop (``not a full proof`` in the
``rtl`` check's note, runs r35 and r38). Equivalence with the synthesized
netlist (``equiv``) covers them in full. Loading them in reset (the local
reset added to the store entries' gate enables and to the output
register's select) made the proof full on synthesized netlists at no cost
in cells and without losing the hook; it changes the RTL after the
re-close of release 1.2 began and was not taken.

A flush result is transferred at most 16 rising edges after its record,
with ``res_ready`` held high, no result waiting, and no other record
accepted in the same cycle or still waiting to issue. The base takes 13 and
the drop 14 (``bench_flush_latency_cycles``, run r40). The result FIFO has
16 entries, and the block holds one credit per entry: a flush, or a record
for a group out of range, takes a credit when it issues and returns it when
its result is transferred. With ``res_ready`` high the loop from issue to
the reuse of a returned credit is 13 cycles in the base, and the drop keeps
it within 16, so flushes can be sent at one per cycle without a stall. If
the host holds ``res_ready`` low, 16 results can be outstanding, after which the next result-producing record waits at
the head of its stream and the records behind it wait too. Accumulates for
other groups keep flowing on the other stream until an older
result-producing record blocks them.

Hand-off views
--------------

``make handoff`` writes the views of the signed-off database into
``build/handoff/REVISION/`` (REVISION is ``base-eco`` by default,
``quant-eco`` with ``FLOW_VARIANT=quant``, or any variant named by
``REVISION``). None of them is committed.

==========================================  ==================================================
file                                        contents
==========================================  ==================================================
``pukeko_agg.gds``                          layout, the flow's ``6_final.gds``
``pukeko_agg.odb``                          final OpenROAD database, ``6_final.odb``
``pukeko_agg.lef``                          abstract: outline, signal and supply pins, and
                                            obstructions over the L-shaped area on every layer
``pukeko_agg.v``                            netlist without fill and tap cells
``pukeko_agg.pg.v``                         the same netlist with the supply connections
``lib/pukeko_agg_MODE_CORNER_setup.lib``    setup view of each mode (func, shift) at each
                                            corner (SS, TT, FF)
``lib/pukeko_agg_MODE_CORNER_hold.lib``     hold view of each mode at each corner
``spef/pukeko_agg_CORNER.spef``             sign-off's extraction for CORNER
``sdc/MODE_CORNER.sdc``                     standalone SDC of each mode at each corner, port
                                            budgets as numbers (``scripts/handoff_sdc.tcl``)
``pin_order.csv``                           copy of ``signoff/reference/pin_order.csv``
``README.txt``                              source database and commit, size and checksum of
                                            every file
``logs/timing_views_MODE.txt``              a few arcs of the timing views of each mode
==========================================  ==================================================

The SPEF files name the nets as the netlist does, with ``|`` as the
hierarchy divider. For flat timing of the chip, read ``pukeko_agg.v`` with
the top and read each corner's SPEF with ``read_spef -path`` and the
instance's name. Note that OpenSTA then keeps the block's wire of each
port on the net inside the block, where the top's driver of an input and
the top's load of an output never see it. A flat top must join those wires
to its own nets, as ``scripts/flat_spef.tcl`` and
``scripts/flat_output_spef.tcl`` do for the test top below.

Timing views
~~~~~~~~~~~~

The hand-off carries a setup view and a hold view of the block for each
mode and corner. ``scripts/handoff_timing_view.tcl`` measures them in
OpenROAD on the final database, with sign-off's SPEF of the corner, that
corner's libraries alone and the mode's SDC, so with sign-off's OCV: 5%
derates on cells and nets, early and late, and the 10% or more of
``derates.sdc`` on the typical-only macros. The SDC's port budgets and
drivers are set aside. Every input is launched at the clock edge at
``core_clk`` and every output is captured at it, with no clock
uncertainty, so that a slack at a port is a margin of the block alone:

* the setup margin of an input is the period less its worst setup slack,
  which takes late data against the early clock;
* its hold margin is its worst hold slack negated, early data against the
  late clock;
* clock-to-output is the late arrival at the output in the setup view and
  the early arrival in the hold view.

A Liberty arc has one delay table for early and late paths alike, which is
why the late and the early clock-to-output go into two views. Both views
carry the same setup and hold checks. Every arc counts from the
``core_clk`` pin and includes the block's own clock tree. The check tables
run over the transition at ``core_clk`` (5 to 80 ps) and at the input (5
to 120 ps), and the clock-to-output tables over the transition at
``core_clk`` and the output load (0.5 to 40 fF). The clock tree path arcs
of ``core_clk`` give the earliest and the latest register's insertion. A
timer uses them only with an ideal clock at the top, where it takes the
block's registers as balanced with the top's, and a top tree can be
balanced against them.

An input pin's capacitance is that of its net, wire included, for late
paths. Early paths take the near capacitance of the net's pi model as the
lower end of the range. A driver at the top sees less than the whole net
through the wire's resistance, but never less than that, so the hold view
stays on the safe side whatever drives the pin. Some of the record inputs
have long wires (``in1_data[130]``: 22.7 fF, 19.5 fF of it behind
1.8 kOhm), and on these the hold view is pessimistic by tens of ps
(below).

====================  ===========  ====================================
analysis              view         in OpenSTA
====================  ===========  ====================================
setup (late paths)    setup view   ``read_liberty -max``
hold (early paths)    hold view    ``read_liberty -min``
====================  ===========  ====================================

Because the views already hold the block's OCV, the top gives the cell a
derate of 1.0, so that its own 5% does not apply a second time:

.. code-block:: tcl

   read_liberty -max lib/pukeko_agg_func_SS_setup.lib
   read_liberty -min lib/pukeko_agg_func_SS_hold.lib
   # after the top's own derates
   set_timing_derate -early -cell_delay 1.0 [get_lib_cells */pukeko_agg]
   set_timing_derate -late -cell_delay 1.0 [get_lib_cells */pukeko_agg]

The clock must be propagated to the block's pin. ``scan_en`` has no arcs,
since each mode holds it, and in shift neither has ``rst_n``. VDD and VSS
are power and ground pins. Each view session took about 15 minutes at one
thread.

Some arcs of the func views of the base follow, from ``make handoff`` on
run r35's base (release 1.1 rebuilt from commit a4f50df, sign-off
passing). They were
read back with the clock propagated to the block's pin and a 5 fF load
(``logs/timing_views_func.txt``). The last two rows are the clock tree
path arcs of ``core_clk`` at a 5 ps clock transition, the smaller and the
larger of rise and fall:

==================  =====================  =========  =========  =========
port                arc                    SS (ps)    TT (ps)    FF (ps)
==================  =====================  =========  =========  =========
``res_valid``       clock-to-output late       503.8      378.0      308.2
``res_valid``       clock-to-output early      425.4      323.6      263.0
``res_data[0]``     clock-to-output late       433.7      319.6      255.1
``res_data[0]``     clock-to-output early      368.3      273.7      219.7
``in0_ready``       clock-to-output late       404.3      299.0      238.8
``in0_ready``       clock-to-output early      340.7      257.1      207.9
``in0_data[0]``     setup                       39.0        2.5      -13.7
``in0_data[0]``     hold                       105.0       94.6       86.7
``in1_data[0]``     setup                       10.5      -18.7      -30.4
``in1_data[0]``     hold                       132.2      113.0      101.1
``res_ready``       setup                      203.2      153.2      130.1
``core_clk``        clock tree, min            206.0      159.2      131.5
``core_clk``        clock tree, max            368.4      295.0      251.4
==================  =====================  =========  =========  =========

The drop's views have not been made this way yet, since run r35 stopped
the drop after its global route, so there are no figures for it here.

Standalone SDCs
~~~~~~~~~~~~~~~

The mode SDCs in ``constraints/`` count every port budget from the mean
clock arrival at the block's registers, which they take from sign-off's
clock-arrival script at run time, so they cannot be read without sign-off.
The hand-off therefore carries one SDC for each mode and corner,
``sdc/func_SS.sdc`` to ``sdc/shift_FF.sdc``, that sources nothing.
``scripts/handoff_sdc.tcl`` writes each from the final database with that
corner's SPEF and libraries loaded alone: it reads the mode SDC with
sign-off's settings for the corner, writes the constraints as the timer
holds them, and replaces each delay given against a reference register's
clock pin by the number it stands for, the pin's late arrival for ``-max``
and its early arrival for ``-min``, added to an input delay and taken from an
output delay. A comment at the top of each file names the reference pin and
its two arrivals. Recovery, removal and clock-gating checks, which sign-off
turns on, are tool settings and not SDC, so a top must turn them on too
(``sta::set_recovery_removal_checks_enabled 1``,
``sta::set_gated_clk_checks_enabled 1`` in OpenSTA).

Flat timing in a test top
-------------------------

``make flat-timing`` times a small committed top
(``tests/cases/flat_top/flat_top.v``, written by ``scripts/flat_top.tcl``
from the pin order) in OpenSTA, one corner a session: two engines, with a
top flip-flop (``DFFHQNx2``) driving each input port and capturing each
output port, and an ideal clock at the top flip-flops set to the early and
late arrival of the engine register nearest the engines' mean clock
arrival. Each corner is timed flat in func and in shift, from each
engine's final netlist with that corner's sign-off SPEF read under its
instance (``read_spef -path``). The top's nets into and out of the engines
take the block's wires of those pins (``scripts/flat_spef.tcl`` and
``scripts/flat_output_spef.tcl``). Each mode and corner is then timed
again with the setup and hold views in place of the engines, read as in
the example above, and with the top flip-flops clocked as in the flat
run. ``scripts/flat_compare.tcl`` compares the worst slack inside the
engines flat against sign-off's block-alone figures, and each port path
flat against the views. It fails where a port path misses flat, or where
the views are more optimistic than flat by more than 5 ps
(``FLAT_SETUP_MARGIN`` and ``FLAT_HOLD_MARGIN``) on any port path.

The figures below are the base's, from ``make handoff`` and ``make
flat-timing`` on run r35's base, which took about 70 minutes at three
threads for the views and the flat runs together. Inside the engines,
worst slack flat against sign-off's block alone (internal endpoints only),
in ps, with shift giving the same hold:

=======  ====================  ====================
corner   setup flat / alone    hold flat / alone
=======  ====================  ====================
SS       10.25 / 10.25         31.32 / 24.12
TT       324.4 / 324.4         16.35 / 16.35
FF       470.3 / 470.3         5.36 / 4.72
=======  ====================  ====================

Hold inside the block was not worse flat than alone at any corner in this
top, so no hold margin was added in the block. This top feeds both
engines' own trees from one ideal port, so a chip top whose tree reaches
the engines at different times can still lose hold inside them, as
``signoff help closing`` records (4 to 6 ps); that is not shown here.

Port paths, the views against flat timing over both engines and every
port, in ps. Optimism is the largest amount by which a view's slack
exceeds the flat slack of the same port, and pessimism the largest amount
by which it falls short:

=====  ======  ==============  ===============  =============  ==============
mode   corner  setup optimism  setup pessimism  hold optimism  hold pessimism
=====  ======  ==============  ===============  =============  ==============
func   SS      0.13            11.3             0.01           58.3
func   TT      0.02            10.4             0.00           36.5
func   FF      0.04            9.4              0.01           24.7
shift  SS      0.13            11.3             0.01           58.3
shift  TT      0.02            10.4             0.00           36.5
shift  FF      0.04            9.4              0.01           24.7
=====  ======  ==============  ===============  =============  ==============

The output paths agree within 0.08 ps both ways. The setup pessimism is on
inputs, where the views lump the whole wire at the top's flip-flop. The
hold pessimism is on inputs with long wires, where the hold view takes
only the near capacitance (above), at ``in1_data[121]`` at every corner.
The worst port paths themselves differ less: input hold is 100.2 ps flat
and 96.9 ps with the views at SS, 33.3 and 32.0 ps at FF. Every port path
meets timing flat. The least is output hold at FF, +4.87 ps at
``res_data[59]``.

Release 1.1's views, written by ``write_timing_model`` without OCV and with
one clock-to-output table, fail this comparison on the same databases:
the views were up to 49.9 ps optimistic on input setup (``in1_valid``,
SS), 16.5 ps on input hold and 37.2 ps on output hold (``res_valid``, SS),
with ``flat_compare.tcl`` exiting 1 on nine checks of func (timed with
release 1.1's ``flat_timing.tcl``, which reads one view and lets the top
derate it; release 1.1 has no shift views).

Release 1.1's flat runs did not join the output wires to the top's nets,
and so left out the wire between each output's driver and its port (14.2
ps of delay at ``res_data[116]`` at SS). Flat output hold then read worse
than the block's, down to -0.9 ps at ``in0_ready`` at FF, a miss that the
joined wires remove.

What the top must add:

* The views' arcs read with ``-max`` and ``-min`` as above, and no derate of
  its own on them.
* Recovery, removal and clock-gating checks turned on, as in sign-off.

The top flip-flops of the test top toggle through their own outputs, and
with one early and one late latency and no common-path credit their own
hold checks read negative (-5.4 ps at SS, -11.5 ps at TT in the base);
those paths are the test top's and not the block's, and the comparison
leaves them out.

Metal-only fixes
----------------

Both revisions carry spare cells in clusters over the whole core (756 in
each, run r40; ``doc/plan.rst``, "Spare cells"), so a fix
found after tape-out can be wired in metal. The project rehearsed one on
the base (run r33, ``runs/r33_metal_rehearsal_pass.rst``; not shipped): a
new state bit with four gates of control logic in the egress unit, taken
from one cluster (a flip-flop, XNOR2, NAND2, NOR2 and an inverter), 9 nets
changed, no cell added or moved, and sign-off passing with ``[frozen]``
holding the base layers, pins, pin order, outline and the M8 and M9
straps. Its stage (``make rehearsal-metal``) is the pattern for a real fix:

1. ``eco/rehearsal/metal_patch.tcl`` picks the cluster nearest the logic
   it changes, rewires the spare cells and takes the wires off the nets it
   changes.
2. ``flow/metal_route.py`` routes those nets with every other net held as
   fixed wiring.
3. ``flow/metal_eco.tcl`` puts that wiring into the base's database and
   lets the detailed router check every rule there, with the fillers out
   and the clock nets' non-default rule set aside (run r31: read back, the
   router finds 25 spacing shortfalls of that rule on the base's own clock
   wires); then the rule, the clock nets' wiring, the spares' supply pins
   and the fillers go back as in the base, each checked equal.

A real fix starts from the taped-out release's final database (the
hand-off's ``pukeko_agg.odb``) and that release's checkout, with its own
patch in place of the rehearsal's, and is signed off with ``[frozen]``
against that database as the rehearsal's configuration does
(``signoff/pukeko_agg_rehearsal.toml``). The timing views and SDCs of the
fixed block must then be written again (``make handoff``), since the fix
changes arcs near it.

What was not checked
--------------------

* Sign-off does not compare the timing views with the layout. They were
  compared with flat timing in the two-engine test top only, for the base.
  No port path passes through a macro.
* Timing figures of paths that touch the register-file macros rest on the
  macros' typical-only view, scaled by the SDC for SS and FF, and are
  estimates.
* The three SPEF files are one extraction, since one set of RC rules serves
  every corner.
* The IR-drop figure covers the block alone, fed at its M9 straps, and the
  chip's grid has not been analysed with it.
* Flat timing of the block within a real chip top has not been run; only
  the two-engine test top above.
* The drop's views and flat timing were not made with the present scripts,
  so the drop has no figures here. The two revisions' views differed by up
  to about 60 ps on the port arcs in release 1.0, and a chip that changes
  from the base to the drop needs its top timing run again with the drop's
  views.
