==========================
r03: mutants and survivors
==========================

``signoff run signoff/dba_top.toml --only mutants``, first on commit ``c69c6df`` and again with the bench of
the commit that follows this record.

The first run passed its bars with six survivors. Each was worked through from the specification to find
what it changes at the ports.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 95
     - ``dba_load_rx``: the load takes a beat only after its four writes, not in the cycle of the last one
     - caught now: the bench requires a beat offered within four cycles of the last to be taken exactly four
       cycles after it, as the specification's one beat every four cycles states
   * - 11
     - ``dba_handshake_sender``: bit 1 of the wait count before a new request inverted
     - left: a new transfer still waits for the acknowledge to fall and only starts one or two ring cycles
       earlier; the specification gives upper bounds only, and after any legal reset both sides stay quiet
       longer than the acknowledge takes to return
   * - 20
     - ``dba_load_rx``: ``load_started`` on every beat, not only the first
     - left: the sequencer reads it only while idle, and a beat taken while it is idle is always the first
       of a load, because the count clears on the last beat, on reset and on abort
   * - 28
     - ``dba_load_rx``: beats taken while dropping
     - left: discarding comes with abort, which holds the receiver in reset; an own framing error lasts two
       cycles with its writes blocked; the extra takes only reload the beat register, which a real take
       reloads before it is read
   * - 90
     - ``dba_clock_gate`` in a lane: the accumulate gate opens whenever the block is out of reset
     - left: it changes the accumulator only in idle cycles, and the sequencer never leaves a gap inside a
       group; the hold register copies the accumulator first and the next group's first tap clears it
   * - 94
     - ``dba_seq``: the residual block count runs 2, 3, 0 instead of 2, 1, 0
     - left: only the value 0 is used, and 1 never occurs

Each of the five left was also applied by hand to a copy of the RTL (the clock-gate change to all 128 lanes),
and all twelve runs passed, as the arguments predict.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - first
     - 27 of 30 caught, 1 proved equivalent (90%, bar 85%)
     - 17 of 20 caught, 1 proved equivalent (85%, bar 70%)
   * - after the new checks
     - 27 of 30 caught, 1 proved equivalent (90%)
     - 18 of 20 caught, 1 set aside (90%)

The bench's twelve runs take 9.3 s together.
