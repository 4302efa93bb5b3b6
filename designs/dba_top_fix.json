{
  "top": "dba_top",
  "files": [
    "build/eco/fix/src/rtl/dba_top.v",
    "build/eco/fix/src/rtl/dba_load_rx.v",
    "build/eco/fix/src/rtl/dba_wgt_rx.v",
    "build/eco/fix/src/rtl/dba_seq.v",
    "build/eco/fix/src/rtl/dba_feeder.v",
    "build/eco/fix/src/rtl/dba_wbcast.v",
    "build/eco/fix/src/rtl/dba_collect.v",
    "build/eco/fix/src/rtl/dba_res_tx.v",
    "build/eco/fix/src/rtl/dba_ring_node.v",
    "build/eco/fix/src/rtl/dba_handshake_sender.v",
    "build/eco/fix/src/rtl/dba_handshake_receiver.v",
    "build/eco/fix/src/rtl/dba_rst_sync.v",
    "build/eco/fix/src/rtl/dba_sync.v",
    "build/eco/fix/src/rtl/dba_sram_256x128.v",
    "build/eco/fix/src/rtl/dba_sram_256x64.v",
    "build/eco/fix/src/rtl/dba_tile.v",
    "build/eco/fix/src/rtl/dba_mac_lane.v",
    "build/eco/fix/src/rtl/dba_requant.v",
    "build/eco/fix/src/rtl/dba_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dba_top_tb",
    "files": [
      "build/eco/fix/src/tb/dba_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/fix/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload +cases=build/eco/fix/src/tests/cases",
      "+case=smoke +case2=short_tiles +test=tile_count +seed=1 +cases=build/eco/fix/src/tests/cases",
      "+case=random_a +case2=saturation +seed=2 +cases=build/eco/fix/src/tests/cases",
      "+case=random_b +test=reset_load +seed=3 +cases=build/eco/fix/src/tests/cases",
      "+case=random_c +test=reset_record +seed=4 +cases=build/eco/fix/src/tests/cases",
      "+case=dr2_boundary +test=reset_result +seed=5 +test2=kernel_after_load +cases=build/eco/fix/src/tests/cases",
      "+case=dr3_flat +test=ring_reset +seed=6 +cases=build/eco/fix/src/tests/cases",
      "+case=dr4_motion +test=kernel_hold +seed=7 +cases=build/eco/fix/src/tests/cases",
      "+case=dr5_two_tiles +seed=8 +wgt_after=64 +test2=command_reset +test2_case=short_tiles +cases=build/eco/fix/src/tests/cases",
      "+case=separate_x +case2=smoke +test=config +seed=9 +cases=build/eco/fix/src/tests/cases",
      "+case=smoke +case2=record_error +case3=load_error +test=errors +seed=10 +cases=build/eco/fix/src/tests/cases",
      "+case=random_b +seed=12 +gap=60 +stall=85 +test2=power_up_order +cases=build/eco/fix/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dba_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "dba_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/dba_top.sdc"
    ]
  },
  "goal": {
    "figure": "layer_cycles_at_16_lanes",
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
