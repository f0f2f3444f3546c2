r31: the router's first passes on the base's final database, nothing changed
===========================================================================

A trial, not a stage, to find the 25 violations that the detailed router's
first pass met in every rehearsal attempt from run r27 to r30. On run r26's
base database, from the main checkout; reproduced with the committed
target::

  make metal-route-trial NUM_CORES=4 ROUTE_CORES=11

``flow/metal_route_trial.tcl`` loads the base's final database, takes the
fillers out and the 1,406 supply pins of the dont_touch spare gates and
ties off their nets, as the rehearsal's stage does, changes nothing else,
and runs the router's first two passes with its report written out. It
runs twice: with the 12 clock nets' non-default rules as they are
(``keep``) and with them set aside (``aside``).

=======  ==============================================  ====================  ==========================
rules    router's passes (violations left after each)    report                time, memory
=======  ==============================================  ====================  ==========================
keep     25, 25 (metal spacing: 8 on M1, 17 on M2)       25 markers            14:58 at 11 threads, 26.5 GB
aside    0 (the router stops after its first pass)       empty                 8:17 at 11 threads, 25.7 GB
=======  ==============================================  ====================  ==========================

The make target printed::

  metal-route-trial: rules keep: 25 violations after the router's first passes
  metal-route-trial: rules aside: 0 violations after the router's first passes

Two trials of the same kind, run by hand at 12 threads before the target
was written, gave the same counts, and the same total wire length as the
base (527,835 um) after the first pass.

Every one of the 25 markers has a clock net with a ``CTS_NDR`` rule on one
side (``core_clk``, ``clknet_0_core_clk``, ``core_clk_regs``,
``clknet_0_core_clk_regs``, the lanes' bank clocks and their first
buffers), and on the other a supply rail or a signal wire, at the
default minimum spacing (for example 18 nm on M1 between ``core_clk_regs``
and ``VDD`` at (89.66, 78.00) um, by the clock buffer's pin). The rules
give every layer the default width and twice the default spacing. The
marker looked at closely (``core_clk_regs`` at (89.66, 78.00) um) sits at
the via onto the clock buffer's pin, where the router tapers such a net to
the default rule as it routes it (the base's DEF marks that via
``TAPER``); the others were checked only for the net on their side (a
script over the report: all 25 name one of the 12 nets). So the base's database, which the router left
with no violation (ECO stage, run r26) and which sign-off's DRC passes,
shows 25 to the router when it is read again: read back, the shapes next
to those pins are checked at twice the spacing. Why the router does not
take the taper back from the database was not traced into its source.
Sign-off holds nets with a non-default rule to the LEF's spacing (its
routing note in run r32).

Conclusion: these 25 are not caused by the fix. The rehearsal's stage
sets the rule aside on the nets it does not route while the router works
and gives it back after (runs r32, r33).
