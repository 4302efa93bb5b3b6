====================================
r12: the reset ports behind the tree
====================================

Uncommitted flow and ``constraints/dba_top.sdc``, top at ``global_route``.

Failing paths
=============

Once the clock tree was built and the SDC read again with ``clock_tree_built`` set, every path from ``rst_n``
failed its ``set_max_delay 889 -ignore_clock_latency`` by about 250 ps at SS::

    444.5  914.0 v input external delay
      0.0  914.0 v rst_n (in)
    ...
           1104.0   data arrival time
     889.0  889.0   max_delay
            852.9   data required time
           -251.1   slack (VIOLATED)

The port's delay was given against the tree's mean arrival, so it carried the top's mean clock latency
(about 470 ps) into a bound that is meant to ignore latency. Repair worked on these paths first and left the
real ones behind (``load_ready`` at -77.8 ps).

Fix
===

The two reset inputs are asynchronous and bounded by ``set_max_delay -ignore_clock_latency``, so their input
delays in func count from the clock edge itself (``-clock clk`` and ``-clock ring_clk``, no reference pin).
Sign-off does not hold a port to its budget where a ``set_max_delay`` covers all its paths.

.. list-table::
   :header-rows: 1

   * - SDC
     - Stage
     - SS setup (ps)
     - Worst path
   * - reset delay from mean arrival
     - global_route
     - -249.3
     - rst_n to u_res_tx.active
   * - reset delay from the clock edge
     - global_route
     - +38.0
     -
