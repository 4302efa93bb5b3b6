=================================================
r19: clean rebuild, and the top signs off
=================================================

Both levels were rebuilt from an empty build folder on commit ``67b6048`` with ``make
build/flow/tile/final.gds build/flow/top/final.gds`` (tile to GDS in about 6 minutes, the top in about
12, eight threads). Then ``signoff run signoff/dba_tile.toml -j 6 --record``, and the top's whole run twice
with ``-j 8 --record``, one after the other. ``make own-checks CHECK_STAGE=final`` ran on the same build.

Structure fault at the top
==========================

The whole top run before this one (on the build of r17) failed a single check::

    FAIL  structure    16 nets with drivers that can fight: scan_out[0], scan_out[2], scan_out[4] ...

In the RTL each tile's ``scan_out`` pin sits on the net of the top's port of the same name. Scan
stitching took that net as the start of the top's part of the chain and then moved the port to the
chain's last flop, so the net kept the port's name while another net drove the port. Read flat, the
two nets were one, with two drivers. Stitching now gives the tile's scan output a net of its own
(``scan_u_tile_N_K``), and the port's old net is removed once it is empty. The final DEF has one
driver on every ``scan_out`` net, and the scan shift check passes through every chain.

Results
=======

The tile's run repeated r17 to the picosecond (``SIGNOFF PASS dba_tile: 26 passed``). The top's first run
failed only ``record``, because the open row ``dba_top:record`` in ``signoff/pending`` no longer matched a
miss. With the row removed, the second run gave ``SIGNOFF PASS dba_top: 29 passed``. Excerpts:
``reports/r19-dba_tile-signoff.txt`` and ``reports/r19-dba_top-signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (last whole top run)
     - r19
   * - top verdict
     - FAIL (rtl, equiv, ir, levels, record)
     - PASS
   * - top setup, hold at sign-off
     - +67.7 ps, +10.0 ps
     - +52.5 ps (func SS), +10.5 ps
   * - top IR drop VDD, VSS
     - 2.23%, 3.80%
     - 1.42%, 1.59% (at most 2.5% at the top)
   * - top power, workload at TT
     - 144.2 mW
     - 144.2 mW, of which 135.2 mW in the SRAMs and tiles
   * - flat timing, func SS and FF
     - not run
     - setup +27.8 and +204.6 ps, hold +26.6 and +10.2 ps
   * - accumulate loop, each tile instance
     - not run
     - +68.6 ps in each of eight
   * - SLVT share, tile and overall
     - 8.4%, 7.1%
     - 8.4%, 7.1% of 140,742 cells
   * - IR drop, tile added to top
     - not run
     - VDD 1.57%, VSS 1.73% (at most 3%)

Every own check passed (scan shift through the tile's two chains and the top's seventeen, known outputs
after reset on the RTL and on both final netlists, flat timing, loop slack, SLVT share, utilization and
floorplan targets, and the IR sum).

Mutant survivors of the tile
============================

The tile's whole run caught 27 of 30 and 17 of 20 mutants with the top's bench and the tile's own bench
together. We worked through each survivor from the RTL; none was simulated by hand, and none was proved.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no run sees it
   * - 9, 111
     - an accumulate or hold clock gate no longer opens during reset
     - the registers behind those gates have no reset value that is ever read: the next group's first tap
       clears the accumulator, and a hold register is written before it is issued
   * - 26, 30
     - ``tap_valid_4`` or ``tap_valid_5`` keeps its value through a reset
     - ``tap_last`` is still cleared, so a stale tap changes only an accumulator that the next group's first
       tap clears
   * - 104
     - a product register's clock gate is always open
     - the operand and weight registers behind it are gated too and hold their values, so the extra edges
       load the same product again
   * - 105
     - channel 0's hold register loads on every edge
     - the issue of a group starts on the edge after ``tap_last_6``, and outside an issue the register is
       not read before ``tap_last_6`` writes it again

Estimates and what was not run
==============================

The SRAM views are typical only, so every path that touches an SRAM, and the power and IR figures,
are estimates. The top is timed against the tile's Liberty views, and the flat figures above come from
the own check, not from sign-off. ASAP7 has no LVS deck, so sign-off traced the GDS's metal to the cells'
pins and extracted no devices. The DRC deck ran on 137 of the top's 682 windows in the whole run. Four
more draws (``signoff run signoff/dba_top.toml --only drc --seed N`` for N of 2 to 5, each with its own
``--out``) passed on 137 windows each; the draws can overlap, so the share of the die that was checked is
not known.
No ``--release`` run was made. At a release the tile's mutants count the top's bench alone, which catches
80% of all and 55% of the control mutants (bars 85% and 70%), because the tile's own bench, which drives
bubbles and resets with taps offered, then no longer counts.
