==========================
r32: release 1.3
==========================

Release 1.3 was built once from a clean clone of commit ``35ef26d`` into an empty build folder, with the
project's test and flow commands as committed, and with the specification lock beside the clone from the
start. ``make signoff`` ran for 73 minutes: it rebuilt releases 1.0, 1.1 and 1.2, signed off the tile and the
1.0, 1.1 and 1.2 tops, applied the metal-only ECO to the routed 1.2 top (``make metal``), signed off the metal
top, ran the second mutant draw of the 1.3 bench, the own checks on all four tops, and wrote the hand-off set
from the metal top. ``signoff run --release`` then ran on ``dba_tile`` and on ``dba_top_metal``, each with its
own ``--out`` (20 minutes for both).

``make signoff`` ended with exit status 2, from its one failed step: the second mutant draw
(``make mutants-seed7``) caught 25 of 30, under the bar of 26, as in run r31. Every other step passed, and
make went on past the failed step to the own checks and the hand-off set.

Verdicts
========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Whole run
     - ``--release``
   * - ``dba_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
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
     - SIGNOFF PASS, 31 checks
   * - ``dba_top_metal --only design,mutants --seed 7``
     - SIGNOFF FAIL: mutants, 25 of 30 (bar 26) and 18 of 20
     - (not a release run)

Antenna, rebuilt and faults are not applicable to the tops, as in release 1.2. The GDS of the tile and of all
four tops, the metal top's DEF and the hand-off GDS and tile views are the same bytes as those of the working
build in which run r31 e was made (compared by MD5 sum). Every own check passed on all four tops (``make
own-checks``, ``own-checks-eco``, ``own-checks-recovered`` and ``own-checks-metal``: scan shift of all 17
chains with the lengths of release 1.2, known outputs after reset, flat timing, loop slack, SLVT, stage
targets and the IR sum), and ``make handoff`` wrote the hand-off set with ``dba_top_spares.txt`` (440 spares,
24 used), which the manifest checked against the DEF that sign-off judged.

Excerpts, committed beside this record: ``runs/reports/r32-dba_tile-release.txt`` and
``runs/reports/r32-dba_top_metal-release.txt`` (verdict lines of the two release runs),
``runs/reports/r32-dba_top_metal-frozen.txt`` (the frozen and goals items of the metal top's release run) and
``runs/reports/r32-loop-slack.txt`` (the loop-slack report as handed over).

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 111 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 973 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dba_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   base_layers  pass  0 changes
   layer/M9  pass  0 changes
   nets_rerouted  pass  45 (at most 45)
   func  ss  setup  WNS      9.8 ps  TNS        0.0 ps  pass
   func  ff  hold   WNS     10.3 ps  TNS        0.0 ps  pass
   shift ff  hold   WNS     10.3 ps  TNS        0.0 ps  pass
   overall                                   139024 cells   9379 SLVT   6.7% pass
   VDD tile and top  1.801% (at most 3.0%) pass
   spare_list: 440 spares, 24 used

Figures
=======

.. list-table:: Release 1.2 (run r29) against release 1.3 (this run)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - spare cells used and free (ties aside)
     - 0 and 400
     - 24 and 376, in five clusters
   * - cells added, removed, resized, moved; nets rerouted (against the previous release)
     - 772, 1,862, 5,026, (moved not counted); 13,897
     - 0, 0, 0, 0; 45
   * - base layers, V7, M8, V8 and M9 against the previous release
     - (not frozen)
     - 0 changes each
   * - setup at SS, top (sign-off)
     - +24.8 ps
     - +26.5 ps
   * - hold at FF, top (sign-off; flow's extraction)
     - +12.4 ps; +14.7 ps
     - +12.4 ps; +14.7 ps
   * - flat setup at SS and hold at FF, func; shift hold at FF
     - +9.9 and +10.3 ps; +10.3 ps
     - +9.8 and +10.3 ps; +10.3 ps
   * - loop slack, each of the eight tiles
     - +72.7 ps
     - +72.7 ps
   * - SLVT cells overall (share)
     - 9,379 (6.7%)
     - 9,379 (6.7%)
   * - synthesized top cells; routed own cells
     - 14,760; 30,128
     - 14,777; 30,128
   * - power of the workload at TT
     - 144.58 mW
     - 144.58 mW
   * - static IR drop, tile and top added, VDD and VSS
     - 1.80% and 1.74%
     - 1.80% and 1.74%
   * - mutants of the top, release draw; second draw (seed 7)
     - 27 of 30 and 18 of 20; 24 of 30 and 18 of 20
     - 28 of 30 and 18 of 20; 25 of 30 and 18 of 20
   * - bench runs of the top; cycles of a 3 x 3 16-to-16 layer; workload run
     - 12 (the 1.1 bench); 9,238; 657 to 42,243 ns
     - 12 (the 1.3 bench); 9,238; 657 to 42,243 ns

The synthesized cell count rises by 17 because the netlist for equivalence is resynthesized from the RTL
with both patches; the layout's own cells stay 30,128, since the 24 cells that the change uses were spares
already.

Not met, or met only in part
============================

- The second mutant draw (seed 7) catches 25 of 30, under the bar of 26. Its five survivors (weight
  broadcast's branch 3 reset, the weight parser's word index, the configuration receiver's ``armed`` flag, the
  feeder's shift gate and the sequencer's ``layer_start``) are argued to change no port, two of them by
  property proofs of the module run outside the repository; the rest rest on reasoning. ``layer_start``
  resets the result collector's counters, which a finished or aborted layer has already returned to zero.
- Hold at FF on the flow's extraction stays 0.3 ps short of the 15 ps margin at the SRAM input of
  ``u_fbank_p1``, as in release 1.2; the spares cannot mend it (run r31). Sign-off reads +12.4 ps, above the
  bar of +10 ps.

CI
==

``.ci/run`` had passed on the commit this release was built from (``35ef26d``), in 919 s, before this run.
After it, ``.ci/run`` passed on a clean clone of the release commit (``b9f47f8``) with an empty ``HOME`` and no
specification lock beside the clone, in 1,049 s (the lock check of every configuration not applicable). A first
try of that run under ``env -i`` failed in synthesis, since it cleared ``FLOW_HOME`` and the platform's Liberty
path became ``/platforms/...``; the project takes the flow's location from that variable, as the README says.

Correction
==========

The list above says that two of the seed-7 survivors were shown unobservable by property proofs of the module
run outside the repository. Those proofs are not in the repository, no make target runs them and no record
holds their results, so they are withdrawn as evidence: all five survivors rest on reasoning (the release 2.0
work, run r35).
