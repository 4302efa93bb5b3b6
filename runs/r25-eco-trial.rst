==============================================
r25: trial of the tile-count ECO on the top
==============================================

Release 1.1 adds ``TILE_COUNT`` and ``STATUS`` bit 6 as a functional ECO of the routed release 1.0 top. We
ran the ECO stage (``make eco``) three times on the release 1.0 build, whose GDS of both levels were the
same bytes as run r24's, and after each a whole sign-off run of ``signoff/dba_top_eco.toml`` with ``-j 8``,
each into its own folder. The patched bench did not exist yet, so the bench and everything that runs it
(coverage, mutants, gate simulation, power, IR drop, the throughput goal and the record) failed in all
three on the release 1.0 bench, which reads ``STATUS`` bit 6 as 0. Those checks are judged in the release
run. Each trial was stopped only after its run ended.

The stage
=========

Synthesis of the patched RTL took 3 s. ``flow/eco/cones.py`` compared the two netlists register by
register (a random simulation of 65,536 vectors over each register's cone, plus any cone that reads a new
register) and found 30 new register and gate pins and 8 changed ones, the eight ``u_ring_node.out_byte``
registers, whose read multiplexer now also serves address 3 and bit 6. No other register, macro pin or
output changed. The stage then brought 104 cone gates and 28 new registers and clock gates into the
routed database, swept 29 dead gates of the old read multiplexer, placed the new cells with every released
cell held, joined clocks and scan enables to the nearest released sink of the same net, stitched the 26
new flops into chains of their clocks, routed the touched nets and repaired on extracted wires.

.. code-block:: text

   cones: 30 new pins, 8 changed pins, 28 new registers and gates, 104 cone gates
   eco import: 132 cells added, 29 removed, 8 registers rewired
   u_ring_node.u_count_gate.u_icg drives its 8 registers through eco_clkbuf_1 (BUFx8_ASAP7_75t_L)
   eco stitch: 26 flops
   [INFO GRT-0752] Incremental routing of 214 nets left an overflow of 4. Rerouting them ...
   eco repair aims at setup 25.0, hold 15
   eco repair: 48 cells added, 2 resized

The layout tool's own netlist update was tried first. It turned the 5,856 scan flops back into the
netlist's plain flops and removed 1,888 cells (``tools/logs/update_netlist_trial.txt``), because the
netlist comes from before scan insertion, so the cones are brought in by the project's script.

Trials
======

Trial a failed parasitics, clocks and frozen. The new registers had been created with bare brackets in
their names, where the flow escapes them, so sign-off's extraction lost 69 nets around them. A new clock
gate drove its register directly, where every released gate drives a leaf buffer, so ``last_beat``, a port
register, saw the clock 66 ps before the mean of the port registers (limit 44.45 ps). The cone of the new
registers' reset had also copied the reset synchronizer's bypass gate.

.. code-block:: text

   fail SS: 69 of 32933 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_1__07594_, ...
   fail port_skew/func/SS/clk: 0.06577 ns (at most 0.04445), u_ring_node.last_beat$_SDFF_PP0_/CLK at 0.3218, mean 0.3876
   fail placement: 29 changes: _18841_ (removed), _18855_ (removed), _18856_ (removed), ...

For trial b the import escapes the brackets, every new clock gate gets a leaf buffer copied from the gate
whose clock it joins, cones stop at gates that the RTL instantiates by name where they compute what they
did (the two reset synchronizers' bypass and inverter), and the configuration lists the 29 swept gates
under ``[frozen] except``. Parasitics and clocks passed. Setup fell from +24.1 to +9.8 ps on the
``res_ready`` port path, because the new pulse register loads the port's input buffer with a wire to the
ring node (11.6 against 5.7 fF), which costs the path's two buffers 15 ps.

For trial c the repair aims at the released top's worst setup slack on the flow's own extraction (26.0 ps,
less 1 ps) instead of the top's 5 ps margin, so that the ECO costs no setup slack. The repair buffered the
new branch off the port's net. Every check that does not run the bench passed, ``drc`` included.

.. list-table:: Sign-off of the top, release 1.0 (r24) and the trials
   :header-rows: 1

   * - Figure
     - r24
     - trial a
     - trial b
     - trial c
   * - setup at SS, ps
     - +24.1
     - +15.8
     - +9.8
     - +23.4
   * - hold at FF, ps
     - +9.8
     - +0.0 (69 nets unextracted)
     - +13.4
     - +13.4
   * - top's own cell area, um2
     - 4,342.2
     - 4,363.9
     - 4,361.5
     - 4,361.7
   * - cells added, removed, moved
     - none
     - 211, 29, 0
     - not kept
     - 182, 29, 0
   * - nets rerouted
     - none
     - 385
     - not kept
     - 372
   * - failed checks besides the bench's
     - none
     - parasitics, clocks, frozen
     - frozen
     - none

The ECO's goals stand on trial c with about a tenth in hand: at most 200 cells added, 29 removed and 410
nets rerouted. No released cell moved or changed size.

Hold on the flow's timer and at sign-off
========================================

Release 1.0's flow read the top's hold up to about 8 ps better than sign-off did (r21a). We timed the
routed release 1.0 top in the flow's own sessions, changing one thing at a time toward sign-off's setup.
The cause is the parasitics. The flow's figure at FF is the global-route estimate, which overstates the
clock trunks (``clknet_1_0_0_clk`` 31.1 against 23.9 fF) and so credits too much common clock path
to scan hops between gated branches. The flow's final report reads SS alone. With sign-off's SPEF read
into the flow's session the two agree within 0.1 ps, and corners, derates, the SDC's mode and the tile's
timing view move nothing at the worst end.

.. list-table:: Worst hold of the routed release 1.0 top, ps
   :header-rows: 1

   * - Timed by
     - FF
     - SS
   * - sign-off
     - +9.8
     - +33.4
   * - flow session, global-route estimate
     - +14.0
     - not timed
   * - flow session, the flow's extraction
     - +11.0
     - +35.2
   * - flow session, sign-off's SPEF
     - +9.8
     - +33.3

The ECO therefore times and repairs on extracted wires only, at both corners in one session, and never on
the estimate. The flow's extraction still reads hold about 1.2 ps better than sign-off's at FF, inside
the 15 ps margin. The release 1.0 scripts stay as they are under the ECO rules, so the flow's own final
report still reads SS alone; that is left for the next full build.

Not checked here: the bench and what runs it (above), power and IR drop, the own checks on the ECO'd top.
