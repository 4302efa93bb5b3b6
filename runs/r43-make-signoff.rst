=========================================
r43: make signoff from a clean checkout
=========================================

``make signoff`` ended with status 2 on a clean checkout of commit ``d1f1bea``. This run repeated it on a new
machine with an empty build cache: a clean clone of ``d1f1bea``, an empty build folder and the specification
lock beside the clone from the start. ``make signoff`` ran from 14:22 to 17:48
(``runs/reports/r43-make-signoff.txt`` holds its verdict lines). No input of any release changed for this run.

Verdicts
========

.. list-table:: Steps of ``make signoff`` on the clean build of ``d1f1bea``
   :header-rows: 1

   * - Step
     - Verdict
   * - whole sign-off runs of ``dba_tile``, ``dba_top``, ``dba_top_eco``, ``dba_top_recovered``,
       ``dba_top_metal``, ``dba_top_fix``, ``dba_tile_1200``, ``dba_top_1200``, ``dba_top_1200_metal`` and
       ``dba_top_1200_fix``
     - SIGNOFF PASS, each (28, 30, 31, 31, 31, 31, 28, 31, 31 and 31 checks passed)
   * - ``mutants-seed7``: ``dba_top_metal --only design,mutants --seed 7``
     - SIGNOFF FAIL: mutants, 25 of 30 caught (83.3%, bar 85%, 26 of 30); control 18 of 20 (90%, bar 70%)
   * - own checks of the eight tops
     - pass (scan shift, reset known, flat timing, loop slack, SLVT share, targets, IR sum; metal goals and
       spares where they apply)
   * - ``command-sweep``, ``kernel-boot-sweep``
     - pass, 39 and 108 runs
   * - ``handoff``, ``grade-handoff``
     - written, each manifest finding every input of its runs unchanged

``mutants-seed7`` is the only failed step, and it fails as in runs r32, r36, r39, r41 and r42. The figures of
the ten whole runs are those of ``runs/signoff.csv`` (every ``record`` check that applies passed): release 1.4's
top +23.6 ps setup and +12.4 ps hold, release 2.3's +20.1 ps and +12.1 ps. The lines of the kernel-boot sweep
whose bench verdict is FAIL are runs that must fail (release 1.3's and 2.2's RTL without the fixes, and the
fixes' mutants, each of which must be caught by at least one run); the sweep's own verdict is its last line,
``kernel boot sweep: pass, 108 runs``.

Every layout of releases 1.0 to 1.4 has the MD5 sum of ``runs/reports/r42-md5.txt``. Release 2.3's GDS and DEF
(``3ebfb8c50d89efaf45a6e82ade3d12b5`` and ``85aef7a1ebf864d8a59b728b772d1169``) differ from the sums there,
which were taken of the 2.3 top built at ``5700c62``, before ``5a02393`` changed its scan chain; the release
run r42 kept no sum of its own 2.3 layout, so this one was compared with its recorded figures only.

The second mutant draw
======================

The draw catches 25 of 30 on release 1.3's RTL and bench. Its five survivors, as sign-off names them, were read
against the RTL in this run. Each is argued to change no output of the top once a reset has acted; none is
proved, and sign-off's own proof starts from zeros with no reset, so it decides none of them.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run can see it
   * - weight broadcast, branch 3: ``valid`` set to 1 in reset instead of 0
     - The tile leaves its reset one cycle before the branch register, so it takes two operations with
       ``first`` and ``last`` low. Their sums are overwritten by the first operation of the next group, whose
       ``first`` loads the accumulator instead of adding to it, and no result is issued without ``last``.
   * - weight parser: ``accept_index > 4`` stuck at 1 in the word address
     - The address differs only at beat indices 0 and 3 (the record header and the third scale beat). Neither
       is written to a bank, and the address register loads only on a write.
   * - configuration receiver: ``request_sync`` inverted in the update of ``armed``
     - Every reset sets ``armed`` (since release 1.3), and the update only ORs into it, so it stays 1 either
       way.
   * - feeder pair 0: the shift register's clock gate open at all times
     - The distribution registers take the shift register one cycle after each valid beat, when it holds the
       beat's value either way.
   * - sequencer: ``layer_start`` never raised
     - It clears the result collector's beat counters, which are already zero at every layer start: a layer
       is always 16 rows, so the counters wrap to zero with its last beat, and a reset or an abort clears
       them.

No test can raise the draw to its bar while that reasoning holds, and the RTL is not changed to remove a
mutant. The draw stays a listed miss, at 25 of 30, and ``make signoff`` keeps failing that step. The release
draw that sign-off judges on the same RTL catches 28 of 30 (this run).

Change
======

``make signoff`` printed each failed step as ``== STEP: FAIL`` in the middle of its output and ended with
make's own error line. Its last line now names every failed step (``make signoff: FAIL, failed steps: ...``)
or says that every step passed, and the loop is no longer echoed, so its text no longer shows among the
verdicts. Both endings were run in a scratch clone with the step list given on the command line: a missing
step gave ``make signoff: FAIL, failed steps: no-such-step`` and status 2, and passing steps alone gave
``make signoff: pass, every step`` and status 0. The whole ``make signoff`` was not run again after the change.
