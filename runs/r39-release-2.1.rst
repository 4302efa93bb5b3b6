===========================================
r39: release 2.1 from a clean checkout
===========================================

Release 2.1 was built once from a clean clone of commit ``f1dadde`` into an empty build folder, with the
specification lock beside the clone from the start. The lock holds ``eco/clear_sweep/tb.patch`` now, and the
clone's copy is the same bytes (sha256 ``9c8fd738...0bbe4cd``, the file of commit ``99fd190``). ``signoff lock``
found none of the 68 locked files missing or changed, and the lock check passed in every sign-off run below.
``make signoff`` ran from 06:35 to 08:29 (114 minutes), then ``make grade-release`` ran ``signoff run
--release`` on both grade levels, each with its own ``--out`` (22 minutes). Commits ``bb3db6e`` and
``1a49da5`` after ``f1dadde`` add a reading target (``make grade-paths``, which no build step runs) and correct
a sentence of run r38's record. Neither changes an input of the build.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run in ``make signoff``
     - ``--release``
   * - ``dba_tile``, releases 1.x
     - SIGNOFF PASS, 28 checks
     - not run (released in r32)
   * - ``dba_top``, release 1.0 top
     - SIGNOFF PASS, 30 checks
     - not run (released in r24)
   * - ``dba_top_eco``, release 1.1 top
     - SIGNOFF PASS, 31 checks
     - not run (released in r26)
   * - ``dba_top_recovered``, release 1.2 top
     - SIGNOFF PASS, 31 checks
     - not run (released in r29)
   * - ``dba_top_metal``, release 1.3 top
     - SIGNOFF PASS, 31 checks
     - not run (released in r32)
   * - ``dba_top_metal --only design,mutants --seed 7``
     - SIGNOFF FAIL: mutants, 25 of 30 (bar 26)
     - (not a release run)
   * - ``dba_tile_1200``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``dba_top_1200``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

``make signoff`` ended with exit status 2, from its one failed step. That step is the second mutant draw of
release 1.3's bench (``make mutants-seed7``), at 25 of 30, a listed miss as in runs r32 and r36. Every other
step passed, and make went on past the failed step to the own checks and both hand-off sets.

.. code-block:: text

   SIGNOFF PASS dba_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_top_1200: 31 passed; not applicable: antenna, rebuilt, faults
   fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Excerpts, committed beside this record: ``runs/reports/r39-make-signoff.txt`` (each run's verdict line, the
failed step and the time of each step), ``r39-dba_tile_1200.txt`` and ``r39-dba_top_1200.txt`` (the grade's
whole runs, check by check) and ``r39-release-runs.txt`` (both release runs). In the grade's top run the
frozen check passed on all four items against release 1.3's DEF, and bench, coverage, mutants and gatesim
passed, as in r38.

Time of each step
=================

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Step
     - Minutes
   * - ``gds`` (release 1.0)
     - 1.4
     - ``own-checks`` on the four 1.x tops
     - 2.6
   * - ``signoff-tile``
     - 5.2
     - ``grade-gds``
     - 1.3
   * - ``signoff-top``
     - 14.7
     - ``signoff-tile-1200``
     - 4.5
   * - ``eco`` and ``signoff-eco``
     - 0.8 and 17.8
     - ``signoff-top-1200``
     - 18.6
   * - ``recover`` and ``signoff-recovered``
     - 2.5 and 15.0
     - ``own-checks-g1200``
     - 0.6
   * - ``metal`` and ``signoff-metal``
     - 0.5 and 19.9
     - ``handoff`` and ``grade-handoff``
     - 0.7 and 0.7
   * - ``mutants-seed7``
     - 7.2
     - ``grade-release`` (after ``make signoff``)
     - 4.5 (tile) and 17.1 (top)

The times come from the timestamps of make's step entries in the run's log. Release 2.0's run r36 took 110
minutes for ``make signoff``, and its steps were not timed one by one.

Byte comparisons
================

Every layout that ``make signoff`` rebuilt is the same bytes as in the working build, by MD5 sum
(``runs/reports/r39-md5.txt``). That covers the GDS of the 1.x tile and of all four 1.x tops, the metal top's
DEF, and the grade's tile GDS, top GDS and top DEF. The working build is the one in which run r38 judged the
grade (top GDS ``d4b1162e...``, DEF ``c4805ce6...``). The grade therefore has r38's figures, and the picture
``doc/images/dba_top_1200.png``, drawn again from this build by ``make grade-picture``, came out the same bytes
as the committed one.

Runs r32 and r36 kept MD5 sums of release 1.0's three files only (the tile GDS ``4e5c845c...``, the top GDS
``4e2cbba3...`` and the top DEF ``5ae8bf94...``, held in ``scripts/release_inputs.py``), and this run
matches them. For releases 1.1 to 1.3 no earlier sum was recorded. Their comparison is against the working
build only, which was built from the same 1.x inputs, so we cannot show that those files equal r32's or r36's
bytes. ``r39-md5.txt`` now records every sum for the next release run. It was written from the two build
folders with:

.. code-block:: sh

   cd build && md5sum flow/tile/final.gds flow/top/final.gds flow/top/final.def eco/tile_count/top/final.gds \
       eco/recovery/top/final.gds eco/metal/top/final.gds eco/metal/top/final.def g1200/tile/final.gds \
       g1200/top/final.gds g1200/top/final.def

Release 2.0 against release 2.1
===============================

.. list-table:: Release 2.0 (runs r35 and r36) against release 2.1 (this run, the same figures as r38)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - tile, setup at SS and hold at FF (sign-off)
     - +35.1 and +9.5 ps
     - +35.1 and +9.5 ps (same GDS)
   * - top, setup at SS and hold at FF (sign-off)
     - +26.1 and +11.0 ps
     - +20.1 and +12.1 ps
   * - flat, func setup at SS and hold at FF
     - +29.3 and +10.3 ps
     - +21.1 and +10.3 ps
   * - loop slack, each of ``u_tile_0`` to ``u_tile_7``
     - +58.4 ps
     - +58.4 ps
   * - SLVT, tile and overall
     - 11.1%; 13,493 of 141,226 (9.6%)
     - 11.1%; 13,967 of 141,046 (9.9%)
   * - cells, tile and top's own (routed)
     - 13,775 and 31,026 (no spares)
     - 13,775 and 30,846 (440 spares)
   * - cell area, tile and top's own
     - 1,964.3 and 4,369.8 um2
     - 1,964.3 and 4,382.9 um2
   * - power of the workload at TT, top with tiles
     - 154.89 mW
     - 155.01 mW
   * - IR drop, tile and top added, VDD and VSS
     - 1.92% and 1.87%
     - 1.71% and 1.83%
   * - mutants, release draw, top and tile
     - top not drawn (open); tile 27 of 30 and 17 of 20
     - top 27 of 30 and 18 of 20; tile 27 of 30 and 17 of 20
   * - coverage
     - tile passes; top no figure (open)
     - both levels pass
   * - verdict of the top
     - SIGNOFF OPEN, ``--release`` FAIL
     - SIGNOFF PASS, whole and ``--release``

Own checks on the grade (``make own-checks-g1200``) passed, with the same lines as r38: all 17 chains shift,
outputs known after reset, flat timing as above, loop slack +58.4 ps, SLVT, stage targets (63.0% and 53.8%
routed), the IR sum and the spare cells (40 clusters, 440 cells, 800 inputs tied low, 40 flops on ``clk``,
chained in 15 of 17 chains).

The top's worst setup paths against release 2.0
===============================================

Run r38 put the spares' cost at about 6 ps of the top's setup slack. We read the ten worst setup endpoints of
the grade's top at SS in r38 and in release 2.0. Release 2.0's database was rebuilt from its commit
``b6556b1`` in a folder of its own (``make grade-gds``), and sign-off timed it with ``--only
parasitics,slack``. It read +26.093 ps setup and +11.044 ps hold, release 2.0's figures. ``make grade-paths``
times a sign-off run's DEF with that run's parasitics and written SDC, and ``scripts/compare_paths.py``
pairs the two reports endpoint by endpoint (``runs/reports/r39-top-paths-ss.txt``). Its slacks agree with
sign-off's to 0.1 ps at the endpoints that sign-off lists. The reading leaves out output ports, since sign-off
times them by its own rule (``scan_out[1]`` reads +62.3 ps in sign-off and +23.8 ps in the reading), and
neither list of sign-off's ten worst holds one. Both tops are the same up to scan stitching
(``scan_stitch.def`` has the same MD5 in both builds), so every difference comes from the spares stage or a
later one.

.. list-table:: Worst setup endpoints at SS, ps (cells: removed and added on the data path)
   :header-rows: 1

   * - Endpoint, from
     - 2.0
     - 2.1
     - Cells
   * - ``u_res_tx.held[2]``, ``res_ready``
     - +54.5
     - +20.2
     - 5 and 6
   * - ``u_wgt_rx.accept_index[1]``, ``wgt_valid``
     - +26.1
     - +58.5
     - 7 and 6
   * - ``u_wgt_rx.accept_index[8]`` and ``[5]``, ``wgt_valid``
     - +26.7, +27.2
     - +58.7, +59.6
     - 7 and 6
   * - ``u_wgt_rx.accept_index[0]``, ``[2]`` to ``[4]``, ``[6]``, ``[7]``, ``beat_header``, ``wgt_valid``
     - +35.8 to +37.7
     - +59.7 to +67.6
     - 6 and 4 or 5
   * - ``u_res_tx.held[1]``, ``res_ready``
     - +68.6
     - +40.7
     - 5 and 6
   * - ``u_res_tx.entry[0..3].u_entry_gate``, ``u_head_gate``, ``res_ready``
     - +53.2 to +65.2
     - +45.7 to +48.8
     - 7 and 5 or 6
   * - ``u_res_tx.fill[2]``, ``res_ready``
     - +80.0
     - +51.5
     - 8 and 7
   * - ``u_wgt_rx.beat_data[56]``, ``wgt_data[56]``
     - +56.9
     - +58.6
     - 5 and 6

What moved is which input is worst, and neither move comes from the clock:

- All ten of release 2.0's worst are ``wgt_valid`` into ``u_wgt_rx`` (+26.1 to +37.7 ps). In 2.1 the same
  endpoints read +58.5 to +67.6 ps. Release 2.0 had two RVT hold buffers on ``wgt_valid`` (``hold13372`` and
  ``hold17928``, BUFx2), which 2.1's hold repair did not insert, and the gates after them were mapped again.
- Eight of 2.1's worst are ``res_ready`` into ``u_res_tx`` (+20.2 to +51.5 ps), which read +53.2 to +80.0 ps
  in 2.0. On the worst one the data path from the port is 47 ps slower (305 against 258 ps). Its input buffer
  ``input99`` is a BUFx2 RVT at 41.7 ps, where 2.0 has a BUFx6f SLVT at 21.0 ps. The fan-out tree behind it was
  rebuilt with a BUFx2 SLVT that drives three loads, and one full adder (``_24895_``) is LVT instead of SLVT.
- The clocks moved the other way. The reference register from which the port budgets count arrives 7 ps
  earlier at SS (379 against 386 ps), and ``u_res_tx``'s capture 5 ps later, so both help these inputs.
- The weak input buffer is not there for hold. ``res_ready`` to ``u_res_tx.held[2]`` holds +51.2 ps at FF in
  2.1 (+43.0 in 2.0), above the 35 ps that the layout asks for (its 15 ps margin against data 20 ps early).
  The flow's own final timing ranks ``scan_out[1]`` first (+19.0 ps), where sign-off reads +62.3 ps. So the
  layout's setup repair ends on scan outputs that sign-off does not rank, which may be why it left
  ``input99`` small. We did not trace the repair's order.

Names of inserted cells differ between the two runs. A cell counted as removed and added can be the same
buffer under a new name (the ``wgt_valid`` input buffer is ``input194`` in 2.0 and ``input193`` in 2.1, a
BUFx6f SLVT in both).

The hold buffers on ``wgt_data[60]``
====================================

Run r38 named ``wgt_data[60]`` to ``u_wgt_rx.beat_data[60]`` as the path behind the spares' cost. That was
the first attempt's worst path (+15.7 ps, at ``de162ba``). In r38 itself the path reads +61.3 ps, and r38's
record now says so. Release 2.0 already had six hold buffers on it. The reading of each layout at FF
(``runs/reports/r39-wgt-data-60.txt``):

.. list-table:: ``wgt_data[60]`` to ``u_wgt_rx.beat_data[60]``, ps
   :header-rows: 1

   * - Layout
     - Hold buffers, their delay at FF
     - Hold at FF
     - Hold without them
     - Setup at SS
   * - release 2.0
     - 6 BUFx2, 69.9
     - +37.2
     - -32.7
     - +51.0
   * - r38, first attempt
     - 4 BUFx2 and 2 BUFx4, 81.0
     - +48.4
     - -32.6
     - +15.8
   * - release 2.1 (r38, this run)
     - 4 BUFx4, 66.5
     - +36.6
     - -29.9
     - +61.4

The sign-off hold budget needs about half of them. The minimum input delay is 0 ps from the reference
register. At FF the capture register's clock, behind ``u_wgt_rx``'s beat clock gate, arrives 31 to 37 ps after
that reference. With the 8 ps hold uncertainty and about 5 ps of hold time, the path without its hold buffers
would miss sign-off's hold check by 30 to 33 ps. Release 2.0's six BUFx2 give 70 ps. About 33 ps of that
meets sign-off's budget, and the other 37 ps meets the layout's 20 ps offset and its 15 ps margin, so three
of the six are needed by sign-off and the other three by the layout's targets alone. "Without them" keeps the
wire loads as they are, so it is an estimate within a few picoseconds.

What is open from this reading
==============================

These are suggestions, not changes. The release's layout is as built.

- An ECO that sizes ``input99`` up to a BUFx6f SLVT, as in release 2.0, would return about 20 ps at SS to the
  ``res_ready`` paths, the difference of the two cells' delays. Hold at FF (+51.2 ps) leaves room, and no
  layout change was made in this job.
- The layout flow's own timing reads the scan outputs about 40 ps worse than sign-off (``scan_out[1]`` at
  +19.0 against +62.3 ps), so its setup repair spends effort there first. Timing output ports in the flow as sign-off does would let
  repair reach the stream inputs.
- The layout's 20 ps offset and 15 ps margin at the stream inputs cost ``wgt_data[60]`` about three hold
  buffers beyond what sign-off's hold budget needs, and the other stream inputs were not read one by one. The offset covers flat timing, which counts the
  port budgets from the mean arrival over the tiles' registers as well (run r33). Narrowing it would need
  flat hold at FF checked again.

Hand-off
========

``make grade-handoff`` wrote ``build/handoff-1200`` with its manifest and ``dba_top_spares.txt`` (440 spares, all
free), and ``make handoff`` wrote release 1.3's set beside it. The grade's manifest heads with "Speed grade: 1.2
GHz, clk at 833 ps (release 2.1)" and names commit ``f1dadde`` with a clean tree. It names the whole runs
``dba_top_1200`` and ``dba_tile_1200``, both PASS, with the sha256 of each ``report.json``. The
``--release`` runs were made after the hand-off in their own folders, so the manifest does not name them.
The loop-slack report in the set reads as ``runs/reports/r38-loop-slack.txt``.

CI
==

``.ci/run`` passed on a clean clone of ``8f84c59``, the commit that adds this record, with an empty ``HOME``
and an empty build folder, in 796 s (about 13 minutes) on the developers' machine. Run r38's CI took 797 s.
There is no lock beside a CI clone, so its lock checks are not applicable. This paragraph was added by the
commit after ``8f84c59``, which changes this record only.

Not checked or not met
======================

- The second mutant draw of release 1.3's bench stays at 25 of 30 (listed miss, run r32).
- The MD5 sums of releases 1.1 to 1.3 could be compared with the working build only (see Byte comparisons).
- The path reading of release 2.0 comes from a rebuild of its commit, not from run r36's build, which no
  longer exists. The rebuild's sign-off figures equal r35's and r36's.
- The reading of the worst paths leaves output ports out. It does not explain why the layout's repair left
  ``input99`` small, and it estimates the slack without hold buffers with loads unchanged.
