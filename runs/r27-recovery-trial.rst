===========================================================
r27: what the routed 1.1 top holds that no margin needs
===========================================================

Release 1.2 recovers area and power of the routed release 1.1 top and adds spare cells. Before the first
script changed anything we counted, on the 1.1 top as the release build left it, what the plan's three kinds
of recovery could reach. ``make recover-trial`` (``flow/recover/trial.tcl``) reads the routed 1.1 database
and sign-off's SPEF of run ``dba_top_eco`` at SS and FF, with both corners and both modes in one session
(the flow's SDC leaves ``scan_en`` free, so shift hops are timed with the functional paths). It changes
nothing. The 1.1 build was rebuilt for this from an empty folder (``make signoff`` at ``f641fd9``), and
its three sign-off runs passed as in r26.

On sign-off's parasitics the layout tool reads the 1.1 top at +21.7 ps of setup at SS and +13.4 ps of hold
at FF, against sign-off's +23.4 and +13.4 ps. We did not trace the 1.7 ps between the two sessions. It affects
no count below, since each count compares slacks within the one session.

The top's own cells
===================

The classes are those of r21, told apart by the names that the flow gives each cell.

.. list-table:: Own cells of the routed 1.1 top by class (tiles and SRAMs aside)
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - SLVT cells
   * - synthesized cells
     - 14,571
     - 2,906.6
     - 229
   * - port buffers
     - 351
     - 27.5
     - 44
   * - design repair
     - 6,886
     - 597.8
     - 585
   * - setup repair
     - 3,792
     - 334.6
     - 206
   * - clock tree
     - 675
     - 102.5
     - 0
   * - hold buffers
     - 4,943
     - 392.8
     - 0
   * - total
     - 31,218
     - 4,361.8
     - 1,064

Scan hops and hold buffers
==========================

The 16 top segments of the 17 chains hold 5,865 hops from one top register to the next. Of these, 1,802
run between registers of different clock gates (or from a gated register to an ungated one), and 1,299
cells serve such a hop alone, 1,226 of them hold buffers. That is close to r21's count on the r19 build
(1,755 hops), while the hold buffers on them are fewer than r21's 1,343, as RC-3 expected after the
missed-only repair.

Of the 4,943 hold buffers, 694 sit on a path that starts or ends at a tile pin or a port, which the recovery
leaves alone (RC-1; ports were added in r28). Of the other 4,249, 786 keep the 15 ps margin plus their own
delay (the delay calculator's, at FF with the load each drives, 11 to 18 ps) on every path through them in
both modes. Many of those sit in series on the same paths, each with enough slack to go alone but not
together. Taken with the most slack first and never two that reach a common endpoint, 288 can go at once.

.. code-block:: text

   scan hops between top registers 5865
   scan hops between clock gates 1802, cells on them 1299, hold buffers 1226
   hold buffers 4943, on tile-pin or port paths 694, keeping margin and own delay 786, of which reach no endpoint in common 288

Data-path cells
===============

2,433 cells lie on a path through a tile pin and 4,747 on a path through a tile pin or a port. Of the
19,825 combinational cells off those paths (clock cells, clock gates and hold buffers aside), all have
setup slack at least 50 ps above the top's worst, 19,812 at least 100 ps and 17,620 at least 200 ps. Almost
the whole data path can therefore give slack, and what limits a change is its slew and the nets that it
disturbs, not timing.

Power of the workload at TT
===========================

From sign-off's per-instance table of run ``dba_top_eco`` (``flow/recover/power_split.py``). The tiles'
Liberty views carry no power, so the tiles are the macro share beyond the SRAMs.

.. list-table:: Power of the 1.1 top, workload at TT
   :header-rows: 1

   * - Share
     - mW
   * - SRAMs
     - 34.81
   * - tiles (eight)
     - 100.90
   * - top's own cells
     - 8.99
   * - of which clock tree
     - 2.488
   * - of which clock gates
     - 0.081
   * - of which registers
     - 3.740
   * - of which hold buffers
     - 0.181
   * - of which repair buffers
     - 1.604
   * - of which port buffers
     - 0.004
   * - of which other logic
     - 0.888
   * - leakage of the own cells (within the above)
     - 0.021
   * - total
     - 144.70

The top's own cells draw 6% of the block's power, and the hold buffers 0.18 mW of it. Removing every hold
buffer that the trial counts saves under 0.1 mW, and threshold swaps can save at most the own cells' 21 uW
of leakage at TT. The power bar (no rise with 40 spare flops clocked) is therefore met by the removals
with little to spare, and the recovery is mainly one of cells and area.

Goals
=====

The scan order frees the cells of every hop it changes, which the trial bounds from below by the 1,299 on
hops between gates (the order also changes hops inside a gate). The hold step can take at least the 288 of
the first batch, and batches timed again after each may take more. So the release expects at least
1,587 cells removed, most of them hold buffers, and about 400 cells for the new hops' own hold repair,
the 40 spare clusters (440 cells) and a few buffers. The goals in ``signoff/dba_top_recovered.toml`` were
set from the first whole run of the stage (r28), which removed 1,862 cells, inside those bounds.
