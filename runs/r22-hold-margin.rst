=====================================
r22: hold at FF and the SRAMs' margin
=====================================

Sign-off closes hold at FF with +9.5 ps in the tile and +10.5 ps at the top, on top of the 8 ps hold
uncertainty, while the SRAMs have a typical view only. We timed the r19 build again to see which endpoints
set these figures, whether SRAM paths are among them, and how much a real fast SRAM view could take before
hold fails. OpenSTA (``sta`` 3.1.0) read the FF libraries, the SRAMs' typical views, the final netlists of
the own checks (``build/checks/final``) and the FF parasitics that sign-off extracted. The top alone used
the tile's FF timing view. The flat runs follow ``scripts/flat_timing.tcl`` with a SPEF per tile instance.
Each view ran in func and in shift, with the constraints as written.

Shift with clock gates
======================

With the scan enable held at 1 on its port, OpenSTA takes the output of every clock gate for a constant
and clocks no register behind a gate. In the tile only 7 of 1,655 scan inputs then had a hold path. For
shift we therefore lifted the case on ``scan_en`` and held the SE pins of the scan flops at 1 instead,
which leaves the gates open, as they are in shift. Every scan input of every view then had a hold path
(1,655 in the tile, 5,856 at the top, 19,096 flat). Our runs stop if fewer than 99% of the scan inputs
have one.

Worst endpoints
===============

.. list-table:: Worst FF hold slack
   :header-rows: 1

   * - View
     - Func
     - Shift
     - Endpoint that sets it
   * - tile
     - +8.4 ps
     - +9.9 ps
     - func ``samples[39]/D`` from port ``op_data[39]``, shift ``weights[16]/SI``
   * - top
     - +10.5 ps
     - +10.5 ps
     - ``u_wgt_rx.kernel_beat[1].full_beat.taps[54]/SI``
   * - flat
     - +9.9 ps
     - +9.9 ps
     - ``u_tile_N/weights[16]/SI`` in each of the eight tiles

At the top our figure equals sign-off's. In the tile sign-off reports +9.5 ps at the same endpoint,
where OpenSTA gives +8.4 ps. We did not look into the difference. With the own checks' parasitics instead
of sign-off's, the figures move by at most 0.5 ps (tile +8.3 and +10.3, top +10.2 and +11.0, flat +10.2
and +10.3), and the top's func worst becomes ``scan_in[16]`` into ``u_rst_sync_ring.stage_2/SI``.

In the lists below the skew is the capture clock less the launch clock at the register pins, with the 5%
derates and less the reconvergence credit. Hold is the library's hold time at the endpoint.

Tile, func::

     slack   skew  hold  launch -> endpoint
      8.4    18.9   5.5  op_data[39] -> samples[39]/D
      9.0    19.6   5.4  wt_data[5] -> weights[5]/D
      9.8    19.6   5.4  op_data[28] -> samples[28]/D
      9.8    18.9   5.2  op_data[34] -> samples[34]/D
      9.9    19.0   5.4  op_data[23] -> samples[23]/D
      9.9     3.3   5.1  weights[17] -> weights[16]/SI
     10.0    19.0   5.2  op_data[35] -> samples[35]/D
     10.1    19.0   5.3  op_data[11] -> samples[11]/D
     10.1    18.9   5.2  op_data[33] -> samples[33]/D
     10.2    19.1   5.2  op_data[32] -> samples[32]/D

Tile, shift::

      9.9     3.3   5.1  weights[17] -> weights[16]/SI
     10.4    11.8   5.9  u_requant.pixel[1].result_3[0] -> residual_hold[19]/SI
     11.4    10.5   5.9  out_channel[3].pixel[0].u_lane.acc_value[1] -> out_channel[3].pixel[0].u_lane.product[18]/SI
     11.4     0.2   7.7  weights[10] -> weights[9]/SI
     11.4     0.0   6.7  weights[19] -> weights[18]/SI
     11.6    10.3   5.6  out_channel[1].hold[61] -> out_channel[0].pixel[2].u_lane.acc_value[18]/SI
     11.6    10.6   5.9  u_requant.pixel[0].result_3[8] -> residual_hold[0]/SI
     11.6    10.8   5.8  u_requant.pixel[1].result_3[11] -> group_relu/SI
     11.8    10.5   5.6  out_channel[3].hold[31] -> out_channel[2].pixel[1].u_lane.acc_value[6]/SI
     11.8     9.9   6.4  u_requant.pixel[2].result_3[11] -> residual_hold[44]/SI

Top, func::

     10.5    11.9   7.0  u_wgt_rx.kernel_beat[2].full_beat.taps[45] -> u_wgt_rx.kernel_beat[1].full_beat.taps[54]/SI
     10.9    15.8   3.5  scan_in[16] -> u_rst_sync_ring.stage_2/SI
     11.3    11.4   6.5  u_wgt_rx.kernel_beat[2].full_beat.taps[22] -> u_wgt_rx.kernel_beat[1].full_beat.taps[22]/SI
     11.5     9.7   7.2  u_wbcast.scales_high[87] -> u_wbcast.scales_low[87]/SI
     11.5    11.0   6.7  u_wgt_rx.kernel_beat[2].full_beat.taps[44] -> u_wgt_rx.kernel_beat[1].full_beat.taps[25]/SI
     11.6    10.0   7.1  u_wbcast.scales_high[19] -> u_wbcast.scales_low[46]/SI
     11.8     6.5  50.0  u_feeder.pair[2].p_write_pin -> u_fbank_p2.u_macro/we_in (SRAM)
     11.8    10.5   7.2  u_res_tx.entry[0].data[92] -> u_res_tx.entry[3].data[81]/SI
     11.9    10.7   6.5  u_wbcast.branch[2].stage[4] -> u_collect.tile_result[2].value[23]/SI
     11.9    10.3   6.7  u_wbcast.scales_high[5] -> u_wbcast.scales_low[5]/SI

Top in shift has the same list without ``scan_in[16]``, and with ``u_wbcast.scales_high[77]`` into ``scales_low[77]/SI`` at +11.9 ps in tenth place.

Flat, func and shift alike::

      9.9     3.3   5.1  u_tile_N/weights[17] -> u_tile_N/weights[16]/SI, N = 0 to 7
     10.4    11.7   5.9  u_tile_0/u_requant.pixel[1].result_3[0] -> u_tile_0/residual_hold[19]/SI
     10.4    11.8   5.9  u_tile_1/u_requant.pixel[1].result_3[0] -> u_tile_1/residual_hold[19]/SI

The top's own worst endpoint in the flat run is ``taps[54]/SI`` at +10.5 ps, as at the top alone. The
tile's port paths into ``samples`` become real paths from the top's registers and leave the list.

Nearly every endpoint that sets hold is a scan hop, QN straight to SI with no logic between. At the top
the two registers of such a hop see about 10 to 12 ps of skew, as in ``taps[45]`` and ``taps[54]``, which
sit under two different clock gates. In the tile alone the worst paths come from the input ports, whose
minimum delay of 0 counts from the mean clock arrival, so a register clocked about 19 ps after it
(derates included) gets no help from outside.

SRAM paths
==========

One SRAM path is among the worst ten, at the top in both modes: the write enable of ``u_fbank_p2`` at
+11.8 ps, seventh at the top and 1.9 ps behind the flat worst. No SRAM read path comes near. In that path
the SRAM's own clock buffer hangs off the same branch as the launching register, so the skew is small and
the view's 50 ps hold check takes almost all of the margin::

    39.3  241.1 v u_feeder.pair[2].p_write_pin$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
     6.8  247.9 ^ _18487_/Y (INVx2_ASAP7_75t_R)
    12.0  259.9 ^ hold13085/Y (BUFx2_ASAP7_75t_R)
    17.5  277.4 ^ hold13086/Y (BUFx2_ASAP7_75t_R)
     0.6  278.0 ^ u_fbank_p2.u_macro/we_in (fakeram_256x128)
     5.0  232.3 ^ u_fbank_p2.u_macro/clk (fakeram_256x128)
     8.0  240.3   clock uncertainty
   -24.1  216.2   clock reconvergence pessimism
    50.0  266.2   library hold time
          11.8   slack (MET)

.. list-table:: FF hold slack of the SRAM paths, func, top and flat alike
   :header-rows: 1

   * - Paths
     - Count
     - Worst
     - Median
   * - registers into SRAM inputs
     - 1,454 pins
     - +11.8 ps (``we_in``), ``ce_in`` +12.6, ``addr_in`` +13.5, ``wd_in`` +21.1
     - +40.9 ps
   * - SRAM read data into registers
     - 560 endpoints
     - +179.2 ps (``u_fbank_q1`` into ``u_feeder.pair[1].capture[2]``)
     -

.. list-table:: SRAM inputs that a longer hold requirement would break
   :header-rows: 1

   * - Requirement above the view's 50 ps
     - 15 ps
     - 20 ps
     - 25 ps
     - 30 ps
     - 40 ps
     - 50 ps
   * - SRAM input pins failing
     - 7
     - 19
     - 82
     - 155
     - 668
     - 1,090

A real FF view of these SRAMs can therefore raise the hold requirement at the inputs, or delay the
internal clock by the same amount, by 11.8 ps at most before the first pin fails. At 20 ps 19 pins fail,
and at 30 ps 155. On the read side the views give 218 ps from clock to data, taken as 196.2 ps for hold
after the derate. A fast view could shorten that to about 17 ps as timed (19 ps before the derate) before the first
read path fails, so the
read side has no hold risk.

How the SRAM derate and the hold margin act
===========================================

``constraints/dba_top.sdc`` derates the SRAMs by ``set_timing_derate -early -cell_delay 0.90`` and
``-late -cell_delay 1.10`` on their library cells, and the flow reads the same typical view at both
corners. A cell delay derate scales the SRAMs' arcs from clock to read data and leaves their setup and
hold checks as the view gives them. Every SRAM input path reports a library hold time of 50.0 ps, so the
derate gives the write side no margin at all, and on the read side it only moves paths that keep 179 ps.

We tried two ways of covering the missing FF view on the write side, on the loaded design without a
rebuild, at the ``we_in`` pin above:

.. list-table::
   :header-rows: 1

   * - Constraint added
     - Slack at ``u_fbank_p2.u_macro/we_in``
   * - none
     - +11.8 ps
   * - ``set_clock_uncertainty -hold 20`` on the SRAM's clock pin
     - -0.2 ps (the pin's value replaces the clock's 8 ps)
   * - ``set_timing_derate -cell_check -early 1.2`` on the SRAM library cells
     - +1.8 ps (the 50 ps check becomes 60 ps)
   * - ``set_timing_derate -cell_check -late 1.2`` on the SRAM library cells
     - +11.8 ps (no effect on hold)

Either of the first two would make the layout repair buffer the SRAM inputs for a stated margin. Both also
change what sign-off times, so the size of the margin needs a figure for the fast view that we do not have.

The flow's hold margin is ``hold_margin``, 5 ps at the top and 10 ps in the tile, which
``flow/cts.tcl`` and ``flow/global_route.tcl`` pass to the hold repair. The tile ends near its margin.
The top ends 5.5 ps above it only because the repair on the global routes pads ends that already meet the
margin (r21). Without that padding we would expect the top to close nearer +5 ps, and the SRAM inputs to
keep little more. The +10.5 ps at the top is therefore no designed margin for the SRAMs.

What was run and what was not
=============================

OpenSTA ran tile, top and flat, func and shift, at FF, with sign-off's parasitics and again with the own
checks', and the two constraint trials above. The scripts stay in the build folder and are not committed.
Only FF was timed. We did not rerun sign-off, and we did not check whether the own flat check, which runs
the same constraints in the layout tool, times the registers behind the clock gates in shift. No real
SRAM fast view exists here, so the margins above rest on the typical view's numbers.

What followed
=============

The SRAMs' setup and hold checks now take 20% more in ``constraints/dba_top.sdc``
(``set_timing_derate -early -cell_check 1.20`` and ``-late -cell_check 1.20`` on the SRAM cells), so the
write side keeps a stated 10 ps beyond the view's 50 ps hold check, and the same for setup. With repair of
missed ends only and a 15 ps margin at the top (r21), run r21c closed hold at FF at +9.8 ps at the top and
+9.5 ps in the tile, both over the 8 ps uncertainty, with the SRAM inputs repaired against the 60 ps check.
A real fast SRAM view can therefore raise the hold requirement by 10 ps plus the SRAM paths' own slack
before a pin fails.

The own flat check runs in the layout tool, which does clock the registers behind a gate whose test enable
is held at 1: with the constraints as written, all 19,096 scan inputs of the flat top had a hold check in
shift. ``scripts/flat_timing.tcl`` now counts them and fails if any is missing. It was seen to fail with
the clocks held constant (``19096 of 19096 scan inputs have no hold check in shift``).
