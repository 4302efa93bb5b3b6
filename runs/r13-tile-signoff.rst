=====================================
r13: first whole sign-off of the tile
=====================================

Uncommitted flow, ``signoff run signoff/dba_tile.toml -j 8`` on the routed tile of r10 (12 minutes, 7 GB).

Verdict: ``SIGNOFF FAIL dba_tile``, 22 checks passed (slack in both modes at SS, TT and FF, clocks,
sdc, crossings, routing, placement, grid, power, ir, equiv, rtl, gatesim, bench, coverage). Failed::

    FAIL  lvs          fail gds/cells: 183 cells differ between the GDS and the database: SDFHx3_ASAP7_75t_SL is not drawn as in its library ...
    FAIL  drc          fail gds/cells: (the same 183 cells)
    FAIL  electrical   fail port_buffers: 39 ports meet logic with no buffer or pad between: cfg_scale[0], cfg_scale[10] ...
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught; fail control: 55 % (at least 70), 11 of 20 caught
    ERROR record       runs/signoff.csv has no row for dba_tile

    figures: setup_slack_ns=0.030676 hold_slack_ns=0.005413 power_mw=4.6394 cell_area_um2=1936 wire_length_um=56128

Diagnosis and fixes
===================

- gds/cells: the merge kept the LEF's pin and obstruction shapes in each standard cell and skipped the cell's
  layout from the kit's GDS, because KLayout's reader had already made the cells. The merge now empties every
  LEF macro's cell after reading the DEF and fills it from the GDS files. Every cell of the new tile GDS then
  equals the kit's (67 SLVT cells compared shape by shape, no difference).
- port_buffers: the requantizer settings (``cfg_*``) and some operand inputs went straight into logic. Detailed
  placement now runs ``buffer_ports`` before repair.
- mutants: a bench matter (survivors in the clock-gate reset term and ``hold_enable``), not the layout's.
- record: written by the next whole run with ``--record``.

The drc check's own rules found nothing beyond the five rules that stock blocks break (12,368 markers, not
judged). IR drop passed at the tile's 0.5% share, fed over its 22 M5 pin shapes.
