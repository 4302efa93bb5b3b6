=================
Integration notes
=================

``dba_top`` is the deblur accelerator of the camera ISP, delivered as an ASAP7 hard macro with an outline of
303.156 x 216.540 um. It takes pixel tiles on a load stream and layer records on a weight stream, computes the
layers on eight hardened compute tiles fed from eleven SRAMs, and returns each deblurred tile on a result
stream. The core and the three streams run on ``clk`` at 1.125 GHz (889 ps). A register ring for
configuration and status runs on ``ring_clk`` at 250 MHz, asynchronous to ``clk``. The block has one supply
pair, ``VDD`` and ``VSS``, which it takes on its M9 straps.

These notes give what the SoC's integrator and the ISP's firmware need beyond the port and register tables of
the Interface page. They describe release 1.3, whose top is the release 1.0 top with the pixel-tile count added
by a functional ECO (release 1.1), its buffers recovered and spare cells added by a second ECO (release 1.2),
and the count's clear made in metal on those spares (release 1.3). The ports, pins, outline and supplies of
every release are those of release 1.0. Figures come from
run r24, the release 1.0 build of commit ``86f27cf`` from an empty build folder, in which both levels signed
off in both modes at SS, TT and FF, with and without the release bars (run record "r24: release 1.0"), except
where the sections Release 1.1, Spare cells and Release 1.3 give the figures of later runs.
Pin and strap positions are read from the routed DEF of that build, in um from the die's south-west corner.

Views
=====

``make handoff`` collects the views of the top in ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Notes
   * - GDS
     - The eleven SRAMs are the kit's fakeram models, which have no layout, so the GDS holds them as empty
       cells for the SoC's memories to fill.
   * - LEF
     - Pins as below. Obstructions cover M1 to M9 over the whole outline, except that M1 to M4 are
       open over the keep-out.
   * - Liberty at SS, TT and FF
     - 0.63 V at 100 C, 0.70 V at 25 C and 0.77 V at 0 C, each written in a session of its own corner.
       Func mode only, see Timing views.
   * - Netlist and SPEF
     - The routed top, with the tiles and SRAMs as instances, and its parasitics at SS, TT and FF, as
       sign-off extracted them.
   * - SDC
     - The top's constraints as written (``dba_top.sdc``, which needs the sign-off command's helper for
       its port budgets), and for each mode and corner as applied (``dba_top_func_ss.sdc`` and so on),
       which stand alone and time the block to the same slacks.
   * - Loop-slack report and manifest
     - The accumulate loop's worst path in each tile instance, and a list of every file with its level,
       corner or mode, source, commit and sign-off run.

The tile's views stand beside them. They are used only inside the block.

Pins
====

The layout tool placed the pins on the die edge, on M6 along the west and east edges and on M7 along the north
and south edges. Each pin is a 0.032 x 0.069 um shape on a routing track, and neighbours stand at least
0.128 um apart. The tables give the span of each port group along its edge, which is y on the west and east
edges and x on the north and south edges, as release 1.0's layout placed them. Releases 1.1 to 1.3 and the
1.2 GHz grade keep every pin exactly there.

.. list-table:: West edge, M6 (load stream)
   :header-rows: 1

   * - Ports
     - Dir
     - Count
     - Span (um)
     - Clock
   * - ``load_data``, bits 11:0 of each lane
     - in
     - 96
     - 75.472 to 134.736
     - ``clk``
   * - ``load_ready``
     - out
     - 1
     - 116.176
     - ``clk``
   * - ``load_valid``
     - in
     - 1
     - 116.304
     - ``clk``
   * - ``load_last``
     - in
     - 1
     - 116.944
     - ``clk``
   * - ``load_data``, bits 15:12 of each lane
     - in
     - 32
     - 0.976 to 3.280 and 212.304 to 215.504
     - none

The block never reads bits 15:12 of a load lane, so their pins connect to nothing inside and the layout tool
left them at the corners. They may be left open.

.. list-table:: East edge, M6 (result stream)
   :header-rows: 1

   * - Ports
     - Dir
     - Count
     - Span (um)
     - Clock
   * - ``res_data``
     - out
     - 128
     - 71.760 to 113.232
     - ``clk``
   * - ``res_ready``
     - in
     - 1
     - 115.152
     - ``clk``
   * - ``res_last``
     - out
     - 1
     - 115.792
     - ``clk``
   * - ``res_valid``
     - out
     - 1
     - 115.920
     - ``clk``

.. list-table:: North edge, M7 (weight stream)
   :header-rows: 1

   * - Ports
     - Dir
     - Count
     - Span (um)
     - Clock
   * - ``wgt_ready``
     - out
     - 1
     - 196.176
     - ``clk``
   * - ``wgt_valid``
     - in
     - 1
     - 197.584
     - ``clk``
   * - ``wgt_last``
     - in
     - 1
     - 197.712
     - ``clk``
   * - ``wgt_data``
     - in
     - 64
     - 197.840 to 205.904
     - ``clk``

.. list-table:: South edge, M7 (clocks, resets, ring and test)
   :header-rows: 1

   * - Ports
     - Dir
     - Count
     - Span (um)
     - Clock
   * - ``scan_in[7:0]``
     - in
     - 8
     - 70.736 to 71.632
     - ``clk``
   * - ``scan_out[7:0]``
     - out
     - 8
     - 71.760 to 72.656
     - ``clk``
   * - ``scan_en``
     - in
     - 1
     - 161.104
     - ``clk`` and ``ring_clk``
   * - ``clk``
     - in
     - 1
     - 167.248
     -
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 9
     - 174.288 to 175.312
     - ``ring_clk``
   * - ``ring_out_valid``
     - out
     - 1
     - 175.440
     - ``ring_clk``
   * - ``ring_clk``
     - in
     - 1
     - 175.568
     -
   * - ``scan_out[16]``
     - out
     - 1
     - 176.336
     - ``ring_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - 176.464
     - asynchronous
   * - ``test_mode``
     - in
     - 1
     - 177.360
     - static
   * - ``ring_out_data``
     - out
     - 8
     - 177.488 to 178.384
     - ``ring_clk``
   * - ``rst_n``
     - in
     - 1
     - 178.512, beside ``ring_out_data``
     - asynchronous
   * - ``scan_in[16]``
     - in
     - 1
     - 228.432
     - ``ring_clk``
   * - ``scan_out[15:8]``
     - out
     - 8
     - 230.480 to 231.376
     - ``clk``
   * - ``scan_in[15:8]``
     - in
     - 8
     - 231.504 to 232.400
     - ``clk``

Power
=====

The supply enters on the M9 straps, which are the ``VDD`` and ``VSS`` pins. They run north to south over the
whole block. Below them the block has an M8 mesh of the same width and pitch running east to west, straps on
M5 to M7 and rails on M1 and M2.

.. list-table:: M9 straps
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres, x (um)
     - Extent, y (um)
   * - ``VDD``
     - 19
     - 1.6
     - 16.0
     - 8.760 + 16 k, k = 0 to 18
     - 2.151 to 214.389
   * - ``VSS``
     - 19
     - 1.6
     - 16.0
     - 6.160 + 16 k, k = 0 to 18
     - 2.151 to 214.389

Each ``VSS`` strap lies 1.0 um west of a ``VDD`` strap, edge to edge.

The IR-drop figures assume that the SoC lands 16 um bumps on a 25 um checkerboard centred on the block.
The bump centres are at x = 26.578 + 25 i (i = 0 to 10) and y = 8.270 + 25 j (j = 0 to 8). ``VDD`` takes the
bumps where i + j is odd, the centre bump at (151.578, 108.270) among them, and ``VSS`` those where it is even,
so the bumps of each rail stand 50 um apart along a row. That makes 49 ``VDD`` and 50 ``VSS`` bumps, and each
lies over one or two straps of its net. The analysis feeds each rail only there, at three points on every strap
under a bump (the bump's centre and 6 um either side). A sparser or shifted pattern is not covered by these
figures.

.. list-table:: Supply figures, run r24
   :header-rows: 1

   * - Figure
     - Value
   * - Power, workload at TT
     - 144.7 mW, of which 135.7 mW in the SRAMs and tiles
   * - Supply at TT
     - 0.70 V
   * - Mean current in each rail
     - 207 mA
   * - Mean current per bump
     - 4.2 mA (``VDD``), 4.1 mA (``VSS``)
   * - Static IR drop of the top
     - ``VDD`` 1.64% (11.5 mV), ``VSS`` 1.60% (11.2 mV), against the specification's 2.5%
   * - Static IR drop, tile added to the top
     - ``VDD`` 1.80%, ``VSS`` 1.74%, against the specification's 3%

The power comes from sign-off's power check over the testbench's workload case, a sustained pass of two pixel
tiles that lasts 41.6 us. The current is that power over the TT supply. Both are estimates, because the SRAMs
have typical views only, and both are means over the workload. No peak current or dynamic drop was analysed.

Keep-out and routing layers
===========================

The block routes its signals on M1 to M7 (its top routing layer), and M8 and M9 carry its power mesh over
the whole outline, with M9 as its supply pin layer. The SoC therefore routes nothing over the block on M1 to
M9, and the LEF obstructs all nine layers across the outline but for the keep-out below M5. Above M9 only the bump layer remains, which
carries the supply bumps of the previous section.

The specification sets no halo outside the outline. Inside, the block's cells and rails stop 2.16 um from
every edge, and the M9 straps 2.151 um from the north and south edges. The pins sit on the edge itself, so the
SoC keeps routing room in front of each pin span. Abutting the SoC's own cells to the outline was not checked.

The SoC's thermal and process monitor goes in a 30 x 30 um keep-out in the west channel, beside the boundary
of tiles 0 and 1, at x 72.686 to 102.686 and y 147.675 to 177.675. The keep-out holds no cells of the block and
no wiring on M1 to M4. Above it the block uses M5 to M7 for the distribution wires of tiles 0 and 1 and for
power straps, and M8 and M9 for its mesh.

The LEF leaves M1 to M4 open over the keep-out, after the hand-off has checked that no wire, via or cell of
the block lies inside it. No path into the keep-out below M5 is reserved, so the monitor's connections need a route that is agreed
for the next layout.

Clocks and resets
=================

Both clocks enter on the south edge and are asynchronous to each other, and each has its own tree inside the
block. The port budgets in the next section count from the mean arrival of the clock at the block's registers,
so they hold when the SoC's registers at the other end of each port are clocked at that arrival. The Liberty
views give the range of the insertion as the minimum and maximum clock tree paths of each clock pin.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Func period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
     - Mean arrival at registers, SS, TT, FF (ps)
   * - ``clk``
     - 889 ps
     - 10 ns
     - 25 ps
     - 8 ps
     - 387, 284, 226
   * - ``ring_clk``
     - 4.0 ns
     - 10 ns
     - 100 ps (25 ps in shift)
     - 8 ps
     - 153, 111, 87

Each clock has its own active-low reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``.
Each enters a two-flop synchronizer, so the internal reset asserts two edges after the pin falls and releases
two edges after it rises, always on a clock edge. The SoC can drive both resets from any domain and need not
synchronize the release itself.
No ASAP7 scan flop has an asynchronous reset, so every register resets synchronously and the clocks must run
while the resets are held. ``rst_n`` must stay low for at least 4 ``clk`` cycles and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles.

Start-up
--------

The sequence follows the specification (sections Resets and Power-up), and the testbench runs it at every
power-up.

1. Start both clocks, with ``test_mode`` and ``scan_en`` low.
2. Drive ``rst_n`` and ``ring_rst_n`` low together for at least 4 cycles of their clocks, then release them.
   They need not rise together.
3. Wait 4 ``ring_clk`` cycles after ``ring_rst_n`` rises before the first ring byte.
4. Read ``STATUS`` until ``abort`` and ``discarding`` read 1 and ``config_wait`` reads 0. The ring node's
   replay of the configuration has then landed in the core. ``STATUS`` reads 0 until the first status has
   crossed from the core, so a read of 0 alone does not show this. From release 1.1 on, ``STATUS.current``
   reads 1 once a status has crossed since the ring reset.
5. Stop the load and weight senders and let them drain. While it is discarding, the block takes every beat and
   drops it.
6. Write ``CTRL``.
7. Write ``COMMAND`` with ``restart`` and ``clear_status`` (0x03), and read ``STATUS`` until bits 5:0 read 0
   (release 1.1 reads 0x40 then, with ``current`` set).
8. Send the kernel record on the weight stream, then the layer records of the pass, and load the first pixel
   tile. Each pixel tile returns 64 result beats.

The firmware runs each data step and each denoiser as a pass of its own, with ``CTRL.separate_x`` set and the
estimate ``x`` loaded after ``y``, because a whole iteration in one pass leaves only 2 clean rows
(specification, Passes and halo).

Resets and errors in operation
------------------------------

A core reset (``rst_n`` alone) aborts the pixel tile in progress and clears the sequencer and the stream
parsers. The kernel is not kept either, because the kernel registers load whatever is on the weight data
while the reset is asserted. The ring keeps its registers and replays them to the core when the reset ends, so
the firmware repeats steps 4, 5, 7 and 8 and need not rewrite ``CTRL``.

A ring reset (``ring_rst_n`` alone) returns the ring registers to their defaults and loses any frame in flight.
The defaults are replayed to the core within 16 ``ring_clk`` cycles of ``ring_rst_n`` rising. The firmware
waits before its first byte as :doc:`interface` (section Register ring) gives, writes ``CTRL`` again where it
was not 0, and starts no pixel tile until the replay has landed. The core's streams carry on.

A framing error sets ``STATUS.load_error`` or ``STATUS.record_error`` and puts the block into the discarding
state. The firmware recovers with steps 5, 7 and 8. A ``restart`` drops ``res_valid`` even in mid-result, so
the ISP stops its result receiver first.

Port budgets
============

Each budget is the SoC's share of the period. An input's maximum delay is the time from the SoC's launching
edge to the block's pin, and an output's is the time that the SoC needs from the block's pin to its capturing
register, setup included. Every minimum is 0, so the block meets hold with no delay outside it.
The block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output, with 5% on-chip
variation on cells and nets and 10% on the SRAMs.

.. list-table:: Func mode
   :header-rows: 1

   * - Inputs
     - Outputs
     - Clock
     - Maximum delay, each direction (ps)
   * - ``load_valid``, ``load_data``, ``load_last``
     - ``load_ready``
     - ``clk``
     - 355
   * - ``wgt_valid``, ``wgt_data``, ``wgt_last``
     - ``wgt_ready``
     - ``clk``
     - 480
   * - ``res_ready``
     - ``res_valid``, ``res_data``, ``res_last``
     - ``clk``
     - 400
   * - ``ring_in_valid``, ``ring_in_data``
     - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 2,000
   * - ``scan_in[15:0]``, ``scan_en``
     - ``scan_out[15:0]``
     - ``clk``
     - 444.5
   * - ``scan_in[16]``
     - ``scan_out[16]``
     - ``ring_clk``
     - 2,000
   * - ``rst_n``
     -
     - ``clk``
     - 444.5 from the clock edge, 889 to the synchronizer
   * - ``ring_rst_n``
     -
     - ``ring_clk``
     - 2,000 from the clock edge, 4,000 to the synchronizer

The resets count from the clock edge itself rather than from the mean arrival, and a maximum delay of one
period of their clock bounds the path from the pin to the synchronizer. They have no hold check. Because the
synchronizer takes both edges, these budgets only bound the block's own wire, and the SoC needs no timing on
the resets beyond the 4-cycle width. Sign-off holds ``test_mode`` and ``scan_en`` at 0 in func.

In shift both clocks run at 10 ns, and every port has half the period (5,000 ps) in each direction against the
mean arrival of its clock. Sign-off holds ``scan_en``, ``test_mode``, ``rst_n`` and ``ring_rst_n`` at 1.

Scan and test
=============

The block has full mux-D scan in 17 chains, stitched by location after the first placement, and no chain
mixes clocks. Chain k of chains 0 to 15 runs on ``clk`` from ``scan_in[k]`` through scan chain k mod 2 of tile
k / 2 (827 or 828 flops) and then through the top's own registers to ``scan_out[k]``. Chain 16 runs on
``ring_clk`` through the ring node.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output inverted
   * - 0, 8
     - ``clk``
     - 1,189
     - yes
   * - 2, 4, 6, 10, 12, 14
     - ``clk``
     - 1,190
     - no
   * - 1, 3, 5, 7, 9, 11, 13, 15
     - ``clk``
     - 1,191
     - yes
   * - 16
     - ``ring_clk``
     - 50
     - no

An inverted chain gives each bit complemented at ``scan_out``. The lengths and polarities come from the
project's scan shift check on the r24 build, which shifted 256 bits through every chain. The chains hold
19,096 flops, 13,240 of them in the tiles, and at 100 MHz the longest shifts in 11.91 us.

.. list-table:: Test hookup
   :header-rows: 1

   * - Port
     - Func
     - Test
   * - ``test_mode``
     - 0
     - 1 throughout, which bypasses both reset synchronizers
   * - ``scan_en``
     - 0
     - 1 while shifting, also the test enable of every clock gate
   * - ``clk``, ``ring_clk``
     - 1.125 GHz, 250 MHz
     - 100 MHz each
   * - ``rst_n``, ``ring_rst_n``
     - as in Clocks and resets
     - 1 while shifting, driven straight to the registers
   * - ``scan_in[16:0]``
     - not used, may be tied
     - chain inputs
   * - ``scan_out[16:0]``
     - driven by the last flop of each chain, may be left open
     - chain outputs

While ``scan_en`` is low the scan inputs reach only the deselected side of the scan muxes, so in func they
may be tied or driven by any signal. A capture cycle uses the paths of func, which sign-off timed at 889 ps,
except for the reset bypass.

Two test paths are timed in no mode. A change of ``scan_en`` is never timed, because func holds it at 0 and
shift at 1, so the tester lets it settle for a whole shift period before the next edge. With ``test_mode``
high the reset pins reach the registers through the bypass, and shift holds them at 1, so the tester changes
``rst_n`` and ``ring_rst_n`` in test only while the clocks are stopped.

Timing views
============

The Liberty views model the block as the layout tool saw it in func mode, with ``test_mode`` at 0, ``scan_en``
free and its setup cut, and setup arcs alone on the resets. There is one set of views for both modes, so the
SoC times shift at 100 MHz from the same arcs. ``test_mode`` and the 32 unread ``load_data`` bits have no arcs.

The layout tool writes these models without the exceptions that are given with ``-through`` or ``-to``.
``constraints/dba_top.sdc`` has no ``-through`` and no ``set_multicycle_path``, and two false paths with
``-to``:

.. list-table::
   :header-rows: 1

   * - Exception left out
     - Paths it covers
     - Effect on the views
   * - ``set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]``
     - hold of paths launched on ``clk`` into ``ring_clk`` registers
     - ``scan_en`` keeps a hold arc against ``ring_clk`` that the layout never checked, -103 to -90 ps at SS
   * - ``set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]``
     - hold of paths launched on ``ring_clk`` into ``clk`` registers
     - none at the ports, since no port timed on ``ring_clk`` reaches a ``clk`` register

The two ``set_max_delay`` bounds of the ring crossing also carry ``-to``. They cover only paths between
registers inside the block, which a Liberty model does not hold. The one port path across the clocks,
``scan_en`` into the ring node, has its setup cut by a false path given with ``-from`` alone, which the views
keep.

The views are therefore tighter than the layout at ``scan_en`` alone, by its hold arc against ``ring_clk``.
The requirement is negative, and the SoC can cut the arc with the same hold false path between ``clk`` and
``ring_clk`` that the block uses.

Release 1.1
===========

Release 1.1 adds ``TILE_COUNT`` at ring address 3 and ``STATUS.current`` (bit 6), given in the Interface page.
Firmware that polls ``STATUS`` for 0 must mask bit 6, which reads 1 once a status has crossed. The ports, the
pins and their layers, the outline, the keep-out, the supply straps and the tile are those of release 1.0, and
the hand-off views of release 1.1 come from the ECO'd top (the manifest names its sign-off run,
``dba_top_eco``).

.. list-table:: What the ECO changed, runs r24 and r26
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Top's own cells, routed
     - 31,065
     - 31,218 (182 added, 29 removed, none moved)
   * - Setup at SS, top
     - +24.1 ps
     - +23.4 ps
   * - Hold at FF, top
     - +9.8 ps
     - +13.4 ps
   * - Power of the top on the workload at TT
     - 144.7 mW
     - 144.7 mW
   * - Static IR drop of the top, VDD and VSS
     - 1.64% and 1.60%
     - 1.64% and 1.60%
   * - Scan chain 16 (``ring_clk``)
     - 50 flops, not inverted
     - 59 flops, inverted
   * - Scan chains 7, 8 and 11
     - 1,191, 1,189 and 1,191 flops, all three inverted
     - 1,200, 1,196 and 1,192 flops, none inverted

The other chains keep their lengths and polarities. The 26 new scan flops bring the chains to 19,122 flops,
and the longest now shifts in 12.00 us at 100 MHz.

Spare cells
===========

From release 1.2 on, the top holds 40 clusters of spare cells for logic fixes that need new metal
layers only. The hand-off lists every spare cell in ``dba_top_spares.txt``, one line per cell:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - name
     - instance name, always ``spare_*``
   * - master
     - the cell of the ASAP7 library
   * - x, y
     - the cell's lower-left corner in um, as the DEF places it
   * - orientation
     - the placed orientation

A cluster holds ten cells and a tie cell, all RVT: two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an
AOI22x1, an AO22x1 and an SDFHx1 scan flop, with a TIELOx1. ASAP7 has no two-input multiplexer, and the
AO22x1 with one of the inverters serves as one. The clusters sit where the top's own logic is densest: in
the bank-pair spines, the strip between the memory rows, the west channel and the east end (see the picture
in the README).
Every input is tied low by the cluster's own tie cell, and every output is left open. The cells are marked
do-not-touch, so no optimization of the block removes, resizes or moves them.

A metal-only change re-wires a spare's inputs from its tie cell to the logic that should drive them, takes
its output to the loads, and reroutes only those nets, on M1 to M7. The base layers stay as they are, and the
changed top is timed and signed off again like any ECO.

The spare flop is the exception to open outputs. It is clocked from the nearest leaf of ``clk``, its SE is on
the scan enable and its D is tied low, and it sits in the nearest ``clk`` scan chain, so the chains that
hold spares are longer than the release 1.1 table above gives. A change that uses a spare flop must keep its
chain whole. Either the flop is taken out of the chain, by joining the net on its SI pin to the load of its
QN, or it stays in the chain and the change uses its D. Note that taking a flop out shortens the chain by
one and inverts its output, because every scan flop of the block inverts.

In release 1.2 the chains also pass through the top's registers clock gate by clock gate, so the order of
the top's flops inside each chain differs from release 1.1, while every chain keeps its ports, its tile
segment and its registers. The project's scan shift check on the release 1.2 build (run r29) shifted 256 bits
through every chain:

.. list-table:: Scan chains of release 1.2
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Output inverted
   * - 0, 5, 10
     - ``clk``
     - 1,191
     - yes
   * - 2, 9, 12, 14
     - ``clk``
     - 1,192
     - no
   * - 3
     - ``clk``
     - 1,193
     - yes
   * - 1, 4, 6, 13, 15
     - ``clk``
     - 1,194
     - no
   * - 11
     - ``clk``
     - 1,195
     - yes
   * - 8
     - ``clk``
     - 1,201
     - yes
   * - 7
     - ``clk``
     - 1,203
     - yes
   * - 16
     - ``ring_clk``
     - 59
     - yes

The chains hold 19,162 flops, the 40 spare flops among them, and at 100 MHz the longest shifts in 12.03 us.

The tile has no spare cells, so a fix inside a tile needs new base layers of the tile.

Release 1.3
===========

Release 1.3 lets ``COMMAND.clear_status`` clear the tile count, so the firmware no longer has to read
``TILE_COUNT`` at both ends of every frame and take the difference modulo 256. It is a metal-only change of
the release 1.2 top: the base layers, fill included, are release 1.2's, and so are the ports, pins, outline,
keep-out, supply straps, scan chains and the tile. The hand-off views come from the metal top (the manifest
names its sign-off run, ``dba_top_metal``).

The firmware counts the pixel tiles of a frame this way:

1. Before the first load of the frame, with the result stream of the last frame finished (``STATUS.busy`` at
   0), write ``COMMAND`` 0x02. A ``restart`` in the same write (0x03) is allowed and acts in the same cycle.
2. Run the frame.
3. At its end, read ``STATUS`` and then ``TILE_COUNT``, at least 20 ``ring_clk`` cycles after the data byte of
   the ``COMMAND`` frame. ``TILE_COUNT`` is then the number of pixel tiles whose last result beat moved since
   the clear, as of the last status transfer (at most 16 ``ring_clk`` cycles old), as long as
   ``STATUS.current`` is 1 and ``STATUS.abort`` is 0.

The clear also clears the sticky bits of ``STATUS``, as in every release. Firmware of release 1.2 that writes
``clear_status`` in mid-frame to acknowledge an error will therefore find the count restarted from that
point, and should take the count before it clears. A ``COMMAND`` written while ``rst_n`` is low now lands when
the reset ends, with the configuration replay, and clears the count and the ``STATUS.abort`` of that reset.
The bound then counts from the rise of ``rst_n``. Firmware for releases 1.3 to 2.1 that orders a core reset
should leave those 20 cycles after its last ``COMMAND`` write before asserting it, because a command taken
just before the reset can land once more after it. Releases 1.4, 2.2 and 2.3 need no such wait (see Release
2.2 and Releases 1.4 and 2.3 below).

The change uses 24 of the 440 spare cells, in clusters 12, 19, 21, 22 and 29, and leaves every spare flop
free, so the chains keep the lengths of the release 1.2 table above. Its new wires run on M2 to M4.
``dba_top_spares.txt`` of release 1.3 adds a field to each line, ``used`` followed by the function that the
cell now serves, or ``free``. Every tie cell is marked used, because it still ties the free inputs of its
cluster. The 376 free cells other than ties are spread over all 40 clusters, and 35 clusters are still whole.

Release 2.0, the 1.2 GHz grade
==============================

Release 2.0 is the block for the ISP's faster bin, with ``clk`` at 1.2 GHz (833 ps). It drops into release
1.3's slot: the outline, the keep-out and every signal pin are those of release 1.3's LEF, on the same layer
and at the same place, and the function, ports, registers, ``ring_clk`` at 250 MHz and scan shift at 100 MHz
are release 1.3's too. Release 1.3 stays the 1.125 GHz part, and the SoC takes one grade or the other.

Both levels were laid out again from release 1.3's RTL at 833 ps, so the grade is a new layout in the old
slot. Its top takes its pins from release 1.3's routed DEF instead of placing them, and its sign-off
compares ports, pins, pin order and outline against that DEF. The power grid comes from release 1.x's
scripts in the same outline, so the M9 straps and the bump pattern are those of the Power section.

Views of the grade
------------------

The grade's views are a hand-off set of their own, in ``build/handoff-1200`` beside release 1.3's
``build/handoff``. It holds the same views as the table in Views: the GDS, the LEF, Liberty at SS, TT and
FF, the netlist and SPEF, the SDC as written and as applied to each mode and corner, the loop-slack report
and a manifest, which names the grade at its head. The LEF has release 1.3's outline and pins.

The two sets must not be mixed. The grade's Liberty views are written under its own constraints, with
``clk`` at 833 ps and the grade's clock tree, so they do not describe a release 1.3 layout, and release
1.3's views do not describe the grade.

The grade was laid out by the flow of release 1.0, not by the ECOs. Release 2.0 had no spare cells, so a
logic fix to it needs new base layers. Its scan chains are stitched by location as in release 1.0, so their
lengths and polarities are those that the grade's own scan shift check reports, not those of the tables above.

Spare cells of the grade
------------------------

From release 2.1 the grade's top holds the 40 spare clusters of release 1.2, with the same eleven cells each,
the same tie-offs and the same names, so a metal-only fix follows the rules of the section Spare cells.
They are placed by the grade's own flow, after the scan chains are stitched and before the clock tree is
built. The clusters sit at centres found in the same way as in release 1.2, over the grade's own placement,
so they lie where the grade's logic is densest and not at release 1.2's positions.
The grade's hand-off set lists them in its own ``dba_top_spares.txt``, every cell free except the ties.

Each spare flop hangs on a leaf of the grade's ``clk`` tree ahead of every clock gate, where release 1.2's
take the leaf of their neighbour, which can be gated. It joins the chain of the nearest ``clk`` register, just
ahead of it, and takes that register's scan enable, so every chain keeps its ports, and the chains that hold a
spare flop are one flop longer. A fix that uses the flop for a register behind a gate must add its enable in
logic, for example with the cluster's AO22 as a hold multiplexer.

Release 2.2
-----------

Release 2.2 makes a ``COMMAND`` act once across a core reset, so the firmware may reset the core at any time
after a ``COMMAND`` write, with no wait. The Interface page (section Commands and a core reset) gives what
``STATUS`` reads after the replay for each edge of the reset. Firmware written for release 2.1, which waits the
20 ``ring_clk`` cycles, works unchanged. Release 1.3 keeps the wait, and release 1.4 drops it.

It is a metal-only change of the routed 2.1 top on the grade's spare cells. The base layers, fill included,
are release 2.1's, and so are the ports, pins, outline, keep-out, supply straps and the tile. The configuration
receiver gains one register, held in the spare flop ``spare_19_flop`` on an ungated leaf of ``clk``, and five
gates of the same cluster. The flop stays on its scan chain, so the chains keep release 2.1's lengths. The
new wires run on M2 to M4. The grade's ``dba_top_spares.txt`` of release 2.2 marks the six cells ``used``
with the function that each now serves. The other 34 clusters and the rest of cluster 19 stay free, which
leaves 39 spare flops. The hand-off views come from the metal top (the manifest names its sign-off run,
``dba_top_1200_metal``), and the views of release 2.1 must not be used with it.

Releases 1.4 and 2.3
--------------------

Releases 1.4 and 2.3 are the current releases of the two grades, with one function (:doc:`interface`). For the
firmware they change three things. A kernel record may follow the last load beat of its pixel tile by any
number of cycles, so the DMA need not order the weight stream ahead of the load stream at a frame boundary.
The start-up sequence of section Start-up is unchanged, and step 4 now ends for every reset width and order
that step 2 allows, whatever state the ring node comes up in. Release 1.4 takes release 2.2's command fix, so
neither grade needs a wait between a ``COMMAND`` write and a core reset.

Each is a metal-only change of its release's routed top. Base layers, fill, ports, pins, outline, keep-out,
supply straps and tile are those of releases 1.3 and 2.2, and the new wires run on M2 to M4. The weight
parser takes a spare inverter, and the configuration request a spare AO22 beside its synchronizer, whose
second input is the ring reset behind its input buffer. Release 2.3 uses ``spare_28_inv_0`` and
``spare_21_mux``. Release 1.4 uses six cells: ``spare_32_inv_0`` for the parser, ``spare_12_mux`` for the
request, and for the command fix the flop, the AOI22, an inverter and a NAND2 of cluster 12 beside the
receiver, whose flop is one of the few of release 1.x on an ungated leaf of ``clk``. There the fix masks the
term that both command pulses share, so no new wire runs to the pulse registers, which sit among the clock
gates of a feeder pair. The flops stay on their scan chains, so the chains keep their lengths. Each hand-off
lists the spares that its release and the one before took as ``used``, with their functions.

Timing of the grade
-------------------

Only the budgets that are a share of the core period change. The stream and ring budgets stay in ps,
because the delays at the other end of each port do not shrink with the block's clock.

.. list-table:: Func mode budgets that change in release 2.0 (ps)
   :header-rows: 1

   * - Ports
     - Clock
     - Release 1.3
     - Release 2.0
   * - ``scan_in[15:0]``, ``scan_en``, ``scan_out[15:0]``
     - ``clk``
     - 444.5
     - 416.5
   * - ``rst_n``
     - ``clk``
     - 444.5 from the clock edge, 889 to the synchronizer
     - 416.5 from the clock edge, 833 to the synchronizer

Every minimum is still 0, and the drive, load and on-chip variation that the block was timed with are
unchanged. The mean clock arrivals in Clocks and resets are release 1.x's. The grade has a clock tree of its
own, and its Liberty views give its own insertion. A capture cycle in test uses the func paths, which the
grade's sign-off times at 833 ps.

The grade's top SDC as written has one branch that only the layout flow reads, in which hold at the load,
weight and result inputs is repaired against data 20 ps earlier than the budgets allow. Sign-off and the
constraints as applied leave it out, so the budgets that the SoC sees are those above and in Port budgets.

Firmware and figures
--------------------

Firmware of release 1.3 needs no change. A layer takes the same number of cycles, so a 3 x 3 16-to-16 layer
takes 7,695 ns instead of 8,213 ns, which is 6.3% less time for the 6.7% faster clock. The read bounds of the
Release 1.3 section are counted in ``ring_clk`` cycles. From release 2.1 they are also simulated with ``clk`` at
833 ps (``make grade-ring-bound``), where the cleared copy came at most 17 ring cycles after the reference edge,
against the bound of 20.

The grade's power and IR drop come from its own sign-off run, with each 256x128 SRAM priced at 6.41 mW and
the 256x64 at 3.74 mW. For those figures against release 1.3's (144.58 mW, and 1.80% and 1.74% of static
drop with the tile added), see the README's targets table. The figures of the Power section do not apply to
the grade.

What the figures rest on
========================

Some figures above are estimates, and some checks covered the layout only in part.

.. list-table::
   :header-rows: 1

   * - Item
     - What was run
     - Figures it touches
   * - SRAM views
     - Typical only, used at every corner with 10% derates each way.
     - SRAM paths, power, current, IR drop
   * - DRC of the top
     - Each draw checks 137 of the 682 windows. The whole run and four more draws with other seeds passed. The
       draws can overlap, so the share of the die that was checked is not known.
     - DRC
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and extracted no
       devices.
     - LVS
   * - Timing across the hierarchy
     - Sign-off timed the top against the tile's Liberty views. Flat timing of both levels is the project's own
       check (func SS setup +8.6 ps, func FF hold +10.3 ps, in r24 and r26 alike).
     - paths between the top and the tiles
