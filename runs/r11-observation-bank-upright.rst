========================================
r11: the observation bank stands upright
========================================

Uncommitted flow, ``make build/flow/top/final.gds``.

Failing run
===========

With ``u_obank`` turned (R90) across the strip between the memory rows, the top's detailed route stopped at
the bank's pins. Its pins are 24 nm squares on M4 along one edge of the macro, so turned they lie in a single
row, and no access point was found for any of them::

    [ERROR DRT-0073] No access point for u_obank.u_macro/rd_out[0] (fakeram_256x64). 123 pins have none
    ... 123 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Moving the turned bank onto the M4 tracks and under the M5 tracks gave the pins access points, but the route
then ended with 279 violations, all within 50 um along that edge (123 shorts with the macro's obstruction,
116 metal spacing, 40 end-of-line and corner spacing on M4 and M5)::

    [WARNING DRT-9910] 279 violations are left after 4 rounds; this layout does not close.

Fix
===

The top's floorplan now makes the core at least as tall as two SRAM rows, the observation bank upright and
its halo (2 x 84.0 + 42.0 + 2 x 1.08 um), and keeps the outline at 1.4:1. The bank stands R0 in the middle
of the strip with its pins facing west, as the feature banks' do.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Die (um)
     - Channels between tiles
     - Router violations
   * - bank turned, on no track
     - 299.376 x 213.840
     - 3.78 um
     - stopped, DRT-0073
   * - bank turned, on tracks
     - 299.376 x 213.840
     - 3.78 um
     - 279
   * - bank upright
     - 303.156 x 216.540
     - 5.13 um
     - 0

The top's utilization falls by about three points (the core grows by 3.7 um in height and 5.3 um in width).
The specification's floorplan section still describes the turned bank.
