{
  "top": "mauke_tile",
  "files": [
    "rtl/mauke_clock_gate.v",
    "rtl/mauke_carry_select_sign.v",
    "rtl/mauke_tile_pixel_base.v",
    "rtl/mauke_tile_sample_test.v",
    "rtl/mauke_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mauke_tile_tb",
    "files": [
      "tb/mauke_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=extreme +seed=3",
      "+test=carry +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mauke_fr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mauke_tile/config.tcl",
    "sdc": [
      "sdc/mauke_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Low Power High Speed Conditional Select Adder/Subtractor for Next Generation ASIC Library"
    ]
  }
}
