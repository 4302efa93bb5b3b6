=======================================================
r35: whole sign-off of the 1.2 GHz grade, working build
=======================================================

With the trial's two flow fixes in (run r33), both grade levels went to GDS and through whole sign-off runs,
tile first, then the own checks on the grade (``make own-checks-g1200``) and the grade's hand-off set. The
build is the working build at commit ``5e670b3``, whose tree the later commits change only in documents and
records.

Two changes came between the first whole runs and these. The tile's scan output budget went from 570 to
575 ps (572 rounded up, so that the tile is never given more than its share). And at the first whole run of
the top, sign-off read only +2.8 ps of setup, on ``wgt_valid`` into ``u_wgt_rx.phase[0]`` through three hold
buffers: the layout-only hold offset of 30 ps at the stream inputs was padding paths that the 480 ps weight
budget leaves short. At 20 ps, which with the flow's 15 ps hold margin still covers the 30 ps between the
flat and the top's mean arrival, the top reads +26.1 ps and flat hold keeps +10.3 ps.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS dba_tile_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dba_top_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim

The frozen check passed on all four items: the top's ports, pins, pin order and outline are those of release
1.3's DEF. Full lists are in ``runs/reports/r35-dba_tile_1200.txt`` and ``r35-dba_top_1200.txt``.

.. list-table:: Figures of run r35
   :header-rows: 1

   * - Figure
     - ``dba_tile_1200``
     - ``dba_top_1200``
   * - setup at SS, hold at FF (sign-off)
     - +35.1, +9.5 ps
     - +26.1, +11.0 ps
   * - hold on the flow's extraction
     - +33.4 ps
     - +26.9 ps
   * - cells, synthesized and routed
     - 12,694 and 13,775
     - 14,775 and 31,026
   * - power of the workload at TT
     - 5.05 mW
     - 154.89 mW, tiles included
   * - IR drop
     - 0.13%
     - 1.79% (own sum, tile and top added: VDD 1.92%, VSS 1.87%)
   * - mutants, release draw
     - 27 of 30, 17 of 20
     - not drawn (open)

Own checks
==========

``make own-checks-g1200`` passed every check in 40 s: all 17 chains shift (tile chains of 827 and 828 flops,
top chains of 1,190 to 1,192 and the ring's of 59), known outputs after reset on the RTL and on both
netlists, flat timing (func SS setup +29.3 ps, FF hold +10.3 ps, shift the same or better), loop slack +58.4 ps
in each of ``u_tile_0`` to ``u_tile_7`` on sign-off's netlists and parasitics (``runs/reports/r35-loop-slack.txt``),
SLVT 11.1% in the tile and 9.6% overall, utilization 63.0% and 53.7% routed, and the IR sum above.

The loop reads 35 ps less than in the trial (+93.7 ps), because the tile was placed again after the scan
output budget changed and the flow chose another lane layout. It is 18 ps clear of its bar.

The open bench run
==================

One run of the locked release 1.3 bench fails at 833 ps: ``case=smoke,case2=short_tiles,test=tile_count``.
Its last part sweeps ``clear_status`` across a last result beat and then requires a clean step of the count
from 0 to 1 over the places of the beat, with the clear landing before, on and after the counting edge, and
on it at least twice. At 833 ps it lands on the edge once:

.. code-block:: text

   check: clear_status with the last beat -3 clk cycles from the restart's drop: on the counting edge, leaves 1, TILE_COUNT 1
   check: clear_status with the last beat -5 clk cycles from the restart's drop: one cycle or more after the counting edge, leaves 0, TILE_COUNT 0
   check: clear_status with the last beat -4 clk cycles from the restart's drop: one cycle or more after the counting edge, leaves 0, TILE_COUNT 0
   ERROR at 75713.036 ns, cycle 90892: sweeps on a last beat: clear after, on and before the counting edge 2, 1
   and 4 times, restart moved 3 and cut 5 times

The count behaves as the specification states: 0 where the beat lands a cycle or more before the clear, 1 on
the edge, and the beat counts to 1 after it. What fails is the sweep's own demand for two landings on the edge.

We made three attempts, and none passes:

1. The run as sign-off makes it (seed 1): one landing on the edge.
2. The compiled bench of the same run with seeds 2 to 5 (``runs/reports/r35-tile-count-sweep.txt``): one
   landing each; seed 5 also has no trial with the clear after the edge, so its step check fails too. These
   runs are evidence only and replace nothing.
3. A comparison of the sources: the grade's RTL and bench under ``build/g1200/src`` are byte-identical to
   release 1.3's under ``build/eco/metal/src``, and release 1.3's run passes at 889 ps. So the miss follows
   the clock ratio in the bench (4 ns against 833 ps rather than 889 ps): the trials place the last beat in
   whole ``clk`` cycles from a restart that crosses from ``ring_clk``, and at this ratio the trials that keep
   the same crossing latency fall on the edge once.

The bench is locked and the grade's RTL may change nothing that a port or register shows, so the run stays in
and is listed in ``signoff/pending``, with coverage, mutants and gatesim, which need every run to pass. The
top's mutant draw and coverage therefore have no figure at 833 ps. The grade's RTL is release 1.3's, whose
release draw caught 28 of 30 and 18 of 20 at 889 ps (run r32); that is a figure of the same RTL and bench, not
of this run.

Hand-off
========

``make grade-handoff`` wrote ``build/handoff-1200`` in 47 s: GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF, the SDC as written and as applied in each mode and corner, the loop-slack report and the manifest. The
manifest's head names the grade, and its run table gives ``dba_top_1200`` as OPEN and ``dba_tile_1200`` as
PASS.

Not run here
============

``signoff run --release`` on the grade's levels: the top cannot pass it while the run above is open. It runs
in the release build.
