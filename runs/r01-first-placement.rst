=====================================
r01: first synthesis and placement
=====================================

Commit ``bc70bb1``, ``make timing`` and the checks of ``make ci``, both levels at full size.
Timing is at SS with ideal clocks, scan flops in place, clock gates, 5% derates (10% on the SRAMs) and
the setup uncertainty. No clock tree, hold repair or routing was run.

Synthesis
=========

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Flops
     - SLVT
     - Estimate
   * - ``dba_tile``
     - 12,101
     - 1,658
     - 1,655
     - 2.2%
     - 24,000
   * - ``dba_top`` (own cells)
     - 13,923
     - 2,312
     - 5,577
     - 0.3%
     - 17,000

The tile came out at half the plan's estimate, with cells of 0.137 um2 on average against the 0.11 um2
that the plan assumed, so its area is 61% of the plan's 2,700 um2. The lane count stays at 16, and the
estimate and the tile core were corrected instead (see Sizes and margins in the specification).
The top holds 5,577 flops against the 3,200 planned, mostly in the spine and distribution registers.

Placement
=========

The tile core was sized from its cell area plus scan growth at 58%: a die of 67.446 x 49.140 um.
The top die came out at 297.864 x 212.760 um (1.400:1) and placed at 54.4% by the plan's definition.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells placed
   * - ``dba_tile``
     - -14.4
     - -191.2
     - -6.6
     - 12,997
   * - ``dba_top``
     - -0.7
     - -0.7
     - -7.4
     - 22,644

Both are within 5% of 889 ps. The tile's accumulate loop has +46.5 ps against the 40 ps bar.

The tile's worst path is the requantizer's 24 x 12 multiply in one stage::

    Startpoint: out_channel[0].scale[3]$_DFF_P_
    Endpoint: u_requant.pixel[1].product_1[33]$_DFF_P_
      ... 23 cells, 4 full adders in series ...
    slack (VIOLATED) -14.4

The next ones are the same multiplier from the hold register (-9.5 ps) and the lane's 12 x 8 product
(-6.9 ps). The fix is a second multiplier stage in the requantizer, which the result latency can afford.

The top's only miss is ``scan_en``, timed at speed in ``func`` with half a period at the port, through a
seven-level buffer tree into the tiles (-0.7 ps). A first top placement with timing-driven global
placement missed by 8.1 ps and added about 9,600 buffers; without the timing drive it added about 8,700 and
met all other paths.

Checks seen failing
===================

Each of the project's own checks was run once on a deliberately bad copy of its input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``flow/check_design.tcl``
     - SDC that names a port that does not exist
     - STA-0366 and STA-0473, exit 1
   * -
     - SDC without output delays
     - 51 unconstrained endpoints, exit 1
   * -
     - one cell's VDD disconnected
     - not on a POWER net, exit 1
   * -
     - an SRAM moved onto pair 0
     - DPL-0033, not fixed, overlap, exit 1
   * - ``scripts/check_targets.tcl``
     - one scan input cut
     - chain breaks after 464 flops, exit 1
   * -
     - every RVT cell swapped to SLVT
     - SLVT 73%, exit 1
   * -
     - one pin moved to the west edge
     - wrong pin side, exit 1
   * -
     - pair 0 unmirrored and the keep-out moved
     - orientation, spine and keep-out misses, exit 1
   * -
     - a large placement blockage
     - utilization 71.4%, exit 1
   * -
     - signal layers set to M2-M6
     - layer miss, exit 1
   * - accumulate-loop report
     - a register pattern that matches nothing
     - error, exit 1
   * - equivalence of the placed tile
     - one AND2 turned into an OR2
     - not equivalent, exit 1

Open after this run
===================

The requantizer multiply in the tile, the ``scan_en`` budget at the top, and the ``u_obank`` orientation:
the strip between the memory rows is 40.4 um, less than the 42 um of ``fakeram_256x64``, so the bank lies
across it (R90) with its pins facing the south row, and its pin access is unproven until routing.
