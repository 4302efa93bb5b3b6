===========================================
r21: where the top's routed cells come from
===========================================

The top's own cells (without the eight tiles and the eleven SRAMs) grow from 14,678 at synthesis to 31,846
routed, and their area from 2,431.3 to 4,417.3 um2. We read the r19 build as it stands in ``build/flow/top``
(the synthesis netlist and the DEF of every stage) and sorted each instance of the final DEF by the name
prefix that the flow gives it, by its master and by the first stage whose DEF holds it. Timing figures come
from OpenSTA on the final netlist with the own checks' extracted parasitics at FF, and from the layout tool
on the global-route database with the flow's own estimate. Nothing was rebuilt.

Growth by stage
===============

.. list-table:: The top's own cells at each stage
   :header-rows: 1

   * - Class
     - Synthesis
     - Floorplan
     - Detailed placement
     - Clock tree
     - Global route
     - Final
   * - synthesized cells
     - 14,678
     - 14,678
     - 14,545
     - 14,494
     - 14,487
     - 14,487
   * - port buffers
     - 0
     - 0
     - 352
     - 352
     - 347
     - 347
   * - design repair (slew, capacitance, length, fanout)
     - 0
     - 0
     - 4,852
     - 4,687
     - 7,260
     - 7,260
   * - setup repair (rebuffering, rebuilt logic)
     - 0
     - 0
     - 3,065
     - 3,347
     - 3,323
     - 3,323
   * - clock tree and SRAM clock buffers
     - 0
     - 0
     - 0
     - 690
     - 690
     - 690
   * - hold buffers
     - 0
     - 0
     - 0
     - 3,229
     - 5,739
     - 5,739
   * - own cells
     - 14,678
     - 14,678
     - 22,814
     - 26,799
     - 31,846
     - 31,846
   * - own area (um2)
     - 2,431.3
     - 2,431.3
     - 3,688.5
     - 4,031.6
     - 4,417.3
     - 4,417.3

The scan swap adds no cells but raises the area of the synthesized cells to 2,858.2 um2, and stitching
removes one cell. Detailed routing and the final stage add none. The 9,179 tap and end cap cells (8,418
end caps and 761 taps, 267.7 um2) and the 432,307 fillers are placed too, but neither figure counts them.
The flow places no decaps.

The plan expected 8,100 cells from placement repair, and that held (8,136). It had no figure for the
stages after it, which add another 9,032: 690 in the clock tree, 5,739 hold buffers and 2,603 more from
design and setup repair. The routed count stays inside the specification's limit of 34,000 by 2,154.

Classes
=======

Names tell the classes apart: ``input`` and ``output`` for port buffers, ``load_slew`` and ``max_length``
for design repair, ``rebuffer`` and ``remap`` for setup repair, ``clkbuf_`` for the tree (``clkbuf_sram_``
for the SRAMs' own buffers) and ``hold`` for hold repair. The origin is the first stage whose DEF holds the
name.

.. list-table:: Final cells by class and stage of origin
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
     - Origin
     - Masters
   * - design repair
     - 7,260
     - 640.8
     - placement 4,625, global route 2,635
     - BUFx2 to BUFx6f
   * - hold
     - 5,739
     - 463.7
     - clock tree 3,229, global route 2,510
     - BUFx2 (4,184), BUFx4 (1,555)
   * - setup repair
     - 3,323
     - 286.8
     - placement 2,665, clock tree 640, global route 18
     - mostly BUFx2 to BUFx5, and 197 rebuilt gates
   * - clock tree
     - 690
     - 103.0
     - clock tree
     - BUFx4 to BUFx16f
   * - port buffers
     - 347
     - 28.2
     - placement
     - BUFx2 to BUFx6f
   * - synthesized cells
     - -191
     - +463.5
     - scan swap +426.9 um2, sizing +36.6 um2
     - SDFHx1 in place of DFFHQNx1
   * - total growth
     - 17,168
     - 1,986.0
     -
     -

Where the cells sit
===================

The regions follow from the macro positions in the final DEF. The tile columns end at x = 70.69 um and
begin at 232.42 um, the memory column runs from 104.69 to 224.37 um, and the strip lies between the SRAM
rows at y = 86.16 to 130.42 um. Inside the rows, the spines are the 8 um between the banks of a pair and
the gaps are the rest. Free area is the core less the macros and the keep-out.

.. list-table:: Cells by region
   :header-rows: 1

   * - Class
     - Tile channels west
     - West channel
     - Pair spines
     - Gaps in the rows
     - Strip
     - East channel
     - Tile channels east
   * - synthesized
     - 172
     - 2,234
     - 3,518
     - 2,303
     - 4,808
     - 1,419
     - 33
   * - design repair
     - 185
     - 1,299
     - 1,347
     - 1,242
     - 2,318
     - 759
     - 110
   * - hold
     - 235
     - 797
     - 2,318
     - 1,253
     - 990
     - 146
     - 0
   * - setup repair
     - 126
     - 345
     - 859
     - 638
     - 1,107
     - 188
     - 60
   * - port buffers
     - 99
     - 16
     - 21
     - 68
     - 0
     - 17
     - 126
   * - clock tree
     - 17
     - 139
     - 141
     - 130
     - 183
     - 80
     - 0
   * - free area (um2)
     - 1,096
     - 6,308
     - 2,680
     - 3,350
     - 4,625
     - 1,802
     - 1,096
   * - cells and taps over free area
     - 8.9%
     - 11.6%
     - 41.8%
     - 25.2%
     - 31.2%
     - 23.3%
     - 2.6%

The spines are the fullest region, and 1,661 of the clock tree stage's hold buffers sit there, in front of
the SRAM pins. Port buffers stand at the edges, in the tile channels beside the west and east pins.

Nets that the buffers sit on
============================

For each buffer we walked back through inserted buffers to the real driver and forward to the real loads,
and named the module at each end. The extent is the spread of driver and loads, with a macro at its
centre.

.. list-table:: Design repair buffers by net
   :header-rows: 1

   * - Driver to loads
     - Buffers
     - Nets
     - Median extent (um)
   * - weight broadcast root to the branch registers beside all eight tiles
     - 2,135
     - 149
     - 317
   * - within the feature pairs (lane shift, select, write data)
     - 984
     - 481
     - 55
   * - load receiver (west channel) to the four pairs
     - 825
     - 147
     - 154
   * - collector registers beside the tiles to the pairs
     - 734
     - 333
     - 99
   * - weight receiver to both weight banks, north and south
     - 656
     - 154
     - 140
   * - scan enable port to every scan flop and tile
     - 360
     - 1
     - 472
   * - ``u_wbank_1`` read data to the broadcast root
     - 326
     - 109
     - 81
   * - others
     - 1,240
     -
     -

2,518 of the design repair buffers sit on nets that reach from west of the memory column to east of it,
nearly all of them on the weight broadcast. The 2,635 added on the global routes went to the same kinds of
net, because routed wires run longer than the placement estimate and pass over the SRAMs and tiles, where
no buffer can stand. 361 of them buffer SRAM read data.

Setup repair at placement started from 69 endpoints, the worst at -318 ps on ``scan_out[6]``. Sizing
brought that to -7.7 ps on 10 endpoints, and buffering then inserted 3,283 and removed 1,068 buffers while
the worst slack rose to +60.5 ps. The largest group of setup repair buffers sits on short nets inside the
pairs (790 buffers on 728 nets of 17 um median extent), so these buffers split loads rather than long
wires. Another 328 buffers named as rebuffering belong to the scan enable tree, which therefore
carries 688 buffers in all. The top sets no ``area_per_period``, which the tile sets to 10, and its
global placement is not timing driven.

Hold buffers
============

We timed the worst hold path at FF (func) through each hold buffer and sorted the buffers by what launches
and captures that path.

.. list-table:: Hold buffers by path
   :header-rows: 1

   * - Path
     - Buffers
     - Clock tree stage
     - Global route stage
     - Median FF hold slack now (ps)
   * - registers into SRAM inputs (``wd_in``, ``addr_in``, ``we_in``, ``ce_in``)
     - 2,874
     - 2,282
     - 592
     - 43.3
   * - scan hops (QN to SI)
     - 1,324
     - 518
     - 806
     - 30.3
   * - tile outputs into the collector registers
     - 789
     - 0
     - 789
     - 52.6
   * - input ports (``load_data``, ``wgt_data``, ring) into registers
     - 508
     - 427
     - 81
     - 34.5
   * - register to register, D pins
     - 244
     - 2
     - 242
     - 34.2

The SRAM inputs take half of the hold buffers because the SRAM views check hold at a flat 50 ps, against
3 to 7 ps at a flop. The 10% derate on the SRAMs plays no part here. It scales the SRAMs' cell delays
only, not their checks, and the read paths that it shortens keep about 180 ps of hold slack. Three hold
buffers in the whole top sit on SRAM read data. See r22 for the SRAM paths.

The scan hops that need buffers are those that cross from one clock gate's registers to another's. Scan
stitching walks each chain by location after global placement and does not look at the clock gates.
This count takes every hold buffer in front of an SI pin, so it comes to 1,440 rather than the 1,324 above,
which go by each buffer's worst path.

.. list-table:: Scan hops by the clocks of their two flops
   :header-rows: 1

   * - Hop
     - Hops
     - Hops with hold buffers
     - Hold buffers
   * - both flops on one leaf net
     - 3,092
     - 21
     - 63
   * - one clock gate, different leaves
     - 992
     - 17
     - 34
   * - different clock gates, or gated and ungated
     - 1,755
     - 1,003
     - 1,343

The hold repair on the global routes pads paths that already meet the 5 ps margin. Its stage printed::

    ss before repair: setup 38.2 hold 13.5
    ff before repair: setup 189.7 hold 0.3
    ss after repair: setup 46.1 hold 39.4
    ff after repair: setup 193.6 hold 12.1

Only 61 endpoints were under the margin, the worst at +0.3 ps, yet the repair inserted 2,509 buffers and
resized 905 cells. The worst of those endpoints, ``u_collect.tile_result[2].value[30]``, now has four
buffers where one would have met the margin. On the global-route database, by the flow's estimate:

.. code-block:: text

   149.7  260.2 v u_tile_2/out_data[30] (dba_tile)
    11.4  271.6 v hold16226/Y (BUFx2_ASAP7_75t_R)
    11.5  283.1 v hold16227/Y (BUFx2_ASAP7_75t_R)
    11.4  294.6 v hold16859/Y (BUFx2_ASAP7_75t_R)
    11.6  306.2 v hold17872/Y (BUFx2_ASAP7_75t_R)
          46.4   slack (MET)

With the extracted wires the same path has 58.0 ps. Over the whole top, 5,281 of the 5,739 hold buffers
lie on paths with more than 25 ps of FF hold slack, and the median is 40 ps, while a BUFx2 adds about
11.5 ps. Removing one buffer changes the slack of the paths that share it, so this is an upper bound on
what could go.

Recommendations
===============

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Verdict
     - Action
   * - taps and end caps
     - 9,179, not counted
     - expected
     - 786 rows cut by 19 macros and the keep-out give about 5 segments a row, each with two end caps.
       None.
   * - scan swap
     - 0 cells, +426.9 um2
     - expected
     - The floorplan budgets five sites a flop for it. None.
   * - port buffers
     - 347
     - expected
     - The flow buffers every switching port on purpose. None.
   * - clock tree
     - 690
     - expected
     - 5,814 sinks at up to 24 a leaf, and the SRAMs' own buffers of r14. None.
   * - design repair
     - 7,260
     - expected
     - The long nets follow from the floorplan: the weight broadcast spans the die, and the load, result
       and weight wires cross the memory column. None in the flow. Any saving needs a new floorplan.
   * - setup repair at placement
     - 2,665
     - flow fault, in part
     - Add ``flow/top/detail_place.tcl`` with ``set area_per_period 10``, as the tile has, so that
       placement repair prices area. Done, see below: setup repair at placement 2,839 cells.
   * - hold at SRAM inputs
     - 2,874
     - expected under the present views
     - They follow from the views' 50 ps hold check. None until the SRAMs have a real FF view, then
       repair again.
   * - hold at scan hops
     - 1,324
     - flow fault
     - In ``flow/scan_stitch.tcl``, walk each chain through the registers of one clock gate before it
       moves to the next, and order by location inside each group. Hops across gates would fall from 1,755
       to about one for each gate a chain passes, so most of the 1,343 buffers on them should go. Not
       done, see below.
   * - hold padding on the global routes
     - most of 2,509, among them the 789 at the tile outputs
     - flow fault
     - The layout tool's hold repair keeps slack in hand at ends that already meet the margin, and a
       setting of its own turns that off. That setting belongs with the tool settings in ``tools/``.
       Expected effect: far fewer buffers at the global route stage, and FF hold near the 5 ps margin
       instead of +10.5 ps. That margin is at present the only protection for the missing SRAM FF
       views, so r22 should be settled first. Done, with an explicit SRAM check margin, see below.
   * - hold at input ports
     - 508
     - expected
     - The integration guide gives every port a minimum delay of 0. None.

What was run and what was not
=============================

Our own DEF reader counted every stage's components against the DEF header and walked the final nets.
OpenSTA (``sta`` 3.1.0) timed the final netlist at FF with the own checks' parasitics. The layout tool timed
the global-route and clock tree databases with the flow's estimate. The scripts stay in the build folder
and are not committed. Taps and end caps came from the floorplan. We did not check them against the kit's
rules.

None of the recommendations was tried. The savings are estimates from the final layout, not from a
rebuild. The state before the clock tree stage's hold repair was not kept, so we know its buffers only by
the paths that they sit on now.

Changes and the runs after them
===============================

Three runs of the top followed, each from the stage that changed, with the tile unchanged (its DEF came
out byte for byte the same). Hold repair now goes through ``repair_hold_missed`` (a layout hook, see
``tools/README.rst``), which adds delay only at ends that miss the margin, and the top's detailed
placement prices area at ``area_per_period`` 10.

r21a kept the 5 ps hold margin. The flow's final report read +6.8 ps of hold, but sign-off found two scan
hops between gated branches at -1.7 ps at FF::

    fail hold/func/FF: -0.001696 ns (at least 0), u_collect.save_words[308]$_DFF_P_/QN to
        u_feeder.pair[3].p_write_pin$_SDFF_PP0_/SI; 2 of 14759 endpoints miss, by 0.002391 ns in all

The flow's estimate reads such hops up to 9 ps better than sign-off's extraction, so r21b raised the
top's hold margin to 15 ps at the clock tree and the global route. It also settled r22's question on
purpose rather than by padding: the SRAMs' setup and hold checks, which come from the typical-only view,
take 20% more (``set_timing_derate -cell_check 1.20`` on the SRAM cells in ``constraints/dba_top.sdc``),
so that every SRAM input keeps 10 ps beyond the view's 50 ps hold check. r21b met timing at every corner
but failed ``crossings``: the SDC change moved synthesis by two cells, an inverter now stood between the
ring's status request register and its synchronizer, and the chain on ``ring_clk`` ended on the
synchronizer's first stage because scan stitching looked only at a register straight on the D pin::

    fail synchroniser/u_ring_node.u_config_sender.request: ... stage 1 of 2
        (u_ring_node.u_status_receiver.u_request_sync.stage_1) must feed one flip-flop of its own clock
        and nothing else, and feeds scan_out[16], u_ring_node.u_status_receiver.u_request_sync.stage_2

``flow/scan_stitch.tcl`` now walks back through buffers and inverters to the driving register. r21c,
rebuilt from scan stitching, gave SIGNOFF PASS with 29 checks.

.. list-table:: The top's own cells, routed
   :header-rows: 1

   * - Class
     - r19
     - r21a
     - r21c
   * - design repair
     - 7,260
     - 8,091
     - 6,877
   * - hold
     - 5,739
     - 3,358
     - 4,907
   * - setup repair
     - 3,323
     - 3,150
     - 3,789
   * - clock tree
     - 690
     - 741
     - 662
   * - own cells
     - 31,846
     - 30,190
     - 31,065
   * - own area (um2)
     - 4,417.3
     - 4,332.3
     - 4,342.2
   * - sign-off setup, hold (ps)
     - +52.5, +10.5
     - hold -1.7
     - +24.1, +9.8

The hold buffers now serve a stated margin, 15 ps over the 8 ps uncertainty and 10 ps more at the SRAM
inputs, instead of padding that the tool chose, and the top has 781 fewer cells and 75 um2 less area than
in r19. Setup fell to +24.1 ps, set by ``res_ready`` into the result sender's registers and clock gates, a
port-budget path that the added area does not touch. The scan hops between gates were left as they are:
regrouping the chains would change both levels' chains after freeze, and with missed-only repair the hops
that meet the margin no longer take buffers. Power moved from 144.2 to 144.7 mW at TT.
