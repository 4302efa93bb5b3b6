===============
Release history
===============

Cozumel-DBA has shipped in two speed grades with the same outline and pins. Releases 1.0 to 1.4 run the core
clock at 889 ps (1.125 GHz), and releases 2.0 to 2.3 at 833 ps (1.2 GHz). Releases 1.1 to 1.4 each change the
routed top of the release before: 1.1 by a functional ECO, 1.2 by a second ECO that recovers area and power and
places spare cells, and 1.3 and 1.4 by metal-only changes on those spares. Release 2.0 implements both levels
again from release 1.3's RTL, release 2.1 adds a bench patch and spare cells of the grade's own, and releases 2.2
and 2.3 are metal-only changes of the routed top before them. Releases 1.4 and 2.3 have one RTL. The current
targets and open items are in the README.

A release is named by its commit. The commit that a release names adds only its record and figures to the
commit it was built from, and changes no input of the build. No tag marks any release.

Releases 1.4 and 2.3
====================

Releases 1.4 and 2.3 fix three faults of the function, each seen in simulation of releases 1.3 and 2.2 with
inputs that the specification allows.

- A kernel record was held from a pixel tile's last load beat until the tile's last layer ended. When the
  load stream ran ahead of the weight stream, the tile's first layer record sat behind that held kernel
  header, and the block hung with ``wgt_ready`` low and ``STATUS`` at 0x50 (releases 1.0 to 2.2). The kernel
  record now waits on the weight banks alone: a bank is released only when its layer has drained, so the
  banks hold it while a layer waits or runs.
- The configuration receiver is armed in reset, so that a command written during a core reset lands when the
  reset ends. At power-up the ring node's sender could hold a request that it never raised until its own
  reset acted, two to three ``ring_clk`` edges after ``ring_rst_n`` fell, and a core reset released first took
  it. The readies then opened before ``ring_rst_n`` rose and ``STATUS`` never read 0x43, so the firmware hung
  in start-up step 4 (releases 1.3 to 2.2). The request now reaches the core's synchronizer only while the
  ring reset input is high.
- Release 1.3 could act on a ``COMMAND`` twice across a core reset, which release 2.2 had fixed in the grade
  alone. Release 1.4 takes release 2.2's fix, so the 20-cycle wait goes for both grades.

The RTL patch ``eco/kernel_boot/rtl.patch`` applies on release 2.2's RTL and on release 1.3's with release 2.2's
command patch, which give the same sources, so releases 1.4 and 2.3 have one RTL and one bench.

Each is a metal-only change of its start's routed top. Release 2.3 uses two spare cells of release 2.2's top and
reroutes 8 nets. Release 1.4 uses six of release 1.3's and reroutes 15 nets: the weight parser's inverter in
cluster 32, and in cluster 12 beside the receiver the request's AO22, the ``taken`` flop (one of the few 1.x
spare flops on an ungated leaf of ``clk``), its AOI22 and an inverter and a NAND2 that mask the term that both
command pulses share. A first mapping that masked each pulse in cluster 21, beside the pulse registers, ran its
wires beside the clock leaves of a feeder pair (run r42). Base layers, V7 to M9, ports, pins, outline, keep-out,
supply straps and tiles are the starts'.

.. list-table:: Where releases 1.4 and 2.3 live
   :header-rows: 1

   * - Part
     - Where
   * - RTL patch, on the stacks of releases 1.3 (with ``eco/command_once/rtl.patch``) and 2.2
     - ``eco/kernel_boot/rtl.patch``
   * - bench patch with ``+test=kernel_after_load`` and ``+test=power_up_order``, on the grade's bench
       patches, and four mutants of the fix
     - ``eco/kernel_boot/tb.patch``, ``eco/kernel_boot/mutants/``
   * - make rules and layout scripts (trial, rewire), with release 1.3's routing, splice and final steps
     - ``flow/fix.mk``, ``flow/fix/``, ``flow/metal/``
   * - sign-off configurations
     - ``signoff/dba_top_fix.toml``, ``signoff/dba_top_1200_fix.toml``
   * - routed tops, GDS and spare lists
     - ``build/eco/fix/top``, ``build/g1200/fix/top``
   * - hand-off sets of releases 1.4 and 2.3, and of 1.3 and 2.2
     - ``build/handoff`` and ``build/handoff-1200`` (``make handoff``, ``grade-handoff``),
       ``build/handoff-1.3`` and ``build/handoff-1200-2.2`` (``make handoff-1.3``, ``grade-handoff-2.2``)

``make kernel-boot-sweep`` is the evidence for the fixes. Both new tests fail on the RTL of releases 1.3 and 2.2
at 889 and 833 ps and pass on the patched RTL at both, each of the four mutants fails a test, and the twelve
bench runs of both new releases pass. The power-up test sets its start through the ports alone (a command or
``CTRL`` change held in the ring node while both resets fall, in both orders of release, and seeded starts);
it forces no register, so it runs unchanged at gate level, but it does not start from random register states.

The release run is r42, a clean checkout of commit ``fb1ae4a`` whose ``make signoff`` rebuilt and signed off
releases 1.0 to 2.2, continued in the same build for the new tops at ``0034c9d``. Sign-off's bench of both
releases builds in under a minute: the bench patch hands ring frames to one process and keeps one test
dispatch, where release 2.2's bench took about 12 minutes to build, and CI now takes about ten minutes.
``make fix-release`` runs ``--release`` on both levels of both releases.

.. list-table:: Verdicts of releases 1.4 and 2.3, release run r42
   :header-rows: 1

   * - Level
     - Whole run
     - ``--release``
   * - ``dba_tile`` (release 1.4's tile, release 1.0's layout)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - ``dba_top_fix``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - ``dba_tile_1200``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - ``dba_top_1200_fix``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

.. list-table:: Releases 1.3 and 2.2 against releases 1.4 and 2.3 (runs r42)
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
     - 2.2
     - 2.3
   * - spare cells used (all releases), nets rerouted
     - 24; 45
     - 30; 15
     - 6; 11
     - 8; 8
   * - setup and hold of the top (sign-off)
     - +26.5 and +12.4 ps
     - +23.6 and +12.4 ps
     - +20.1 and +12.1 ps
     - +20.1 and +12.1 ps
   * - flat setup at SS and hold at FF; loop slack
     - +9.8 and +10.3 ps; +72.7 ps
     - +9.8 and +10.3 ps; +72.7 ps
     - +21.1 and +10.3 ps; +58.4 ps
     - +21.1 and +10.3 ps; +58.4 ps
   * - power at TT; IR drop, tile and top added
     - 144.58 mW; 1.80% and 1.74%
     - 144.58 mW; 1.80% and 1.74%
     - 155.01 mW; 1.71% and 1.83%
     - 155.01 mW; 1.71% and 1.83%
   * - mutants, release draw, top
     - 28 of 30 and 18 of 20
     - 28 of 30 and 18 of 20
     - 28 of 30 and 18 of 20
     - 28 of 30 and 18 of 20

Release 1.4's top setup is 2.9 ps lower than 1.3's on the ``res_ready`` port path, which the fix does not touch.
The port budgets count from the clock's mean arrival as sign-off takes it, and the register printed as that
reference moved from 414.2 to 417.1 ps while our own mean of every clock pin moved by less than 0.01 ps, so its
goal allows 5 ps below 1.3's; the cause was not confirmed. Release 2.3's is equal to 2.2's. The own flat timing,
which times the top with its tiles from our own reference, is equal in both.

Release 2.2
===========

Release 2.2 makes a ``COMMAND`` act once across a core reset in the 1.2 GHz grade. In releases 1.3 to 2.1 a
command that the core took less than about two ``ring_clk`` cycles before a core reset could have its
acknowledge cut off by the reset and then land a second time with the configuration replay, so firmware leaves
20 ``ring_clk`` cycles after its last ``COMMAND`` write before it resets the core. Release 2.2 needs no wait.
``doc/interface.rst`` (section Commands and a core reset) gives what ``STATUS`` reads after the replay for each
edge of the reset, and ``doc/integration.rst`` (section Release 2.2) gives the firmware's side. Release 1.x
keeps release 1.3's behaviour.

The change is a metal-only ECO of the routed 2.1 top on the grade's spare cells. The configuration receiver
gains one register, ``taken``, held in the spare flop ``spare_19_flop``, and its logic takes five more cells of
the same cluster 19: two INV, the AOI22, the AO22 and one NAND2. The flop sits on an ungated leaf of ``clk`` and
stays on its scan chain, so the chains keep release 2.1's lengths. Eleven nets are rerouted (the five new
outputs, the cluster's tie net, the flop's scan output and four nets that gain or lose a pin), and the new wires
run on M2 to M4. The base layers, V7 to M9, the ports, pins, outline, keep-out, supply straps and the tile are
release 2.1's.

.. list-table:: Where release 2.2 lives
   :header-rows: 1

   * - Part
     - Where
   * - RTL patch, stacked on the grade's sources
     - ``eco/command_once/rtl.patch``
   * - bench patch with the reset sweep (``+test=command_reset``), and six mutants of the fix
     - ``eco/command_once/tb.patch``, ``eco/command_once/mutants/``
   * - make rules and layout scripts (trial, rewire), with release 1.3's routing, splice and final steps
     - ``flow/grade/metal.mk``, ``flow/grade/metal/``, ``flow/metal/``
   * - sign-off configuration
     - ``signoff/dba_top_1200_metal.toml``
   * - routed top, GDS and spare list
     - ``build/g1200/metal/top``
   * - hand-off set of release 2.2, and of release 2.1
     - ``build/handoff-1200`` (``make grade-handoff``), ``build/handoff-1200-2.1`` (``make grade-handoff-2.1``)

``make grade-metal`` runs the trial on sign-off's parasitics of the 2.1 top, rewires the spare cells on the
released database, routes the changed nets in a scratch database where every other wire is held, splices them
back and times the result in both modes. The configuration includes the grade top's locked limits, takes the
resynthesized patched RTL as its netlist for equivalence, and freezes ports, pins, pin order, outline, clock
tree, placement and base layers against the 2.1 DEF, with V7, M8, V8 and M9 held wire for wire. Its goals allow
no cell added, removed, resized or moved, at most 11 rerouted nets, and setup at SS no more than 1 ps below
release 2.1's +20.1 ps.

``make command-sweep`` is the evidence for the fix. It runs the reset sweep on the grade's RTL without the RTL
patch at 833 and 889 ps and on release 1.3's at 889 ps, where the sweep must fail in the window of the second
act, then on the patched RTL at both periods, where it must pass, and on each mutant at both periods, where it
must fail. It also runs the grade's 12 bench runs on the patched sources at 833 ps. ``make
own-checks-g1200-metal`` runs the own checks on the metal top, with the spare check reading the list of used
cells. ``make grade-metal-picture`` draws ``doc/images/dba_top_1200_metal.png`` with the used spares marked
apart from the free ones.

The working build is run r40, and the release run is r41 from a clean checkout of commit ``03715f3``. Its first
whole run of the 2.2 top failed only the record check, for want of recorded figures, so after commit ``eefe184``
recorded them the 2.2 sign-off, own checks, hand-off and release runs ran again on the same build. ``make
grade-release`` runs ``--release`` on ``dba_tile_1200`` and ``dba_top_1200_metal``.

.. list-table:: Verdicts of release 2.2, release run r41 (clean checkout of ``03715f3``)
   :header-rows: 1

   * - Level
     - Whole run
     - ``--release``
   * - ``dba_tile_1200``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``dba_top_1200_metal``
     - SIGNOFF PASS, 31 checks (second pass, run r41)
     - SIGNOFF PASS, 31 checks

.. list-table:: Release 2.1 against release 2.2 (runs r39 and r41)
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - spare cells used and free (ties aside)
     - 0 and 400
     - 6 and 394, in cluster 19
   * - cells added, removed, resized, moved; nets rerouted
     - (the grade's own layout)
     - none; 11
   * - setup and hold of the top (sign-off)
     - +20.1 and +12.1 ps
     - +20.1 and +12.1 ps
   * - flat setup at SS and hold at FF
     - +21.1 and +10.3 ps
     - +21.1 and +10.3 ps
   * - loop slack, each tile; SLVT share overall
     - +58.4 ps; 9.9%
     - +58.4 ps; 9.9%
   * - power of the workload at TT
     - 155.01 mW
     - 155.01 mW
   * - IR drop, tile and top added
     - 1.71% and 1.83%
     - 1.71% and 1.83%
   * - mutants, release draw, top and tile
     - 27 of 30 and 18 of 20; 27 of 30 and 17 of 20
     - 28 of 30 and 18 of 20; 27 of 30 and 17 of 20
   * - reset sweep (``make command-sweep``)
     - fails in the window of the second act
     - passes; the RTL without the patch fails on ``C - 1`` to ``C + 4`` at 833 ps, and each mutant fails

The reset sweep checks what ``STATUS`` reads after the replay, not the cycle in which the replay lands. The new
test runs at gate level only inside sign-off's gate-level simulation of the metal top. Release 1.x's spare flops
take the clock leaf of their neighbour, which can sit behind a clock gate, so a 1.x version of this fix would need
a flop on an ungated leaf near the receiver (design review row CO-5). Release 1.x is not changed.

Release 2.1
===========

.. image:: images/dba_top_1200.png
   :width: 600
   :alt: floorplan of the routed dba_top of the 1.2 GHz grade: the same placement of tiles, SRAMs, keep-out and
         pin groups as release 1.3, with the 440 spare cells marked

Release 2.1 signs off the 1.2 GHz grade. The design, the RTL and the layout flow of release 2.0 stay. Two things
change (plan section Release 2.1):

- The grade's bench takes a third patch, ``eco/clear_sweep/tb.patch``, which writes every command of the
  ``tile_count`` run's sweep at the phase to ``clk`` of the sweep's first command, prints its wait bound of
  T/gcd(4,000, T) ring cycles, fails on references that disagree, and checks where the count steps, as the
  interface's new section Command timing states it. Release 1.x keeps its bench. ``make clear-sweep`` runs the
  sweep with and without the patch at 800 to 950 ps and against four RTL patches of the count's clear
  (``runs/r37-clear-sweep.rst``).
- The grade's top takes release 1.2's 40 spare clusters (440 cells) in a flow stage of its own,
  ``flow/grade/spares.tcl``, between scan stitching and detailed placement. Each spare flop hangs on ``clk``
  ahead of every clock gate. The picture above, from the grade's routed top (``make grade-picture``), marks
  them.

.. list-table:: Verdicts of release 2.1, release run r39 (clean checkout of ``f1dadde``)
   :header-rows: 1

   * - Level
     - Whole run
     - ``--release``
   * - ``dba_tile_1200``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``dba_top_1200``
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

The release run rebuilt every layout to the same bytes as the working build of run r38, so the figures are
r38's (``runs/r39-release-2.1.rst``). ``make signoff`` ended with status 2 from one step, the second mutant
draw of release 1.3's bench (25 of 30, a listed miss); every release's sign-off run and own check passed.
``signoff/pending`` holds no row of the grade. ``make grade-ring-bound`` simulates the clear's read bound at
833 ps as well.

.. list-table:: Targets against measured results, release 2.1 (run r39 from commit ``f1dadde``, layout and figures as r38)
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Where
   * - Core clock 833 ps at SS, 5% OCV, 25 ps setup uncertainty
     - setup met in every mode
     - tile +35.1 ps, top +20.1 ps; flat across the hierarchy +21.1 ps
     - sign-off slack; own flat timing
   * - Hold at FF (and every corner), 8 ps uncertainty
     - met; 15 ps on the flow's extraction where setup allows
     - tile +9.5 ps, top +12.1 ps; flat +10.3 ps; flow's extraction tile +33.4 ps, top +30.8 ps
     - sign-off slack; own flat timing
   * - Accumulate loop setup slack at SS
     - at least 40 ps in every tile instance, no exception
     - +58.4 ps in each of ``u_tile_0`` to ``u_tile_7``
     - ``make loop-slack CHECK_TOP=g1200``
   * - Layer time, 3 x 3 16-to-16, at 16 lanes a tile
     - at most 9,300 cycles
     - 9,238 cycles, 7,695 ns (8,213 ns in release 1.3, 6.3% less)
     - top bench, workload run
   * - Cells of a tile and the top's own (synthesis, routed)
     - at most 48,000 and 34,000
     - tile 12,694 and 13,775; top 14,775 and 30,846, of which 440 spare cells
     - sign-off size; own SLVT check
   * - Spare cells
     - release 1.2's 40 clusters
     - 40 clusters, 440 cells, 800 inputs tied low, 40 flops on ``clk`` in 15 of 17 chains; all free
     - ``make spare-cells CHECK_TOP=g1200``
   * - SLVT share
     - at most 25% per tile and overall
     - tile 11.1%, overall 9.9% of 141,046 cells
     - ``make slvt-share CHECK_TOP=g1200``
   * - Outline, pins, keep-out, layers
     - release 1.3's outline and every pin where its LEF has it
     - 303.156 x 216.540 um and 68.526 x 49.140 um; ports, pins, pin order and outline as release 1.3's DEF
     - sign-off frozen and goals; ``make stage-targets CHECK_TOP=g1200``
   * - Static IR drop
     - at most 3% per rail, tile and top added
     - VDD 1.71%, VSS 1.83% (release 2.0: 1.92% and 1.87%; release 1.3: 1.80% and 1.74%), estimate
     - ``make ir-sum CHECK_TOP=g1200``
   * - Power, workload at TT
     - reported
     - 155.01 mW for the top, tiles included (release 2.0: 154.89 mW; release 1.3: 144.58 mW), estimate
     - sign-off power
   * - Testbench, coverage, mutants
     - every run ends in BENCH PASS; 90% of lines and branches; release draw 26 of 30 and 14 of 20
     - top 12 of 12 runs with the grade's bench patch, tile 5 of 5; coverage passes at both levels; top 27 of
       30 and 18 of 20, tile 27 of 30 and 17 of 20; gate-level simulation passes on both netlists
     - sign-off bench, coverage, mutants, gatesim
   * - Routing, DRC, LVS, scan, equivalence
     - clean
     - no router violations or overflow; DRC and LVS pass; every chain shifts; both final netlists equivalent
       to the RTL
     - sign-off routing, drc, lvs, equiv; ``make scan-shift CHECK_TOP=g1200``

The top's setup slack is +20.1 ps against release 2.0's +26.1 ps. Run r39 read the worst paths of both. The
worst input moved from ``wgt_valid`` (+26.1 ps in 2.0, +58.5 ps in 2.1, whose two hold buffers 2.1 does not
have) to ``res_ready`` into ``u_res_tx`` (+54.5 ps in 2.0, +20.2 ps in 2.1). Its input buffer came out as a
BUFx2 RVT where 2.0 has a BUFx6f SLVT, 21 ps slower, while the clocks moved in both inputs' favour. About half
of the hold buffers on the stream inputs (three of six on ``wgt_data[60]`` in 2.0) meet sign-off's hold budget,
and the rest meet the layout's 20 ps offset and 15 ps margin.

At release 2.1 ``make grade-handoff`` wrote release 2.1's hand-off set to ``build/handoff-1200``, with
``dba_top_spares.txt`` and a manifest that names release 2.1, the commit and the whole sign-off runs of both
levels with their verdicts. Since release 2.2 that target writes 2.2's set, and ``make grade-handoff-2.1``
writes 2.1's to ``build/handoff-1200-2.1``.

Release 2.1's commit follows ``f1dadde`` by two commits that change no input of the build (a reading target
and a correction of run r38's record). Release 2.2 supersedes it for the grade.

Release 2.0
===========

Release 2.0 is the 1.2 GHz grade for the ISP's faster bin, built in ``build/g1200`` by the rules in
``flow/grade``, with release 1.3's outline and every top pin where release 1.3's LEF has it.

Release 2.0 builds both levels again from release 1.3's RTL (the frozen RTL with both ECO patches) at 833 ps,
with release 1.x's scripts and the grade's constraints (``constraints/dba_*_1200.sdc``) and settings
(``flow/grade/settings.tcl``). The floorplans take release 1.x's die, and the top reads its pins from release
1.3's DEF (``flow/grade/top_pins.txt``) instead of placing them; ``signoff/dba_top_1200.toml`` freezes ports,
pins, pin order and outline against that DEF. The plan section Release 2.0 derives the budgets at 833 ps.

The trial (``runs/r33-grade-trial.rst``) built release 1.3 at 833 ps and found every path class with positive
slack at placement and in sign-off's timing, and the loop at +93.7 ps, so the RTL does not change and the
grade has no timing patch. Flat timing missed at two places, both fixed in the flow: the core reset
synchronizer's second stage now hangs two clock-tree levels above its leaf, and the layout flow repairs hold
at the stream inputs against data 20 ps early. The working build's sign-off runs are in
``runs/r35-grade-signoff.rst``.

.. list-table:: Verdicts of the grade, run r35
   :header-rows: 1

   * - Level
     - Whole run
   * - ``dba_tile_1200``
     - SIGNOFF PASS, 27 checks
   * - ``dba_top_1200``
     - SIGNOFF OPEN: 26 checks pass; bench, coverage, mutants and gatesim open in ``signoff/pending``

The open item is one run of the locked bench, ``case=smoke,case2=short_tiles,test=tile_count``. It sweeps
``clear_status`` across a last result beat and asks that the clear land on the counting edge in at least two
trials. At 833 ps against the 4 ns ring clock it lands there once, with every other trial on either side and
one clean step of the count from 0 to 1, as the specification states. Three attempts are recorded in run
r35: the run as sign-off makes it (seed 1), the same run with seeds 2 to 5 (one landing each, and seed 5 also
has no clear after the edge), and a comparison of the sources: the grade's RTL and bench are byte-identical
to release 1.3's, whose run passes at 889 ps, so the miss follows the ratio of the two clocks in the bench. The
bench is locked and the RTL may not change what a register shows, so the run stays open. Coverage, the mutant
draw and gate-level simulation of the top need every run to pass, so they gave no figure for the grade.
Release 2.1 closes the run with a bench patch of the grade's own (section Release 2.1).

.. list-table:: Release 1.3 against release 2.0 (runs r32 and r35)
   :header-rows: 1

   * - Figure
     - 1.3 at 889 ps
     - 2.0 at 833 ps
   * - setup and hold of the tile (sign-off)
     - +33.3 and +9.5 ps
     - +35.1 and +9.5 ps
   * - setup and hold of the top (sign-off)
     - +26.5 and +12.4 ps
     - +26.1 and +11.0 ps
   * - flat setup at SS and hold at FF
     - +9.8 and +10.3 ps
     - +29.3 and +10.3 ps
   * - loop slack, each tile
     - +72.7 ps
     - +58.4 ps
   * - cells, tile and top's own (routed); cell area
     - 13,612 and 30,128 (440 spares); 1,928.8 and 4,211.5 um2
     - 13,775 and 31,026 (no spares); 1,964.3 and 4,369.8 um2
   * - SLVT cells, overall
     - 9,379 of 139,024 (6.7%)
     - 13,493 of 141,226 (9.6%)
   * - power of the workload at TT
     - 144.58 mW
     - 154.89 mW (SRAMs 6.41 and 3.74 mW each)
   * - IR drop, tile and top added
     - 1.80% and 1.74%
     - 1.92% and 1.87%
   * - mutants, release draw, top and tile
     - 28 of 30 and 18 of 20; 27 of 30 and 17 of 20
     - not drawn (open); 27 of 30 and 17 of 20

At release 2.0 ``make grade-handoff`` wrote the grade's hand-off set to ``build/handoff-1200``, beside release
1.3's in ``build/handoff``, with a manifest that names the grade at its head and the verdict of each run. The
two sets must not be mixed (``doc/integration.rst``, section Release 2.0).

Release 2.0 was built from a clean checkout of commit ``a0d58df`` (run r36, ``runs/r36-release-2.0.rst``) and is
named by the commit that adds run r36. Its top's whole run stayed SIGNOFF OPEN and ``--release`` failed on the
locked bench's ``tile_count`` run at 833 ps, while the own checks passed, so the grade was not signed off.
Release 2.0's layout is 2.1's without the spares stage, and ``make grade-gds`` at its commit ``b6556b1`` builds
it again (run r39 did, with the sign-off figures of r36).

Release 1.3
===========

Release 1.3 lets ``COMMAND.clear_status`` clear the tile count, as a metal-only change on 24 of release 1.2's
spare cells (``eco/count_clear``, ``flow/metal``). The base layers of the 1.2 top stay exactly as they were. It
also takes a ``COMMAND`` written during a core reset when the reset ends, which release 1.2 lost. The tile and
every port are those of release 1.0. Release 1.3 remains the 1.125 GHz product.

.. image:: images/dba_top_metal.png
   :width: 600
   :alt: floorplan of the routed dba_top of release 1.3: tiles 0 to 3 in the west column and 4 to 7 mirrored
         in the east, two rows of five SRAMs with the observation bank between them, the keep-out in the west
         channel, the port groups on each edge, the free spare cells in red and the 24 used ones in green

The picture is drawn from the routed top of release 1.3 (``make metal-picture``), with each SRAM's
orientation and pin edge, the macro halo, the keep-out, the pins of each edge and the spare cells (each drawn
1.5 um larger than it is), those that release 1.3 uses apart from the free ones and the tie cells.

Release 1.3 is built by ``make signoff`` after release 1.2: ``make metal`` maps the patched logic onto the 1.2
top's spare cells, rewires them, routes the 45 changed nets on M2 to M4 in a scratch database where every other
wire is held, and splices the routes back (``flow/metal``, plan section Release 1.3). Its configuration
``signoff/dba_top_metal.toml`` includes the top's locked limits unchanged, takes the resynthesized RTL with both
patches as its netlist for equivalence, and freezes ports, pins, pin order, outline, clock tree, placement and
base layers against the 1.2 DEF, with V7, M8, V8 and M9 held wire for wire. The trial is
``runs/r30-metal-trial.rst`` and the sign-off runs of the working build are ``runs/r31-metal-signoff.rst``.

Release 1.3 was built from an empty build folder on a clean checkout of commit ``35ef26d`` (run r32,
``runs/r32-release-1.3.rst``). ``make signoff`` rebuilt releases 1.0 to 1.2, signed off the tile and all four
tops (SIGNOFF PASS each), applied the metal-only ECO, ran every own check on all four tops and wrote the
hand-off set from the metal top; ``signoff run --release`` gave SIGNOFF PASS on ``dba_tile`` (28 checks) and on
``dba_top_metal`` (31 checks; antenna, rebuilt and faults not applicable). Its one failed step is the second
mutant draw (25 of 30, bar 26), so ``make signoff`` ends with exit status 2. The GDS and DEF are the same bytes as
those of the working build of run r31 e. Every own check passed on the metal top (``make own-checks-metal``): all
17 chains shift with the lengths of release 1.2, known outputs after reset, flat timing, loop slack, SLVT,
targets and the IR sum.

.. list-table:: Targets against measured results, release 1.3 (run r32, commit ``35ef26d``)
   :header-rows: 1

   * - Target
     - Required
     - Measured
     - Where
   * - Core clock 889 ps at SS, 5% OCV, 25 ps setup uncertainty
     - setup met in every mode
     - tile +33.3 ps, top +26.5 ps; flat across the hierarchy +9.8 ps
     - sign-off slack; own flat timing
   * - Hold at FF (and every corner), 8 ps uncertainty
     - met
     - tile +9.5 ps, top +12.4 ps; flat +10.3 ps
     - sign-off slack; own flat timing
   * - Accumulate loop setup slack at SS
     - at least 40 ps in every tile instance, no exception
     - +72.7 ps in each of ``u_tile_0`` to ``u_tile_7``
     - ``make loop-slack``
   * - Layer time, 3 x 3 16-to-16, at 16 lanes a tile
     - at most 9,300 cycles
     - 9,238 cycles, 16 lanes
     - top bench, workload run
   * - Cells of a tile (synthesis, routed)
     - at most 48,000 (estimate 24,000)
     - 12,344 and 13,612
     - sign-off size; own SLVT check
   * - Top's own cells (synthesis, routed)
     - at most 34,000 (estimate 17,000)
     - 14,777 and 30,128, of which 440 spare cells (24 of them used by release 1.3)
     - sign-off size; own SLVT check
   * - SLVT share
     - at most 25% per tile and overall
     - tile 8.4%, overall 6.7% of 139,024 cells (9,379 SLVT, as in release 1.2)
     - ``make slvt-share``
   * - Starting utilization, plan's definition
     - tile 58%, top 52%
     - sized at 58% and 52%; 61.9% and 53.3% routed
     - ``make stage-targets``
   * - Outline, locked at RTL freeze
     - 1.4:1, wide east-west; top at most 65,646 um2, tile at most 3,368 um2
     - 303.156 x 216.540 um (1.400:1, 65,645 um2); tile 68.526 x 49.140 um (3,367 um2)
     - sign-off goals
   * - Channels, keep-out, pin edges, layers
     - at most 12 um; 30 x 30 um clear below M5; load west, results east, weights north, ring south;
       tiles M1 to M5, top M1 to M7, power on M8 and M9
     - 5.1 um; blocked for cells and M1 to M4; as required
     - ``make stage-targets``, sign-off routing
   * - Static IR drop
     - at most 3% per rail, tile and top added
     - VDD 1.80%, VSS 1.74% (tile and top added), estimate
     - ``make ir-sum``
   * - Power, workload at TT
     - reported
     - 144.58 mW for the top, tiles included (release 1.2: 144.58 mW), estimate
     - sign-off power
   * - Metal-only ECO against release 1.2 (the ECO's own goals)
     - no cell added, removed, resized or moved; base layers and V7 to M9 unchanged; at most 45 nets rerouted
     - none added, removed, resized or moved; base layers and V7 to M9 unchanged; 45 nets rerouted
     - sign-off frozen and goals
   * - Testbench, coverage, mutants
     - every run ends in BENCH PASS; 90% of lines and branches; 85% and 70% of mutants, bench of the level
       alone at a release
     - top 12 of 12 runs (the bench of release 1.3), tile 5 of 5; coverage passes at both levels; top 28 of
       30 and 18 of 20, tile 27 of 30 and 17 of 20; the top's second draw (seed 7) 25 of 30, under the bar,
       and 18 of 20
     - sign-off bench, coverage, mutants
   * - Routing, DRC, LVS, scan
     - clean; ASAP7 DRC no class beyond a stock block's
     - no router violations or overflow; DRC and LVS pass; every chain shifts
     - sign-off routing, drc, lvs; ``make scan-shift``

.. list-table:: Release 1.2 against release 1.3 (runs r29 and r32)
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - spare cells used and free (ties aside)
     - 0 and 400
     - 24 and 376, in five clusters
   * - cells added, removed, resized, moved; nets rerouted
     - (the recovery's)
     - 0, 0, 0, 0; 45
   * - setup and hold of the top (sign-off)
     - +24.8 and +12.4 ps
     - +26.5 and +12.4 ps
   * - hold on the flow's extraction
     - +14.7 ps
     - +14.7 ps
   * - flat setup at SS and hold at FF
     - +9.9 and +10.3 ps
     - +9.8 and +10.3 ps
   * - loop slack, each tile; SLVT cells
     - +72.7 ps; 9,379
     - +72.7 ps; 9,379
   * - power of the workload at TT
     - 144.58 mW
     - 144.58 mW
   * - IR drop, tile and top added
     - 1.80% and 1.74%
     - 1.80% and 1.74%
   * - mutants, release draw; second draw (seed 7)
     - 27 of 30 and 18 of 20; 24 of 30 and 18 of 20
     - 28 of 30 and 18 of 20; 25 of 30 and 18 of 20

``make handoff`` now writes the hand-off set from the metal top, and its ``dba_top_spares.txt`` marks every
spare as used, with the function it serves, or free. ``doc/integration.rst`` gives the firmware's sequence for
the clear and the read bound of 20 ``ring_clk`` cycles.

Release 1.3 is named by commit ``b9f47f8``, built from ``35ef26d``.

Release 1.2
===========

Release 1.2 is a second ECO, on the routed 1.1 top (``flow/recover``). The scan chains pass clock gate by clock
gate, hold buffers that no margin needs are gone, data-path cells with slack to give have a higher threshold
voltage or a smaller drive, and 40 clusters of spare cells wait for a metal-only fix. Release 1.2 is named by
commit ``05fe64a``, built from ``7855f53``.

Release 1.2 was built from an empty build folder on a clean checkout of commit ``7855f53`` (run r29,
``runs/r29-release-1.2.rst``). ``make signoff`` rebuilt release 1.0 and release 1.1, signed off the tile and
both earlier tops, applied the recovery ECO to the routed 1.1 top, signed off the recovered top, ran the own
checks on all three tops and wrote the hand-off set from the recovered top. ``signoff run --release`` then ran
on the tile and on the recovery's configuration, each with its own output folder.

.. list-table:: Verdicts of run r29
   :header-rows: 1

   * - Level
     - Whole run
     - ``--release``
   * - ``dba_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``dba_top``, release 1.0 top rebuilt
     - SIGNOFF PASS, 30 checks
     - not run (released in r24)
   * - ``dba_top_eco``, release 1.1 top rebuilt
     - SIGNOFF PASS, 31 checks
     - not run (released in r26)
   * - ``dba_top_recovered``, the recovered top
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

The own checks passed on all three tops, and ``signoff/pending`` is empty. The recovery's configuration
(``signoff/dba_top_recovered.toml``) includes the top's locked limits unchanged, and its frozen table holds
the recovered top to release 1.1's ports, pins, pin order, outline and clock tree with no kept cell moved; the
1,862 removed cells are listed by class. The trial that set its goals is ``runs/r27-recovery-trial.rst``, and
the stage's trials and sign-off runs are in ``runs/r28-recovery-signoff.rst``.

.. list-table:: Release 1.1 against release 1.2 (runs r26 and r29)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - top's own cells, spares aside, and their area
     - 31,218, 4,361.7 um2
     - 29,688 and 440 spares, 4,211.5 um2 in all
   * - hold buffers; scan hops between clock gates
     - 4,943; 1,802
     - 3,469; 246
   * - setup and hold of the top (sign-off)
     - +23.4 and +13.4 ps
     - +24.8 and +12.4 ps
   * - flat setup at SS and hold at FF
     - +8.6 and +10.3 ps
     - +9.9 and +10.3 ps
   * - SLVT cells, top's own and overall
     - 1,064 and 10,230
     - 267 and 9,379
   * - power of the workload at TT; the top's own cells
     - 144.70 mW; 8.99 mW
     - 144.58 mW; 8.87 mW
   * - IR drop, tile and top added
     - 1.80% and 1.74%
     - 1.80% and 1.74%

In release 1.2 ``make handoff`` wrote the hand-off set to ``build/handoff``: for ``dba_top`` the GDS, the LEF
(with M1 to M4 open over the keep-out), Liberty at SS, TT and FF, the final netlist, SPEF at each corner, the
SDC as written and the constraints of each mode and corner as applied, which stand without the sign-off
command; the list of spare cells (``dba_top_spares.txt``); the same views of ``dba_tile``, for use inside the
top only; the loop-slack report; and a manifest that names every file's level, corner or mode, its source,
the commit and the sign-off run it comes from. ``doc/integration.rst`` explains the set and how a metal-only
change uses the spares.

Release 1.1
===========

Release 1.1 adds the pixel-tile count (``TILE_COUNT`` at ring address 3 and ``STATUS`` bit 6), made as a
functional ECO of the routed release 1.0 top (``eco/tile_count``, ``flow/eco``). The tile and every port are
those of release 1.0. Release 1.1 is named by commit ``8a00bcd``, built from ``caf4533``.

Release 1.1 was built from an empty build folder on a clean checkout of commit ``caf4533`` (run r26,
``runs/r26-release-1.1.rst``). ``make signoff`` rebuilt release 1.0 (its GDS of both levels the same bytes
as r24's), signed off the tile and the release 1.0 top, applied the ECO to the routed 1.0 top, signed off the
ECO'd top, ran the own checks on both tops and wrote the hand-off set from the ECO'd top. ``signoff run
--release`` then ran on the tile and on the ECO's configuration, each with its own output folder.

.. list-table:: Verdicts of run r26
   :header-rows: 1

   * - Level
     - Whole run
     - ``--release``
   * - ``dba_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``dba_top``, release 1.0 top rebuilt
     - SIGNOFF PASS, 30 checks
     - not run (released in r24)
   * - ``dba_top_eco``, the ECO'd top
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks

The own checks passed on both tops, and ``signoff/pending`` is empty. The ECO's configuration
(``signoff/dba_top_eco.toml``) includes the top's locked limits unchanged, and its frozen table holds the
ECO'd top to release 1.0's ports, pins, pin order and outline with no released cell moved.

At release 1.1 ``make handoff`` wrote the hand-off set of release 1.1 to ``build/handoff``: for ``dba_top`` the
GDS, the LEF (with M1 to M4 open over the keep-out), Liberty at SS, TT and FF, the final netlist, SPEF at each
corner, the SDC as written and the constraints of each mode and corner as applied, which stand without the
sign-off command; the same views of ``dba_tile``, for use inside the top only; the loop-slack report; and a
manifest that names every file's level, corner or mode, its source, the commit and the sign-off run it comes
from. ``doc/integration.rst`` explains the set.

Release 1.0
===========

Release 1.0 is the block as specified, with both levels signed off at 889 ps. The picture, drawn from its routed
top by ``make floorplan-picture``, shows each SRAM's orientation and pin edge, the macro halo, the keep-out and
the pins of each edge.

.. image:: images/dba_top_floorplan.png
   :width: 600
   :alt: floorplan of the routed dba_top of release 1.0: tiles 0 to 3 in the west column and 4 to 7
         mirrored in the east, two rows of five SRAMs with the observation bank between them, the keep-out in
         the west channel, and the port groups on each edge

Release 1.0 was built from an empty build folder on a clean checkout of commit ``86f27cf`` (run r24,
``runs/r24-release-1.0.rst``): ``make signoff``, then ``signoff run --release`` at both levels, each with
its own output folder. Release 1.0 is named by commit ``a7ff060``, which adds the release figures and run
records to ``86f27cf`` and changes no input of the build.

.. list-table:: Verdicts of run r24
   :header-rows: 1

   * - Level
     - Whole run
     - ``--release``
   * - ``dba_tile``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - ``dba_top``
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

The project's own checks passed on the same build (scan shift through every chain, known outputs after
reset, flat timing, loop slack, SLVT share, floorplan targets and IR sum), and ``signoff/pending`` is
empty.

.. list-table:: Figures of release 1.0 (run r24)
   :header-rows: 1

   * - Figure
     - 1.0
   * - setup and hold of the tile and the top (sign-off)
     - +33.3 and +9.5 ps; +24.1 and +9.8 ps
   * - flat setup at SS and hold at FF; loop slack, each tile
     - +8.6 and +10.3 ps; +72.7 ps
   * - cells of a tile and the top's own (synthesis, routed)
     - 12,344 and 13,612; 14,680 and 31,065
   * - SLVT share, tile and overall
     - 8.4% and 7.3% of 139,961 cells
   * - utilization routed, tile and top
     - 61.9% and 53.7%
   * - IR drop, tile and top added; power of the workload at TT
     - 1.80% and 1.74%; 144.7 mW, estimate
   * - mutants, release draw, top and tile
     - 27 of 30 and 18 of 20; 27 of 30 and 17 of 20

At release 1.0 ``make handoff`` wrote the hand-off set to ``build/handoff``: for ``dba_top`` the GDS, the LEF (with
M1 to M4 open over the keep-out), Liberty at SS, TT and FF, the final netlist, SPEF at each corner, the
SDC as written and the constraints of each mode and corner as applied, which stand without the sign-off
command; the same views of ``dba_tile``, for use inside the top only; the loop-slack report; and a
manifest that names every file's level, corner or mode, its source, the commit and the sign-off run it
comes from, with the specification, interface and model by path and commit. ``doc/integration.rst``
explains the set.

Open and estimated
==================

These are the open and estimated items in full. The README lists each in a line.

- Release 2.0 (the first released grade) stays SIGNOFF OPEN on release 1.3's bench, as recorded in run r36.
  Release 2.1 replaces it.
- The grade's top gives up about 20 ps of setup at ``res_ready``'s input buffer (a BUFx2 RVT where release
  2.0 has a BUFx6f SLVT). The layout flow's own timing reads the scan outputs about 40 ps worse than sign-off
  and repairs them first. On ``wgt_data[60]`` the layout's 20 ps offset and 15 ps margin cost three hold
  buffers beyond sign-off's budget. Run r39 read these and changed nothing, and the other stream inputs were
  not read one by one.
- Runs r32 and r36 kept MD5 sums of release 1.0's files only. Run r39 compared releases 1.1 to 1.3 with the
  working build and now records every sum (``runs/reports/r39-md5.txt``).
- The grade's side-by-side sweeps (``make clear-sweep``) ran in our simulator; sign-off's simulator ran the
  patched sweep at 833 ps only, at RTL and on both netlists.
- ``flow/grade/spares.tcl`` repeats release 1.2's cluster table and centre search, since release 1.2's script
  works on a routed database and stays byte for byte.
- The grade's spare flops take ``clk`` ahead of every clock gate, where release 1.2's take the clock leaf of
  their neighbour. A metal fix that uses one for a register behind a gate must add the enable in logic
  (``doc/integration.rst``, section Spare cells of the grade).
- The own checks' flat timing and loop slack need routed parasitics: at ``detail_place`` and ``global_route``
  they stop on the unrouted clock nets, for the grade as for release 1.0.
- ``make release-inputs`` compares the inputs of releases 1.0 to 1.3 by checksum and rebuilds release 1.0 for
  the scripts that the grade shares. The own checks' scripts and the hand-off's manifest writer, changed for
  the grade, are listed there but judged only by ``make signoff``, which runs them on every release.
- The pin tables of ``doc/integration.rst`` gave positions of a layout before release 1.0 until release 2.0's
  work corrected them against release 1.3's DEF. The LEF of each release was always the reference.
- The SRAM views are the kit's typical-only models, so SRAM paths, power and IR drop are estimates. The
  SRAMs' delays take 10% and their setup and hold checks 20% of margin.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and extracted no
  devices.
- The DRC deck at the top ran on a draw of 137 of its 682 windows in each whole run; the draws can
  overlap, so the share of the die that was checked is not known.
- The top's Liberty views leave out path exceptions given with ``-through`` or ``-to``, so they can be
  tighter than the layout (``doc/integration.rst`` lists the arcs).
- The tile's bench stands at 27 of 30 and 17 of 20 mutants. Its six survivors change only behaviour that
  the interface leaves undefined or that no output shows (``runs/r20-tile-bench.rst``), which is argued,
  not proved.
- The flow's timing reads hold about 1.2 ps better than sign-off at FF on its own extraction, and its
  release 1.0 reports were worse: the global-route estimate read up to 8 ps better, and the final report
  reads SS alone (run r25). The ECO times and repairs on extracted wires at both corners, inside the 15 ps
  hold margin. The release 1.0 scripts stay as released under the ECO rules, so their report is not mended.
- The second mutant draw of the 1.3 bench (``make mutants-seed7``, ``--seed 7``) catches 25 of 30 (83.3%),
  under the bar of 26 (85%), and 18 of 20 in control logic. It is the one step of ``make signoff`` that fails,
  so ``make signoff`` ends with status 2 (run r43, a clean checkout of ``d1f1bea``); the release draw that
  sign-off judges on the same RTL catches 28 of 30. Each of the five survivors is argued from the RTL to change
  no output once a reset has acted. None is proved: property proofs of two of them, cited by run r32, were run
  outside the repository and count for nothing here, and sign-off's own proof starts from zeros with no reset.

  - Weight broadcast, branch 3's ``valid`` set to 1 in reset: the tile leaves its reset one cycle before the
    branch register and takes two operations with ``first`` and ``last`` low, whose sums the next group's first
    operation overwrites, and no result is issued without ``last``.
  - Weight parser, ``accept_index > 4`` stuck at 1 in the word address: the address differs only at beat
    indices 0 and 3 (the record header and the third scale beat), neither is written to a bank, and the
    address register loads only on a write.
  - Configuration receiver, ``request_sync`` inverted in the update of ``armed``: every reset sets ``armed``
    since release 1.3, and the update only ORs into it.
  - Feeder pair 0, the shift register's clock gate open at all times: the distribution registers take the
    shift register one cycle after each valid beat, when it holds the beat's value either way.
  - Sequencer, ``layer_start`` never raised: it clears the result collector's beat counters, which a layer of
    16 rows has already wrapped to zero, and which a reset or an abort clears.

  While that reasoning holds, no test can catch them, and the RTL is not changed to remove a mutant, so the
  draw stays below its bar (``runs/r43-make-signoff.rst``).
- The bench's sweep of ``clear_status`` across a last beat cannot tell a clear on the counting edge from one a
  cycle before it, since both read 1 at the ports. A design that lost the beat on the counting edge and took it
  a cycle later would pass the sweep, with the grade's patch as well (CS-4), because the counts on each side of
  the step stay the same. A clear acting one edge early or late is a separate gap: release 1.3's sweep passes
  it, and the grade's patch closes it by checking where the count steps (run r37).
- In releases 1.3 to 2.1 a command that the core took less than about two ``ring_clk`` cycles before a core
  reset can land a second time when the reset ends (release 1.3's fix of MR-1). The interface states it, and
  firmware leaves 20 cycles after its last ``COMMAND`` write before it resets the core. Release 2.2 fixes it
  for the grade only, and the 1.x releases keep it.
- Release 1.x's spare flops take the clock leaf of their neighbour, which can sit behind a clock gate, so a 1.x
  version of release 2.2's fix needs a flop on an ungated leaf near the receiver (design review row CO-5).
- Release 2.2's reset sweep checks what ``STATUS`` reads after the replay, not the cycle in which the replay
  lands.
- Release 2.2's new test runs at gate level only inside sign-off's gate-level simulation of the metal top.
- The mutant of release 2.2's fix that never clears ``taken`` fails the bench at power-up, on the existing
  ``STATUS.abort`` check of the first ``restart``, so the reset sweep's own checks never see it (run r40).
- In releases 1.3 to 2.1 a core reset asserting on ``C - 1`` lands the command after the reset, or loses it
  where the ring side saw the one-cycle acknowledge; which of the two depends on the clock phase, and the
  bench saw only the first.
- CI on release 2.2's commit took 1,698 s, over the 20-minute aim: the simulator compiles each build of the
  2.2 bench for about 12 minutes, likely because the bench patch moves the test dispatch into a task (run r41).
- Release 2.2's first whole sign-off run in the release run failed its record check, because
  ``runs/signoff.csv`` held no row for ``dba_top_1200_metal``. The figures were recorded from a whole run of the
  working build, and the 2.2 verdicts come from a second pass on the same clean build (run r41).
- The recovery's repair leaves hold at FF 0.3 ps short of the 15 ps margin on the flow's extraction at one
  SRAM input (``u_fbank_p1``), where more delay would cost that input's setup more than the repair allows.
  Release 1.3 leaves it so: a spare buffer there would add about 15 ps that the path's setup cannot give.
  Sign-off reads the recovered top's hold at +12.4 ps, 1 ps under release 1.1's +13.4 ps and above the
  release's bar of +10 ps.
- The recovery removed 1,627 hold buffers, but the top's own cells, spares aside, fell by 1,530: the new
  scan hops took 153 hold buffers back, and long hops between clock-gate groups 159 design-repair buffers
  (run r28). It saves only 0.12 mW, since the hold buffers drew little and leakage at TT is small.
- The scripts of releases 1.0 and 1.1 (``flow/final.tcl``, ``flow/abstract.tcl``, ``flow/eco/``) call the
  layout tool's own extraction option outside ``tools/``. They stay as released so that both releases
  rebuild unchanged; the recovery's scripts reach it through a hook in ``tools/``.
- The ECO's cones are found by random simulation of each register's cone (65,536 vectors) and by the new
  registers they read; sign-off's equivalence check then proves the ECO'd netlist against the patched RTL.
- Cell counts are well below the plan's estimates (tile 12,344 against 24,000). The specification records
  the corrected estimate, and the lane count stays at 16.

Building past releases
======================

``make signoff`` rebuilds and signs off every release from an empty build folder: release 1.0 by ``make gds``,
``signoff-tile`` and ``signoff-top``, then 1.1 (``make eco``, ``signoff-eco``), 1.2 (``make recover``,
``signoff-recovered``), 1.3 (``make metal``, ``signoff-metal``) and 2.1 (``make grade-gds``,
``signoff-tile-1200``, ``signoff-top-1200``, ``own-checks-g1200``) and 2.2 (``command-sweep``,
``signoff-top-1200-metal``, ``own-checks-g1200-metal``), 1.4 and 2.3 (``kernel-boot-sweep``,
``signoff-top-fix``, ``own-checks-fix``, ``signoff-top-1200-fix``, ``own-checks-g1200-fix``), with the own
checks of each top and the hand-off sets of releases 1.4 and 2.3. ``make fix-release`` then runs ``--release``
on both levels of both current releases, and ``make grade-release`` on those of release 2.2. Release 2.0 is built again by ``make grade-gds`` at its commit ``b6556b1`` (section
Release 2.0).

Releases 1.0 (commit ``a7ff060``, run r24), 1.1 (commit ``8a00bcd``, run r26) and 1.2 (commit ``05fe64a``, run
r29) remain buildable as they were released: their RTL, benches and layout scripts are unchanged, and ``make
signoff`` rebuilds and signs off each before the ECO that follows it (run r32). ``HANDOFF_TOP``,
``HANDOFF_TOP_RUN`` and ``HANDOFF_LOOP`` give their hand-off sets (see the Makefile).

The RTL of release 1.0 is frozen at commit ``ed098c9`` (the RTL freeze section of ``doc/plan.rst``); release 1.1
changes it only through the patch in ``eco/tile_count``, release 1.2 not at all, and release 1.3 through the
patch in ``eco/count_clear``, stacked on the first. Release 2.0 takes release 1.3's sources as they are, and
release 2.1 adds the bench patch in ``eco/clear_sweep`` to the grade's copy, with no change to the RTL. Release
2.2 stacks the RTL patch in ``eco/command_once`` on release 1.3's two and adds its bench patch to the grade's
copy. Releases 1.4 and 2.3 stack the patches in ``eco/kernel_boot`` on release 2.2's, and release 1.4 takes
the same stack on release 1.3's sources, so both have one RTL and one bench.

The targets of the flow, the checks and each release:

.. code-block:: sh

   make ci          # the test command: release 1.x inputs unchanged, release 2.3's bench, the fixes' sweep,
                    # the clear sweep and read bound, flows to placement, equivalence, checks and early sign-off
   make timing      # synthesis and placement of both levels, with placed timing reports
   make gds         # both levels to GDS
   make signoff     # from an empty build: release 1.0 to GDS and signed off, the three ECOs and their
                    # sign-off, the second mutant draw, own checks on all four tops, the 1.2 GHz grade
                    # to GDS and signed off with its own checks, the command sweep, the 2.2 metal top
                    # signed off with its own checks, the fixes of 1.4 and 2.3 signed off with their own
                    # checks and sweep, hand-off sets of 1.4 and of 2.3
   make eco         # the ECO of release 1.1 on the routed release 1.0 top, to GDS (build/eco/tile_count)
   make signoff-eco # a whole sign-off run of the ECO'd top
   make recover-trial      # the counts of run r27 on the routed 1.1 top, which change nothing
   make recover     # the recovery ECO of release 1.2 on the routed 1.1 top, to GDS (build/eco/recovery)
   make signoff-recovered  # a whole sign-off run of the recovered top
   make recovered-picture  # the picture of the recovered top
   make handoff     # release 1.4's hand-off set and its manifest, from the signed-off build
   make handoff-1.3 # release 1.3's hand-off set, in build/handoff-1.3
   make floorplan-picture  # the floorplan picture of the routed release 1.0 top
   make own-checks  # scan shift, known outputs after reset, flat timing, loop slack, SLVT, targets, IR sum
   make own-checks-eco  # the same on the ECO'd top (CHECK_TOP=eco)
   make own-checks-recovered  # the same on the recovered top (CHECK_TOP=recovered)
   make metal-trial # the spare-cell mapping of run r30 on the routed 1.2 top, which changes nothing
   make metal       # the metal-only ECO of release 1.3 on the routed 1.2 top, to GDS (build/eco/metal)
   make signoff-metal      # a whole sign-off run of the metal top
   make mutants-seed7      # the second mutant draw of the 1.3 bench
   make ring-bound  # the clear's read bound, from a simulation of the ring node
   make metal-picture      # the picture of the release 1.3 metal top
   make own-checks-metal   # the own checks on the metal top (CHECK_TOP=metal)
   make release-inputs     # the inputs of releases 1.0 to 1.3 unchanged, release 1.0 rebuilt as in r32
   make grade-gds   # the 1.2 GHz grade, both levels to GDS in build/g1200 (any flow target as grade-<target>)
   make grade-classes      # worst setup path of each class of both grade levels at a stage (run r33)
   make signoff-tile-1200  # a whole sign-off run of the grade's tile
   make signoff-top-1200   # a whole sign-off run of the grade's top, after the tile's
   make own-checks-g1200   # the own checks on both grade levels (CHECK_TOP=g1200), spare cells included
   make clear-sweep        # the tile_count sweep with and without the grade's bench patch, 800 to 950 ps
   make grade-ring-bound   # the clear's read bound with clk at 833 ps
   make grade-handoff      # release 2.3's hand-off set, in build/handoff-1200
   make grade-handoff-2.2  # release 2.2's hand-off set, in build/handoff-1200-2.2
   make grade-handoff-2.1  # release 2.1's hand-off set, in build/handoff-1200-2.1
   make grade-bench        # the bench, coverage and mutants of the grade's tile and of the 2.2 top
   make fix-bench          # the same for the grade's tile and the 2.3 top, for CI
   make kernel-boot-sweep  # the fixes' tests on the RTL of 1.3, 2.2, 1.4 and 2.3 at both clocks, mutants, both benches
   make fix grade-fix      # the metal-only fixes of releases 1.4 and 2.3, to GDS (build/eco/fix, build/g1200/fix)
   make signoff-top-fix signoff-top-1200-fix  # whole sign-off runs of the two fixed tops
   make own-checks-fix own-checks-g1200-fix    # the own checks on them (CHECK_TOP=fix, g1200-fix)
   make fix-release        # signoff run --release on both levels of releases 1.4 and 2.3
   make grade-fix-picture  # the picture of the release 2.3 top
   make grade-early        # early sign-off of the placed grade levels
   make grade-release      # signoff run --release on dba_tile_1200 and dba_top_1200_metal, each in its own folder
   make grade-picture      # the picture of the release 2.1 top
   make grade-paths        # worst paths of the grade's top read from a sign-off run (run r39)
   make grade-metal        # the metal-only ECO of release 2.2 on the routed 2.1 top, to GDS
                           # (build/g1200/metal/top)
   make grade-metal-trial  # the spare-cell mapping of the 2.2 change, which saves nothing
   make signoff-top-1200-metal  # a whole sign-off run of the 2.2 top, after the grade's tile and top
   make own-checks-g1200-metal  # the own checks on the 2.2 top (CHECK_TOP=g1200-metal)
   make command-sweep      # the reset sweep of a command, without and with the fix, and against its mutants
   make grade-metal-picture  # the README's picture, from the 2.2 top

``build/`` holds every result and is rebuilt from the checkout; each stage reruns only when the content of
its inputs changes.

Layout of the repository
========================

.. csv-table::
   :header: Folder, Contents
   :widths: 20, 80

   "``rtl/``, ``tb/``, ``model/``, ``tests/``", "the RTL, one module a file; the testbenches and kit-cell models; the bit-exact reference model; the generators of the benches' cases"
   ``constraints/``, "the SDC of each level, for the modes ``func`` and ``shift``"
   "``flow/``, ``scripts/``", "the layout flow, one script a stage (``flow/eco``, ``flow/recover``, ``flow/metal`` for the ECOs, ``flow/grade`` for the grade and release 2.2), and the own checks"
   ``eco/``, "the RTL and bench patches of each ECO, applied by make to a copy, with the grade's bench patch (``eco/clear_sweep``) and release 2.2's patches and mutants (``eco/command_once``)"
   ``tools/``, "everything that names the four EDA programs, and their versions"
   "``signoff/``, ``designs/``", "sign-off configurations, locked limits, open items, and the design descriptions"
   "``doc/``, ``runs/``, ``releases/``", "the documents; the table of runs and a record of each run that decided something; the checksums of release 1.x's inputs"
