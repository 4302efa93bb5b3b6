=========================================
r36: release 2.0 from a clean checkout
=========================================

A clean clone of commit ``a0d58df``, an empty build folder and the specification lock beside the clone from
the start; ``make signoff`` (110 minutes), then ``make grade-release`` (``signoff run --release`` on both grade
levels, each with its own folder). Commits ``8ce4fb5`` and ``8c6e1c5`` after it change only the tools' notes
and the input check, no input of the build.

``make signoff`` rebuilt releases 1.0 to 1.3 and signed off every level: ``dba_tile`` 28, ``dba_top`` 30,
``dba_top_eco`` 31, ``dba_top_recovered`` 31 and ``dba_top_metal`` 31 checks, all SIGNOFF PASS. The GDS of the
tile and of all four tops and the metal top's DEF are the same bytes as in r32. It then built the grade:
``dba_tile_1200`` SIGNOFF PASS (28 checks) and ``dba_top_1200`` SIGNOFF OPEN (27 pass; bench, coverage,
mutants and gatesim open, run r35). Every own check passed on all five tops, and both hand-off sets were
written. It ended with status 2 from its one failed step, the seed-7 mutant draw of release 1.3, as in r32.
The grade's GDS are the same bytes as the working build of r35, so its figures are r35's.

.. code-block:: text

   SIGNOFF PASS dba_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL dba_top_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim

The ``--release`` run of the grade's top fails, since the release bars allow nothing open: the locked bench's
``tile_count`` run at 833 ps (r35). The grade is not signed off. Layout picture: ``doc/images/dba_top_1200.png``.
