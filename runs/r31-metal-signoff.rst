=============================================
r31: the metal-only top through sign-off
=============================================

``make metal`` builds the metal-only top of release 1.3 from the routed 1.2 top in about 30 seconds
(rewire, route in the scratch database, splice, final database, timing in both modes, GDS). Each layout
below was judged by ``signoff run signoff/dba_top_metal.toml`` with its own ``--out``. Until the 1.3 bench
was ready the runs left out the function group (bench, coverage, mutants, gatesim), whose tests of the clear
the 1.2 bench does not have. The own checks ran on the metal top with ``top_CHECK_RUN`` pointing at those
runs.

a: the clear taken with the wrong polarity
==========================================

The first whole layout took the clear pulse's true copy into the NOR2 of the core clear, where the NOR2
needs its complement, so the count cleared on every edge but those of a clear. Equivalence found it at once
and the workload's power run failed on the netlist:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 205 s
           fail registers: 8 of 5923 registers' next states differ from the synthesised netlist:
           u_ring_node.tile_count[0], u_ring_node.tile_count[1], ...
   ERROR power        ... TILE_COUNT read 00 (0), expected one of the counts 3

The copies of a signal that the scripts find start at the register's QN, so their polarity 1 is the
register's complement. ``metal_objects`` now says so, and the NOR2 takes polarity 1.

b: coupling onto the core reset's trunk
=======================================

With the polarity mended, every check outside the function group passed (equivalence, frozen with
``base_layers`` and V7 to M9 held, goals on cells, 45 nets rerouted), at +24.1 ps of setup and +12.4 ps of
hold. The own flat timing check passed too, but at +7.2 ps of setup in func at SS, against +9.9 ps in
release 1.2 and the release bar of +8.9 ps. The worst flat path is the same in both, the core reset
synchronizer to ``res_valid``, and the difference is 1.6 ps at the reset bypass and 1.0 ps at the buffer
after it:

.. code-block:: text

                                   release 1.2   run b
   u_rst_sync_core.u_bypass/Y      43.5          45.1
   load_slew1463/Y                 41.7          42.7
   slack                           9.9           7.2

The bypass output (``_07679_``) runs 44 um on M7 and 17 um on M5, and its capacitance in sign-off's SPEF
rose from 9.99 to 10.80 fF. The router had run the new route of count bit 1's increment (``eco__10237_``)
beside it for 12 um on those layers. The changed nets were kept to M2 to M4 after that.

c: slew on the lower layers
===========================

On M2 to M4 the coupling went (flat setup back at +9.8 ps), but three nets broke the 320 ps slew limit at
SS: the clear's one buffer into clusters 29 (322.6 ps, sign-off), the old count-gate enable from its
NAND2x1 into cluster 12 (338 ps, the flow's extraction), and ``last_beat``'s flop output into cluster 22
(392 ps, the flow's extraction). The clear now has a buffer for the clusters north of the count and one for
those south of it, the enable's two gates sit in the count's own cluster (its NAND2 with joined inputs as
the inverter), and a new load taps the copy of its signal that has a pin nearest to it, here the buffered
complement of ``last_beat`` that already runs to the count gate.

d: the layout of the release
============================

Runs d (``--only`` the layout, timing and logic checks) and e (a whole run with the 1.3 bench, with
``--record``) judged the same layout, built from commit ``843008c``. Run e gave SIGNOFF PASS with the bench,
coverage, gate-level simulation and the release mutant draw (28 of 30 and 18 of 20); the run before it, the
same but without ``--record``, failed only the record check, since ``runs/signoff.csv`` had no row for
``dba_top_metal``.

.. list-table:: Sign-off of the metal-only top, runs r31 d and e, against release 1.2 (r29)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Runs r31 d and e
   * - setup at SS, top
     - +24.8 ps
     - +26.5 ps
   * - hold at FF, top; on the flow's extraction
     - +12.4 ps; +14.7 ps
     - +12.4 ps; +14.7 ps
   * - flat setup at SS and hold at FF, func
     - +9.9 and +10.3 ps
     - +9.8 and +10.3 ps
   * - cells added, removed, resized, moved; nets rerouted
     - (the recovery's)
     - 0, 0, 0, 0; 45
   * - electrical, routing, frozen, equivalence
     - pass
     - pass

Hold on the flow's extraction stays 0.3 ps short of the 15 ps margin at the SRAM input of ``u_fbank_p1``, as
in release 1.2. A spare buffer there would add about 15 ps to a path that the 1.2 repair could not lengthen
without losing its setup, so the spares cannot mend it, and the shortfall stays listed.

Own scripts seen failing
========================

``make ring-bound RING_BOUND=16`` fails, as a read 16 cycles after the reference can miss the clear. The
manifest rejects a spare list line that ends in ``used`` without a function, in ``free extra`` or in an
unknown word. ``flow/metal/splice.py`` stops on a changed net that a DEF lacks, and
``flow/metal/spare_list.py`` on a used cell that is not a spare.
