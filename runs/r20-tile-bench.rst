==============================================
r20: the tile is verified with its own bench
==============================================

Until now the tile's design bench was the top's bench, with the tile checked where it stands as
``dut.u_tile_0``, and ``tb/dba_tile_tb.sv`` was an extra bench. At a release an extra bench does not count,
and r19 found that the top's bench alone then catches 24 of 30 mutants and 11 of 20 in control logic, below
both bars. ``tb/dba_tile_tb.sv`` is now the tile's bench in ``designs/dba_tile.json``, and the extra bench is
gone from ``signoff/dba_tile.toml``.

Why the tile needs a bench of its own
=====================================

The top's sequencer issues the taps of a group back to back and only resets the tiles together with the
collector. Seen from the top's ports, the tile therefore never has a bubble inside a group, and what its
``out_valid`` does while the core is in reset is dropped by the collector, which is in reset too. Nine of the
drawn mutants change only that behaviour, or need a lane driven into saturation and then read through the
requantizer without the output clamp hiding the difference:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What the tile's bench does that the top cannot
   * - 0, 97, 108
     - a lane's accumulate gate always open
     - bubbles inside a group, where the lane adds its held product again
   * - 96, 101, 110
     - ``~rst_n`` inverted in a lane's accumulate gate, so the gate is open whenever the tile is out of reset
     - the same bubbles
   * - 6
     - a lane's low overflow never found, so the accumulator wraps
     - every lane is driven below the 24-bit limit and then pulled back to a small value, or shown with a
       scale of 1 or 2, so the wrap reaches the output
   * - 29
     - a lane's high saturation value off by 1024
     - the same, above the limit
   * - 102
     - ``valid_3`` of the requantizer loses its reset
     - ``out_valid`` is checked during resets that fall while results are in flight

The bench
=========

The bench now has five runs. ``+test=workload`` and ``+test=corners`` read vector files written by
``tests/tile/gen_tile_vectors.py``, whose expected results come from the model's ``correlate`` and
``requantize``, so the tile is compared with the model and not with a second copy of the bench's arithmetic.
The workload is one pixel tile's program (a data step, then 1-to-16, 16-to-16 and 16-to-1 layers) issued as the
sequencer issues it to the tile at columns 12 to 15, with groups back to back. The corners file holds
groups of 1 to 85 taps with bubbles, groups of exactly 9 taps back to back, every lane saturated both ways,
shifts of 0 and 31, extreme scales and residuals loaded at any time. The three random runs keep the bench's
own reference, with core resets in mid-traffic and taps offered while they last. The file format is given
in ``tests/tile/README.rst``.

The workload also gives the tile's power, over the window from its first tap to its last result
(``[power]`` in ``signoff/dba_tile.toml``).

Runs
====

On the working tree after commit ``5f64c59``, with the RTL and the mutant draw unchanged::

    signoff run signoff/dba_tile.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff-tilebench/release
    signoff run signoff/dba_tile.toml --only gatesim -j 6 --out build/signoff-tilebench/gatesim
    signoff run signoff/dba_tile.toml --only power -j 6 --out build/signoff-tilebench/power

``--release`` refuses ``--only``, so we read the bars from the first run. With no extra bench left, every
figure below is the design bench's own, which is what binds at a release. Lines from the reports::

    PASS  bench        8 of 8 items passed, 22 s
    PASS  coverage     3 of 3 items passed, 23 s
    PASS  mutants      2 of 2 items passed, 42 s
    mutants all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    mutants control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    PASS  gatesim      10 of 10 items passed, 35 s
    power total      4.676 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (top's bench as the tile's bench)
     - r20 (tile's own bench)
   * - mutants caught at a release, all
     - 24 of 30 (80%, bar 85%)
     - 27 of 30 (90%)
   * - mutants caught at a release, control
     - 11 of 20 (55%, bar 70%)
     - 17 of 20 (85%)
   * - line and branch coverage, design bench alone
     - 100%, 100%
     - 100%, 100%
   * - bench runs, RTL simulation time
     - 12 runs, 6.7 s
     - 5 runs, 0.9 s
   * - gate-level runs (synthesized and final netlist)
     - 24 pass
     - 10 pass
   * - power on the workload, TT
     - 4.607 mW
     - 4.676 mW
   * - bench_cycles
     - 46,779
     - 12,993

The checks of the tile's new line in ``make bench`` took 40 to 44 s at ``-j 6`` (the line itself gives ``-j 8``).
The power stays within 1.5% of r19's, which took tile 0's activity from the top's workload.

Survivors
=========

The six survivors are the same as in r19, and the mutant runs show each one passing all five runs. Their
proofs ended with ``Networks are not equivalent``, so none is set aside. We worked through each from the RTL.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Why no legal input shows it
   * - 9, 111
     - an accumulate or hold clock gate no longer opens during reset
     - the registers behind them have no reset value that is ever read, because the next group's first tap
       clears the accumulator and ``tap_last_6`` loads a hold register before it is issued
   * - 26
     - ``tap_valid_4`` keeps its value through a reset
     - a tap offered in the cycle after ``rst_n`` rises, which the interface drops, reaches the accumulator,
       and the next group's first tap clears it again
   * - 30
     - ``tap_valid_5`` keeps its value through a reset
     - it differs only after the first edge of a reset, while the accumulate gates are open because of the
       reset anyway, so a reset of two cycles or more hides it
   * - 104
     - a lane's product gate always open
     - the operand registers change only with a tap or during reset, so the extra edges load the same
       product, and after a reset the first tap reloads it before the accumulator uses it
   * - 105
     - channel 0's hold register loads on every edge
     - outside an issue it takes channel 1's hold, but the requantizer reads channel 0 only during an issue,
       which starts on the edge where ``tap_last_6`` reloads it

To test these readings, each survivor was simulated beside the unmutated tile with equal random inputs, for
ten seeds of 40,000 cycles, in a comparison that is not part of the project. With legal traffic (resets of
four to nine cycles, no tap in the cycle after a reset) and with one-cycle resets, no survivor changed
``out_valid`` or a valid ``out_data``. Groups without a first tap showed 9, and a group whose first tap fell
in the cycle after a reset showed 9 and 26. The interface defines neither case, so no test of the bench can
ask for one result. 104 differed in a single result in each of these two kinds of traffic (400,000 cycles
each), and 30, 105 and 111 never did.

Failure of the bench on bad input
=================================

Copies of ``corners.txt`` with one result bit changed, with the file cut short, with ``zz`` in a cycle line
and with a cycle line removed were run through ``+vector_folder``, and so was a missing file. Each run ended
in ``BENCH FAIL``, for example::

    ERROR at cycle 228: channel 0 of the group ended at cycle 221: out_data 00001900000b, expected 00001900000a
    ERROR at cycle 1440: corners.txt line 2000: the file ends without its end line
    ERROR at cycle 357: corners.txt line 501: not a hex line: 0422cdca0bzzf6e39a880

The ``zz`` case first passed, because ``%h`` reads x and z digits. The bench now checks each line for plain
hex digits before reading it.

Not run
=======

No whole run of the tile or the top was made. The tile's figures ``bench_cycles``,
``bench_workload_start_ns`` and ``bench_workload_end_ns`` change with the new workload, and
``bench_layer_cycles`` is no longer printed, because the tile's bench has no second pixel tile to compare, so
the next whole run needs ``--record``. The static IR drop was not rerun with the new power.
