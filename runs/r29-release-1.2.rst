==========================
r29: release 1.2
==========================

Release 1.2 was built once from a clean clone of commit ``7855f53`` into an empty build folder, with the
project's test and flow commands as committed. ``make signoff`` ran for an hour: it rebuilt releases 1.0 and
1.1, signed off the tile, the 1.0 top and the 1.1 top, applied the recovery ECO to the routed 1.1 top, signed
off the recovered top, ran the own checks on all three tops and wrote the hand-off set from the recovered top.
``signoff run --release`` then ran on ``dba_tile`` and on ``dba_top_recovered``, each with its own ``--out``.

The clone had no specification lock beside it until the 1.1 top's run had begun, so the whole runs of the
tile and of the 1.0 and 1.1 tops report the lock check as not applicable. The recovered top's whole run and
both ``--release`` runs compared the lock and passed it.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - ``--release``
   * - ``dba_tile``
     - SIGNOFF PASS, 27 checks (lock not applicable)
     - SIGNOFF PASS, 28 checks
   * - ``dba_top``, release 1.0 top
     - SIGNOFF PASS, 29 checks (lock not applicable)
     - not run (released in r24)
   * - ``dba_top_eco``, release 1.1 top
     - SIGNOFF PASS, 30 checks (lock not applicable)
     - not run (released in r26)
   * - ``dba_top_recovered``, release 1.2 top
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

The GDS of the tile, the 1.0 top, the 1.1 top and the recovered top are the same bytes as those of the
working build in which runs r27 and r28 were made, and the recovery removed, added and resized the same cells
as in run r28c. Every own check passed on all three tops (``make own-checks``, ``own-checks-eco`` and
``own-checks-recovered``), and ``make handoff`` wrote the hand-off set with ``dba_top_spares.txt``, which the
manifest checked against the DEF that sign-off judged.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 171 s
           note: clock_tree: frozen.except allows 40 changes
           note: placement: frozen.except allows 1862 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dba_top_recovered: 31 passed; not applicable: antenna, rebuilt, faults
   func  ss  setup  WNS      9.9 ps  TNS        0.0 ps  pass
   func  ff  hold   WNS     10.3 ps  TNS        0.0 ps  pass
   shift ff  hold   WNS     10.3 ps  TNS        0.0 ps  pass
   u_tile_0 ... acc_value[14]$_DFF_P_/D  1152.7  1225.4  72.7  25.0  pass
   overall                                   139024 cells   9379 SLVT   6.7% pass
   VDD tile and top  1.801% (at most 3.0%) pass
   dba_top_spares.txt lists 440 spare cells of 8 masters

Figures
=======

.. list-table:: Release 1.1 (run r26) against release 1.2 (this run)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - own cells by class: synthesized, port, design repair, setup repair, clock, hold
     - 14,571, 351, 6,886, 3,792, 675, 4,943
     - 14,571, 351, 6,862, 3,742, 675, 3,469, and 18 hop buffers
   * - spare cells (40 clusters of ten and a tie cell)
     - 0
     - 440
   * - own cells, spares aside; area of all own cells (sign-off)
     - 31,218; 4,361.7 um2
     - 29,688; 4,211.5 um2
   * - scan hops between clock gates; hold buffers on them
     - 1,802; 1,226
     - 246; 133
   * - hold buffers: in all, on hops between gates, on tile-pin or port paths, and off those paths with
       15 ps plus their own delay to spare at FF
     - 4,943, 1,226, 694, 786
     - 3,469, 133, 696, 75
   * - setup at SS, top (sign-off)
     - +23.4 ps
     - +24.8 ps
   * - hold at FF, top (sign-off; flow's extraction after repair)
     - +13.4 ps; +15.1 ps
     - +12.4 ps; +14.7 ps
   * - flat setup at SS and hold at FF, func; shift hold at FF
     - +8.6 and +10.3 ps; met
     - +9.9 and +10.3 ps; +10.3 ps
   * - loop slack, each of the eight tiles
     - +72.7 ps
     - +72.7 ps
   * - SLVT cells, top's own and overall (share)
     - 1,064 and 10,230 (7.3%)
     - 267 and 9,379 (6.7%)
   * - power of the workload at TT: SRAMs, tiles, own cells
     - 34.81, 100.90, 8.99 mW (144.70)
     - 34.81, 100.90, 8.87 mW (144.58)
   * - own cells: clock tree, registers, hold buffers, repair buffers, other logic, spares
     - 2.488, 3.740, 0.181, 1.604, 0.888, 0 mW
     - 2.498, 3.763, 0.134, 1.494, 0.873, 0.021 mW
   * - static IR drop, tile and top added, VDD and VSS
     - 1.80% and 1.74%
     - 1.80% and 1.74%
   * - cells added, removed, resized; nets rerouted (against the previous release)
     - 182, 29, 0; 372
     - 772, 1,862, 5,026; 13,897

The 1.2 column's hop and hold-buffer counts come from the trial script run on the recovered top with run
r29's own sign-off parasitics (``flow/recover/trial.tcl`` with that run's SPEF; the 18 hop buffers count as
design repair there). The design and setup repair counts of 1.2 are 1.1's less what the scan step freed (183 and 52) plus what the
repair added (159 and 2). The register power rises by 23 uW with the 40 spare flops and the clock tree's by
10 uW with their leaf loads, and the hold and repair buffers that went save 157 uW.

Not met, or met only in part
============================

- The repair left hold at FF 0.3 ps short of the 15 ps margin on the flow's extraction at one SRAM input,
  where more delay would cost the input's setup (run r28). Sign-off reads +12.4 ps, above the bar of +10 ps.
- The top's own cells, spares aside, fell by 1,530, less than the 1,627 hold buffers removed, because the new
  hops and long hops between groups took 312 repair cells back (run r28).
- Power falls by 0.12 mW only. The recovery is one of cells and area.

The picture of the recovered top, with its spare cells marked, is ``doc/images/dba_top_recovered.png``,
made from this build by ``make recovered-picture``.

CI
==

``.ci/run`` passed on a clean clone of the release commit (``05fe64a``) with an empty ``HOME``, in 712 s,
the lock check of every configuration included.
