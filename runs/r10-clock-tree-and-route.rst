=====================================
r10: clock trees, routing and the GDS
=====================================

Uncommitted flow, ``make gds`` on both levels, tile first (the top is built against the routed tile's views).

What was added
==============

Four stages follow detailed placement: ``cts`` (tree, then setup and hold repair with the slow and the fast
corner loaded together), ``global_route`` (repair on the global routes inside an incremental route),
``detail_route`` and ``final`` (fillers, wiring check, extracted timing at SS). KLayout merges the GDS with the
platform's layer map. The SRAMs' clock pins are taken off the clock net before the tree is built and hung on
the nearest register leaf afterwards, so the tree builder makes no macro tree for them. The tile's views
(LEF and SS, TT and FF Liberty, one corner a session, from an SDC without ``set_driving_cell``) are now
written from the routed tile with extracted parasitics.

The tile's tree came out at 210 to 216 ps of insertion with 5.8 ps of skew (146 buffers, 1,655 sinks)::

    [INFO CTS-0901]  Latency 210.5 - 216.2 ps, skew 5.8 ps, largest slew at a register 34.1 ps, wire 2941 um

Both levels routed without overflow beyond the adjusted capacity (one and two gcell edges over it, with free
tracks) and the tile without a single router violation. The first top route did not close, see r11.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - SS setup (ps)
     - SS hold (ps)
     - FF hold (ps)
   * - dba_tile
     - detail_place (ideal clocks)
     - +42.6
     - -6.5
     -
   * - dba_tile
     - cts
     - +27.6
     - +27.4
     - +10.1
   * - dba_tile
     - global_route
     - +20.2
     - +29.9
     - +11.4
   * - dba_tile
     - final (extracted)
     - +23.3
     - +26.8
     -

The tile has 13,689 cells (SLVT 10.6%) and 0 router violations. Not checked at this stage: FF on extracted
wires (left to sign-off), and flat timing of a tile inside the top.
