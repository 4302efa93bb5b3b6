========================================================================
r40: release 2.2 working build, a command lands once across a core reset
========================================================================

In releases 1.3 to 2.1 a ``COMMAND`` that the core took shortly before a core reset was taken again with the
configuration replay, because the reset cleared the acknowledge before the ring side had seen it. Release 2.2
removes this from the 1.2 GHz grade as a metal-only change of the routed 2.1 top. This record covers the
working build at commits ``a50ddc3`` to ``03715f3``: the RTL and bench patches with their evidence, the
metal-only steps, and the sign-off and own checks of the result. The release run from a clean checkout is
run r41.

One fault of the make rules was found on a clean clone of ``94bb50f``: the 2.2 folder was named in
``flow/grade/metal.mk``, which ``grade.mk`` includes after the rules of ``grade-bench``, ``signoff-top-1200-metal``
and ``grade-handoff``, so their prerequisites read ``/src/done`` and CI stopped there. Commit ``03715f3`` names
it beside the grade's own folder. The working build had made every 2.2 target by name, which is why it did
not show.

The fix
=======

``eco/command_once/rtl.patch`` stacks on release 1.3's two RTL patches, as the grade's sources do. The
configuration receiver gets one register, ``taken``, on the plain ``clk``:

.. code-block:: verilog

   wire acknowledge_next = rst_n ? request_sync : 1'b0;
   always @(posedge clk) taken <= request_sync & (taken | acknowledge_next);

It is set from the acknowledge register's own next value, which carries the core reset, and cleared by a low
synchronized request. The core reset does not clear it, and the request synchronizer has no reset, so a take
after a reset that cut the acknowledge sees ``taken`` set. The restart and clear pulses then ignore the
command bits, and the replay lands ``CTRL`` alone. The status receiver does not get the register (it is a
parameter of the module, set for the configuration receiver only).

Working through the edges showed one case that the plan's text did not place. With the internal reset
asserting on ``C - 1``, the edge where the command is taken, the pulses are loaded but masked by the reset on
``C``, and ``taken`` is set, so the command does not act at all. Its effects are then only those of the reset,
which does everything either command does except end the discarding state and clear ``abort``, so the
outcome is the same as for a command taken before the reset. The interface (section Commands and a core reset)
puts the dividing line there: a reset asserting on ``C - 2`` or earlier, or held across ``C``, lets the command
land once after the reset, and one on ``C - 1`` or later counts it as taken before.

Bench and evidence
==================

``eco/command_once/tb.patch`` stacks on the three locked bench patches, which stay byte for byte. Its test
``command_reset`` writes ``restart`` with a last result beat held by ``res_ready`` low, and then
``clear_status``, at the phase of the sweep's first command as the clear sweep does. A reference restart with
no reset gives ``C`` (the drop of the held beat is ``C + 2``), before and after the resets, and the two must
agree. The core reset is then placed so that the internal reset asserts on each edge from ``C - 5`` to three
``ring_clk`` cycles after ``C`` (``C + 15`` at 833 ps, ``C + 14`` at 889 ps), low for 8 cycles, plus two resets
of 40 cycles on ``C - 2`` and ``C - 1``, which are held across ``C``. Each case checks the fall edge of the held
beat and ``STATUS`` after the replay against the interface. A core reset in mid-result and a ring reset in
mid-frame follow, each with an access in the first cycle after it ends. Sign-off allows 12 bench runs, so the
test runs as a second test of run 9 (``+test2=command_reset +test2_case=short_tiles``), after that run's own
test has passed. The other 11 runs are the grade's.

``make command-sweep`` (``scripts/command_sweep.py``, 39 runs in about 12 s) gave:

.. code-block:: text

   RTL                      run                        clk ps verdict  cases  failing edges
   grade                    command_reset                 833 FAIL        23  C-1,C,C+1,C+2,C+3,C+4,C-1/40
   release                  command_reset                 889 FAIL        22  C-1,C,C+1,C+2,C+3,C-1/40
   fixed                    command_reset                 833 PASS        23  -
   fixed                    command_reset                 889 PASS        22  -
   taken_cleared_by_reset   command_reset                 833 FAIL        23  C-1,C,C+1,C+2,C+3,C+4,C-1/40
   taken_set_by_bare_take   command_reset                 833 FAIL        23  C-5,C-4,C-3,C-2,C-2/40
   grade                    run9_basic+command_reset      833 FAIL        23  C-1,C,C+1,C+2,C+3,C+4,C-1/40
   fixed                    run9_basic+command_reset      833 PASS        23  -
   command sweep: pass, 39 runs

The unpatched grade RTL fails at 833 ps and release 1.3's RTL (the same RTL) at 889 ps. Their failing edges
from ``C`` to ``C + 4`` (or ``C + 3``) are the second act. ``C - 1`` fails too, because there the old RTL lands
the command after the reset where 2.2 counts it as taken, and ``C - 1/40`` is the held case on that edge. Each
of the six mutants fails at both periods: the two unmasked bits on their own command, ``taken`` never set and
cleared by the reset on both, ``taken`` set by a bare take on ``C - 5`` to ``C - 2`` and on the held case,
where the command is lost. ``taken_never_cleared`` fails at power-up, on the existing ``STATUS.abort`` check of
the first ``restart``, before the sweep starts. The grade's 12 earlier runs pass with both patches at 833 ps.
The full table is ``runs/reports/r40-command-sweep.txt``. The script was seen to fail on a mutant list with a
patch that changes nothing, on a patch that does not apply, on a missing design file, on a simulator command
that prints no BENCH line, and on a run 9 without its second test.

Run 9 with the sweep takes 5.0 s at RTL in sign-off's simulator (164 us simulated) and 20.9 s on the final
netlist in sign-off's gate-level simulation.

Metal-only steps
================

The trial (``make grade-metal-trial``) reads the routed 2.1 top and sign-off's parasitics of run
``dba_top_1200``, finds the objects by query and maps the patch onto the nearest free cluster:

.. code-block:: text

   acknowledge  u_ring_node.u_config_receiver.acknowledge$_SDFF_PP0_ at (154.0, 22.5)
   request      u_ring_node.u_config_receiver.u_request_sync.stage_2$_DFF_P_ at (153.3, 22.0)
   restart      u_ring_node.restart_pulse$_SDFF_PP0_ at (154.1, 39.8)
   clear        u_ring_node.clear_pulse$_SDFF_PP0_ at (154.3, 21.5)
   spare spare_19_inv_0     acknowledge next, inverted     inputs A _16321_ -> Y metal_acknowledge_next_n
   spare spare_19_aoi22     taken next                     inputs A1 spare_19_scan A2 metal_acknowledge_next_n
                                                           B1 _05784_ B2 _05784_ -> Y metal_taken_next loads spare_19_flop/D
   spare spare_19_flop      taken                          -> QN spare_19_scan
   spare spare_19_mux       restart next, masked           inputs A1 _16359_ A2 spare_19_scan -> Y metal_restart_next
   spare spare_19_nand2_0   clear next, masked, inverted   inputs A _16167_ B spare_19_scan -> Y metal_clear_next_n
   spare spare_19_inv_1     clear next, masked             inputs A metal_clear_next_n -> Y metal_clear_next
   nets changed 11

``_16321_`` is the acknowledge register's D net, in which synthesis folded the reset, and ``_05784_`` is the
second synchronizer stage's QN, the complement of the synchronized request. The spare flop keeps its QN net,
which goes on along its scan chain, so ``taken``'s complement is read from the chain's net. The AO22's second
pair stays on the cluster's tie. The trial's estimate gave the changed endpoints +298 ps (taken), +578 ps and
+618 ps of setup at SS and +41, +58 and +50 ps of hold at FF, and moved neither worst slack.

The rewire, the routing of the 11 changed nets on M2 to M4 with every other net held as fixed metal, the
splice, the final database and the GDS merge took 36 s in all. The router left no violation, and the
antenna check found none. On its own extraction the flow reads func setup +17.1 ps at SS and hold +11.8 ps
at FF (2.1: +17.4 and +12.1 on sign-off's parasitics), and the changed endpoints +304, +591 and +622 ps of
setup and +40.8, +54.8 and +48.6 ps of hold, with no slew or capacitance violator
(``runs/reports/r40-trial-and-timing.txt``).

Sign-off of the working build
=============================

The working build was judged by three partial runs of ``signoff/dba_top_1200_metal.toml``, each with its own
``--out`` (``runs/reports/r40-signoff-partial.txt``). Every check of the configuration passed in one of them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   figures: setup_slack_ns=0.02012 hold_slack_ns=0.012088 power_mw=155.01

The first run left the bench out, so its goals check failed on the one goal that the bench measures (the layer
time); the other seven goals passed: no cell added, removed, resized or moved, 11 nets rerouted, and setup at
SS +20.1 ps. Equivalence passed with the spare flop in place of the RTL's ``taken``. The mutant draw of the
bench caught 28 of 30 and 18 of 20. Later, when run r41's first whole run of the 2.2 top failed its record check for want
of recorded figures, a whole run of the working build with ``--record`` gave SIGNOFF PASS (30 checks, the
record check not compared in that run) and wrote the figures (commit ``eefe184``,
``runs/reports/r40-whole-record.txt``). A ``--release`` run of the working build was not made. Run r41's
whole and ``--release`` runs are on a clean build whose 2.2 top is the same bytes as this one.

Own checks
==========

``make own-checks-g1200-metal``, with the top's sign-off run taken from the first partial run, passed every
check: every chain shifts, no control output is unknown after reset, flat timing func +21.1 ps at SS and
+10.3 ps hold at FF, loop slack +58.4 ps in each tile, SLVT 11.1% in the tile and 9.9% overall, the stage
targets, the IR sum (VDD 1.71%, VSS 1.83%), the spares (six used, each with its function, the rest free), and
the new metal goals against 2.1's flat and loop figures. ``check_spares.py --used`` was seen to fail on a free
spare listed as used, and on the used cells without the list. ``check_metal_goals.py`` was seen to fail at a
loop bound of 58.5 ps and on a flat report of the wrong corner.

.. list-table:: Release 2.1 (run r39) against the 2.2 working build (this run)
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.2
   * - top setup at SS and hold at FF (sign-off)
     - +20.1 and +12.1 ps
     - +20.1 and +12.1 ps
   * - flat setup at SS and hold at FF
     - +21.1 and +10.3 ps
     - +21.1 and +10.3 ps
   * - loop slack, each tile
     - +58.4 ps
     - +58.4 ps
   * - cells of the top, area; SLVT overall
     - 30,846, 4,382.9 um2; 9.9%
     - 30,846, 4,382.9 um2; 9.9%
   * - power at TT; IR drop, tile and top added
     - 155.01 mW; 1.71% and 1.83%
     - 155.01 mW; 1.71% and 1.83%
   * - spare cells used; nets rerouted
     - none; (its own layout)
     - six in cluster 19; 11
