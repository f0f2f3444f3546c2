r18: stages restart by content, and CI's own time
=================================================

ORFS restarts a stage when a file it depends on is newer than its
results. A checkout laid anew has new dates, so every stage ran again, and
a changed ``flow/config.mk`` once left stale floorplan results that had to
be cleared by hand (before r03). Since commit c9081f9 each stage (synth,
floorplan, place, cts, route, finish, and the ECO's extraction and the ECO)
keeps a stamp in ``build/pukeko_agg/VARIANT/stamps``: the hash of every
file it reads, of ``flow/config.mk``, of the settings given on the make
command line (``VERILOG_FILES`` of the quantize revision among them) and
of the previous stage's stamp (``scripts/stage_stamp.py``). A stage whose
stamp differs is cleared with every later stage and runs again; a stage
whose stamp matches keeps its results, dated in stage order, so ORFS finds
nothing to do. ``make flow-status FLOW_VARIANT=V`` prints the state of each
stage without running anything.

Both ways, once
---------------

Two clones of main, ``a`` and ``b``, with ``build`` linked to one folder,
``make place FLOW_VARIANT=stampdemo NUM_CORES=4`` in each (machine loaded
by other runs):

=====================================================  ==========  =======================================
run                                                    wall time   what ran
=====================================================  ==========  =======================================
``a``, empty build folder                              3045 s      synthesis, floorplan, placement
``b``, laid after ``a`` (every file newer)              1.07 s      nothing
``b``, a comment changed in ``flow/scan_stitch.tcl``   1357 s      placement only
=====================================================  ==========  =======================================

The tool's lines for the last two::

  stage synth: current, results kept
  stage floorplan: current, results kept
  stage place: current, results kept
  WALL 1.07 s

  stage synth: current, results kept
  stage floorplan: current, results kept
  stage place: rerun (changed flow/scan_stitch.tcl); cleared place cts route finish parasitics eco
  Running global_place_skip_io.tcl, stage 3_1_place_gp_skip_io
  ...
  WALL 1357.07 s

The placed database of the rerun equals the first one (``3_5_place_dp.odb``,
same SHA-1), and both equal r11's. A whole CI run over a build folder
filled by an earlier CI run took 509 s, against 1636 s from empty.

Weaknesses that remain: the tool, platform and ORFS versions are not in the
stamps, nor are settings given only in the environment, and any edit of
``flow/config.mk``, a comment too, reruns every stage.

CI's time
---------

Measured one step after another at 4 threads, the old CI took about 63
minutes here, 80% of it in the flow to placement, and a quarter of the
flow in ORFS's metrics reports, which CI does not read:

===================================  =======  =====================================
step                                 time     note
===================================  =======  =====================================
model tests                          46 s
function checks (signoff --only)     527 s    mutants 524 s of it
synthesis, floorplan, placement      3045 s   742 s of it in metrics reports
early sign-off                       173 s
floorplan rules                      10 s
===================================  =======  =====================================

``make test`` now runs the model tests and the function checks beside
synthesis (which uses one core), then floorplan and placement without the
metrics reports, then the early sign-off beside the floorplan rules, with
every thread count pinned (``.ci/run``, 6 threads). From a clean clone
with an empty HOME, with the machine loaded by other runs (load 11 to 15
on 15 cores), it passed in 1636 s (27 min): function checks 349 s,
synthesis 448 s, floorplan 130 s, placement 841 s, early sign-off 143 s.
That is still above the aim of 20 minutes, and the rest is global
placement and the single-threaded synthesis, which cannot be cut without
changing the database that CI checks.

The mutants check passes at 26 of 30 only while the prover shows one
mutant (``!sweep_active`` in ``sweep_done``) equivalent within its 20 s of
CPU, which ``patience`` does not scale (a scratch run with patience 8 still
used ``--cpu=20``). CI therefore runs the function checks first, beside
only the one-core synthesis, with 5 cores of their own: the proof took 10 s
of wall time there, against 16 to 17 s in loaded runs. No setting makes this
certain on a machine that other work crowds.
