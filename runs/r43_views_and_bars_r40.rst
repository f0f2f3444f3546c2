r43: release bars, hand-off views and flat timing on run r40's databases
=========================================================================

Run r40 signed off both clock-gated revisions (``runs/r40_reclose.rst``).
This run makes on those databases what a release asks beyond sign-off: the
release bars, the hand-off views with their SDC check, and flat timing of
the two-engine test top. Base: run r40's build of the clone (its
``base-eco``); drop: run r40's ``quant-eco`` in the main checkout's build.
The commands ran from checkouts of a38659e (main after run r40's records),
beside the clean run r41, at 2 to 8 threads.

Release bars
------------

From the main checkout, so that ``lock`` compares the locked testbench,
limits and cases::

  signoff run signoff/pukeko_agg.toml --release -j 4 -D run=<r40 base>/base-eco
  SIGNOFF PASS pukeko_agg: 30 passed; not applicable: frozen, antenna, levels, faults

with ``lock`` (3 items: 38 locked files, pending rows, limits), ``record`` (21 figures against the base's row of
``runs/signoff.csv``, r40's) and ``goals`` (7, own power 14.251 mW against
16.1, hold 5.771 ps against 5) passing, in 39:40 (8.8 GB at most in one process) beside the clean run's detailed route.

The drop's bar, with ``[frozen]`` read against r40's final base (the
configuration's ``base`` given on the command line), started when the clean
run's second base round had ended, so that its routing check ran beside no
round::

  signoff run signoff/pukeko_agg_quant.toml --release -j 8 -D base=<r40 base>/base-eco
  SIGNOFF PASS pukeko_agg_quant: 31 passed; not applicable: antenna, levels, faults

with ``lock`` (38 locked files), ``frozen`` (pins, pin order, outline, M8,
M9, V7, V8), ``record`` (23 figures) and ``goals`` (9, own power
14.621 mW against 16.6, hold 8.782 ps) passing, in 17:04 (11.3 GB at most
in one process).

Hand-off views
--------------

``make handoff FLOW_VARIANT=base`` and ``FLOW_VARIANT=quant`` at
``NUM_CORES=2`` wrote every view (GDS, database, abstract LEF, a setup and
a hold Liberty view per mode and corner, netlists, SPEF per corner, a
standalone SDC per mode and corner, pin order) in 2:13:49 and 2:22:12,
1.9 and 2.0 GB at most: twelve timing-view sessions of one corner each, at
one thread, beside the clean run.

``make handoff-sdc-check``: every standalone SDC, read on the final
database with its SPEF, gives sign-off's worst setup and hold within 1 ps.
Base (ps)::

  mode   corner  setup signoff    setup sdc     diff   hold signoff     hold sdc     diff
  func   SS             16.791       16.791    0.000         12.432       12.432   -0.000
  func   TT            209.811      209.811   -0.000         12.106       12.105   -0.001
  func   FF            294.034      294.034   -0.000          5.771        5.771    0.000
  shift  SS           4633.675     4633.675   -0.000         12.432       12.432   -0.000
  shift  TT           4749.821     4749.821    0.000         12.106       12.105   -0.001
  shift  FF           4809.844     4809.844   -0.000          5.771        5.771    0.000

Drop (ps), in 5:14::

  mode   corner  setup signoff    setup sdc     diff   hold signoff     hold sdc     diff
  func   SS             15.458       15.458   -0.000         26.806       26.806    0.000
  func   TT            203.242      203.242   -0.000         16.686       16.686   -0.000
  func   FF            268.907      268.907   -0.000          8.782        8.782   -0.000
  shift  SS           4637.878     4637.878   -0.000         26.806       26.806    0.000
  shift  TT           4750.830     4750.830    0.000         16.686       16.686   -0.000
  shift  FF           4808.976     4808.976    0.000          8.782        8.782   -0.000

Flat timing of the two-engine top
---------------------------------

``make flat-timing`` (``scripts/flat_compare.tcl``, views at most 5 ps
optimistic on any port path) passed on the base, in 43:54:

  flat timing: no miss inside the engines or at their ports, and the views
  within 5 ps (setup) and 5 ps (hold) of flat

Inside the engines flat hold at FF is +5.812 ps against +5.771 ps alone;
at SS and TT flat is 4.3 and 1.8 ps better than alone. At the ports, the
views' largest optimism is 0.19 ps (output hold at FF, ``in0_ready``), and
their pessimism 9.0 to 10.2 ps on setup and 24.9 to 58.3 ps on input hold
(``in1_data``). Port hold flat: inputs +44.1 ps and outputs +24.2 ps at FF
(release 1.1: ``in0_ready`` -0.9 ps).

=======  ======  ======  ==========  ===========
mode     corner  check   optimism    pessimism
=======  ======  ======  ==========  ===========
func     SS      setup   0.016       10.171
func     SS      hold    0.147       58.333
func     TT      setup   0.127       9.695
func     TT      hold    0.170       36.849
func     FF      setup   0.051       8.985
func     FF      hold    0.190       24.853
=======  ======  ======  ==========  ===========

(shift gives the same to 0.002 ps.)

It passed on the drop too, in 43:46, with the same line. Inside the
engines flat hold at FF is +9.140 ps against +8.782 ps alone. The views'
largest optimism is 0.169 ps (output hold at SS, ``res_data[108]``), their
pessimism 7.7 to 8.2 ps on setup and 24.6 to 56.3 ps on input hold
(``scan_in``). Port hold flat at FF: inputs +45.3 ps, outputs +20.0 ps
(``in0_ready``).

=======  ======  ======  ==========  ===========
mode     corner  check   optimism    pessimism
=======  ======  ======  ==========  ===========
func     SS      setup   0.037       7.991
func     SS      hold    0.169       56.346
func     TT      setup   0.009       8.216
func     TT      hold    0.090       35.964
func     FF      setup   0.041       7.746
func     FF      hold    0.033       24.634
=======  ======  ======  ==========  ===========

The comparison's failure on release 1.1's views (49.9 ps of optimism, as
the README's status gives) was not repeated here.
