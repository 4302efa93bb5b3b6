=====================================================
r38: the 1.2 GHz grade signed off, working build
=====================================================

With the grade's bench patch in (run r37) and release 1.2's spare clusters added to the grade's top, both
grade levels went through whole sign-off runs, tile first, then the own checks on the grade
(``make own-checks-g1200``) and the release runs. The build is the working build at commit ``5321d8d``. The
tile's layout is that of run r35, since no input of the tile changed.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS dba_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

The top's bench passes all 12 runs, and coverage, the release draw of mutants and gate-level simulation now
have figures. The frozen check passed on all four items against release 1.3's DEF. Full lists are in
``runs/reports/r38-dba_tile_1200.txt`` and ``r38-dba_top_1200.txt``, and the release runs are under Release
runs below.

Spare cells and the first attempt
=================================

The first whole run of the top with spares (at ``de162ba``) failed two checks:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 81 s
           error registers: 1 of 5922 registers' next states are undecided: spare_19_flop
   FAIL  record       20 of 21 items passed, 0 s
           fail cell_area_um2: 4461.9, recorded as 4369.8 (within 87.4)

``spare_19_flop`` had taken the clock of its neighbour, ``u_ring_node.u_status_sender.held_data[5]``, which
sits behind the status sender's clock gate. Behind a closed gate the flop keeps its power-up state, and the
proof could not decide its next state within its effort. 31 more spare flops sat on gated branches and were
decided, so that was luck and not a property. Each spare flop now takes ``clk`` ahead of every gate, and keeps
the scan enable and chain place of its nearest ``clk`` register (``5321d8d``). The equivalence and rtl checks
then passed with no undecided or sampled point. The record row of the top was updated from the first attempt
and then from this run.

The spares cost the top some setup slack. The clock tree takes 40 more sinks and was rebuilt around them, and
the hold repair after it added more buffers. In the first attempt the worst path was an input,
``wgt_data[60]`` to ``u_wgt_rx.beat_data[60]`` (+15.7 ps), through six hold buffers. In this run that path has
four and +61.3 ps, and the worst path is ``res_ready`` to ``u_res_tx.held[2]`` (+20.1 ps). This paragraph
named the first attempt's path as this run's until run r39 read both, which also compares the worst paths
with release 2.0's and shows what part of those buffers sign-off's hold budget needs.

.. list-table:: The top, release 2.0 (run r35) against release 2.1 (this run)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1, first attempt
     - 2.1
   * - setup at SS, hold at FF (sign-off)
     - +26.1, +11.0 ps
     - +15.7, +11.6 ps
     - +20.1, +12.1 ps
   * - setup and hold on the flow's extraction (SS)
     - +29.3, +26.9 ps
     - +19.1, +38.1 ps
     - +19.0, +30.8 ps
   * - cells, routed (spares included); cell area
     - 31,026; 4,369.8 um2
     - 32,367; 4,461.9 um2
     - 30,846; 4,382.9 um2
   * - wire length
     - 391,900 um
     - 397,330 um
     - 394,360 um
   * - power of the workload at TT
     - 154.89 mW
     - 154.91 mW
     - 155.01 mW
   * - mutants, release draw
     - not drawn
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The rerun also came out with 1,521 fewer cells than the first attempt. 1,216 of them are hold buffers
(3,717 inserted after the clock tree against 4,933, and 4,265 in release 2.0), since the tree was built again
around sinks that are no longer on gated branches. We did not trace the difference path by path.

Own checks
==========

``make own-checks-g1200`` passed every check:

.. code-block:: text

   func  ss  setup  WNS     21.1 ps  TNS        0.0 ps  pass
   func  ff  hold   WNS     10.3 ps  TNS        0.0 ps  pass
   shift ss  setup  WNS    640.0 ps  TNS        0.0 ps  pass
   shift ff  hold   WNS     10.3 ps  TNS        0.0 ps  pass
   u_tile_0 to u_tile_7: loop slack 58.4 ps each, pass
   overall  141046 cells  13967 SLVT   9.9% pass
   utilization 53.8% (target 52%), 30846 cells, SLVT 5.8%
   VDD tile and top  1.705% (at most 3.0%) pass
   VSS tile and top  1.829% (at most 3.0%) pass
   spares: 40 clusters, 440 cells, 800 inputs tied low, 40 flops on clk, 40 chained in 15 of 17 chains: pass

All 17 chains shift (chains of 364 to 368 flops and a tile in the top, the ring's of 59), and outputs are
known after reset on the RTL and both netlists. The loop-slack report is ``runs/reports/r38-loop-slack.txt``.
The spare check was seen to fail on three copies of the DEF: one spare removed, one input moved to the next
cluster's tie net, and one flop's clock moved to a ``ring_clk`` leaf.

.. list-table:: Power and IR drop against releases 2.0 and 1.3
   :header-rows: 1

   * - Figure
     - 1.3 (r32)
     - 2.0 (r35)
     - 2.1 (r38)
   * - power of the workload at TT, top with tiles
     - 144.58 mW
     - 154.89 mW
     - 155.01 mW
   * - static IR drop, tile and top added, VDD and VSS
     - 1.80%, 1.74%
     - 1.92%, 1.87%
     - 1.71%, 1.83%

Run time of the patched run
===========================

Gate-level simulation repeats each run from three random starts and from all ones, on both netlists. The
patched ``tile_count`` run took 12.2 s at RTL, 14.7 to 18.5 s on the synthesized netlist and 39.0 to 40.5 s on
the routed one. All twelve runs took 23.4 s at RTL, 119 s over the 48 runs on the synthesized netlist and
291 s over the 48 on the routed one. The gatesim check took 931 s of the run's 1,325 s. The sweep's phase was
393 ps in every start, since the clocks do not depend on the random state.

CI (``.ci/run`` with an empty HOME, on a clean clone of ``d6fda17`` with an empty build folder) passed in 861 s,
and again in 797 s on ``86f8e2f``, against 608 s for release 2.0's check of ``a0d58df``. Most of the difference is the grade's top bench, whose
mutant draw repeats the longer ``tile_count`` run, and the clear sweep and read bound add about 15 s. A first
CI run on ``566fa8a`` failed ``make release-inputs``, which judged ``tools/tools.mk`` by checksum although the
grade had added a line to it. It is now judged like the Makefile, by rebuilding release 1.0 (``d6fda17``).

Release runs
============

``make grade-release`` ran ``signoff run --release`` on both levels of the same build, each in its own folder
under ``build/signoff-release`` (``runs/reports/r38-release-runs.txt``):

.. code-block:: text

   SIGNOFF PASS dba_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS dba_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

The release bars apply the bench of the level alone to the mutant draw, and both levels pass them.
``make grade-handoff`` then wrote ``build/handoff-1200`` in 68 s, with ``dba_top_spares.txt`` (440 cells, all
free but the 40 ties) and a manifest that names release 2.1 and both whole runs as PASS.

Not run or weak
===============

* ``flow/grade/spares.tcl`` repeats release 1.2's cluster table and its centre search, because release 1.2's
  script must stay byte for byte and works on a routed database.
* Flat timing and the loop slack are timed on sign-off's parasitics of the routed layouts. The grade's trial
  stages were not rerun.
* The DRC deck ran on 137 of the 682 windows, as in every run.
