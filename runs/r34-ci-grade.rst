===============================================
r34: CI and sign-off steps of the 1.2 GHz grade
===============================================

``make ci`` now follows the grade of release 2.0. It runs the model's tests and cases, the case of the 1.3
bench patch, the check that the inputs of releases 1.0 to 1.3 are unchanged (``make release-inputs``), the
bench, mutants and coverage of both grade levels (``make grade-bench``), the design check and equivalence
of the placed grade tile, both grade levels through placement, the design and target checks of the placed
levels and the early sign-off runs on them (``make grade-early``). The benches of release 1.x left CI, since
they run in every whole sign-off run of ``make signoff``. ``make signoff`` now also builds the grade to GDS,
signs off its tile and top and runs its own checks (``make own-checks-g1200``), after the steps of release
1.3 and before the hand-off set.

CI
==

``.ci/run`` ran on a clean clone of the working tree (commit ``e7e66d0`` with the changes not yet committed),
with an empty build folder and an empty ``HOME``, and no specification lock beside the clone. It passed in
569 s.

.. list-table:: ``make ci``, run r34
   :header-rows: 1

   * - Step
     - Result
   * - ``model-check``, ``metal-cases``
     - 34 tests pass, cases as committed
   * - ``release-inputs``
     - PASS, release 1.0 rebuilt in 78 s
   * - ``grade-bench``, ``dba_tile_1200``
     - SIGNOFF PARTIAL, design, bench, coverage and mutants pass
   * - ``grade-bench``, ``dba_top_1200``
     - SIGNOFF PARTIAL, design passes, bench, coverage and mutants open
   * - ``grade-check-design-tile``, ``grade-check-design-top``
     - design checks pass
   * - ``grade-equivalence``
     - equivalent
   * - ``grade-check-targets``
     - pass, utilization 60.9% (tile) and 51.8% (top)
   * - ``grade-early``, both levels
     - SIGNOFF PARTIAL, placement, constrained, exceptions and sdc pass

The top's bench fails one run, ``case=smoke,case2=short_tiles,test=tile_count``. The locked 1.3 bench sweeps
``clear_status`` over a last beat, and at 833 ps the clear lands on the counting edge once, where the bench
asks for two:

.. code-block:: text

   ERROR at 75713.036 ns, cycle 90892: sweeps on a last beat: clear after, on and before the counting edge 2, 1
   and 4 times, restart moved 3 and cut 5 times

A first CI run failed on it after 547 s. ``signoff/pending`` then gained rows for the run and
for coverage and mutants, which need every bench run to pass, so the second run reads them as open. The
mutant draw of the grade top therefore did not run in CI. The same bench with its draw on the metal top took
402 s (``--only lock,design,bench,mutants,coverage``), against about 300 s for the grade top here, so CI
should take about 700 s once that run passes.

Release inputs
==============

``scripts/release_inputs.py --write`` lists the SHA-256 of 196 files of release 1.3's commit ``b9f47f8`` in
``releases/inputs_1.x.sha256``. ``--check`` judges every folder that the flow reads whole (``rtl``, ``tb``,
``tests``, ``model``, both ECO patch folders, ``flow`` without ``flow/grade`` and ``tools``) and the named
files of release 1.x (constraints, sign-off configurations and limits, designs, scripts) by checksum, and
fails on a changed, missing or added file. Rows of ``signoff/pending`` and ``tb/pending`` are judged one by
one, and only rows of the grade's configurations may change.

The files changed for the grade as well are judged otherwise. For ``flow/open.tcl``, both floorplan scripts,
``flow/cts.tcl``, ``flow/platform.mk`` and the ``Makefile`` the check rebuilds release 1.0 with ``make
B=build/release-inputs/flow gds`` from an empty folder, and compares it with run r32:

.. code-block:: text

   release 1.0 rebuilt              make B=build/release-inputs/flow gds, 78 s                       pass
   tile final.gds                   MD5 4e5c845c20c2bf35746a70d2598cdb49, as in run r32              pass
   top final.gds                    MD5 4e2cbba3450515e91c640906b4333f1e, as in run r32              pass
   top final.def                    MD5 5ae8bf94738b984fa554aa5419c414da, as in run r32              pass

The check was seen to fail once, in the clone, with a line added to ``signoff/dba_top.limits.toml``, a copy
of ``rtl/dba_sync.v`` as a new file and ``BUFx2`` added to the cells kept out in ``flow/platform.mk``:

.. code-block:: text

   rtl/                               19 files by checksum, 1 differ                                   FAIL
       rtl/dba_sync_copy.v added
   signoff                            8 files by checksum, 1 differ                                    FAIL
       signoff/dba_top.limits.toml changed
   tile final.gds                   MD5 351cc7b52fa69e2ebdb46605e3dfdec4, run r32 4e5c845c20c2bf35746a70d2598cdb49 FAIL
   top final.gds                    MD5 b6f5a002fbfb5cb112fd92198d7812d5, run r32 4e2cbba3450515e91c640906b4333f1e FAIL
   top final.def                    MD5 1bc982a142b5104535e1267f1986bfbd, run r32 5ae8bf94738b984fa554aa5419c414da FAIL
   release inputs: FAIL

The own checks of the grade changed ``scripts/checks.mk``, ``scripts/check_flat.tcl``,
``scripts/loop_slack.tcl`` and ``scripts/reset_known_tb.sv``, and the grade's hand-off changes
``scripts/write_manifest.py``. No cheap run covers them, so the check lists them as not judged. We reran
the own checks of all four tops of release 1.x once, on the working build, into folders of their own (``make
own-checks C=...`` and ``own-checks-eco``, ``-recovered`` and ``-metal``). All passed, and 15 results of
each (scan shift and chains, known outputs, the four flat timings, netlists, parasitics and the loop-slack
report) are the same bytes as the working build's, but for the results folder that the loop-slack report
names. The hand-off was not rerun.

Own checks of the grade
=======================

``make own-checks-g1200`` reads both grade levels from ``build/g1200`` and their sign-off runs
``dba_tile_1200`` and ``dba_top_1200``, with the grade's SDCs and a clock of 833 ps in the reset check. On
the working build it passed every check. The top's sign-off run had the verdict FAIL at the time, from the
bench run above.

.. list-table:: ``make own-checks-g1200`` on the working build, run r34
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 17 chains of the top and 2 of the tile shift 256 bits
   * - known outputs after reset (RTL and netlists)
     - 464 clk and 95 ring_clk cycles checked, none unknown
   * - flat timing, func SS setup, func FF hold, shift FF hold
     - +6.8, +5.1 and +5.1 ps
   * - loop slack, each tile (sign-off's netlists and parasitics)
     - +98.1 ps
   * - SLVT, tile and overall
     - 11.5% and 9.9%
   * - utilization, tile and top (routed)
     - 63.3% and 53.8%
   * - IR drop, tile and top added, VDD and VSS
     - 1.608% and 1.836%

At ``CHECK_STAGE=detail_route`` the same checks pass. At ``detail_place`` and ``global_route`` flat timing
and the loop stop at "driver clk has loads and no parasitics", as they do on release 1.0 at
``detail_place``, since the estimated parasitics leave the clock net out. A stage other than the final
writes to ``build/checks/g1200_STAGE``, so that the final loop-slack report is never replaced by another.

FLOW_HOME
=========

The make files and ``.ci/run`` stop when ``FLOW_HOME`` is unset. In the clone:

.. code-block:: text

   $ env -u FLOW_HOME make synth
   flow/platform.mk:4: *** FLOW_HOME is not set: it must name the flow's installation, whose platforms/asap7 holds the ASAP7 views.  Stop.
   $ env -u FLOW_HOME sh .ci/run
   FAIL FLOW_HOME is not set: it must name the flow's installation, whose platforms/asap7 holds the ASAP7 views

Not run
=======

``make signoff``, the grade's whole sign-off runs (``signoff-tile-1200``, ``signoff-top-1200``) and ``make
grade-release`` were not run here, nor was ``make own-checks-g1200`` in a clean build.
