===================================
r16: first whole sign-off of the top
===================================

Uncommitted flow (r14's SRAM clock buffers), ``signoff run signoff/dba_top.toml -j 8`` on the routed top
built against the routed tile's views (26 minutes, under 8 GB). Excerpt: ``reports/r16-dba_top-signoff.txt``.

Verdict: ``SIGNOFF FAIL dba_top``, 25 checks passed (slack and electrical at every corner in both modes,
clocks, lvs, drc, routing, grid, placement, macros, crossings, gatesim, mutants, power). Failed::

    ERROR rtl / equiv  [[inserted]] ports: u_tile_*/scan_in* matches no port of the final netlist
    FAIL  ir           fail drop/VSS: 3.8044 % (at most 2.5), 26.6 mV at clkbuf_0_clk (179.064, 19.98)
    FAIL  levels       fail dba_tile: build/signoff/dba_tile/report.json says FAIL
    ERROR record       runs/signoff.csv has no row for dba_top
    figures: setup_slack_ns=0.067746 hold_slack_ns=0.009951 power_mw=144.21 synth_cells=14678 cell_area_um2=4498.3

Diagnosis and fixes
===================

- rtl and equiv: the scan stitching ran each chain through the top's registers and then into a tile, so
  every tile's ``scan_in`` pin was driven by a top register where the RTL has the port. A pattern on the
  tiles' pins had been added under ``[[inserted]] ports``, which takes ports only, so both checks stopped.
  The chains now enter the tile first and run through the top's registers after it, the tile's scan inputs
  stay on their ports, and the pattern is gone. A run of ``--only rtl,equiv`` then passed both (6 and 6).
- ir: VDD read 2.23% and VSS 3.80%. The bumps of the two rails stood on two grids of 50 um offset by half a
  pitch both ways, which left VSS with 20 bumps and none in the southern 50 um, where the clock root sits.
  The bumps now form a 25 um checkerboard centred on the block (49 VDD, 50 VSS, each rail's bumps 50 um apart
  along a row).
- levels: the tile's run of r15 failed on mutants, which is the bench's matter and stands in
  ``signoff/pending``.
