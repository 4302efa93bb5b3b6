==================================
r15: the tile's second whole run
==================================

Uncommitted flow with the fixes of r13 and r14, ``signoff run signoff/dba_tile.toml -j 8 --record``
(14 minutes, under 8 GB). The excerpt is in ``reports/r15-dba_tile-signoff.txt``.

Verdict: ``SIGNOFF FAIL dba_tile``, 25 checks passed and only mutants failed::

    PASS  lvs          3 of 3 items passed
    PASS  drc          3 of 3 items passed     (15784 markers in 10 rules that stock blocks break too)
    PASS  electrical   13 of 13 items passed
    PASS  slack        30 of 30 items passed
    FAIL  mutants      fail all: 80 % (at least 85), 24 of 30 caught; fail control: 55 % (at least 70), 11 of 20 caught
    figures: setup_slack_ns=0.033278 hold_slack_ns=0.009505 power_mw=4.6067 cell_area_um2=1928.8 wire_length_um=54797

The mutants are the bench's (survivors in the clock gates' reset term, ``hold_enable`` and the
accumulator's overflow term) and stand in ``signoff/pending``; the row was written after this run had
started, so the verdict is FAIL and not OPEN. ``runs/signoff.csv`` now holds the tile's figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Failed checks
     - Setup (ps)
     - Hold (ps)
   * - r13
     - lvs, drc, electrical, mutants, record
     - +30.7
     - +5.4
   * - r15
     - mutants
     - +33.3
     - +9.5

Unchecked here: flat timing of the tile inside the top, which the project's own checks run.
