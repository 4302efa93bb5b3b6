===============================================
r37: the clear sweep at one phase, grade's bench
===============================================

Run r35 left the grade's top open on one run of release 1.3's bench,
``case=smoke,case2=short_tiles,test=tile_count``. Its sweep of ``clear_status`` across a held last result beat
found the counting edge once at 833 ps, where it asks for two. The count stepped as specified. The cause is the
ratio of the clocks: a command's latency from the ring edge that samples its data byte depends on that edge's
phase to ``clk``, and at 833 ps two latencies share the phases about 330 to 503 ps. Release 1.3's sweep kept a
trial only when the restarts before and after it agreed, and then still wrote the trial itself at another phase.

Fix
===

``eco/clear_sweep/tb.patch`` (commit ``99fd190``, applied to the grade's sources from ``de162ba``) writes every
command of the sweep at one phase, the one of its first command, and checks it again at each sampling edge.
It prints the wait bound T/gcd(4,000, T), fails when references disagree, runs a pass ahead of each clear
trial, and adds one check: the first count of 1 comes with the beat three edges before the restart's drop, as
the interface's new section Command timing puts it. RTL and outcomes are release 1.3's.

The first draft did not catch a clear that is skipped on the counting edge: each clear trial followed one
that had left the count at 0, so a skipped clear also read 1. The pass ahead of each clear trial makes the
count 1 or more first, and the skipped clear then reads 2 and fails the trial's own count check.

A second fault showed only in sign-off's simulator. It read ``$realtime`` in whole nanoseconds inside the
expression ``$realtime * 1000.0``, so the bench measured a ``clk`` period of 0 and stopped with "clk period
not measured before the sweep". The patch now takes the time into a variable first.

Side by side
============

``make clear-sweep`` (``runs/reports/r37-clear-sweep.txt``), the simulator at one thread a run, 21 runs in
7 s on 8 cores:

.. code-block:: text

   bench and RTL            clk ps verdict  after/on/before  moved/cut  phase bound  wait
   grade_unpatched             833 FAIL     4/1/3            2/6            -     -     -
   grade_patched               833 PASS     4/2/6            4/4          401   833   713
   grade_unpatched             842 FAIL     1/1/6            4/4            -     -     -
   grade_patched               842 PASS     4/2/6            4/4          502   421   300
   grade_unpatched             950 FAIL     1/1/1            3/5            -     -     -
   grade_patched               950 PASS     4/2/6            4/4          282    19    16
   grade_patched               800 PASS     4/2/6            4/4          157     1     0
   release_unpatched           889 PASS     4/2/6            4/4            -     -     -
   release_patched             889 PASS     4/2/6            4/4          276   889   761

The unpatched sweep fails at 833, 842 and 950 ps, and the patched one passes at each, with the clear after, on
and before the counting edge 4, 2 and 6 times. At 800 ps every ring edge has the phase of the first command,
so the search ends at once with a bound of 1. On release 1.3's RTL at 889 ps the patched sweep keeps as many
trials in each outcome as the 1.3 sweep (4, 2 and 6).

.. list-table:: RTL patches of the count's clear (``eco/clear_sweep/mutants``)
   :header-rows: 1

   * - Patch
     - Grade's bench, 833 and 889 ps
     - Release 1.3's bench, 889 ps
   * - ``clear_early``: the clear acts one edge early
     - fails, first 1 four edges before the drop
     - passes
   * - ``clear_late``: the clear acts one edge late
     - fails, first 1 two edges before the drop
     - passes
   * - ``clear_skip``: no clear on the counting edge
     - fails, ``TILE_COUNT`` reads 2 after a trial
     - passes
   * - ``clear_lost``: the clear on the counting edge loses the beat
     - fails, first 1 two edges before the drop
     - passes

Release 1.3's sweep passes all four at 889 ps, which is the gap that the new check and the pass ahead of each
clear close. A beat lost on the counting edge and counted a cycle later still passes both benches, since the
counts on each side of the step do not change (CS-4). It stays listed in the README.

The patch removes 20 lines, all comments, the trial's parity argument, the parity wait and the parity loop
(``runs/reports/r37-patch-removed-lines.txt``). No check line is removed or loosened, and seven added lines
call ``check_failed`` or ``finish_bench``.

The evidence script was seen to fail: given release 1.3's sources as the grade's, it failed on 10 counts
(``runs/reports/r37-clear-sweep-bad-input.txt``).

Sign-off's bench
================

``signoff run signoff/dba_top_1200.toml --only lock,design,bench`` on ``de162ba``'s sources passed every run
but reported the pending row of the ``tile_count`` run as having nothing left under it, so the four pending
rows of ``dba_top_1200`` are removed. In sign-off's simulator the sweep's phase is 393 ps (its start differs
from our simulator's) and the longest wait 713 of 833 ring cycles:

.. code-block:: text

   check: sweep phase, data bytes sampled 393 ps after a clk rise (clk 833 ps, ring_clk 4000 ps), wait bound 833 ring_clk cycles, time-out at 834
   check: sweeps on a last beat, clear_status acting on edge -2 from the restart's drop, clear after, on and before the counting edge 4, 2 and 6 times, restart moved 4 and cut 4 times
   - Verilator: $finish at 312us; walltime 11.228 s; speed 28.564 us/s

The run ends at 312 us of simulated time against about 196 us before the patch, and the bench's watchdog is
400 us. With every one of the 42 commands at the longest possible wait of 832 ring cycles it would end near
350 us. The run took 11.2 s at RTL, and all twelve runs 25 s together. Its time on the netlists is in run r38.

``make grade-ring-bound`` ran release 1.3's ring-node bench with ``clk`` at 833 ps (half periods of 417 and
416 ps) over three seeds: the cleared copy came at most 17 ring cycles after the data byte's edge and 8 after
the rise of ``rst_n``, within the bound of 20 (18 and 8 at 889 ps in ``make ring-bound``).

Not run
=======

The side-by-side runs use our simulator, and sign-off's simulator ran the patched sweep at 833 ps only.
