=========================
Cozumel-DBA specification
=========================

Cozumel-DBA is the deblur accelerator of the camera ISP, built as an ASAP7 hard macro in two speed grades,
1.125 GHz (releases 1.0 to 1.3) and 1.2 GHz (release 2.0).
It deblurs a 32 x 16 pixel tile of one channel (halo included) by an unrolled, fixed-point deconvolution.
Each iteration is a data step, which convolves the estimate with the frame's blur kernel and its flipped copy
against the blurred observation, followed by a small denoising network.
The block computes every step as a convolution layer on eight identical compute tiles (``dba_tile``), fed from
eleven SRAMs by the top level (``dba_top``).
This document is the specification that the RTL, the reference model and the testbench are written against.
The port and register tables are in :doc:`interface`, and the faults found in the plan are in :doc:`design_review`.

Function
========

Samples and formats
-------------------

A pixel tile is 32 columns by 16 rows.
Pixel ``(row, col)`` has row 0 at the top and column 0 at the west.
Every image value inside the block is a 12-bit signed sample (-2048 to 2047).
Wherever a sample travels in a 16-bit lane (streams and SRAM words), it is sign-extended from bit 11.
The block reads only bits 11:0 of an incoming lane and ignores bits 15:12.

.. list-table:: Number formats
   :header-rows: 1

   * - Quantity
     - Format
   * - Sample
     - 12-bit signed integer
   * - Layer weight
     - 8-bit signed integer
   * - Kernel tap
     - 8-bit signed, Q0.7 (a tap of 128 would be 1.0)
   * - Per-channel scale
     - 12-bit signed integer
   * - Shift ``s``
     - 5-bit unsigned, 0 to 31
   * - Accumulator
     - 24-bit signed, saturating

Layers
------

Every layer is a correlation over all 512 positions of the pixel tile, with zero padding outside it.
For output channel ``co`` and pixel ``p``::

    acc(co, p) = sum over ci, then d, of sat24 steps of  w(co, ci, d) * in(ci, p + d)

The sum runs over input channels ``ci = 0 .. cin-1`` in the outer order and offsets ``d = (dy, dx)`` in row-major
order in the inner one, and the accumulator saturates to 24 bits after every tap:
``acc = sat24(acc + in * w)``, starting from 0 at the first tap.
Because the result saturates at every tap, the order of the taps is part of the function.
``in(ci, q)`` is 0 when ``q`` lies outside the tile.

There are three layer kinds:

.. list-table:: Layer kinds
   :header-rows: 1

   * - Kind
     - Code
     - Offsets
     - Weights
   * - 3 x 3 convolution
     - 0
     - ``dy, dx`` in -1 .. 1, 9 taps
     - from the layer record, ``cin`` and ``cout`` from 1 to 16
   * - Kernel convolution
     - 1
     - ``dy, dx`` in -2 .. 2, 25 taps
     - kernel taps in reverse order, ``cin = cout = 1``
   * - Flipped-kernel convolution
     - 2
     - ``dy, dx`` in -2 .. 2, 25 taps
     - kernel taps in stream order, ``cin = cout = 1``

The kernel record gives 25 taps ``k[i]``, ``i = 5 * (ky + 2) + (kx + 2)`` for ``ky, kx`` in -2 .. 2.
The textbook convolution ``(k * x)(p) = sum of k(d) x(p - d)`` is a correlation with ``w(d) = k(-d)``, so the
kernel-convolution layer uses ``w(d) = k[24 - i(d)]`` and the flipped-kernel layer ``w(d) = k[i(d)]``.
For a one-pixel motion blur with ``k(0, 0) = k(0, 1) = 64``, the kernel layer gives
``(x(p) + x(p - (0, 1))) / 2`` after scaling, which is the blurred observation, and the flipped layer applies
the adjoint.

Requantizer
-----------

Each accumulator that a layer keeps becomes a sample by::

    t   = acc * scale(co)                 (36-bit product, exact)
    t   = (t + 2^(s-1)) >>> s             (no rounding term when s = 0)
    t   = t + residual(p)                 (when the layer has a residual)
    t   = max(t, 0)                       (when ReLU is on)
    out = sat12(t)

``>>>`` is an arithmetic shift, so the rounding is half up (towards plus infinity).
The intermediate values are exact, so no step wraps.
The residual is one channel (the observation ``y`` or the saved estimate ``x``) and is added to every output
channel of the layer.

Iteration program
-----------------

An iteration is a program of layer records. The data step is two kernel layers::

    r = y - k * x         kernel convolution, scale -2^(s-7), residual y
    z = x + lambda k' * r flipped-kernel convolution, scale lambda 2^(s-7), residual x, save

with ``s`` at least 7, so that the Q0.7 taps are scaled back to sample units.
For example, a box blur in taps that sum to 128 over a flat tile ``x = y = 1000`` gives ``acc = 128000`` and,
with ``s = 7`` and scale -1, ``r = 0``.
The denoiser that follows is a 1-to-16 layer, one or more 16-to-16 layers, and a 16-to-1 layer with the global
residual ``x`` (which holds ``z`` after the save of the data step) and the save flag.
The number of iterations and of 16-to-16 layers is set by the program, and the last layer of the program has
the last flag.

Passes and halo
---------------

Zero padding corrupts a band along every tile edge: a 5 x 5 layer widens it by 2 pixels and a 3 x 3 layer
by 1.
The ISP overlaps pixel tiles and keeps only the clean centre, so a program must stay shallow.
A data step widens the band by 4 pixels and a denoiser with ``n`` 16-to-16 layers by ``2 + n``, so a whole
iteration with one 16-to-16 layer leaves only 2 clean rows, and two iterations leave none.

For this reason a load can carry the estimate ``x`` separately from ``y`` (register ``CTRL.separate_x``), and
the ISP runs each data step and each denoiser as a pass of its own, with a fresh halo:

.. list-table:: Halo of each pass
   :header-rows: 1

   * - Pass
     - Program
     - Halo (pixels each side)
     - Clean centre
   * - Data step
     - kernel layer, flipped-kernel layer (last, save)
     - 4
     - 24 x 8
   * - Denoiser, one 16-to-16 layer
     - 1-to-16, 16-to-16, 16-to-1 (last, save)
     - 3
     - 26 x 10
   * - Whole iteration, ``x0 = y`` (``separate_x = 0``)
     - both of the above
     - 7
     - 18 x 2

The output of every pass is the last layer's channel 0, which the ISP feeds to the next pass as ``x``.

Streams
=======

Load stream
-----------

The load stream carries one pixel tile in 128-bit beats of eight 16-bit lanes.
Beat ``n`` of an image holds row ``n / 4`` and columns ``8 (n % 4)`` to ``8 (n % 4) + 7``, with the lowest
column in bits 15:0.
With ``separate_x = 0`` a load is 64 beats of ``y``, and the block writes it to both halves of the observation
bank (as ``y`` and as the estimate ``x0 = y``) and to channel 0 of buffer P.
With ``separate_x = 1`` a load is 64 beats of ``y`` followed by 64 beats of ``x``, and ``x`` goes to the upper half
of the observation bank and to channel 0 of buffer P.
``load_last`` is asserted with the last beat of the load (beat 63, or 127 with ``separate_x``).
The observation bank is single-port and 64 bits wide, so the block accepts at most one beat every four cycles
(256 cycles for a load of 64 beats).
While it discards, it can take a beat every cycle.

Weight stream
-------------

The weight stream carries records of 64-bit beats, each opened by a header beat whose bits 3:0 give the record
kind. ``wgt_last`` is asserted with the last beat of each record.

.. list-table:: Record kinds
   :header-rows: 1

   * - Kind
     - Record
     - Beats after the header
   * - 1
     - Kernel record
     - 4
   * - 2
     - Layer record
     - 4 scale beats, then the weight beats
   * - other
     - none: a record error
     -

Kernel record beats 1 to 4 hold the taps ``k[0]`` to ``k[24]``, tap ``i`` in byte ``i % 8`` of beat
``1 + i / 8`` (byte ``b`` is bits ``8b+7 : 8b``). The last beat has 7 unused bytes.
A kernel record is held at its header beat while a layer record waits in a weight bank or a layer is running,
so that the running layers keep their kernel. A bank is released only when its layer has drained, so the banks
alone tell both, and a kernel record that follows a tile's last load beat but comes ahead of the tile's first
layer record is taken at once.
A kernel record that follows a layer record without the last flag would wait for a program that cannot end, so
it is a record error.
The kernel is normally loaded once a frame.

Layer record header fields:

.. list-table:: Layer header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - kind
     - 2
   * - 5:4
     - layer
     - 0 = 3 x 3, 1 = kernel convolution, 2 = flipped-kernel convolution, 3 = record error
   * - 9:6
     - cin_m1
     - input channels minus 1
   * - 13:10
     - cout_m1
     - output channels minus 1
   * - 14
     - src
     - input buffer, 0 = P, 1 = Q; the output goes to the other buffer
   * - 16:15
     - rsd
     - residual: 0 = none, 1 = ``y``, 2 = ``x``, 3 = record error
   * - 21:17
     - shift
     - ``s``
   * - 22
     - relu
     - ReLU on
   * - 23
     - save
     - channel 0 of the output is also written to the upper half of the observation bank (``x``)
   * - 24
     - last
     - last layer of the program; the result stream follows it
   * - 63:25
     - unused
     - ignored

A kernel layer with ``cin_m1`` or ``cout_m1`` other than 0 is a record error, and so is a layer with the save
flag and residual ``x`` that has more than four output channels, because its later groups would read an ``x``
that the save of the same row has already replaced.
Scale beats 1 to 4 hold ``scale(co)`` in bits ``16 (co % 4) + 11 : 16 (co % 4)`` of beat ``1 + co / 4``.
Scales of channels at or above ``cout`` are ignored.

The weight beats follow for a 3 x 3 layer only; kernel layers have none.
The weights are a list of entries, one for each group ``g = 0 .. G-1`` (``G = ceil(cout / 4)``), input channel
and tap, in the order of the schedule: entry ``e = (g * cin + ci) * 9 + t`` with ``t = 3 (dy + 1) + (dx + 1)``.
An entry is four bytes, byte ``j`` the weight of output channel ``4g + j`` (0 for a channel at or above
``cout``).
Beat ``5 + m`` holds entry ``2m`` in bits 31:0 and entry ``2m + 1`` in bits 63:32, so a layer record has
``5 + ceil(9 G cin / 2)`` beats, the last one padded with zeros when the count of entries is odd.
A 16-to-16 layer is 293 beats.

Result stream
-------------

After the layer with the last flag has written its output, the result stream sends channel 0 of that layer's
output buffer: 64 beats in the order and format of a load, with ``res_last`` on beat 63.
The next load is accepted after the last result beat.

Framing errors
--------------

A header of an unknown kind or with a reserved field value, a ``wgt_last`` that does not match the record's
length, or a ``load_last`` that does not match the load's length sets the sticky status bit of its stream and
puts the block into the discarding state (below), because the framing of the stream can no longer be trusted.
The pixel tile in progress is abandoned and sends no further results.
A result beat can still move on the three ``clk`` edges after the edge where the beat that breaks the framing
moves.

Memories and data layout
========================

.. list-table:: SRAMs
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_fbank_p0`` .. ``p3``, ``u_fbank_q0`` .. ``q3``
     - fakeram_256x128
     - feature buffers P and Q, 16 channels of the pixel tile each
   * - ``u_wbank_0``, ``u_wbank_1``
     - fakeram_256x128
     - weights and scales of the current and the next layer
   * - ``u_obank``
     - fakeram_256x64
     - observation ``y`` (words 0-127) and the saved estimate ``x`` (words 128-255)

Every macro sits behind a wrapper (``dba_sram_256x128``, ``dba_sram_256x64``).
The macros are single-port: a cycle either reads or writes one word.
Read data is captured by a register in exactly the cycle after the read, because the macro's model drives it
unknown once the enable falls.

Feature banks
-------------

Bank ``b`` of a buffer holds columns ``8b`` to ``8b + 7``, lane ``i`` (bits ``16i+15 : 16i``) holding
column ``8b + i``.
Channel ``c``, row ``r`` is at address ``16c + r`` in all four banks of the buffer, so one read cycle of the
four banks gives one full row of one channel.

Weight banks
------------

A layer record is written to the weight bank that the sequencer is not using.

.. list-table:: Weight bank map
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 143
     - weight entry ``e`` in bits ``32 (e % 4) + 31 : 32 (e % 4)`` of word ``e / 4``
   * - 144 to 253
     - unused
   * - 254, 255
     - ``scale(co)`` in bits ``16 (co % 8) + 11 : 16 (co % 8)`` of word ``254 + co / 8``

The header of a layer waiting in a weight bank is held in a register beside it.

Observation bank
----------------

Word ``8r + k`` holds ``y`` at row ``r``, columns ``4k`` to ``4k + 3`` (lane ``i`` in bits ``16i+15 : 16i``),
and word ``128 + 8r + k`` holds ``x`` at the same pixels.
Four columns are exactly the pixels of one tile, so one word is one tile's residual for one row.

Layer schedule and bank access plan
===================================

The sequencer computes a layer row by row.
For output row ``y`` and group ``g`` (output channels ``4g`` to ``4g + 3``) it steps through input channel ``ci``,
then ``dy``, then ``dx``, one tap a cycle, so a group takes ``cin * 9`` or 25 cycles.
Each cycle the feeder delivers row ``y + dy`` of channel ``ci``, shifted by ``dx`` with zero fill, and every tile
takes its four pixels.
Pixel ``p`` of a tile in column group ``k`` is column ``4k + p``:

.. list-table:: Columns, tiles and bank pairs
   :header-rows: 1

   * - Columns
     - 0-3
     - 4-7
     - 8-11
     - 12-15
     - 16-19
     - 20-23
     - 24-27
     - 28-31
   * - Tile
     - 0
     - 1
     - 4
     - 5
     - 2
     - 3
     - 6
     - 7
   * - Bank pair
     - 0
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3

All tiles get the same four weights each cycle.
After the last tap of a group the tiles requantize its 16 accumulators while the next group starts with a clear,
with no idle cycle between groups or rows.

.. list-table:: Bank accesses
   :header-rows: 1

   * - Bank
     - Access
     - When
   * - Input buffer, all four banks
     - read ``16 ci + y + dy``
     - once for each ``(ci, dy)``; the 3 or 5 taps of that row share the read. No read when ``y + dy`` lies outside the tile.
   * - Output buffer, all four banks
     - write ``16 (4g + j) + y``
     - once for each kept channel ``j`` of a group, after its requantization
   * - Weight bank in use
     - read word ``e / 4``
     - every tap of a 3 x 3 layer; the two scale words at the start of the layer
   * - Observation bank
     - read ``y`` or ``x`` row ``y`` (8 words)
     - once for each row, when the layer has a residual; the tiles keep it for every group of the row
   * - Observation bank
     - write ``x`` row ``y`` (8 words)
     - after group 0 of each row, when the layer has the save flag

The input and output buffers are different, so the feature banks never see a read and a write in one cycle.
The observation bank can be asked for 16 accesses in one row of 9 cycles (a 1-to-4 layer with residual and
save). The sequencer then inserts idle cycles at the row boundary until the accesses of the row have been
made, save writes first. A layer without residual or save never waits.
A layer starts only when the previous layer's result and save writes have left the collector, so two layers
never meet on a bank. A 3 x 3 16-to-16 layer therefore takes 16 x 4 x 16 x 9 = 9,216 cycles plus 22 for the
pipeline's fill and drain, 9,238 in all, against the target of 9,300.

The sequencer starts a layer only when its record is complete in a weight bank, and it takes kernel layers'
weights from the kernel registers.

Pipeline
--------

The pipeline from a feature-bank read to the accumulator update is fixed and has no back-pressure.
Edges are counted from the clock edge that registers the address into the bank.

.. list-table:: Tap pipeline
   :header-rows: 1

   * - Edge
     - Feature path
     - Weight and control path
     - Where
   * - 0
     - address and enable into the feature bank
     - address into the weight bank
     - bank-pair spine, strip
   * - 1
     - read data captured
     - read data captured
     - spine, strip
   * - 2
     - buffer select (P or Q), ``dx`` shift with two lanes each way from the neighbouring pairs
     - entry select, broadcast root register
     - spine, strip
   * - 3
     - distribution register
     - broadcast branch register
     - channel beside the tile
   * - 4
     - tile operand register
     - tile weight and control register
     - tile
   * - 5
     - product register (12 x 8 signed)
     -
     - tile
   * - 6
     - accumulator
     -
     - tile

The latency is 6 cycles, against the limit of 9.
The three spare cycles are kept for a wire stage on the 220 um boundary between pairs 1 and 2, or in the weight
broadcast, if placed timing needs one.
The requantizer follows in the tile: the accumulators of a group are copied to a hold register after the last
tap, and four values a cycle (one output channel of the tile's four pixels) go through a pipelined multiply,
round-and-shift and residual-and-saturate.

Clocks, resets, modes and test
==============================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 889 ps
     - port, south edge
     - everything but the register ring
   * - ``ring_clk``
     - 4.0 ns
     - port, south edge
     - register ring node, asynchronous to ``clk``

Modes are ``func`` and ``shift``.
In ``shift`` the tester holds ``scan_en`` and ``test_mode`` at 1 and drives both clocks at 100 MHz.
Full scan uses mux-D scan flops stitched by location after the first global placement, and chains never mix
clocks.
Clock gating uses the kit's ICG cells behind ``dba_clock_gate``, with the test enable tied to ``scan_en``.

Resets
------

Each domain has its own reset input, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``.
``dba_rst_sync`` samples the input through two flip-flops, so the domain's reset asserts two edges after the
input falls and releases two edges after it rises, always on a clock edge.
No ASAP7 scan flop has an asynchronous reset, so every register uses this reset synchronously, and the clock
must run during reset.
The input must stay low for at least four cycles of its clock.
In ``test_mode`` the synchronizer is bypassed so that the tester controls the reset directly.

Each stream ready, and each valid that the block drives, is gated by the same registered reset that the logic
uses, so they fall on the edge where the reset asserts and no beat is taken or offered while the logic behind
the port is in reset.
``dba_clock_gate`` opens while its domain's reset is asserted, so registers behind a closed gate reset too.

Configuration and status crossing
---------------------------------

The ring node keeps the ring registers (:doc:`interface`) on ``ring_clk``.
Their configuration crosses to ``clk`` by a four-phase request-acknowledge handshake with held data, as one
transfer that carries the whole configuration and any commands written since the last transfer.
The core's status crosses back the same way, repeatedly, so that a ring read of ``STATUS`` is never more than
16 ring clock cycles old (:doc:`interface`, section Register ring).
The core keeps the received configuration as its shadow copy, and loads its working copy from it only between
pixel tiles (from the end of the result stream to the first beat of the next load).

Reset of the core alone
-----------------------

A core reset aborts the pixel tile in progress and clears the sequencer, the stream parsers and the shadow
configuration. SRAM contents are not cleared.
The tiles' kernel registers do not keep their taps through a core reset, so a kernel record must be sent again
before the next layer that uses the kernel.
When the reset ends the core reports ``STATUS.config_wait``, and the ring node answers with a replay of the
whole configuration (without commands).
The replay lands within 16 ``ring_clk`` cycles of ``rst_n`` rising, or of ``ring_rst_n`` rising when that is
later.
Until the replay has landed, ``load_ready`` and ``wgt_ready`` stay low and ``res_valid`` is low.
The core then starts in the discarding state (``STATUS.discarding`` and the sticky ``STATUS.abort`` set), in
which it accepts and drops every beat of the load and weight streams and offers no result.
The ISP stops its senders, lets them drain, and writes ``COMMAND.restart``.
From then on every stream starts at a record boundary: a new pixel tile on the load stream, a kernel or layer
record on the weight stream.
The DMA that holds a beat under valid/ready rules across the reset therefore never has it parsed as a header.

Reset of the ring alone
-----------------------

A ring reset returns the ring registers to their defaults and drops ring frames in flight, and ``ring_out_valid``
stays low while it lasts.
When it ends, the ring node replays the defaults to the core, which lands within 16 ``ring_clk`` cycles of
``ring_rst_n`` rising, so the two copies agree again.
The ring master waits before it sends the first byte, as :doc:`interface` (section Register ring) gives, and it
should not start a pixel tile until the replay has landed.
The core's streams are not affected.

Power-up
--------

Both resets are applied together. The block then waits in the discarding state for ``COMMAND.restart`` like
after any core reset, and ``STATUS.abort`` is set.
The ring node's registers may come up in any state and act on its reset only two to three ``ring_clk`` edges
after ``ring_rst_n`` falls, so the configuration request reaches the core's synchronizer only while
``ring_rst_n`` is high. A core reset that ends first therefore takes nothing before the ring node's replay.

Floorplan and clocking
======================

The die is a 1.4:1 rectangle, wide east-west.
Tiles 0 to 3 form the west column (north to south), unmirrored, with their pins on the east edge.
Tiles 4 to 7 form the east column, mirrored about the vertical axis, with their pins on the west edge.
Between the columns is the memory column, with two rows of five 256x128 SRAMs.
Row N holds the pairs (P0, Q0), (P1, Q1) and W0, row S holds (P2, Q2), (P3, Q3) and W1.
The two banks of a pair face each other across a spine, where the pair's read registers, buffer select and write
data registers sit.
Between the rows is a strip with the observation bank, the sequencer, the weight broadcast root and the
collector.

Pair 0 feeds tiles 0 and 1, pair 1 tiles 4 and 5, pair 2 tiles 2 and 3, and pair 3 tiles 6 and 7.
The ``dx`` shift exchanges only two lanes each way at each boundary between neighbouring pairs, so the 512-bit row
never crosses the die.
The keep-out for the SoC's thermal and process monitor (30 x 30 um, no cells and no routing below M5) sits in the
north-west quadrant, in the channel between pair 0 and the boundary of tiles 0 and 1, which is 34 um wide over
its whole height.
The distribution registers of tiles 0 and 1 sit north and south of it, and their wires cross it on M5 to M7.
The load logic sits in the west channel.
The weight receiver sits under the weight pins in the middle of the north edge, and the ring node above the ring
pins in the middle of the south edge.
The result logic sits at the east end of the strip.

Tiles route M1 to M5 with power pins on M5.
The top routes signals on M1 to M7 and uses M8 and M9 for power only.
The SRAMs obstruct M1 to M4, so the top routes over them on M5 to M7 and over the tiles on M6 and M7.

``clk`` and ``ring_clk`` enter on the south edge.
Each level builds its own clock tree. The top's tree is balanced against the clock latency that the tiles'
timing views give.

Sizes and margins
=================

The plan's estimates came before any synthesis. The first synthesis at 889 ps gave half the tile's estimate,
so the estimate and the tile core were corrected, and the lane count stays at 16.

.. list-table:: Budgets
   :header-rows: 1

   * - Item
     - Plan
     - Synthesized (r02)
     - Placed (r02)
   * - Tile
     - 24,000 cells, 2,700 um2, 4,700 um2 core at 58%
     - 12,480 cells, 1,694 um2, 1,655 flops
     - 12,778 cells, 1,840 um2 in a 66.4 x 47.0 um core (59%)
   * - Top own logic
     - 17,000 cells, about 3,000 um2, about 3,200 flops
     - 14,513 cells, 2,397 um2, 5,755 flops
     - 22,626 cells, 3,657 um2
   * - SRAMs
     - 10 x 1,404 + 702 = 14,747 um2 (16.72 x 84.0 um and 16.72 x 42.0 um)
     -
     -
   * - Die
     - about 320 x 228 um
     -
     - 303.2 x 216.5 um

The tile core is sized from the tile's cell area, with room for the scan flops, at 58%, and its height is
chosen so that four tiles and three channels (5.1 um in the final floorplan) fill the height of the top's
core.
The top's core then holds the two tile columns, the memory column (two rows of 84 um SRAMs and the strip),
the west channel of 34 um with the keep-out and the east channel, and its area follows from the top's own
cells with scan and the SRAMs at 52%, plus the tiles and the keep-out, on a 1.4:1 outline.
At 52% the strip between the rows would be 40.4 um, less than the observation bank's 42 um. Turned on its
side (R90) the bank fits, but its M4 pins then lie in one row along its south edge, and the router found no
clean access to them (run r11). The die is therefore made 2.7 um taller, and 1.4 times that wider, to hold the
bank upright with its pins facing west.

The top places 8,100 more cells than it synthesizes, nearly all of them buffers that placement repair adds
for long wires, slew and setup. The design as placed has 8 x 12,778 + 22,626 = 124,850 cells, against
the 209,000 of the requirements' first estimate.

Utilization of a level is its own placed cells and SRAM macros over its core, less the hardened tiles and the
keep-out.
The weight broadcast leg is at most about 190 um from the root to the farthest tile pin, in two register stages
of equal depth on every branch.

The static IR-drop limit of 3% is shared as 2.5% for the top and 0.5% inside a tile, because the drops add and a
tile fed over its own M5 straps drops far less than the top.
The memory rows draw about 4 W/mm2, twice the die's average, so the memory column gets its own grid.

The accumulate loop (24-bit add, overflow select and clear) must keep 40 ps of setup slack at SS in every tile
instance, with no timing exception, because the SoC holds that margin for aging.
The lane computes the overflow in parallel with the sum and decodes the clear a cycle early.

The static IR-drop figures rest on the SoC's supply landing on the top's M9 straps through 16 um bumps on a
25 um checkerboard, so that the bumps of each rail lie 50 um apart along a row. The analysis feeds each rail
only at those footprints.

RTL freeze
==========

The RTL is frozen at the commit that declares it in the project's history (named in the README), with the
figures below. They come from the clean build of run r19, whose RTL is the frozen RTL, and in which both
levels signed off. After freeze an RTL change needs a reason from a report, a review or a failing test, written
in its commit and in ``runs/``.

.. list-table:: Frozen sizes
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Synthesized area (um2)
     - Die (um)
     - Utilization, plan's definition
   * - ``dba_tile``
     - 12,344
     - 1,686.4
     - 68.526 x 49.140
     - 58% sized, 61.9% routed
   * - ``dba_top`` (own cells)
     - 14,678
     - 2,431.3
     - 303.156 x 216.540 (1.400:1)
     - 52% sized, 53.9% routed

The top's outline comes from the synthesized areas at 52% (own cells with scan and the SRAMs over the core
less the tiles and the keep-out), raised to hold the observation bank upright, and the tile's from its cell
area at 58%. These outlines are the ones to lock.


Release 1.0
===========

Release 1.0 was signed off in run r24, from an empty build folder on a clean checkout of commit
``86f27cf``. The frozen RTL was not changed. The layout since freeze repairs hold only at ends that miss
the margin (15 ps at the top), gives the SRAMs' timing checks 20% of margin, and prices area in the top's
placement repair, so the top's routed figures differ from those above.

.. list-table:: Release figures, run r24
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Routed cells
     - Cell area (um2)
     - Setup, hold (ps)
     - Power at TT (mW)
   * - ``dba_tile``
     - 12,344
     - 13,612
     - 1,928.8
     - +33.3, +9.5
     - 4.68, on the tile's own workload
   * - ``dba_top`` (own cells)
     - 14,680
     - 31,065
     - 4,342.2
     - +24.1, +9.8
     - 144.7, tiles included

Timed flat across the hierarchy, setup at SS closes at +8.6 ps and hold at FF at +10.3 ps, and every
tile instance's accumulate loop keeps +72.7 ps. Power and IR drop rest on the typical-only SRAM views and
are estimates.

Release 1.1
===========

Release 1.1 lets the firmware follow progress and notice a lost pixel tile without watching the result stream.
It adds one ring register, ``TILE_COUNT`` at address 3, and one status bit, ``STATUS.current`` (bit 6), both
given in :doc:`interface`.
The change is made as a functional ECO of the routed release 1.0 top. The tile, its layout and every port of
both levels stay as they are.

The count is taken from the result port's handshake alone.
A pulse register (``last_beat``) is set on every ``clk`` edge where ``res_valid``, ``res_ready`` and
``res_last`` are all 1, and the count (``tile_count``) adds one on the next edge.
Only a core reset clears them, so an abort, a ``restart`` or a record error in the cycle of a last beat cannot
lose a beat that moved (ER-1 and ER-2 in :doc:`design_review`).
The count crosses to ``ring_clk`` in the status handshake, whose held data grows from 6 to 14 bits, with the
count in bits 13:6.
On the ring side the status take loads the count into ``count_copy`` beside ``status_copy`` and sets
``status_current``. A ring reset clears both, so ``current`` tells the firmware whether the copy can be
trusted (ER-4).

.. list-table:: New registers of release 1.1
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Clock gate
   * - ``last_beat``
     - 1
     - ``clk``
     - new, open while a last beat is offered or ``last_beat`` is 1
   * - ``tile_count[7:0]``
     - 8
     - ``clk``
     - new, open while ``last_beat`` is 1
   * - ``held_data[13:6]`` of the status sender
     - 8
     - ``clk``
     - the sender's held-data gate
   * - ``count_copy[7:0]``
     - 8
     - ``ring_clk``
     - the status gate
   * - ``status_current``
     - 1
     - ``ring_clk``
     - the status gate

That is 26 scan flops and two clock gates on ``clk``, each new gate with a leaf buffer behind it as the
released gates have.
Every new flop joins a chain of its own clock, just ahead of the nearest released flop of that clock, so that
no chain changes its ends.
The ring chain grows from 50 to 59 flops, and the 17 new core flops join chains 7, 8 and 11 of the top
(1,200, 1,196 and 1,192 flops with the tiles' chains, against 1,189 to 1,191).
The crossing entry of the status handshake names ``count_copy`` beside ``status_copy`` (ER-3).
``status_current`` loads a constant and is no crossing.

ECO rules
---------

Release 1.0 stays buildable exactly as it was released.
Its RTL, benches and layout scripts are not edited, so ``make`` still rebuilds release 1.0 byte for byte.
The RTL and bench changes are kept as patches under ``eco/tile_count/``, written for ``patch -p1`` from the
project root, and ``make eco-src`` applies them to a copy of ``rtl/``, ``tb/``, ``tests/`` and ``model/`` under
``build/eco/tile_count/src/``.
The patched top is synthesized with the release's script and settings.

A scripted ECO stage then opens the routed release 1.0 database, adds the new registers and the logic around
them, stitches the new flops into their chains and routes the change.
Timing is repaired over the whole top on extracted wires, in one session that times the functional paths and
the scan hops together, with hold at the 15 ps margin of release 1.0 and setup at the released top's own
worst slack, so that the ECO costs none. Repair limited to the touched cells is not enough, because the
router also moves neighbouring wires and the new registers load existing clock leaves (ER-5).
The ECO'd top is signed off with its own configuration, ``signoff/dba_top_eco.toml``, whose ``[frozen]`` table
compares it against the routed release 1.0 top.
The flat timing check across the hierarchy is run again on the ECO'd top.
In run r26 the ECO added 182 cells (134 of its logic and clock buffers, 48 of repair), removed 29 and moved
none, and rerouted 372 nets. The ECO'd top signs off at +23.4 ps of setup at SS and +13.4 ps of hold at FF,
against +24.1 and +9.8 ps for release 1.0, and flat timing across the hierarchy stays at +8.6 ps and
+10.3 ps. Power (144.7 mW) and IR drop are unchanged to the figures given, and remain estimates.

Release 1.2
===========

Release 1.2 recovers area and power that the top of release 1.1 spends on buffers that may serve no stated
margin, and gives the top spare cells, so that a later logic fix needs new metal layers only.
It is a second ECO, made on the routed top of release 1.1 with sign-off's parasitics.
The RTL, the constraints, the benches, the tile and every port of both levels stay as they are, and the
function is that of release 1.1.

What is recovered
-----------------

Three kinds of cell are candidates, all of them in the top's data and scan paths:

* Hold buffers on scan hops between clock gates.
  Scan stitching orders each chain by location alone, so many hops run from the registers of one clock gate
  to those of another, and the skew between the two gates' leaves calls for hold buffers.
  In the r19 build, run r21 counted 1,755 such hops, 1,003 of them with hold buffers (1,343 buffers in all).
  A chain that passes through the registers of one gate before it moves to the next has about one such hop
  for each gate it passes.
* Hold buffers beyond the margin.
  A hold buffer can go where every path through it keeps the 15 ps margin plus the buffer's own delay, about
  26.5 ps for a BUFx2, at FF in func and in shift on extracted wires.
  Many went in at the clock tree stage on estimated wires, and run r21 found most of the top's hold buffers
  on paths with over 25 ps of hold slack.
* Oversized and fast cells in the data path.
  Data-path cells whose setup slack at SS is well beyond the top's worst are downsized, or swapped to a higher
  threshold voltage of the same footprint, within the slew and capacitance limits.

The r19 and r21 counts predate the repair that pads only the ends that miss the margin (hold buffers fell
from 5,739 to 4,907) and the hold buffers that release 1.1 added on extracted wires, so they set no goal.
A trial run on the routed 1.1 top counts the hops between gates, their hold buffers, and the hold buffers
whose every path keeps 26.5 ps at FF in both modes, and the goals on the cells removed are set from its
counts (RC-3 in :doc:`design_review`).

What stays
----------

No step touches the tile, its views, a port, a pin or the outline.
Clock buffers and clock gates are never removed, resized or swapped.
The hold-buffer and size steps also leave alone every cell on a path that starts or ends at a tile pin or
a port.

The reason is that the top alone reads both kinds of path more kindly than flat timing of the hierarchy.
A path through a tile pin is timed against the tile's Liberty view, which hides part of the tile side of the
path. A port's budget counts from the mean clock arrival, which flat timing takes over the tiles' registers
too. In release 1.1 the worst flat path, to the ``wgt_ready`` port, reads +8.6 ps of setup, while the top
alone has no path below +23.4 ps. A cell on such a path can look free to slow down while it has no slack to
give. Flat timing of the whole hierarchy is therefore run after the size step as well as at the end (RC-1).

The bar on threshold voltage is a count, not a share.
Removing cells lowers the total while the SLVT cells stay, so the share rises even when no SLVT cell is
added, and repair can add some (RC-4).
The count of SLVT cells must not rise above that of release 1.1, and the 25% limit on the share still holds
in each tile and over the whole design.

Spare cells
-----------

About 40 clusters of about ten cells go into free sites in the regions where the top's logic sits: the
bank-pair spines, the strip between the memory rows, the west channel and the east end of the strip.
A cluster holds:

* NAND2 and NOR2 gates, inverters and a buffer
* an AOI22
* the library's nearest cell to a MUX2, which ASAP7 does not have
* one scan flop of the chains' own kind (SDFH, rising edge)
* a tie-low cell that drives every input of the cluster's gates

The outputs are left open.
Every spare cell is named ``spare_*`` and marked do-not-touch, so that no later optimization removes,
resizes or moves it.

A scan flop with nothing but tied pins would be an unclocked register and a scan flop on no chain, and the
own checks fail both (RC-2).
Each spare flop is therefore clocked from the nearest leaf of ``clk``, with SE on the scan enable and D tied
low, and is stitched into the nearest ``clk`` chain as release 1.1 stitched its flops, just ahead of the
nearest flop of that chain, so that no chain changes its ends.
Those chains grow by their spares, and the scan shift check follows their new lengths.

The tile has no spare cells.
The hand-off of release 1.2 adds ``dba_top_spares.txt``, with one line per spare cell giving its name, its
master, its x and y in um and its orientation.

ECO steps
---------

``make recover`` runs the ECO in ``build/eco/recovery/``, from the routed 1.1 top and its sign-off
parasitics. Each step is a stage of its own, routes what it changed incrementally, times the top again on
extracted wires and saves its own database:

1. Scan order.
   Inside each chain, the top's registers between two fixed points (a tile's scan output or a scan input
   port, and a scan output port) are reordered to pass through the registers of one clock gate, and inside
   those through one leaf, before the chain moves on, in location order inside each group.
   The group of the register nearest the segment's end goes last, so that the chain leaves the top where it
   did, and no chain may end on a synchronizer's first stage.
   Every chain keeps its ports, its tile segments and its registers.
   A hop whose source changes loses the cells that served it alone (hold buffers mostly) and is wired
   straight from its new source's QN. Where that QN starts a path within 60 ps of the top's worst setup
   slack, a BUFx2 beside the register takes the hop instead, so that the new wire does not load the path.
2. Hold buffers.
   Each remaining hold buffer is removed where every path through it keeps the 15 ps margin plus the
   buffer's own delay and 1 ps at FF in func and shift on extracted wires.
   Removal goes in batches that never take two buffers reaching a common endpoint, and the top is timed
   again after each.
3. Sizes.
   Data-path cells whose paths have 60 ps of setup slack over the released top's worst are swapped to a
   higher threshold voltage of the same footprint or to a smaller drive, where 30 ps stay and the output
   slew stays under 60 ps. The slew bound keeps the later design repair from buffering what the step saved.
   Flat timing of the whole hierarchy in func at SS is run on the result and must pass before the next step.
4. Spares.
   The clusters are placed, tied, clocked and stitched as given in Spare cells.
5. Repair.
   Setup and hold are repaired over the whole top in both modes on extracted wires, with hold at the 15 ps
   margin and setup aimed at the released top's worst slack, with every cell held in place.
   The top's worst paths are then given a lower threshold voltage of the same footprint, one cell at a time
   where it gains, until they have 1 ps over the released top's worst or nothing gains, and never beyond
   release 1.1's count of SLVT cells. Flat timing reads the port paths 17 to 18 ps below the top alone, so
   this is what keeps flat setup where release 1.1 left it.
6. Final.
   The flow's own final stage (fill, supply connections, checks and the netlist), then the GDS merge with
   the unchanged tile.

Steps 2 and 3 also leave alone every cell on a path that starts or ends at a port. Port budgets count from
the mean clock arrival, which flat timing takes over the tiles' registers too, so the top alone reads port
paths more kindly than flat timing does, as it does paths through tile pins.

Releases 1.0 and 1.1 stay buildable exactly as they were released.
The recovered top is signed off with its own configuration, ``signoff/dba_top_recovered.toml``.
It includes the top's locked limits unchanged and repeats the unlocked sections of release 1.1, and its
``[frozen]`` table compares the recovered top against the routed 1.1 database.
That table keeps the ports, pins, pin order, outline, clock tree and the placement of every kept cell.
The removed cells are listed as exceptions by class, each with its reason, and the spare flops' clock pins as
exceptions to the clock tree.
The goals on cells added, removed and resized and on nets rerouted are set from the trial run.
``make own-checks-recovered`` runs every own check on the recovered top, flat timing and the loop slack
included.
The hand-off of release 1.2 comes from the recovered top.

Release bars
------------

The recovered top must meet every bar below, with the spare cells in.

.. list-table:: Bars of release 1.2, against release 1.1 (run r26)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, top (sign-off)
     - +23.4 ps
     - at least +22.4 ps
   * - Hold at FF, top
     - +13.4 ps
     - repaired to the 15 ps margin on extracted wires, and at least +10 ps at sign-off
   * - Flat setup at SS and hold at FF, func
     - +8.6 and +10.3 ps
     - at least +7.6 and +9.3 ps
   * - Flat timing in shift
     - met, every scan input timed
     - met, every scan input timed, including the spare flops and the reordered hops
   * - Loop slack, each of the eight tile instances
     - +72.7 ps
     - +72.7 ps, unchanged
   * - SLVT cells
     - 7.3% of 140,114 cells
     - no more than in release 1.1, and at most 25% in each tile and overall
   * - Power of the workload at TT, spares included
     - 144.7 mW
     - at most 144.7 mW

In run r29 the recovery removed 1,862 cells (1,627 of them hold buffers) and added 772, of which 440 are
spare cells, 314 the repair's and 18 hop buffers, and it resized 5,026. The scan hops between clock gates fell
from 1,802 to 246. The recovered top signs off at +24.8 ps of setup at SS and +12.4 ps of hold at FF, flat
timing reads +9.9 and +10.3 ps, the loop slack is +72.7 ps in each tile, the SLVT cells number 9,379 against
10,230, and the workload draws 144.58 mW. The repair left hold 0.3 ps short of the 15 ps margin on the flow's
extraction at one SRAM input, where more delay would cost that input's setup (run r28).

Release 1.3
===========

Release 1.3 lets ``COMMAND.clear_status`` clear the core's tile count.
The firmware reads ``TILE_COUNT`` as a difference modulo 256, so without a clear it must read the count at both
ends of every frame; with it, a clear at the start of a frame and one read at its end are enough.
The change is made on metal alone, with the spare cells of release 1.2: the base layers of the routed 1.2 top,
fill included, stay exactly as they are, and so do the tile, the ports, the constraints and every register but
those named below.
:doc:`interface` gives the function, the read bound and the cases where requests meet.

Function
--------

On a ``clk`` edge where ``core_clear_status`` is 1 the count loads 0, or 1 where a counted last beat
(``last_beat``) lands on the same edge, so that a last beat that moved is never lost.
The count's clock gate (``u_count_gate``) opens on ``last_beat | core_clear_status``.
``restart`` still leaves the count alone.

A ``COMMAND`` written while the core is in reset must act when the reset ends (MR-1 in :doc:`design_review`).
Release 1.2 loses such a write.
The ring node starts the transfer at once and clears its pending command, and the configuration receiver,
held in reset, does not answer; when the reset ends it finds the request already high, and by design
acknowledges without taking a request that was high before its reset ended.
The replay that follows carries no command.
Release 1.3 therefore also changes the configuration receiver: its ``armed`` flag is set, not cleared, in
reset (parameter ``TAKE_AFTER_RESET``), so the transfer that waited is taken in the first ``clk`` cycle after
the internal reset is released.
Its data has been held since its request rose, so the take is as safe as any other.
The one cost is a command that the core took less than about two ``ring_clk`` cycles before a core reset: if
the reset cuts its acknowledge off before the ring node has seen it, the command lands again after the reset.
The status receiver on the ring side keeps the release 1.2 behaviour.

The interface gives the read bound in ``ring_clk`` cycles from the later of the ``COMMAND`` frame's data byte
and the rise of ``rst_n``.
``make ring-bound`` simulates the patched ring node alone (``scripts/ring_bound_tb.sv``) over random phases of
the two clocks, 300 clears in each of three seeds, some right behind a ``CTRL`` write so that the clear waits
for a transfer in flight, and 100 more written during a core reset.
It saw the ring copy cleared at most 18 ``ring_clk`` edges after the edge that samples the ``COMMAND`` data
byte, and at most 8 after the first edge after ``rst_n`` rises.
A read frame whose header is sampled on one edge reads the copy as loaded on the next, so a read 17 cycles
after the reference would do; the interface states 20, and the simulation fails if a read at that bound could
miss the clear (with a bound of 16 it does).
``STATUS.abort`` clears one ``clk`` cycle after the count and can miss one status transfer (about 8 ``ring_clk``
cycles), so the interface states 28 cycles for it.

The RTL change is ``eco/count_clear/rtl.patch``, stacked on ``eco/tile_count/rtl.patch``, and the bench change
``eco/count_clear/tb.patch``, stacked on the tile-count bench patch.
``make metal-src`` applies all four to a copy under ``build/eco/metal/src/``, and the patched top is
synthesized with the release's script and settings.
The released RTL, benches and scripts of releases 1.0, 1.1 and 1.2 stay as they are.

Spare-cell mapping
------------------

``make metal-trial`` finds the objects of the change by name and connection on the routed 1.2 top, maps the
patched logic onto the nearest free spare clusters and times the changed paths on sign-off's parasitics,
without saving anything.
Synthesis folded the AND of the clear pulse with the core reset into the clear's other loads, so the netlist
has no ``core_clear_status`` net, and a spare NOR2 of the two complements makes it (MR-2).

.. list-table:: Spare cells of release 1.3
   :header-rows: 1

   * - Function
     - Cells
   * - ``core_clear_status``, from the clear pulse's and the core reset's complements
     - NOR2, and a buffer that drives the far clusters
   * - bit 0: ``core_clear_status ? last_beat : increment``
     - AO22, with inverters for the clear and for ``last_beat``
   * - bits 1 to 7: ``~core_clear_status & increment``
     - an inverter and a NOR2 each
   * - count gate enable: ``enable | core_clear_status``
     - NOR2 and inverter
   * - ``armed`` next state: ``armed | ~request_sync | ~rst_n``
     - NOR2 and NAND2

That is 23 cells in six clusters, and 45 nets change: the 23 new outputs, the six clusters' tie nets, and 16
nets that gain or lose a pin.
A NOR2 alone drove the clear to five clusters with over 500 ps of slew at SS in the first layout, so the
cluster's buffer drives the far ones.

Metal-only steps
----------------

``make metal`` runs the change in ``build/eco/metal/``, one script and one output a step:

1. Rewire.
   The used spares' inputs leave their cluster's tie net for the new drivers, and their outputs take over the
   loads. No cell is added, removed, resized or moved, and fill stays.
2. Route.
   In a scratch database read from the rewired DEF, every other routed net is turned into special wiring shape
   by shape, so that the router treats it as fixed metal. The 45 changed nets are routed globally and in
   detail on M2 to M7, and their routes are spliced into the rewired DEF. M8, M9 and the vias from M7 up carry
   the power grid alone and are not touched.
3. Final.
   The spliced DEF is read into a database of its own and checked for antennas, and the top is timed on
   extracted wires at SS and FF in func and in shift.
4. GDS merge with the unchanged tile, and the hand-off set, whose spare list marks each spare as used, with
   its function, or free.

The metal top is signed off with ``signoff/dba_top_metal.toml``.
It includes the top's locked limits unchanged and repeats the unlocked sections of release 1.2, its synthesized
netlist is that of the twice-patched RTL, and its ``[frozen]`` table against the 1.2 DEF keeps ports, pins, pin
order, outline, clock tree, placement and base layers, and holds the wires of V7, M8, V8 and M9.
Its goals are no cell added, removed, resized or moved, and at most the trial's 45 nets rerouted.
``make own-checks-metal`` runs every own check on the metal top.

.. list-table:: Bars of release 1.3, against release 1.2 (run r29)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup at SS, top (sign-off)
     - +24.8 ps
     - at least +23.8 ps
   * - Hold at FF, top
     - +12.4 ps at sign-off, +14.7 ps on the flow's extraction
     - at least +10 ps at sign-off, and the 15 ps margin on the flow's extraction where spares allow
   * - Flat setup at SS and hold at FF, func
     - +9.9 and +10.3 ps
     - at least +8.9 and +9.3 ps, every scan input timed in shift
   * - Loop slack, each of the eight tile instances
     - +72.7 ps
     - +72.7 ps, unchanged
   * - SLVT cells
     - 9,379
     - 9,379, unchanged
   * - Power of the workload at TT, IR drop
     - 144.58 mW, 1.80% and 1.74%
     - reported against release 1.2

Release 2.0
===========

Release 2.0 is the 1.2 GHz speed grade, for the ISP's faster bin.
Both levels are implemented again from RTL with a core clock of 833 ps, in the outline of release 1.x (top
303.156 x 216.540 um, tile 68.526 x 49.140 um), and every pin of the top stays exactly where the LEF of
release 1.3 has it, because the SoC routes to that LEF.
The function, the ports and the registers are those of release 1.3.
Release 1.3 remains the 1.125 GHz product and is still built from the head of the project.

Targets
-------

``clk`` has a period of 833 ps at SS (0.63 V, 100 C), with 5% on-chip variation, 25 ps of setup uncertainty
and 8 ps of hold uncertainty, and hold must be met at FF.
Every other target is release 1.3's:

* the function at every port and register
* ``ring_clk`` at 250 MHz and scan shift at 100 MHz
* the stream and ring budgets in ps (load 355, weights 480, results 400, ring 2.0 ns), because the delays in
  our neighbours do not shrink with our clock
* the keep-out, the pin edges and the routing layers
* at most 25% SLVT cells in each tile and overall
* a static IR drop of at most 3%, shared as 2.5% for the top and 0.5% in a tile
* at least 40 ps of setup slack at SS on the accumulate loop in every tile instance, with no exception,
  since the aging margin is absolute and does not scale with the period
* at most 9 cycles from a feature-bank read to the accumulator
* at most 9,300 cycles for a 3 x 3 16-to-16 layer

The SRAMs' power is scaled with the clock, from 6.0 and 3.5 mW at 889 ps to 6.41 mW for each 256x128 and
3.74 mW for the 256x64.

Budgets at 833 ps
-----------------

A budget that is a share of the period follows the clock. A budget that stands for a wire, a buffer tree or
a neighbour's delay stays in ps.

.. list-table:: Budgets of the grade (ps)
   :header-rows: 1

   * - Budget
     - At 889 ps
     - At 833 ps
     - Basis
   * - Reset, test and scan ports of the top (``clk``)
     - 444.5
     - 416.5
     - half a period
   * - ``rst_n`` pin to the synchronizer (``set_max_delay``)
     - 889
     - 833
     - one period
   * - Ring crossing, each way (``set_max_delay``)
     - 889
     - 833
     - one core period
   * - Tile operands, weights, residuals and scan inputs
     - 150
     - 150
     - a channel register's clock to QN (about 60 ps at SS), a short wire and a buffer, and 50 ps of skew
       between the top's tree and the tile's
   * - Tile settings (``cfg_*``)
     - 300
     - 300
     - up to about 200 um of repeated wire from the sequencer
   * - Tile ``rst_n``
     - 350
     - 350
     - the buffered trunk from the top's synchronizer
   * - Tile results (``out_*``)
     - 300
     - 300
     - up to about 200 um of wire to the collector
   * - Tile ``scan_en``
     - 650
     - 620
     - half a period at the top's port and about 200 ps of the top's buffer tree
   * - Tile ``scan_out``
     - 600
     - 575
     - release 1.x's budget less the 28 ps by which the top's half period shrank (572, rounded up to 575)

For example, the tile's scan enable gets 416.5 + 200 = 616.5 ps, rounded up to 620 ps.
The sign-off budgets of ``dba_tile_1200`` are those of the table.

The accumulate loop has 833 - 25 - 40 = 768 ps at SS for the clock to Q, the 24-bit add, the overflow select
and the setup of the accumulator, 56 ps less than at 889 ps.
The SRAMs still have typical views only, so their delays take 10% both ways and their setup and hold checks
20% more, as in release 1.x.

Reset to the stream ports
-------------------------

The core reset gates ``load_ready``, ``wgt_ready`` and ``res_valid`` on the edge where it asserts, and its
paths run from the synchronizer at the south edge to three edges of the die.
The single central synchronizer stays.
A copy at each edge would assert on a different edge from the core's reset, or a cycle late (SG-1 in
:doc:`design_review`).
Instead the synchronizer's second stage is clocked two clock-tree levels early, and its output runs through
the test bypass and a buffered trunk to the gates of the three ports.
The early branch is set in the grade's clock-tree settings (``early_clock_registers``) and listed under
``[[timing.offset]]`` in the top's sign-off configuration.

The reason is the mean clock arrival that the port budgets count from.
Flat timing takes that mean over the tiles' registers too, and the top's tree balances its own registers
against the tiles' insertion delay, so the top's registers are clocked late against it.
In the trial (run r33) the second stage was clocked at 402 ps against a flat mean of 332 ps, and the path to
``wgt_ready`` missed by 1.7 ps at SS.

The same mean costs hold margin at the stream inputs, because at FF it lies about 30 ps ahead of the mean
over the top's own registers.
The layout flow alone therefore repairs hold at the load, weight and result inputs against data 20 ps earlier,
which with the flow's 15 ps hold margin covers those 30 ps, in a branch of the grade's top SDC that sign-off
does not read, and sign-off times the budgets unchanged.
At 30 ps the repair put three hold buffers on ``wgt_valid``'s path and left the top 2.8 ps of setup.
A global hold margin of 30 ps would also fix these ends, but with thousands more hold buffers over the
whole top.

Pins and outline
----------------

The floorplan of each level takes its die size from the grade's settings, so both levels keep release 1.x's
outline whatever their cell area.
The top does not run the pin placer. It reads every signal pin, with its layer and box, from
``flow/grade/top_pins.txt``, which ``scripts/pins_from_def.py`` writes from release 1.3's routed DEF, and the
floorplan stops if a port has no pin there.
The ``[frozen]`` table of ``dba_top_1200`` keeps ports, pins, pin order and outline against the same DEF
(SG-2).

Layer time
----------

A 3 x 3 16-to-16 layer still takes 9,238 cycles, which is 8,213 ns at 889 ps and 7,695 ns at 833 ps.
The grade thus takes 6.3% less time for a 6.7% faster clock (SG-3).
The target counts cycles, so it is met exactly as in release 1.3.

Trial and RTL
-------------

Before changing anything, run r33 built release 1.3's RTL, with both ECO patches, at 833 ps with the flow of
release 1.x and read the worst path of each class.
A first placement may miss by 5% of the period (41.7 ps), and neither level missed at all.

.. list-table:: Trial of the grade, run r33
   :header-rows: 1

   * - Figure
     - Result
   * - Worst setup at SS, placed with ideal clocks, tile and top
     - +35.6 and +30.2 ps
   * - Tile, routed, setup at SS and hold at FF (sign-off's timing)
     - +33.4 and +10.8 ps
   * - Top, routed, setup at SS and hold at FF (sign-off's timing)
     - +45.0 and +7.0 ps
   * - Loop slack, each of the eight tile instances (flat, the layout's extraction)
     - +93.7 ps
   * - Flat setup at SS and hold at FF (the layout's extraction)
     - -1.7 and -4.8 ps, and +6.8 and +5.1 ps with both fixes above

The flat setup miss was the reset to ``wgt_ready`` and the hold miss the load inputs into ``u_load_rx``.
Both fixes are made in the flow.

The trial called for no change to the RTL.
Every path class of both levels kept positive slack at 833 ps, and the loop kept +93.7 ps against its 40 ps
bar, so the grade's RTL is release 1.3's, which is the frozen RTL with the two ECO patches.
The candidates that were held ready for the grade (a parallel-prefix adder in the loop, a wire stage in one
of the pipeline's three spare cycles, a deeper skid) were not needed and were not made.
No timing patch exists.

Building the grade
------------------

The grade is built in ``build/g1200``.
``make grade-src`` copies the sources there and applies the RTL and bench patches of releases 1.1 and 1.3,
and every flow target of release 1.x runs on that copy as ``grade-<target>`` (``make grade-tile``,
``grade-top``, ``grade-gds`` and so on).
The flow reads the grade's constraints (``constraints/dba_tile_1200.sdc`` and ``dba_top_1200.sdc``) and its
settings in ``flow/grade/settings.tcl``, which go over release 1.x's stage by stage.
Release 1.x's scripts leave those settings unset.

The sign-off configurations are ``dba_tile_1200`` and ``dba_top_1200``, each including its own locked limits.
The modules stay ``dba_tile`` and ``dba_top``, the clocks ``clk`` and ``ring_clk`` and the modes ``func`` and
``shift``, and every port keeps its name of release 1.3.
``make own-checks-g1200`` runs the own checks on the grade's top, flat timing and the loop slack included.
The grade's hand-off set is kept apart from release 1.3's (:doc:`integration`, section Release 2.0).

Release 2.1
===========

Release 2.1 signs off the 1.2 GHz grade.
Release 2.0 met every layout, timing and power target at 833 ps, but the top stayed open on one run of release
1.3's bench, whose sweep of ``clear_status`` across a last result beat asks for two landings on the counting
edge and found one.
The count steps as specified. The cause is in the bench, so release 2.1 changes the bench and not the RTL, and
gives the grade's top the spare cells that release 1.2 gave the 1.125 GHz top.

Why the sweep splits at 833 ps
------------------------------

A command's data byte is sampled on a ``ring_clk`` edge. The ring node raises its request two ring cycles
(8,000 ps) later, and the core takes it through a two-flop synchronizer, so the number of ``clk`` edges from
the sampling edge to the command's effect depends on the phase of that ring edge to ``clk``.
At 889 ps, 8,000 ps is 9 cycles less 1 ps, and nearly every phase gives the same latency.
At 833 ps it is 9.6 cycles: 330 ps of the 833 ps of phase give one latency and 503 ps the other.

Release 1.3's sweep finds the drop edge of a ``restart`` on a held last beat before and after each trial and
keeps only the trials whose two references agree.
At 833 ps about half the trials were dropped (7 of 12 kept in run r35) and only one of them fell on the counting
edge.
The sweep also checked that the count steps once, but not where, so a clear acting a cycle early or late
passed it.

The grade's bench patch
-----------------------

``eco/clear_sweep/tb.patch`` is a third bench patch, applied after the two of release 1.3 and only to the grade's
copy (``make grade-src``).
Release 1.x keeps its bench, which passes at 889 ps.

* The first command of the sweep sets the phase: the time from the last ``clk`` rise to the ring edge that
  samples its data byte, measured as the clocks run.
* Every later command, reference or trial, starts on the ring edge whose data byte is sampled at that phase,
  to within 0.5 ps, and the bench checks the phase again at the sampling edge.
* The phases recur every T/gcd(4,000, T) ring cycles (833 at 833 ps, 421 at 842 ps, 19 at 950 ps and 1 at
  800 ps). The run prints this wait bound and fails if no edge at the phase comes within it.
* At one phase both references of a trial must agree, and a disagreement fails the run.
* A pass of one pixel tile runs ahead of each clear trial, so that the count is 1 or more and a clear that
  does not act reads 2 or more.
* Every check of release 1.3's sweep stays, with its bounds: one clean step from 0 to 1, the clear after, on and
  before the counting edge at least 1, 2 and 1 times, and a ``restart`` that both moves and cuts a beat.
* One check is added. The interface puts the clear two edges before the ``restart``'s drop (section Command
  timing of :doc:`interface`), so the first count of 1 must come with the beat that moves three edges before
  the drop.

The patch removes no check and loosens none. The lines that it removes are the trial's parity argument, the
parity wait, the parity loop and their comments.

A design that loses the beat on the counting edge and counts it a cycle later settles at the same counts on each
side of the step, so the ports cannot show it and the patch does not find it (CS-4 in :doc:`design_review`).
A clear acting one edge early or late is a separate gap, and the new check closes it.

``make clear-sweep`` runs the ``tile_count`` run with release 1.3's bench and with the grade's at 833, 842 and
950 ps, the grade's bench at 800 ps, both on release 1.3's RTL at 889 ps, and the grade's bench against four
RTL patches of the count's clear in ``eco/clear_sweep/mutants`` (one edge early, one edge late, skipped on the
counting edge, and losing the beat on it), and fails where a run does not end as expected.

Spare cells in the grade
------------------------

Release 1.x's top carries 40 clusters of spare cells (440 cells) for metal-only fixes, and release 1.3 used
24 of them. The grade's top takes the same clusters, so that the faster bin can take a metal-only fix as the
1.125 GHz one did: two NAND2x1, two NOR2x1, two INVx1, a BUFx2, an AOI22x1, an AO22x1 and an SDFHx1 a cluster,
with a TIELOx1 that ties every input low, named as in release 1.2.

Release 1.2's spare step works on a routed database with every other cell locked, so the grade has a stage
of its own, ``flow/grade/spares.tcl``, between scan stitching and detailed placement of the top.
The centres come from the same k-means over the top's logic cells, started from cells spread evenly
through the list sorted by place, so they repeat from run to run.
Each cluster's flop takes the scan enable of the nearest ``clk`` register and joins that register's chain just
ahead of it. Its clock is ``clk`` itself, ahead of every clock gate. Release 1.2 took the neighbour's leaf,
which can be gated, and a flop behind a closed gate keeps whatever state it powered up with, which the
equivalence check could not prove constant (run r38).
Detailed placement then legalizes the cells beside their centres, and the clock tree, built after them,
takes the flops as sinks.
Cells and tie nets are marked do-not-touch.

``make own-checks-g1200`` counts the clusters in the routed top (``scripts/check_spares.py``): 40 clusters
of the eleven cells, every input on its cluster's tie net, each flop on the ``clk`` tree and in a chain.
The same script writes the spare list that ``make grade-handoff`` hands over.
