===================================================
r28: the recovery ECO on the top and its sign-off
===================================================

We wrote the recovery stage (``flow/recover.mk``, ``flow/recover/``) against the counts of r27 and ran it on
the routed 1.1 top of the same build, first with the layout tool alone and then with three whole sign-off
runs of ``signoff/dba_top_recovered.toml`` (``-j 8``). The whole stage takes about two and a half minutes
on eight threads, most of it in the incremental routes.

Trials in the layout tool
=========================

These ran before any sign-off, on the layout tool's own extraction, where the 1.1 top reads +25.9 ps of
setup and +15.1 ps of hold at FF. Each trial changed one thing, for the cause shown.

- The first incremental route stopped with DRT-0073, no access to the SI pins of two flipped SDFHx3
  registers. The SI pin was still covered by the wire of its old net, which lost its last pin when the hop
  moved but was never destroyed. The scan step now destroys a net that the hop leaves with no pin, and a
  removed cell is cut from its nets first and destroyed only after the new wires are routed.
- With every hop wired straight from the new source's QN, setup fell to -53.9 ps. The walk ended the
  segment far from the scan output port, which loaded the last register with 32 fF. The group of the
  register nearest the port now goes last, walked back from the port. Setup was then -18.9 ps on the
  result and ready port paths, whose launching registers (``u_res_tx.head_valid``,
  ``u_rst_sync_core.stage_2``) now drove a hop of 7 to 9 fF. A register whose QN starts a path within
  60 ps of the worst now keeps a BUFx2 at the start of its new hop (18 such registers), and setup after the
  scan step is +24.9 ps.
- Downsizing in the size step left design repair 1,170 more nets to buffer than before the step
  (1,335 buffers against 165). A change must now keep the cell's output slew under 60 ps, and repair then
  inserts 160.
- Flat timing after the size step read the ``wgt_ready`` path at +6.2 ps. Port budgets count from the mean
  clock arrival, which flat timing takes over the tiles' registers too, so the top alone reads port paths
  as kindly as paths through tile pins. Steps 2 and 3 now leave alone the cells of port paths as well.

Run a
=====

``SIGNOFF FAIL``: frozen and record, 29 other checks passed. The record check failed only because the
configuration had no row yet. Frozen placement failed on 1,117 cells.

.. code-block:: text

   fail placement: 1117 changes: _18072_ (was 204.876 156.6 MY, is 204.93 156.6 MY), _18073_ (was 205.632 158.22 MY, is 205.686 158.22 MY), ...

A new master keeps the instance's origin, which in a flipped row is the right edge, so every cell downsized
in an MY or R180 row moved by the width it lost. The size step now puts each changed cell back at its
lower-left corner. Setup +24.9 ps, hold +13.4 ps, power 144.58 mW.

Run b
=====

``SIGNOFF PASS`` (30 checks, run with ``--record``). The own flat timing check then read +6.0 ps of setup in
func at SS, 2.6 ps under 1.1's +8.6 ps, on the same ``wgt_ready`` path. The cells of that path are as in 1.1,
and their delays grew by 2 ps in all through the new wires beside them; the launching register's clock
arrives 0.9 ps later for the same reason. Repair reached the released top's worst slack less 1 ps on the
top alone and took no further round (too little gain), since the top alone sees the path 18 ps better than
flat timing does.

Routing those nets first, with the router's option for nets that give way last, did not help, and neither did a size step limited to
threshold swaps, whose flat setup was +6.8 ps. The repair step now ends with threshold swaps of the same
footprint on the top's worst paths, one cell at a time and only where a swap gains, until they have 1 ps over
the released worst or no swap gains, within release 1.1's SLVT count. One swap (``remap17961``, AND2x4 LVT to
SLVT) took the top to +27.5 ps and flat setup to +9.9 ps on the flow's extraction.

Run c
=====

``SIGNOFF PASS``, 30 checks, with ``--record``, on the stage as committed in ``df4ebc2``. Every own check on
the recovered top passes (``make own-checks-recovered``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 134 s
           note: clock_tree: frozen.except allows 40 changes
           note: placement: frozen.except allows 1862 changes
   PASS  slack        36 of 36 items passed, 103 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dba_top_recovered: 30 passed; not applicable: antenna, rebuilt, faults, record
   func  ss  setup  WNS      9.9 ps  TNS        0.0 ps  pass
   func  ff  hold   WNS     10.3 ps  TNS        0.0 ps  pass
   overall                                   139024 cells   9379 SLVT   6.7% pass
   VDD tile and top  1.801% (at most 3.0%) pass

Sign-off reads the same setup and hold in runs b and c (+24.8 and +12.4 ps): its worst paths are other
ones, and the swap moves only what flat timing reads.

What the stage did in run c
===========================

.. code-block:: text

   recover order: 5899 hops, 4932 changed, hops between clock gates 1802 before and 246 after
   recover order: 1464 cells removed
   recover order: 18 hop buffers at registers on critical paths
   recover hold: 398 hold buffers removed
   recover size: 5025 cells changed, 6052 nets to route again
   recover spares: 440 cells in 40 clusters
   recover repair: 314 cells added, 0 resized
   recover repair: remap17961 to AND2x4_ASAP7_75t_SL, worst setup 27.5 ps

The scan step changes 4,932 of the 5,899 hops (the 34 more than r27's 5,865 are, in each of the 17
segments, the hop from its fixed start to the first register and from the last register to the scan output
port). Of the 1,464 cells it removes, 1,229 are hold buffers, 183
design-repair and 52 setup-repair buffers. The hold step removes 398 more in four batches (298, 84, 14 and
2), against the 288 that r27 expected in the first. The repair adds 153 hold buffers, 159 design-repair
buffers on long scan hops and 2 setup buffers.

The top's own cells, spares aside, fall by 1,530 (31,218 to 29,688), against the 1,627 hold buffers
removed. The difference is the repair's hold buffers for the new hops, most of which join registers of one
leaf and still miss the 15 ps margin without a buffer, and the design buffers that long hops between groups
need, less the 235 non-hold cells that the scan step also freed.

Before and after
================

.. list-table:: Release 1.1 (r26) against the recovered top (run c)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2, run c
   * - own cells, spares aside
     - 31,218
     - 29,688
   * - spare cells (40 clusters)
     - 0
     - 440
   * - own cell area (sign-off, um2)
     - 4,361.7
     - 4,211.5
   * - hold buffers
     - 4,943
     - 3,469
   * - scan hops between clock gates
     - 1,802
     - 246
   * - setup at SS, top (sign-off)
     - +23.4 ps
     - +24.8 ps
   * - hold at FF, top (sign-off)
     - +13.4 ps
     - +12.4 ps
   * - hold at FF, top (flow's extraction, after repair)
     - +15.1 ps
     - +14.7 ps
   * - flat setup at SS and hold at FF, func
     - +8.6 and +10.3 ps
     - +9.9 and +10.3 ps
   * - loop slack, each tile
     - +72.7 ps
     - +72.7 ps
   * - SLVT cells, top's own and overall
     - 1,064 and 10,230
     - 267 and 9,379
   * - power of the workload at TT
     - 144.70 mW
     - 144.58 mW
   * - of which the top's own cells
     - 8.99 mW
     - 8.87 mW (spares 0.02 mW)
   * - IR drop, tile and top added
     - 1.80% and 1.74%
     - 1.80% and 1.74%
   * - cells added, removed, resized; nets rerouted (sign-off)
     - 182, 29, 0; 372
     - 772, 1,862, 5,026; 13,897

The repair leaves hold at FF 0.3 ps short of the 15 ps margin on the flow's extraction at one SRAM input
(``u_fbank_p1``, from ``u_feeder.pair[1].p_enable_pin``), where more delay would cost that input's setup
more than the repair's setup aim allows. Sign-off reads the top's hold at +12.4 ps, above the release bar of
+10 ps, and 1 ps under 1.1's +13.4 ps.

The power figure falls by 0.12 mW. The hold buffers that went drew little, and the swaps to higher
thresholds save leakage, which at TT is 21 uW for all the own cells; the 40 spare flops on ``clk`` leaves draw
21 uW.

The stage's own checks were each seen to fail once on a bad input: the flat check after the size step on
the first trial (``FAIL func ss setup slack -41.2 ps``), ``flow/recover/frozen_except.py`` on a removed-cell
list that held a clock buffer and on an unreadable line, and ``flow/recover/power_split.py`` on a power
table with the wrong header. The hand-off's check of the spare list was tried on lists with a missing cell,
a wrong master, a wrong place, a bad line and a wrong name.
