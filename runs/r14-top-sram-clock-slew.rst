====================================
r14: the SRAMs' clock on own buffers
====================================

Uncommitted flow, ``signoff run signoff/dba_top.toml --only slack,electrical,clocks -j 8`` on the routed top
(with ``buffer_ports`` from r13), 6 minutes.

Slack passed in both modes at every corner (36 items) and electrical passed (13 items). Clocks failed on
the slew at register clock pins at TT::

    fail slew/func/TT: 130.87 ps (at most 60), u_feeder.pair[1].q_enable_pin$_SDFF_PP0_/CLK; 72 of 5856 pins over
    fail slew/shift/TT: 130.87 ps (at most 60), u_feeder.pair[1].q_enable_pin$_SDFF_PP0_/CLK; 72 of 5856 pins over

Diagnosis
=========

The clock tree stage hung each SRAM's clock pin straight on the nearest register leaf. One leaf took three
of them (``u_fbank_p1``, ``u_fbank_q1`` and ``u_wbank_0``, the last 34 um away), and the pin capacitance and
wire of three macros slowed the edge at the 72 registers on those leaves.

Fix
===

Each SRAM now gets a BUFx12 of its own, placed beside the nearest register leaf buffer and driven from that
buffer's input net, so it is clocked at the registers' depth and no leaf carries a macro.
