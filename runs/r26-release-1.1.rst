==========================
r26: release 1.1
==========================

Release 1.1 is release 1.0 with the pixel-tile count, made as a functional ECO of the routed top (run r25
tried it). We cloned commit ``caf4533`` into an empty folder with an empty build folder and ran
``make signoff``: release 1.0 rebuilt to GDS, whole sign-off runs of ``dba_tile`` and of the release 1.0
top, the ECO on that routed top, a whole sign-off run of the ECO'd top (``signoff/dba_top_eco.toml``), the
own checks on both tops and the hand-off set from the ECO'd top. ``signoff run --release`` then ran on the
tile and on the ECO's configuration, each into its own folder. Every run used ``-j 8``, one at a time.

Every run passed. The rebuilt release 1.0 GDS of the tile and of the top are the same bytes as r24's, and
the ECO'd top's GDS is the same bytes as that of the ECO built for the record run before the release.

.. list-table:: Verdicts of run r26
   :header-rows: 1

   * - Run
     - Verdict
   * - ``dba_tile``, whole
     - SIGNOFF PASS, 28 checks
   * - ``dba_top`` (release 1.0 rebuilt), whole
     - SIGNOFF PASS, 30 checks
   * - ``dba_top_eco``, whole
     - SIGNOFF PASS, 31 checks
   * - own checks on the release 1.0 top and on the ECO'd top
     - every check passes on both
   * - hand-off set from the ECO'd top
     - written, manifest complete
   * - ``dba_tile``, ``--release``
     - SIGNOFF PASS, 28 checks
   * - ``dba_top_eco``, ``--release``
     - SIGNOFF PASS, 31 checks

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 140 s
           note: placement: frozen.except allows 29 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dba_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``runs/reports/r26-*`` hold the verdict lines of both ``--release`` runs and the loop-slack report.

Before and after
================

.. list-table:: The top of release 1.0 (r24) and the ECO'd top (r26), sign-off and own checks
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - top's own cells, routed; area
     - 31,065; 4,342.2 um2
     - 31,218; 4,361.7 um2
   * - cells added, removed, resized, moved
     - none
     - 182, 29, 0, 0
   * - nets rerouted
     - none
     - 372
   * - setup at SS (sign-off)
     - +24.1 ps
     - +23.4 ps
   * - hold at FF (sign-off)
     - +9.8 ps
     - +13.4 ps
   * - flat func setup at SS, hold at FF (own check)
     - +8.6, +10.3 ps
     - +8.6, +10.3 ps
   * - loop slack, each tile instance
     - +72.7 ps
     - +72.7 ps
   * - power of the top on the workload at TT (estimate)
     - 144.69 mW
     - 144.70 mW
   * - IR drop of the top, VDD and VSS; tile and top added (estimate)
     - 1.64%, 1.60%; 1.80%, 1.74%
     - 1.64%, 1.60%; 1.80%, 1.74%
   * - scan chains on ``clk``, flops; chain 16
     - 1,189 to 1,191; 50
     - 1,189 to 1,200; 59
   * - mutants of the top's bench, release draw
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The ECO's hold repair lifted the top's worst hold from +9.8 to +13.4 ps, since it repairs every end under
the 15 ps margin on extracted wires at FF, where release 1.0 had repaired on the global-route estimate.
Setup stays within 0.7 ps of release 1.0 because the repair aims at the released slack. The ECO added
the 134 cells of its logic and clock buffers and 48 of repair.

Not checked or open
===================

The SRAM views are typical only, so power and IR drop are estimates; ASAP7 LVS traced metal only; the top's
DRC ran on a draw of 137 of 682 windows. The bench was not swept for ``restart`` on the cycle of a last beat,
and a second mutant draw (``--seed 7``, outside this run) fell to 24 of 30 in release 1.0 logic. The
hand-off manifest of this run labels the top's LEF and Liberty with the level's name ``dba_top`` where the
sign-off run is ``dba_top_eco``; the label is mended in the commit after the release. ``signoff/pending``
is empty.
