{
  "top": "dba_tile",
  "files": [
    "rtl/dba_tile.v",
    "rtl/dba_mac_lane.v",
    "rtl/dba_requant.v",
    "rtl/dba_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dba_top_tb",
    "files": [
      "rtl/dba_top.v",
      "rtl/dba_load_rx.v",
      "rtl/dba_wgt_rx.v",
      "rtl/dba_seq.v",
      "rtl/dba_feeder.v",
      "rtl/dba_wbcast.v",
      "rtl/dba_collect.v",
      "rtl/dba_res_tx.v",
      "rtl/dba_ring_node.v",
      "rtl/dba_handshake_sender.v",
      "rtl/dba_handshake_receiver.v",
      "rtl/dba_rst_sync.v",
      "rtl/dba_sync.v",
      "rtl/dba_sram_256x128.v",
      "rtl/dba_sram_256x64.v",
      "tb/dba_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload +case=workload",
      "+case=smoke +seed=1",
      "+case=random_a +seed=2",
      "+case=random_b +test=reset_load +seed=3",
      "+case=random_c +test=reset_record +seed=4",
      "+case=dr2_boundary +test=reset_result +seed=5",
      "+case=dr3_flat +test=ring_reset +seed=6",
      "+case=dr4_motion +test=kernel_hold +seed=7",
      "+case=dr5_two_tiles +seed=8 +wgt_after=64",
      "+case=separate_x +case2=smoke +test=config +seed=9",
      "+case=smoke +case2=record_error +case3=load_error +test=errors +seed=10",
      "+case=random_b +seed=12 +gap=60 +stall=85"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dba_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/dba_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Interconnect-Centric Design Flow for Nanometer Technologies",
      "An Interconnect-Centric Approach to Cyclic Shifter Design"
    ]
  }
}
