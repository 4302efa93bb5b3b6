===========================================
r41: release 2.2 from a clean checkout
===========================================

Release 2.2 was built once from a clean clone of commit ``03715f3`` into an empty build folder, with the
specification lock beside the clone from the start. ``make signoff`` ran from 16:17 to 18:50 (153 minutes) and
ended with status 2. A first attempt from ``94bb50f`` was stopped after 40 minutes, when CI on
a clone of the same commit showed that the 2.2 make rules named their folder too late (run r40); it had
signed off releases 1.0 and 1.1 by then, and its results were not used.

Verdicts
========

.. list-table:: Verdicts of ``make signoff`` on the clean build of ``03715f3``
   :header-rows: 1

   * - Configuration
     - Whole run in ``make signoff``
   * - ``dba_tile``, releases 1.x
     - SIGNOFF PASS, 28 checks
   * - ``dba_top``, release 1.0 top
     - SIGNOFF PASS, 30 checks
   * - ``dba_top_eco``, release 1.1 top
     - SIGNOFF PASS, 31 checks
   * - ``dba_top_recovered``, release 1.2 top
     - SIGNOFF PASS, 31 checks
   * - ``dba_top_metal``, release 1.3 top
     - SIGNOFF PASS, 31 checks
   * - ``dba_top_metal --only design,mutants --seed 7``
     - SIGNOFF FAIL: mutants, 25 of 30 (bar 26), the listed miss
   * - ``dba_tile_1200``
     - SIGNOFF PASS, 28 checks
   * - ``dba_top_1200``, release 2.1 top
     - SIGNOFF PASS, 31 checks
   * - ``dba_top_1200_metal``, release 2.2 top
     - SIGNOFF FAIL: record, 30 passed

The 2.2 top failed one check, ``record``, because ``runs/signoff.csv`` held no row for the new configuration:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dba_top_1200_metal: run once with --record, and commit it
   SIGNOFF FAIL dba_top_1200_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

We had expected the check to be not applicable, as it was for the grade's tile at its first run (r35), and
had not recorded the figures. Every other check of the 2.2 top passed, and so did its own checks (below). The
hand-off of 2.2 then stopped, since its manifest takes no failed run (``FAIL the sign-off run of
dba_top_1200_metal says FAIL``), and ``make signoff`` ended with status 2 from three steps: ``mutants-seed7``,
``signoff-top-1200-metal`` and ``grade-handoff``.

Second pass
-----------

Commit ``eefe184`` adds the 19 figures of a whole run of the working build with ``--record`` (SIGNOFF PASS,
30 checks; ``runs/reports/r40-whole-record.txt``) to ``runs/signoff.csv`` and changes nothing else. The clone
was moved to that commit, and in the same build folder ``make signoff-top-1200-metal own-checks-g1200-metal
grade-handoff grade-release`` ran again from 19:28. Make rebuilt nothing, since no layout input had
changed.

.. list-table:: Verdicts of the second pass, at ``eefe184``
   :header-rows: 1

   * - Configuration
     - Whole run
     - ``--release`` (``make grade-release``)
   * - ``dba_tile_1200``
     - SIGNOFF PASS, 28 checks (first pass; its inputs are unchanged)
     - SIGNOFF PASS, 28 checks
   * - ``dba_top_1200_metal``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

.. code-block:: text

   PASS  frozen       11 of 11 items passed
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dba_top_1200_metal: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS dba_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_top_1200_metal: 31 passed; not applicable: antenna, rebuilt, faults   (--release)

The whole run of the 2.2 top took 32 minutes, the own checks of the 2.2 top passed again, and
``grade-handoff`` wrote 2.2's set. ``make grade-release`` took 40 (tile 5.5, top 34.5) minutes. The whole run's checks, and both
release runs, are in ``runs/reports/r41-dba_top_1200_metal.txt`` and ``r41-release-runs.txt``.

Time of each step
=================

.. list-table:: Minutes of each step of ``make signoff``, from the log's timestamps
   :header-rows: 1

   * - Step
     - Minutes
     - Step
     - Minutes
   * - ``gds`` (release 1.0)
     - 1.6
     - own checks on the four 1.x tops
     - 3.0
   * - ``signoff-tile``
     - 5.4
     - ``grade-gds``
     - 1.2
   * - ``signoff-top``
     - 14.2
     - ``signoff-tile-1200``
     - 4.9
   * - ``eco`` and ``signoff-eco``
     - 0.8 and 16.7
     - ``signoff-top-1200``
     - 21.1
   * - ``recover`` and ``signoff-recovered``
     - 2.5 and 17.2
     - ``own-checks-g1200`` and ``command-sweep``
     - 0.7 and 0.1
   * - ``metal`` and ``signoff-metal``
     - 0.7 and 22.8
     - ``signoff-top-1200-metal`` (``grade-metal`` inside it, under a minute)
     - 29.5
   * - ``mutants-seed7``
     - 8.4
     - ``own-checks-g1200-metal``, ``handoff`` and ``grade-handoff``
     - 2.7

A CI run on a clone of ``03715f3`` ran beside the release run from 16:18 and passed in 1,639 s, which slowed
both.

Byte comparisons
================

Every layout that ``make signoff`` rebuilt is the same bytes as before (``runs/reports/r41-md5.txt``). The
ten files of releases 1.0 to 1.3 and 2.1 (the 1.x tile and four 1.x tops, the metal top's DEF, the grade's
tile, top and top DEF) match run r39's sums. Release 2.2's top GDS (``8fc330de...``) and DEF
(``6a998995...``) match the working build of run r40, and so does the netlist that synthesis made from the
patched RTL (``155ca74b...``). The 2.2 figures below are therefore those of the layout that r40 judged.

Release 2.1 against release 2.2
===============================

.. list-table:: Release 2.1 (run r39) against release 2.2 (this run)
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - top setup at SS and hold at FF (sign-off)
     - +20.1 and +12.1 ps
     - +20.1 and +12.1 ps
   * - tile setup and hold (sign-off; the same tile)
     - +35.1 and +9.5 ps
     - +35.1 and +9.5 ps
   * - flat setup at SS and hold at FF (own check)
     - +21.1 and +10.3 ps
     - +21.1 and +10.3 ps
   * - loop slack, each tile
     - +58.4 ps
     - +58.4 ps
   * - SLVT, tile and overall
     - 11.1% and 9.9%
     - 11.1% and 9.9%
   * - cells of the top, area
     - 30,846, 4,382.9 um2
     - 30,846, 4,382.9 um2
   * - power at TT; IR drop, tile and top added
     - 155.01 mW; 1.71% and 1.83%
     - 155.01 mW; 1.71% and 1.83%
   * - cells added, removed, resized, moved; nets rerouted
     - (its own layout)
     - none; 11
   * - spare cells used
     - none
     - six in cluster 19 (``spare_19_flop`` as ``taken``)
   * - bench runs; coverage
     - 12 of 12; lines and branches 100%
     - 12 of 12, run 9 with the reset sweep; 100%
   * - reset sweep (``make command-sweep``)
     - fails on ``C - 1`` to ``C + 4`` at 833 ps
     - passes, 39 runs
   * - mutants, release draw, top
     - 27 of 30 and 18 of 20
     - 28 of 30 and 18 of 20 (tile: 27 of 30 and 17 of 20)

The own checks of the 2.2 top in ``make signoff`` passed: the 17 chains shift (the spare flop stays on its
chain), no control output is unknown after reset, flat timing and loop slack as above, the SLVT share, the
stage targets, the IR sum, the spare list (six used with their functions, the rest free) and the metal goals.

Hand-off
========

``make grade-handoff`` wrote ``build/handoff-1200`` in the second pass. Its manifest names the grade at its
head, commit ``eefe184`` with a clean tree, and the runs ``dba_top_1200_metal`` and ``dba_tile_1200``, both PASS,
with every recorded input unchanged since:

.. code-block:: text

   Speed grade: 1.2 GHz, clk at 833 ps (release 2.2). Its views serve that grade alone.
   Commit eefe184fa406dcfe4bdce8604265c9e530bd9786 (HEAD). The working tree was clean.
   dba_top   dba_top_1200_metal build/signoff/dba_top_1200_metal PASS     no       1.6d
   dba_tile  dba_tile_1200 build/signoff/dba_tile_1200 PASS     no       1.6d
   dba_top_spares.txt lists 440 spare cells of 8 masters, one a line as named spare_*.

Its spare list marks the six cells of cluster 19 ``used`` with their functions and every other cell free, the
ties aside. The ``--release`` runs came after the hand-off, so the manifest does not name them.

CI
==

``.ci/run`` passed on a clean clone of the release commit ``35d573f``, with an empty ``HOME`` and an empty build
folder, in 1,698 s (28 minutes), with nothing else running. That misses the 20-minute aim. The time goes to the
2.2 top's bench in ``make grade-bench``: its bench check took 1,147 s, against 209 s for the 2.1 top's in run
r39's CI, and the simulator spent about 12 minutes compiling each build of the patched bench. The bench
patch moves the test dispatch into a task so that run 9 can carry a second test, which is the likely cause; it
was not measured apart. Until the patch is reworked in a later release, CI stays near 28 minutes.
