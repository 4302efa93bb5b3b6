====================================================
r30: the count's clear mapped onto the 1.2 spares
====================================================

Release 1.3 lets ``clear_status`` clear the tile count, in metal alone. Before anything was changed we
mapped the patched logic onto the spare cells of the routed 1.2 top and timed it there.
``make metal-trial`` (``flow/metal/trial.tcl``) reads the routed 1.2 database and sign-off's SPEF of run
``dba_top_recovered`` at SS and FF, once with ``SIGNOFF_MODE=func`` and once with ``shift``, and saves
nothing. The 1.2 build is the working build of release 1.2 (r29).

What the netlist holds
======================

The script finds each object by name and connection. The eight count registers sit together at about
(178, 44) um, and their D nets carry the increment with the core reset folded in. The count gate's enable net
(``eco__09947_``) is a NAND2 of ``last_beat``'s complement and the core reset, and also feeds the gate of
``last_beat``, so it keeps that load. The clear pulse register has only a QN, with one inverter after it, and
the inverter's one load is the sequencer's ``clear_seen``, where the AND with the reset is folded into an
AND3. So the netlist has no ``core_clear_status`` net, and the mapping makes one from a spare NOR2 of the
clear pulse's QN and the core reset's complement (MR-2). There is no true copy of ``last_beat`` either, so a
spare inverter makes one for the bit-0 multiplexer, from the buffered complement that runs to the count gate.

The configuration receiver's ``armed`` flag has its next state in one OA21 of ``armed``, the request
synchronizer's QN and the core reset. Setting it in reset means ``~rst_n | armed | ~request_sync``, a NOR2
and a NAND2.

The mapping
===========

Each group of functions that share nets takes the nearest cluster that has all the cells it needs free, and
a new load taps the copy of its signal that has a pin nearest to it.

.. list-table:: Spare cells used, run r30
   :header-rows: 1

   * - Cluster, at um
     - Cells
     - Function
   * - 22 (176, 49)
     - two NOR2, two INVx1, AO22, NAND2, BUFx2
     - the clear ANDed with the core reset, its complement, ``last_beat``, bit 0, the count gate's enable
       (the NAND2 with both inputs joined is its inverter), and the clear's buffer for the clusters north
   * - 21 (180, 15)
     - two INVx1, two NOR2, BUFx2
     - bits 1 and 2, and the clear's buffer for the clusters south
   * - 29 (205, 57)
     - two INVx1, two NOR2
     - bits 3 and 4
   * - 19 (177, 82)
     - two INVx1, two NOR2
     - bits 5 and 6
   * - 12 (153, 26)
     - INVx1, two NOR2, NAND2
     - bit 7, and ``armed``

That is 24 cells in five clusters. 45 nets change: the 24 outputs, the five tie nets, and 16 nets that gain a
load or lose one (the eight increment nets, the old enable, the clear's QN, two copies of the core reset, the
buffered copy of ``last_beat``'s complement, ``armed`` and the request synchronizer's QN, and ``armed``'s old D
net, which is left with its driver alone). The estimated lengths are half the perimeter of each net's pins.
The longest is the clear's northern branch at 64 um. The increment and D nets of bits 1 to 7 run 27 to 48 um
each way, because the count registers' own cluster has only two inverters.

The mapping came to this in three layouts of run r31. The first drove the clear from the NOR2 alone and
read 530 ps of slew at the far clusters' inputs against the 320 ps limit, so a buffer was added. The router
then ran the increment of bit 1 along the core reset's trunk on M5 and M7, and flat setup fell 2.7 ps, so
the changed nets were kept to M2 to M4. There one buffer, the old enable's NAND2x1 and ``last_beat``'s flop
output could not reach the far clusters within the slew limit, which gave the second buffer, the enable in
the count's own cluster, and the nearest-pin rule. The trial cannot see slew or coupling, because it gives
the changed nets a wire load and no resistance.

Timing of the change
====================

The changed nets carry their estimated wire as a load (0.173 fF/um, the platform's signal wire), with no
resistance. The other nets keep sign-off's parasitics.

.. list-table:: Changed paths on sign-off's parasitics, run r30 (func; shift reads the same hold)
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - count bits 0 to 7, D
     - +213 to +426 ps
     - +63.6 to +122.7 ps
   * - count gate, ENA
     - +296.0 ps
     - +127.6 ps
   * - ``armed``, D
     - +330.9 ps
     - +55.3 ps

The worst slacks of the whole top stay at +23.5 ps of setup at SS and +12.4 ps of hold at FF, as before the
change, so the paths through the nets that gain a load lose nothing that shows. In shift the D pins have about
9.3 ns of setup and the same hold.

Goals
=====

The configuration ``signoff/dba_top_metal.toml`` takes its goals from this run: no cell added, removed,
resized or moved, and at most 45 nets rerouted.
