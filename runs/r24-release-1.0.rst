=================
r24: release 1.0
=================

Release 1.0 was built from a clean checkout of commit ``86f27cf`` into an empty build folder, with
``make signoff`` (both levels to GDS, a whole sign-off run of each level, the own checks and the hand-off
set), followed by ``signoff run signoff/dba_tile.toml --release`` and ``signoff run signoff/dba_top.toml
--release``, each with an output folder of its own (``build/signoff-release/NAME``). The runs took 39
minutes in all on 8 threads. Both levels signed off with and without the release bars, and
``signoff/pending`` is empty.

.. list-table:: Verdicts
   :header-rows: 1

   * - Run
     - ``dba_tile``
     - ``dba_top``
   * - whole run, from ``make signoff``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - ``--release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks

The lines of each report are in ``runs/reports/r24-dba_tile-signoff.txt``, ``r24-dba_tile-release.txt``,
``r24-dba_top-signoff.txt`` and ``r24-dba_top-release.txt`` (the check lines, the verdict and the
figures, taken from the runs' output by grep). The last lines of the top's release run::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dba_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those of runs r20 (tile) and r21c (top), which were built from the same inputs in the
working build folder: the tile's DEF and GDS came out byte for byte the same, and every figure of both
levels matched ``runs/signoff.csv`` within the record check's 2%.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - ``dba_tile``
     - ``dba_top``
   * - setup slack, worst mode and corner
     - +33.3 ps
     - +24.1 ps
   * - hold slack, worst mode and corner (FF)
     - +9.5 ps
     - +9.8 ps
   * - synthesized and routed cells
     - 12,344 and 13,612
     - 14,680 and 31,065 (own cells)
   * - cell area
     - 1,928.8 um2
     - 4,342.2 um2 (own cells)
   * - die area, against the locked goal
     - 3,367.4 um2 (at most 3,368)
     - 65,645.4 um2 (at most 65,646)
   * - power at TT on the workload
     - 4.68 mW
     - 144.7 mW, 135.7 mW of it in the SRAMs and tiles
   * - static IR drop, VDD and VSS
     - 0.16%, 0.14%
     - 1.64%, 1.60%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The own checks passed on the same build: every chain shifted 256 bits (chains 0 to 15 of 1,189 to 1,191
flops through the tiles' chains, chain 16 of 50 flops on ``ring_clk``), no control output was unknown
after the resets in the RTL and both netlists, and the flat timing of the top with all eight tiles met
every mode and corner (func SS setup +8.6 ps, FF hold +10.3 ps, shift with every one of the 19,096 scan
inputs timed). The SLVT share was 8.4% in the tile and 7.3% of 139,961 cells overall, the routed
utilization 61.9% and 53.7%, and the tile's IR drop added to the top's 1.80% (VDD) and 1.74% (VSS).

The loop-slack report (``runs/reports/r24-loop-slack.txt``, also in the hand-off set) gives +72.7 ps in
each of ``u_tile_0`` to ``u_tile_7``, against the 40 ps required, with no exception on these paths::

    u_tile_0  out_channel[2].pixel[3].u_lane.acc_value[0]$_DFF_P_/QN   ...acc_value[14]$_DFF_P_/D   1152.7   1225.4   72.7
    loop slack: pass

The hand-off folder holds 33 files (the views of both levels and the loop-slack report) and the manifest,
whose header reads::

    Commit 86f27cf20a146579cfc8293b1b03bd3a7cb1a67b (HEAD). The working tree was clean.
    No run left a check out. Every layout, RTL and constraint file that a run
    recorded as its input matches the file as it stands.

The manifest names the whole runs of ``make signoff``, from which the views were taken. The release runs
came after them, on the same build, and changed no file of it.

Not run or estimated
====================

The SRAM views are typical only, so SRAM paths, power and IR drop are estimates. ASAP7 LVS traced metal to
the cells' pins without device extraction. The top's DRC ran on a draw of 137 of its 682 windows. The
top's Liberty views leave out ``-through`` and ``-to`` exceptions. No silicon or SoC-level timing was
run. Release 1.0 is commit ``a7ff060``, which adds this record and the release figures to the README,
``doc/plan.rst`` and ``doc/integration.rst`` on top of the build commit ``86f27cf`` and changes no input
of the build. No tag marks it in the repository.
