=========
Interface
=========

This page gives what is seen at the ports of ``dba_top`` and ``dba_tile`` and in the ring registers, and what
happens where requests meet on one resource.
The function and the data formats are in :doc:`plan`.
It holds for every release of the top.
Release 1.1 adds the ``TILE_COUNT`` register and ``STATUS`` bit 6, and every place that depends on them names
release 1.1. Release 1.0, the released design, reads 0 at address 3 and in ``STATUS`` bit 6.
Release 1.2 changes no function.
Release 1.3 lets ``clear_status`` clear the tile count and takes a ``COMMAND`` written during a core reset when
the reset ends; the places that this changes name release 1.3, and what they name release 1.1 for holds in
releases 1.1 and 1.2.
Releases 2.0 and 2.1, the 1.2 GHz grade, have the function of release 1.3.
Release 2.2, the grade's metal fix, makes a ``COMMAND`` act once across a core reset (section Commands and a
core reset); it has release 1.3's function in every other place.
Releases 1.4 and 2.3, metal fixes of releases 1.3 and 2.2, have one function: release 2.2's, with a kernel
record held on the weight banks alone and a power-up that takes nothing from the ring node before the ring's
reset has acted (section Where requests meet).
The ports of both levels are the same in every release.

Top-level ports
===============

All streams follow valid/ready rules: a beat moves on a rising edge of ``clk`` where valid and ready are both 1.
A sender keeps valid and its data stable until the beat moves.
The block's readies do not depend on the valids in the same cycle, and ``res_valid`` does not depend on
``res_ready``.

.. list-table:: dba_top ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low, at least 4 ``clk`` cycles
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 4.0 ns
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low, at least 4 ``ring_clk`` cycles
   * - ``scan_en``
     - in
     - 1
     - clk, ring_clk
     - south
     - scan shift enable for the chains of both clocks, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 17
     - clk, ring_clk
     - south
     - scan chain inputs; chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``
   * - ``scan_out``
     - out
     - 17
     - clk, ring_clk
     - south
     - scan chain outputs
   * - ``load_valid``
     - in
     - 1
     - clk
     - west
     - load beat valid
   * - ``load_ready``
     - out
     - 1
     - clk
     - west
     - load beat accepted
   * - ``load_data``
     - in
     - 128
     - clk
     - west
     - eight 16-bit pixel lanes
   * - ``load_last``
     - in
     - 1
     - clk
     - west
     - last beat of the load
   * - ``wgt_valid``
     - in
     - 1
     - clk
     - north
     - weight beat valid
   * - ``wgt_ready``
     - out
     - 1
     - clk
     - north
     - weight beat accepted
   * - ``wgt_data``
     - in
     - 64
     - clk
     - north
     - record beat
   * - ``wgt_last``
     - in
     - 1
     - clk
     - north
     - last beat of the record
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - clk
     - east
     - result beat accepted
   * - ``res_data``
     - out
     - 128
     - clk
     - east
     - eight 16-bit pixel lanes, sign-extended
   * - ``res_last``
     - out
     - 1
     - clk
     - east
     - last beat of the result
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - south
     - ring byte valid
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - south
     - ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - south
     - ring byte valid, to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - south
     - ring byte, to the next node

Port timing budgets (at the block's pins, from the mean clock arrival at its registers) are 355 ps on the load
stream, 480 ps on the weight stream and 400 ps on the result stream, in both directions.
Ring ports have 2.0 ns of ``ring_clk``, and the other ports half the period of their clock.

Tile ports
==========

Every port of ``dba_tile`` is on ``clk``. Inputs come from registers of the top one cycle away, and outputs go
to registers of the collector.

.. list-table:: dba_tile ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the core's synchronized reset, active low, used synchronously
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the tile's two scan chains
   * - ``op_valid``
     - in
     - 1
     - a tap is issued this cycle
   * - ``op_first``
     - in
     - 1
     - first tap of a group: the accumulators take the product alone
   * - ``op_last``
     - in
     - 1
     - last tap of a group: the group's results are requantized after it
   * - ``op_data``
     - in
     - 48
     - four samples, pixel ``p`` in bits ``12p+11 : 12p``
   * - ``wt_data``
     - in
     - 32
     - four weights, output channel ``j`` of the group in bits ``8j+7 : 8j``
   * - ``cfg_scale``
     - in
     - 48
     - four scales, channel ``j`` in bits ``12j+11 : 12j``
   * - ``cfg_shift``
     - in
     - 5
     - shift ``s``
   * - ``cfg_relu``
     - in
     - 1
     - ReLU on
   * - ``cfg_rsd_en``
     - in
     - 1
     - add the residual
   * - ``rsd_valid``
     - in
     - 1
     - load ``rsd_data`` into the residual register
   * - ``rsd_data``
     - in
     - 48
     - four residual samples, pixel ``p`` in bits ``12p+11 : 12p``
   * - ``out_valid``
     - out
     - 1
     - a result of one output channel
   * - ``out_data``
     - out
     - 48
     - four results, pixel ``p`` in bits ``12p+11 : 12p``

The tile registers ``rst_n`` once before using it, so it stays in reset for one cycle after ``rst_n`` rises,
and a tap offered in that cycle is dropped. The top's sequencer issues no tap in the first cycles after a
reset, because it waits for the configuration replay.
The tile takes ``op_*`` and ``wt_data`` of a tap in the same cycle.
The ``cfg_*`` inputs are taken in the cycle of ``op_last`` and belong to the group that it ends.
The residual register takes ``rsd_data`` when ``rsd_valid`` is 1 and keeps it until the next ``rsd_valid``.
Each ``op_last`` takes the register's value for its group, so ``rsd_valid`` must come at least one cycle
before the first ``op_last`` that is to use it.
After ``op_last`` in cycle ``T``, ``out_valid`` is 1 in four consecutive cycles ``T + L`` to ``T + L + 3``, for output
channels 0 to 3 of the group in order, where ``L`` is the tile's fixed result latency (at most 9).
A group lasts at least 9 cycles, so bursts never overlap.
``op_valid`` low makes the cycle a bubble: the accumulators and products hold.

Register ring
=============

The ring carries bytes on ``ring_clk`` from node to node. A frame is two bytes on consecutive cycles with
``ring_in_valid`` set on both: a header and a data byte.

.. list-table:: Ring frame header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7
     - write
     - 1 = write, 0 = read
   * - 6:4
     - hop
     - nodes to pass before the target; 0 = this node
   * - 3:0
     - addr
     - register address

Every frame leaves on ``ring_out`` two cycles after it entered.
A frame with hop 0 is for this node: the header leaves with hop 7, a write updates the register, and the data
byte leaves carrying the register's value after the write (a read returns the value, a write echoes it).
A frame with another hop leaves with the hop decreased by one and its data unchanged.
Frames may follow each other back to back.
The ring master waits 4 ``ring_clk`` cycles after ``ring_rst_n`` rises before sending, so the first byte may be
sampled on the fourth ``ring_clk`` edge after the rise.

.. list-table:: Ring registers
   :header-rows: 1

   * - Addr
     - Name
     - Access
     - Reset
     - Bits
   * - 0
     - ``CTRL``
     - read, write
     - 0
     - 0: ``separate_x`` (a load carries ``y`` then ``x``); 7:1 read 0
   * - 1
     - ``COMMAND``
     - write
     - 0
     - 0: ``restart``, 1: ``clear_status``; writing 1 issues the command, reads return 0 and a write echoes 0;
       release 1.3:
       ``clear_status`` also clears the tile count
   * - 2
     - ``STATUS``
     - read
     - 0 until the first status crosses
     - the core's status, below
   * - 3
     - ``TILE_COUNT``
     - read
     - 0 until the first status crosses
     - 7:0: pixel tiles whose last result beat has moved, modulo 256 (release 1.1); release 1.0 reads 0
   * - 4 to 15
     - none
     - read 0
     -
     - writes are ignored

.. list-table:: STATUS bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``abort``
     - sticky: a core reset happened; cleared by ``clear_status``, including one written during that reset
       (release 1.3)
   * - 1
     - ``discarding``
     - the streams are discarded until ``restart``
   * - 2
     - ``load_error``
     - sticky: ``load_last`` did not match the load's length; cleared by ``clear_status`` and by a core reset
   * - 3
     - ``record_error``
     - sticky: a bad header or a ``wgt_last`` that did not match the record's length; cleared by
       ``clear_status`` and by a core reset
   * - 4
     - ``busy``
     - a pixel tile is in progress (from its first load beat to its last result beat)
   * - 5
     - ``config_wait``
     - the core waits for the configuration replay
   * - 6
     - ``current``
     - release 1.1: a status has crossed since the last ring reset; release 1.0 reads 0
   * - 7
     - none
     - 0

``STATUS`` reads the last status that crossed from the core, taken at most 16 ``ring_clk`` cycles before the edge
that samples the read frame's data byte.
While the core is in reset, and until the first status transfer after it lands, it keeps the last status sent
before the reset.
In release 1.1 the same transfer carries the tile count.
``restart`` ends the discarding state, and when the block is not discarding it aborts the pixel tile in progress
and returns the sequencer and both parsers to a record boundary and drops the layer records waiting in the
weight banks, as a core reset would, but keeping the configuration, the status and the kernel.
A ``restart`` drops ``res_valid`` even in mid-result, so the ISP stops its result receiver first.

Command timing
--------------

Every ``COMMAND`` crosses to the core by the same transfer as ``CTRL``, whatever its bits.
The ``clk`` edge where a command reaches the core therefore depends only on the phase to ``clk`` of the
``ring_clk`` edge that samples the frame's data byte.
Commands written alone whose data bytes are sampled at the same phase reach the core the same number of
``clk`` edges after that sampling edge, so a ``restart`` and a ``clear_status`` written alone at one phase reach
the core on the same edge.
How many edges that is depends on the phase and on the ratio of the clocks, and is not specified.

A ``restart`` that finds ``res_valid`` high drops it on the second ``clk`` edge after the edge where the command
reaches the core.
For example, take a last result beat held by ``res_ready`` low, and a ``restart`` written at some phase that
drops it on edge ``D``.
A ``clear_status`` written at the same phase clears the count on edge ``D - 2``, so a last beat that moves on
edge ``D - 3`` is counted on the clear's own edge and leaves 1, one that moves on ``D - 4`` leaves 0, and one
that moves on ``D - 2`` or later counts to 1 after the clear.

A ``restart`` ends the discarding state on the edge where a ``clear_status`` written with it clears ``abort``,
so ``STATUS.discarding`` reads 0 from 28 ``ring_clk`` cycles after the reference edge (section Tile count).

These facts hold in every release from 1.3.

Commands and a core reset
-------------------------

Here ``C`` is the edge where a command reaches the core, as above.
The core takes the command one ``clk`` edge earlier, on ``C - 1``, and the acknowledge of the transfer rises on
that edge.
The ring side drops the request once it has seen the acknowledge through its synchronizer, at most about two
``ring_clk`` cycles later.
Let ``A`` be the ``clk`` edge where the internal core reset asserts, that is the edge where the readies and
``res_valid`` fall, one edge after the first edge that samples ``rst_n`` low (the second edge that samples it
low).
The core's registers are in reset from ``A + 1``, and a command pulse that is still pending at ``A`` is masked.

In releases 1.4, 2.2 and 2.3 a command acts once whatever ``A`` is.
If the reset asserts on ``C - 2`` or earlier, or is held across ``C``, the core has not taken the command, and it
lands once with the configuration replay in the first ``clk`` cycle after the internal reset is released.
If the reset asserts on ``C - 1`` or later, the core took the command before the reset and does not act on it
again.
On ``C - 1`` the command's pulse is masked by the reset, which itself does all that either command does except
end the discarding state and clear ``abort``.
From ``C`` on the command acted on ``C``.
Either way what the reset did stands after the replay.
The replay still lands the configuration (``CTRL``), with the command bits ignored.

.. list-table:: STATUS after the replay, for a command and a core reset that asserts on edge A
   :header-rows: 1

   * - Internal reset asserts on
     - Releases 1.4, 2.2 and 2.3
     - Releases 1.3 to 2.1
   * - ``C - 2`` or earlier, or held across ``C``
     - the command lands once after the reset: ``discarding`` reads 0 after a ``restart``, and ``abort`` reads 0
       after a ``clear_status``
     - as release 1.4
   * - ``C - 1``
     - taken before the reset and masked by it: ``discarding`` and ``abort`` read 1
     - lands once after the reset (0), unless the ring side saw the one-cycle acknowledge, in which case the
       command is lost (1); which of the two depends on the clock phase
   * - ``C`` until the ring side has seen the acknowledge
     - acted on ``C``: ``discarding`` and ``abort`` read 1
     - acted on ``C`` and again after the reset: ``discarding`` and ``abort`` read 0
   * - later
     - acted on ``C``: ``discarding`` and ``abort`` read 1
     - as release 1.4

A ``restart`` that finds a result beat held drops ``res_valid`` on ``C + 2`` when ``A`` is later than ``C + 2``, and
on ``A`` otherwise.
In releases 1.3 to 2.1 the window of the second act is as long as it takes the ring side to see the acknowledge,
and a reset that is still held when the ring side drops the request ends it early.
Releases 1.4, 2.2 and 2.3 need no wait between a ``COMMAND`` write and a core reset. Releases 1.3 to 2.1 need
the 20 ``ring_clk`` cycles given below.

Tile count
----------

Release 1.1 counts pixel tiles in a ``clk`` register of the core.
It counts every ``clk`` edge where ``res_valid``, ``res_ready`` and ``res_last`` are all 1 at the ports, and the
count rises one cycle after that edge. It wraps from 255 to 0.
In releases 1.1 and 1.2 only a core reset clears it, so the firmware reads differences modulo 256 (a read of
250 followed by a read of 3 means 9 more tiles).

The ring node keeps its own copy, loaded with ``STATUS`` by every status transfer, and ``TILE_COUNT`` reads
that copy.
The firmware must ignore ``TILE_COUNT`` while ``STATUS.current`` is 0.
Writes to address 3 are ignored and the data byte echoes the register's value, as for ``STATUS``.

In release 1.3 ``clear_status`` clears the count as well.
The clear acts on the ``clk`` edge where the command reaches the core, and the count then loads 0, or 1 if a
counted last beat lands on that same edge (its last beat moved one cycle before), so that a pixel tile whose
last beat moved is never lost.
The firmware can therefore write ``COMMAND`` with ``clear_status`` at the start of a frame and read
``TILE_COUNT`` once at its end.
A ``TILE_COUNT`` read frame whose header is sampled 20 ``ring_clk`` cycles or more after the reference edge
returns a count taken after the clear (0 when no last beat has moved since).
The reference edge is the later of the ``ring_clk`` edge that samples the ``COMMAND`` frame's data byte and the
first ``ring_clk`` edge after ``rst_n`` rises.
``STATUS.abort`` is cleared by the same command one ``clk`` cycle after the count, so it can need one more
status transfer, and reads 0 from 28 ``ring_clk`` cycles after the reference edge.
A ``COMMAND`` written while the core is in reset waits in the ring node, and when the reset ends it lands with
the configuration replay, in the first ``clk`` cycle after the internal reset is released.
It then clears the count and the ``STATUS.abort`` that this reset set, and a ``restart`` in it ends the
discarding state.
In releases 1.3 to 2.1, a command that the core took less than about two ``ring_clk`` cycles before a core reset
can have its acknowledge cut off by that reset, and then lands a second time when the reset ends.
A ``clear_status`` written right before a core reset can in this way clear the ``STATUS.abort`` of that reset,
so firmware of those releases that resets the core leaves the 20 cycles of the bound after its last
``COMMAND`` write first.
Releases 1.4, 2.2 and 2.3 take such a command once, as section Commands and a core reset gives.

.. list-table:: What changes the tile count
   :header-rows: 1

   * - Event
     - Count (``clk``)
     - Ring copy
     - ``current``
   * - Core reset alone
     - cleared to 0
     - keeps the old count until the first status transfer sent after the reset lands, carrying 0
     - unchanged
   * - Ring reset alone
     - keeps counting
     - cleared to 0 until the first status transfer after the reset lands, within 20 ``ring_clk`` cycles of
       ``ring_rst_n`` rising, or of the end of a core reset when that is later
     - cleared to 0, set to 1 by that transfer
   * - Both resets (power-up)
     - cleared to 0
     - 0
     - 0 until the first status transfer lands
   * - ``restart``
     - unchanged
     - unchanged
     - unchanged
   * - ``clear_status``, releases 1.1 and 1.2
     - unchanged
     - unchanged
     - unchanged
   * - ``clear_status``, release 1.3
     - loads 0, or 1 with a counted last beat on the same edge
     - keeps the old count until the first status transfer that starts after the clear lands; within the bound
       above
     - unchanged

Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Load beat offered during a pixel tile (after its last load beat, before its last result beat)
     - ``load_ready`` stays low; the beat waits
   * - Weight beats while both weight banks hold layers not yet finished
     - ``wgt_ready`` stays low until the running layer ends
   * - Kernel record while a layer record waits in a weight bank or a layer is running
     - held at its header until both weight banks are empty, so the running layers keep their kernel
   * - Kernel record after a pixel tile's last load beat, ahead of the tile's first layer record (the load
       stream running ahead of the weight stream)
     - taken at once, then the program, and the tile returns its result (releases 1.4 and 2.3); releases 1.0
       to 2.2 hold the kernel record while the tile waits for that layer record, and the block hangs with
       ``STATUS`` at 0x50
   * - Result stream back-pressure (``res_ready`` low)
     - ``res_valid`` and the beat are held; the next load waits for the last result beat; the compute pipeline is never stalled, because the result stream runs only after the last layer
   * - Ring write of ``CTRL`` during a pixel tile
     - lands in the shadow copy; the pixel tile keeps the working copy and the next one uses the new value
   * - Two ring writes before the first has crossed
     - the transfer carries the configuration as it stands when it starts, so the last write wins; commands written before a transfer starts are all carried by it
   * - ``restart`` and ``clear_status`` in one write
     - both act, in the same cycle
   * - Core reset (``rst_n`` low) in mid-load, mid-record or mid-result
     - readies and ``res_valid`` fall on the edge where the internal reset asserts; the beat on that edge completes; nothing moves until the replay lands, and then only into the discarding state
   * - Load or weight beat offered in the first cycle after the core reset ends
     - not taken: ``load_ready`` and ``wgt_ready`` are low until the replay lands
   * - Ring reset (``ring_rst_n`` low) alone
     - ring registers return to their defaults, ``ring_out_valid`` stays low, frames in flight are lost; the defaults are replayed to the core when it ends; the core's streams continue
   * - Ring frame sent in the first allowed cycle (section Register ring)
     - taken and forwarded
   * - Core reset and ring reset together
     - as power-up
   * - Power-up with ``rst_n`` released before the ring node's reset has acted, the ring node's registers in
       any state
     - the configuration request crosses only while ``ring_rst_n`` is high, so the readies stay low until the
       ring node's replay lands, and ``STATUS`` reads ``abort`` and ``discarding`` with ``config_wait`` at 0
       (releases 1.4 and 2.3); releases 1.3 to 2.2 can take a request that the ring node never sent, open the
       readies before ``ring_rst_n`` rises and leave ``STATUS`` at 0x40 to 0x42
   * - Observation bank asked for more than a group's cycles of residual reads and save writes
     - the sequencer inserts idle cycles at the group boundary; results are unchanged
   * - Last result beat in the cycle where a record error or an abort is raised (release 1.1)
     - the beat moves and the pixel tile is counted
   * - ``clear_status`` or ``restart`` in the cycle of a last result beat (releases 1.1 and 1.2)
     - the count is not changed by either command, and a last beat that moves is counted; a pixel tile whose
       result stream ``restart`` cuts short is not counted, because its last beat never moves
   * - ``restart`` in the cycle of a last result beat (release 1.3)
     - the count is not changed by the command, and a last beat that moves is counted; a pixel tile whose
       result stream ``restart`` cuts short is not counted, because its last beat never moves
   * - ``clear_status`` on the edge of a counted last beat, or one ``clk`` cycle before or after it
       (release 1.3)
     - a clear on the counting edge leaves 1; a clear one cycle before leaves 0 and the beat then counts to 1;
       a clear one cycle after leaves 0, since that beat was counted before the clear
   * - ``TILE_COUNT`` read right after a ring reset alone (release 1.1)
     - reads 0 with ``STATUS.current`` at 0, and the firmware ignores it; the count returns with the next status
       transfer
   * - ``STATUS`` and ``TILE_COUNT`` read in two frames (release 1.1)
     - the two values can come from two status transfers
   * - Core reset in mid-traffic (release 1.1)
     - the count goes to 0, and a pixel tile cut short by the reset is not counted
   * - ``COMMAND`` written while the core is in reset (release 1.3)
     - the command waits and lands with the replay when the reset ends; ``clear_status`` then clears the count
       and the ``STATUS.abort`` that this reset set, within the bound counted from the rise of ``rst_n``
   * - ``COMMAND`` taken by the core less than about two ``ring_clk`` cycles before a core reset asserts
       (releases 1.3 to 2.1)
     - the command can act before the reset and again with the replay, so a ``restart`` ends the discarding
       state and a ``clear_status`` clears the ``STATUS.abort`` of that reset; firmware waits 20 ``ring_clk``
       cycles after a ``COMMAND`` write before a core reset
   * - ``COMMAND`` and a core reset at any distance (releases 1.4, 2.2 and 2.3)
     - the command acts once: after the reset if the internal reset asserts on ``C - 2`` or earlier or is held
       across ``C``, else before it, and the replay then lands ``CTRL`` alone (section Commands and a core reset)
   * - ``COMMAND`` with ``clear_status`` written in the first ``ring_clk`` cycle after ``rst_n`` rises, or in the
       first allowed cycle after ``ring_rst_n`` rises (release 1.3)
     - the clear lands with the replay or in the transfer after it, and ``TILE_COUNT`` reads the cleared count
       within the bound, with ``STATUS.current`` at 1
   * - ``COMMAND`` written while the core is in reset (releases 1.0 to 1.2)
     - lost: the core acknowledges the transfer without taking it when the reset ends, so the firmware writes
       it again after ``STATUS.config_wait`` has fallen
