{
  "top": "dba_tile",
  "files": [
    "build/g1200/src/rtl/dba_tile.v",
    "build/g1200/src/rtl/dba_mac_lane.v",
    "build/g1200/src/rtl/dba_requant.v",
    "build/g1200/src/rtl/dba_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dba_tile_tb",
    "files": [
      "build/g1200/src/tb/dba_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/g1200/src/tests/tile"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=corners",
      "+seed=1",
      "+seed=2",
      "+seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dba_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/dba_tile_1200.sdc"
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
