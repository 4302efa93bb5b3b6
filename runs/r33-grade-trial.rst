==========================================================
r33: release 1.3 at 833 ps, the trial of the 1.2 GHz grade
==========================================================

Before changing anything for the grade we built release 1.3's RTL (the frozen RTL with the tile-count and
count-clear patches) at 833 ps with the flow of release 1.x, in the grade's own folder (``build/g1200``),
with scan flops, clock gates, OCV and uncertainty in, and read the worst paths by class. The only settings
the grade added are the outline of release 1.x and the top's pins from release 1.3's DEF (commit 2c66648).
The plan expected release 1.3's slacks less 56 ps: about -23 ps in the tile, -30 ps at the top, -46 ps flat
and +17 ps on the loop.

Placed, ideal clocks
====================

``make grade-timing`` and ``make grade-classes`` (``scripts/path_classes.tcl``) on the placed levels, SS,
estimated wires. Both levels are inside the 5% of the period (41.7 ps) that the first placement may miss by;
neither misses at all.

.. list-table:: Worst setup slack by class, placed, run r33 (ps)
   :header-rows: 1

   * - Level
     - Class
     - Slack
     - Set by
   * - tile
     - accumulate loop
     - +67.4
     - ``acc_value[0]`` to ``acc_value[16]``, one add and the overflow select
   * - tile
     - lane products
     - +35.8
     - the weight register to the product register, 12 x 8 multiply
   * - tile
     - requantizer
     - +35.6
     - ``scale`` to the first product stage of ``u_requant``
   * - tile
     - input and output ports
     - +326.0, +68.6
     - ``op_valid`` to a clock gate; ``hold`` to ``scan_out[1]``
   * - top
     - reset to the stream ports
     - +30.2
     - ``u_rst_sync_core.stage_2`` to ``wgt_ready`` (also the worst of the weight and load streams)
   * - top
     - result stream
     - +47.4
     - ``u_rst_sync_core.stage_2`` to ``res_last``
   * - top
     - into and out of the tiles
     - +47.9, +239.3
     - ``scan_in[1]`` to ``u_tile_0``; a tile's scan output to the next chain
   * - top
     - SRAM paths
     - +322.3 in, +412.0 out
     - weight bank write enable; weight bank read data to ``u_wbcast``
   * - top
     - feeder and shift
     - +88.9
     - the collector's beat to a pair's address register
   * - top
     - weight broadcast, sequencer and collector
     - +173.7, +175.3
     - tap index to tap register; layer kind to the iteration entry
   * - top
     - ring crossings
     - +638.4, +651.8
     - held data into ``clk`` and into ``ring_clk``, against one core period

Routed, timed by sign-off
=========================

The whole flow to GDS takes under a minute at both levels, so we routed the trial and let sign-off time it
(``signoff run --only timing``, ``runs/reports/r33-signoff-timing.txt``). Every timing group passed.

.. code-block:: text

   dba_tile_1200  setup_slack_ns=0.033377 hold_slack_ns=0.010821 timed_endpoints=6814
   dba_top_1200   setup_slack_ns=0.044972 hold_slack_ns=0.007026 timed_endpoints=29934

Flat timing of the hierarchy, on the layout's own extraction (the own checks' ``flat_timing.tcl`` with the
grade's SDC), missed in two places, and the loop held +93.7 ps in each of the eight tiles:

.. code-block:: text

   func  ss  setup  WNS     -1.7 ps  FAIL   u_rst_sync_core.stage_2 -> wgt_ready
   func  ff  hold   WNS     -4.8 ps  FAIL   load_data[34] -> u_load_rx.beat_data[26]
   shift ff  hold   WNS     -4.8 ps  FAIL   the same path

So the plan's estimate was pessimistic at both levels: synthesis and repair at 833 ps gave back most of the
56 ps. The loop is 53.7 ps clear of its bar and no class of the tile or the top misses.

Causes and fixes
================

The reset path launches from the synchronizer's second stage, which the top's tree clocks at 402 ps, 70 ps
after the flat mean arrival (332 ps) that the port budget counts from. The tree balances the top's registers
against the tiles' insertion delay and leaves the top's own registers late. This is SG-1's case, and its fix
is the plan's: the second stage moves to an early branch of the tree, two buffer levels above its leaf
(``early_clock_registers`` in the clock-tree stage, set for the grade in ``flow/grade/settings.tcl``, and
listed under ``[[timing.offset]]`` in ``signoff/dba_top_1200.toml``). No copy of the synchronizer is made.

The hold misses are at the load inputs, whose budget also counts from that mean. At FF it is 190.6 ps flat but
about 219 ps over the top's own registers, which is what the layout flow and the top's sign-off see, so the
top's 15 ps hold margin left these ends 0.7 to 4.8 ps short flat. A global hold margin of 30 ps fixed them,
but took about 5,400 more hold buffers. Instead the grade's top SDC, in its layout-only branch, repairs hold at the stream
inputs against data 30 ps earlier (``set_input_delay -min -30``); sign-off reads the budgets unchanged.

.. list-table:: Flat timing on the layout's extraction, before and after (ps)
   :header-rows: 1

   * - Check
     - r33 trial
     - with both fixes
   * - func SS setup
     - -1.7
     - +6.8
   * - func FF hold
     - -4.8
     - +5.1
   * - shift FF hold
     - -4.8
     - +5.1
   * - loop, each tile
     - +93.7
     - +93.7
   * - hold buffers at the top (clock tree, global route)
     - 4,621, 252
     - 4,958, 280

What the RTL changes
====================

Nothing. No class misses at placement or in sign-off's timing, and the loop keeps 53.7 ps more than its bar, so
no report calls for a change to the lane, a parallel-prefix adder or a wire stage, and the grade has no timing
patch. Its RTL is release 1.3's, with the two ECO patches. The reset fix is made in the clock tree.

Not checked here
================

The classes were read on the placed levels and the flat paths on the layout's own extraction, not on
sign-off's SPEF. Flat timing and the loop on sign-off's parasitics come from the grade's whole runs (r35).
