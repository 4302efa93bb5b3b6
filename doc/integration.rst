=================
Integration notes
=================

Cozumel-DBA is delivered as a hard macro for the ISP. These notes give what the SoC's integrator and the
ISP's firmware need beyond the port tables of :doc:`interface`.

Views
=====

``make`` builds the hand-off views of each level from the checkout: the netlist, the LEF, Liberty timing
views at SS, TT and FF (each written in a session of its own corner), the SDC of each mode, the SPEF and
the GDS.
The top's views describe the whole macro. The tile's views are used only inside it.

Clocks and resets
=================

``clk`` and ``ring_clk`` enter on the south edge and are asynchronous to each other.
Both clocks must run while their reset is held, because every register resets synchronously: hold
``rst_n`` low for at least four ``clk`` cycles and ``ring_rst_n`` for at least four ``ring_clk`` cycles.
The block samples both resets through its own synchronizers, so they may be driven from any domain.

``test_mode`` is tied low outside test. In test the tester sets ``test_mode``, holds ``scan_en`` high while
it shifts, and runs both clocks at 100 MHz.
Scan chains 0 to 15 are on ``clk`` and chain 16 on ``ring_clk``.

Start-up sequence
=================

1. Apply both resets together and release them.
2. Wait 4 ``ring_clk`` cycles, then configure ``CTRL`` over the ring.
3. Read ``STATUS`` until ``config_wait`` is clear.
4. Write ``COMMAND`` with ``restart`` and ``clear_status``.
5. Send the kernel record for the frame on the weight stream, then for each pixel tile its layer records,
   and the pixel tile on the load stream.
6. Take the 64 result beats of each pixel tile from the result stream.

The same sequence follows a core reset alone, except that the ring keeps its registers.
After a framing error (``STATUS.load_error`` or ``record_error``) or a core reset, the block discards
stream beats: stop the senders, let them drain, write ``restart`` and restart the frame.

Passes
======

Run each data step and each denoiser as a pass of its own, with ``CTRL.separate_x`` set and the estimate
``x`` loaded after ``y``. The halo of each pass is given in :doc:`plan` (Passes and halo).
