==========================================
r17: the tile signs off, the top's fixes
==========================================

Uncommitted flow with r16's fixes. ``signoff run signoff/dba_tile.toml -j 4 --record`` gave
``SIGNOFF PASS dba_tile: 26 passed`` (mutants now pass with the bench as it stands; the pending row was
removed). Excerpt: ``reports/r17-dba_tile-signoff.txt``.

Beside it, ``signoff run signoff/dba_top.toml --only rtl,equiv,power,ir -j 4`` on the top rebuilt with the
tile chains first and the bump checkerboard passed all four checks.

.. list-table::
   :header-rows: 1

   * - Check
     - r16
     - r17
   * - top rtl, equiv
     - error (inserted pattern)
     - pass (6, 6 items)
   * - top ir VDD / VSS
     - 2.23% / 3.80%
     - 1.42% / 1.59%
   * - tile verdict
     - FAIL (mutants)
     - PASS

Unchecked: a whole top run on this build, which was started with ``--record`` after this record.
