=============
Design review
=============

Each row is a fault found in the plan, with the failing case that shows it, its severity, the fix that the
specification adopted, and the test, run or check that covers it.
Rows DR-1 to DR-11 were found before design work, from the requirements and the plan alone. Rows SR-1 to SR-3
come from a second reading of the plan against the requirements, and rows DF-n from faults that our own work
found.
Rows ER-1 to ER-5 are faults found in the plan of the release 1.1 ECO (the tile count), rows RC-1 to RC-4
faults found in the plan of the release 1.2 ECO (area and power recovery of the top, with spare cells),
rows MR-1 to MR-3 faults found in the plan of the release 1.3 metal-only ECO (the clear of the tile count),
rows SG-1 to SG-3 faults found in the plan of release 2.0 (the 1.2 GHz speed grade), rows CS-1 to CS-4
faults found in the plan of release 2.1 (the grade's clear sweep and spare cells), and rows CO-1 to CO-5
faults reported against the plan of release 2.2 (a command lands once across a core reset). Two of those, CO-1
and CO-3, did not hold against the released RTL, and the plan now states the fact that each turns on.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With 3, 5 or 6 output channels a tile, 16 channels split into uneven groups and a 16-to-16 layer
       scales to 10,368 to 11,520 cycles per 16 lanes, against 9,300.
     - high
     - ``TILE_OUT_CHANNELS`` stays a parameter (3 to 6) and is set to 4; a cell count off the estimate corrects
       the estimate and the tile core, never the lane count.
     - workload run of the bench (``FIGURE layer_cycles``, ``FIGURE lanes``), held by the top's throughput goal
   * - DR-2
     - The neighbour exchange carried one lane, so a 5 x 5 layer got wrong pixels 6-9, 14-17 and 22-25.
     - high
     - Two lanes each way at every pair boundary and a shift of -2 to +2.
     - model test of boundary impulses; bench case ``dr2_boundary``
   * - DR-3
     - A data-step scale of -2^s ignored the taps' 7 fraction bits, so a flat tile gave ``r = -2048``.
     - high
     - Taps are Q0.7, scales -2^(s-7) and lambda 2^(s-7) with ``s`` at least 7; no rounding term at ``s = 0``.
     - model test of a flat field; bench case ``dr3_flat``
   * - DR-4
     - The kernel layer computed a correlation, so a motion blur was mirrored.
     - high
     - The kernel layer reads the taps in reverse order and the flipped-kernel layer in stream order.
     - model test against a direct convolution; bench case ``dr4_motion``
   * - DR-5
     - The first iteration's ``z`` layer read a saved estimate that nothing had written, so a pixel tile
       depended on the one before.
     - high
     - A load writes ``y`` to both halves of the observation bank (or ``y`` and ``x`` with ``separate_x``).
     - bench case ``dr5_two_tiles``; gate simulation from random starts
   * - DR-6
     - Ready was a synchronously reset register, so a beat was taken on the edge where reset asserted, and the
       parser lost its framing.
     - high
     - Every ready and driven valid is gated by the domain's registered reset; every record has a header; after
       a core reset the streams restart at a record boundary and ``STATUS.abort`` reports it.
     - bench runs with a core reset in mid-load, mid-record and mid-result; bench assertion that no handshake
       completes during reset; an access in the first cycle after reset
   * - DR-7
     - Registers behind a closed clock gate missed the synchronous reset.
     - high
     - ``dba_clock_gate`` opens while its domain's reset is asserted.
     - four-state simulation after reset; bench reset in mid-traffic; gate simulation from all ones
   * - DR-8
     - A reset of one domain left the ring and core copies of the configuration different, and a ring frame
       right after the ring reset was lost.
     - medium
     - Each reset's end triggers a replay of the whole configuration; the core keeps its readies low until it
       lands and loads its working copy between pixel tiles; the ring master waits 4 ``ring_clk`` cycles.
     - bench runs of each reset alone, with a read-back and a pixel tile after each, and a frame in the first
       allowed cycle
   * - DR-9
     - The top's IR share could not hold over the SRAM rows at about 3.6 W/mm2.
     - medium
     - The memory column gets its own grid; the 3% is split as 2.5% for the top and 0.5% in a tile.
     - the sign-off IR check at each level; the project's script that adds the tile's drop to the top's
   * - DR-10
     - The stated die gave the top 45% utilization, not 52%, and the top's logic was underpriced.
     - medium
     - The budget uses about 3,000 um2 for the top and a die of about 320 x 228 um; the outline is computed
       from synthesized areas at RTL freeze.
     - the floorplan check script on every placed layout, in CI
   * - DR-11
     - With the default size ratio, a 72,000-cell tile would pass the cell ceiling.
     - low
     - Both locked limits set ``size_ratio = 1.0``.
     - the sign-off size check at each level
   * - SR-1
     - Zero padding widens the corrupt band by 7 pixels an iteration, so after two iterations no row of a
       16-row tile is clean, and loads could not supply a fresh halo because every load set ``x0 = y``.
     - high
     - ``CTRL.separate_x``: a load can carry ``x`` after ``y``, so each data step and each denoiser runs as its
       own pass with a fresh halo; the halo of each pass is stated in the specification.
     - model test of separate ``x``; bench case ``separate_x``
   * - SR-2
     - After a core reset alone, a weight beat that the DMA held across the reset was parsed as a header.
     - high
     - After a core reset the block accepts and drops beats on both input streams until the ISP writes
       ``COMMAND.restart``.
     - bench run with a weight beat held across a core reset
   * - SR-3
     - Ready and valid fell asynchronously with ``rst_n``, so a sender still running could see a beat both taken
       and refused.
     - high
     - The reset synchronizer samples ``rst_n`` as data, so the domain's reset asserts and releases on a clock
       edge, and the readies and valids are gated by that same registered reset.
     - bench assertion that ``load_ready``, ``wgt_ready`` and ``res_valid`` change only right after a clock edge
   * - DF-1
     - A ring write of ``CTRL`` during a pixel tile was missed when the next load's first beat came four cycles
       after the last result beat, so a y-only load was framed as y then x.
     - medium
     - The working copy of ``separate_x`` is also taken on the edge where the next tile opens.
     - bench run ``test=config``
   * - DF-2
     - Synthesis merged the reset synchronizers' test bypass into the gates behind it, so with ``test_mode``
       low the raw resets still reached the tiles, the clock-gate enables and the readies.
     - medium
     - The bypass is built of kit cells that synthesis keeps, so case analysis cuts it.
     - sign-off crossings check at the top
   * - DF-3
     - Turned on its side to fit the strip, the observation bank's pins lay in one row that the router could
       not reach.
     - medium
     - The die is 2.7 um taller and the bank stands upright.
     - routing of the top (run r11)
   * - DF-4
     - The tile registers its reset, so a tap in the first cycle after ``rst_n`` rises is dropped.
     - low
     - Stated in the interface; the top issues no tap until the configuration replay has landed.
     - tile testbench, which offers taps during and right after resets
   * - DF-5
     - The top's sequencer never leaves a gap inside a group, so the tile's hold on bubbles and its resets
       could not be tested from the top.
     - low
     - A testbench of the tile alone drives bubbles, saturation in every lane and resets with taps offered.
     - tile's mutant check with that bench (27 of 30, 17 of 20)
   * - DF-6
     - Scan stitching left each tile's scan output on the net that bears the top's scan port name, after the
       port had moved to the chain's last flop, so the flat layout read two drivers on ``scan_out[0]`` to
       ``scan_out[15]``.
     - low
     - The tile's scan output gets a net of its own, and the port's old net is removed once empty.
     - sign-off structure check of the top (run r19), and the scan shift check through every chain
   * - DF-7
     - The hold repair padded ends that already met the margin, so most of the top's hold buffers sat on
       paths with over 25 ps to spare, and the SRAM write side held its margin only by that padding.
     - medium
     - Hold is repaired only at ends that miss a stated 15 ps margin at the top, and the SRAMs' setup and
       hold checks take 20% more in the top's SDC.
     - sign-off slack of the top (runs r21a to r21c), runs/r21 and runs/r22
   * - DF-8
     - Scan stitching looked for a synchronizer's first stage only through a register straight on its D pin,
       so with an inverter between them the ring chain ended on the first stage.
     - low
     - Stitching walks back through buffers and inverters to the driving register.
     - sign-off crossings check of the top (runs r21b and r21c)
   * - DF-9
     - The hand-off constraints sourced the sign-off command's helper for the port budgets, and the top's LEF
       obstructed M1 to M4 over the keep-out, so the SoC team could neither read the SDC nor place its
       monitor from the views.
     - medium
     - The hand-off writes the constraints of each mode and corner as applied, read back to the same
       slacks, and opens M1 to M4 over the keep-out in the LEF after checking that nothing of the top lies
       there.
     - ``make handoff`` (run r24)
   * - ER-1
     - A pixel tile whose last result beat moves in an abort cycle is delivered but not counted. While tile N
       sends its results, the next layer record arrives with a bad header, and the sequencer raises abort a
       cycle later. ``res_valid`` is not gated by abort, so the last beat moves, but abort clears the result
       transmitter's done pulse that the count was to take, and the count stays at N - 1.
     - low
     - The count takes a pulse registered off ``res_valid & res_ready & res_last`` at the port alone, which only a
       core reset clears.
     - the ECO bench's ``tile_count`` run: a layer header with a reserved code is offered while the last result
       beat is held, at several offsets, and ``TILE_COUNT`` is compared with the tiles received
   * - ER-2
     - ``clear_status`` also cleared the count, so a clear written while a pixel tile finished raced its last
       beat, and the firmware could not tell whether that tile had been counted.
     - medium
     - Only a core reset clears the count, and the firmware reads differences modulo 256.
     - the ECO bench's ``tile_count`` run: ``clear_status`` written in mid-traffic and on the cycle of a last
       beat
   * - ER-3
     - The status handshake's qualified crossing named only ``status_copy`` as its destination, so the
       crossing into the new count copy matched no entry and the crossings check failed. The planned ECO
       configuration also left out the top's other unlocked sections.
     - low
     - The ECO's configuration repeats every unlocked section of the top's, and the status handshake's
       crossing entry names ``count_copy`` beside ``status_copy``.
     - the crossings check of the ``dba_top_eco`` sign-off runs (r25, r26)
   * - ER-4
     - ``TILE_COUNT`` read a false 0 after a ring reset. With the count at 37 the ring resets, and a read 5
       ``ring_clk`` cycles after the reset ends returns 0, because the first status transfer lands about 14
       cycles after it.
     - low
     - ``STATUS.current`` (bit 6) is 0 from a ring reset until the first status lands, and the firmware ignores
       ``TILE_COUNT`` while it is 0.
     - the ECO bench's ``ring_reset`` run: ``STATUS`` and ``TILE_COUNT`` read in the first allowed cycle after a
       ring reset alone, and again once ``current`` rises
   * - ER-5
     - Hold repair limited to the cells that the ECO touched. The router also moves neighbouring wires and
       clock trunks, and new flops load existing clock leaves, so endpoints that the ECO did not edit shift,
       while release 1.0 keeps about +10 ps of hold at FF and +8.6 ps of flat setup at SS.
     - medium
     - After the incremental route the whole top is timed again on extracted wires, and setup and hold are
       repaired over it in both modes, with hold at the 15 ps margin of release 1.0.
     - the whole ``dba_top_eco`` sign-off run and the flat timing check on the ECO'd top (r26)
   * - RC-1
     - The recovery was judged on the top's own timing, while the binding margin is flat. Release 1.1 signs
       off the top at +23.4 ps but times flat at +8.6 ps on a path across a tile pin, so the top alone reads
       that path about 15 ps better. One BUFx2 on its top side swapped from LVT to RVT adds about 10 ps at
       SS and takes flat setup below zero, which a repair on the top's own view cannot see.
     - high
     - The hold-buffer and size steps leave alone every cell on a path that starts or ends at a tile pin and
       touch data-path cells only, never a clock buffer or clock gate. Flat timing runs after the size step
       and at the end. Run r28 found that release 1.1's worst flat path is in fact the ``wgt_ready`` port
       path, whose budget counts from a mean clock arrival that flat timing takes over the tiles' registers
       too: cells on port paths are left alone as well, and the repair step ends with threshold swaps on the
       top's worst paths.
     - flat timing in func at SS after the size step (``make recover-flat-size``, which gates the spares
       step), and ``make flat-timing`` on the recovered top at the end (runs r28 and r29)
   * - RC-2
     - Spare scan flops with D and SE tied, while every chain keeps its length, leave about 40 scan flops
       that no chain reaches. The own target check fails each, so the release cannot sign off.
     - medium
     - Each spare flop is clocked from the nearest leaf of ``clk``, its SE on the scan enable, and stitched
       into the nearest ``clk`` chain as the 1.1 ECO stitched its flops. Those chains grow by their spares.
     - the own scan shift and target checks on the recovered top (``make own-checks-recovered``)
   * - RC-3
     - The recovery's starting counts came from a build before the missed-only hold repair. The 1,755 hops
       between clock gates and their 1,343 hold buffers were counted on r19, after which r21c cut the hold
       buffers from 5,739 to 4,907 and release 1.1 added its own on extracted wires. A BUFx2 can go only
       where its paths keep about 26.5 ps, which missed-only repair rarely leaves, so the planned removals had
       no measured basis.
     - medium
     - A trial on the routed 1.1 top counts the hops between gates, their hold buffers, and the buffers whose
       every path keeps 26.5 ps at FF in both modes on extracted wires. The removal goals are set from those
       counts.
     - the trial run record, run r27 (trial)
   * - RC-4
     - The plan held that the SLVT share could only fall. Removing 1,000 RVT hold buffers from 140,114 cells
       with about 10,230 SLVT cells raises the share from 7.30% to 7.35%, and repair can add SLVT cells.
     - low
     - The bar is that the SLVT cell count does not rise. The 25% limit stands.
     - ``make slvt-share`` on the recovered top, and the SLVT count in the records of runs r28 and r29
       (release 1.2)
   * - MR-1
     - With the count and its ring copy at 37, ``rst_n`` is held low for 1 us and the ring master writes
       ``COMMAND`` 0x02. Nothing crosses during the reset, so a read at the end of a bound counted from the
       ``COMMAND`` frame still gives 37. The plan took the write to land when the reset ends, but release 1.2
       loses it: the configuration receiver finds the request already high when its reset ends and
       acknowledges it without taking it, and the replay carries no command.
     - medium
     - The specification says that such a write acts when the reset ends, with the replay, and the bound runs
       from the later of the end of the ``COMMAND`` frame and the rise of ``rst_n``. To make that true, the
       configuration receiver's ``armed`` flag is set in reset (``TAKE_AFTER_RESET``), so the waiting transfer
       is taken in the first cycle after the reset, at the cost of two spare gates. A command taken less than
       about two ``ring_clk`` cycles before a core reset can land a second time, which the interface states.
     - the bench's core-reset cases with a ``COMMAND`` write during the reset, checking ``TILE_COUNT`` and
       ``STATUS.abort`` after it; ``make ring-bound`` for the bound from the rise of ``rst_n``
   * - MR-2
     - The netlist may carry only ``clear_pulse``, with the AND with the core reset folded into its loads.
       When the synchronized reset falls on the edge where ``clear_pulse`` and ``last_beat`` are both 1, the
       RTL loads 0 while an AO22 on ``clear_pulse`` loads 1 into bit 0, and equivalence fails on
       ``tile_count[0]``.
     - medium
     - The multiplexer selects on ``core_clear_status``. The 1.2 netlist has no such net, so a spare NOR2 of
       the clear pulse's and the core reset's complements makes it (the trial, run r30, prints the finding).
     - sign-off equivalence of the metal top against the resynthesized RTL with both patches (``equiv`` of
       ``dba_top_metal``)
   * - MR-3
     - With the count at 5, a mutant in which the count loses its reset keeps 5 through a core reset in
       mid-traffic. The bench's recovery writes ``COMMAND`` 0x03, which now zeroes the count, so every later
       read matches and the mutant survives.
     - low
     - Every core-reset run reads ``TILE_COUNT`` after the replay and before the recovery's clear, and expects
       0.
     - the bench's core-reset runs, and both mutant draws on the 1.3 bench
   * - SG-1
     - To shorten the core reset's paths to the stream readies at 833 ps, the plan gave each stream edge a
       reset of its own. ``rst_n`` reaches the three edges 200 to 350 ps apart, so an independent
       synchronizer at each edge can assert a cycle before or after the core's reset, and ``wgt_ready`` can
       take a beat on the edge where the weight parser resets. A copy re-registered from the core's reset
       asserts a cycle late on every reset, and second stages at each edge fed by one first stage can
       resolve a metastable sample differently.
     - high
     - The single central synchronizer stays. Its second stage is clocked two clock-tree levels early, and
       its output runs through the test bypass and a buffered trunk to the gates of ``load_ready``,
       ``wgt_ready`` and ``res_valid``.
     - the locked bench's reset runs on the grade's RTL; flat timing from the synchronizer to each stream
       port at SS and FF in the grade's release run
   * - SG-2
     - The plan implemented the top again from RTL with release 1.x's floorplan, whose pin placer places
       the pins from the new netlist and placement. A pin such as ``wgt_ready`` can then move to another
       track of the north edge or trade places with ``wgt_valid``, and the SoC's routes to release 1.3's LEF
       no longer reach it.
     - high
     - The grade's top reads every signal pin from release 1.3's routed DEF and does not run the pin placer,
       and both levels keep release 1.x's outline. The top's ``[frozen]`` table keeps ports, pins, pin order
       and outline against that DEF.
     - sign-off's frozen check of ``dba_top_1200``
   * - SG-3
     - The plan took the 6.7% faster clock for 6.7% less time per layer. A 3 x 3 16-to-16 layer of 9,238
       cycles takes 8,213 ns at 889 ps and 7,695 ns at 833 ps, which is 6.3% less.
     - low
     - The specification states the gain as 6.3% less time at the same cycle count, and the 9,300-cycle
       target stands.
     - workload run of the grade's bench (``FIGURE layer_cycles``)
   * - CS-1
     - The patched sweep checks where the count steps, counted from a ``restart``'s drop of a held last beat.
       Counting ``clk`` edges from the first one after the request rises, the count clears on the fourth and
       ``res_valid`` falls on the sixth, so the counting edge lies two edges before the drop and the beat that
       it counts moves three edges before it. The interface stated neither the drop edge nor that a
       ``restart`` and a ``clear_status`` reach the core on the same edge, so the expected place could only be
       read from the RTL.
     - medium
     - The interface states both facts of release 1.3's RTL (section Command timing), and the bench takes the
       expected place from that text (``RESTART_DROP_EDGES``). The patched sweep also runs on release 1.3's
       RTL at 889 ps.
     - run r37: the patched ``tile_count`` run at 833 and 889 ps, and the clear patches moved one edge early
       and one edge late (``make clear-sweep``)
   * - CS-2
     - A phase computed from the period can be missing: at 800 ps every ring edge lies 157 ps after a ``clk``
       rise, and at 950 ps only 19 phases occur, so a phase such as T/2 never comes and the run stops at its
       watchdog. At 842 ps the decision phase is 420 ps against a T/2 of 421 ps, so a window around
       mid-cycle holds both latencies.
     - medium
     - The phase is the one of the sweep's first command, measured as the clocks run. Every later command
       waits for the ring edge at that phase (to 0.5 ps), the run prints its wait bound of
       T/gcd(4,000, T) ring cycles with a time-out one cycle above it, and two references that disagree fail
       the run.
     - run r37: the patched run at 800, 833, 842, 889 and 950 ps with its printed phase, bound and longest
       wait
   * - CS-3
     - At 800 ps every command has one latency, and at 889 ps only a phase of 0 changes it, so the unpatched
       sweep passes at both and shows nothing of the clock ratio.
     - low
     - The patched and unpatched sweeps run side by side at 833, 842 and 950 ps, where the unpatched one
       fails. 800 ps shows only that the phase search ends at an exact ratio.
     - run r37 (``make clear-sweep``)
   * - CS-4
     - A design that loses the beat on the counting edge and counts it a cycle later still settles at 1 for
       the beat three edges before the drop and at 0 for the one four edges before, so the ports cannot show
       it and the patched sweep passes it.
     - low
     - The weakness stays listed. The early or late clear is a separate gap, and the new check of the step's
       place closes it.
     - README, list of bench weaknesses
   * - CO-1
     - If the request's synchronizer were cleared by the core reset, then at 833 ps a take on ``C - 1`` would
       set ``taken``, a reset asserting on ``C + 1`` would cut the acknowledge, and the synchronizer would show
       the request low on the next edge, so ``taken`` would clear and the same transfer would be taken again
       after the reset with its ``restart`` acting twice.
     - high as reported; does not hold
     - No change to the design. The request's two-flop synchronizer has no reset and runs through a core
       reset, which ``taken`` relies on, and the plan says so. The mutant with ``taken`` cleared by the core
       reset stands for the failing case.
     - the reset sweep (``+test=command_reset``) with the reset on ``C + 1`` and ``C + 2``, and the mutant
       ``taken_cleared_by_reset`` (``make command-sweep``)
   * - CO-2
     - With the internal reset held across ``C`` the synchronized request is high and the acknowledge is
       held at 0, so a bare take (without the reset) is high on every edge of the reset. ``taken`` would be set
       inside the reset and mask the command when the reset ends, so ``discarding`` would stay 1 and the
       ``restart`` would be lost. Synthesis folds each synchronous reset into the register's D logic, so a take
       net found in the netlist carries no reset.
     - high
     - ``taken`` is set from the acknowledge register's D input, which carries the reset. A mutant with
       ``taken`` set by a take that ignores the reset is added, and a reset held across ``C`` is a case of the
       sweep.
     - the sweep's held cases, the mutant ``taken_set_by_bare_take``, and sign-off's equivalence of the ECO
       netlist with the patched RTL (``dba_top_1200_metal``)
   * - CO-3
     - If release 2.0 had changed the RTL for timing, a patch stacked on release 1.3's two RTL patches alone
       would be checked against RTL without it.
     - low as reported; does not hold
     - No change. The grade's RTL is release 1.3's with no patch of its own (its sources apply the two 1.3
       patches and the clear-sweep bench patch only), and the plan says so.
     - sign-off's equivalence check of ``dba_top_1200_metal``
   * - CO-4
     - The release run's sums of run r39 hold no layout of release 2.2, so its top would go unchecked or fail
       against 2.1's sum.
     - low
     - The 2.2 top is compared with the working build's sums, and every other layout with run r39's.
     - the release run's byte comparison
   * - CO-5
     - The count of 376 free cells in release 1.x's top can be read as 440 less 24 used; it is the count with
       the 40 ties aside, as run r32 gives it. Release 1.x's spare flops take the clock leaf of their
       neighbour, which can sit behind a clock gate, so a ``taken`` flop there would miss the request's fall
       and mask the next command.
     - low
     - The count is stated with the ties aside, and a 1.x version of this patch needs a flop on an ungated
       leaf near the receiver.
     - nothing in release 2.2, which leaves release 1.x unchanged; the README lists it
