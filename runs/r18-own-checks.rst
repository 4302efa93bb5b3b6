===================================
r18: the project's own checks, final
===================================

``make own-checks CHECK_STAGE=final`` on the routed layouts of commit ``0ca259b``. These cover what the sign-off
command does not measure. Every check passed but the IR sum, which waits for the top's whole run (its report
was missing, and a missing report fails).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, every chain of the final netlists
     - 256 bits through each: tile chains of 827 and 828 flops; top chains 0 to 15 of 1,189 to 1,191 flops
       through the tiles' chains; chain 16 of 50 flops on ``ring_clk``
   * - no control output unknown after reset
     - pass on the RTL and on the final netlists, from an all-X start
   * - flat timing, both modes, SS and FF
     - func SS setup +27.8 ps, hold +26.6 ps; func FF setup +203.6 ps, hold +7.9 ps; shift SS and FF met
   * - accumulate loop in each tile instance
     - +68.6 ps in each of ``u_tile_0`` to ``u_tile_7`` (at least 40)
   * - SLVT share
     - tile 8.4%, top's own cells 2.8%, overall 7.1% of 140,739 cells (at most 25%)
   * - utilization, keep-out, channels, pin edges, layers, chains
     - tile 61.9%, top 53.9% by the plan's definition; all other targets pass
   * - static IR drop of the tile added to the top's
     - tile VDD 0.154%, VSS 0.136%; the top's share waits for its whole run

Checks seen failing
===================

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Output
   * - scan shift
     - one scan flop's SE tied low in a copy of the tile netlist
     - 136 of 256 bits wrong after 828 flops, exit 1
   * - chain walk
     - a chain ending on the wrong scan output; tiles listed in reverse
     - no successors after 827 flops; passes u_tile_0, not u_tile_7; exit 1
   * - known outputs after reset
     - an RTL copy with one reset removed in the load receiver
     - load_ready unknown in 333 samples, exit 1
   * - flat timing
     - the placed stage before hold repair; a report cut to one line; a stale SPEF
     - 4 misses; 1 of 2 figures; a driver without parasitics; exit 1 each
   * - loop slack
     - a report with one instance at 31.0 ps
     - 1 miss, exit 1
   * - SLVT share
     - every RVT cell renamed to SLVT
     - tile 69.0%, overall 56.7%, exit 1
   * - stage targets
     - the layers file saying M2 to M4
     - a net routed on M5, exit 1
   * - IR sum
     - no report; a top report with VDD at 2.91%; a report without VSS; the tile's report as the top's; a
       report of an older layout
     - exit 1 each, with the reason
