{
  "top": "eq_tile",
  "files": [
    "rtl/common/eq_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/tile/eq_tile.sv",
    "rtl/tile/tile_coefs.sv",
    "rtl/tile/tile_compressor.sv",
    "rtl/tile/tile_cube.sv",
    "rtl/tile/tile_fir.sv",
    "rtl/tile/tile_gradient.sv",
    "rtl/tile/tile_kernel.sv",
    "rtl/tile/tile_slicer.sv",
    "rtl/tile/tile_sum.sv",
    "rtl/tile/tile_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "eq_tile_tb",
    "files": [
      "tb/eq_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=tile_xi",
      "+case=tile_xq",
      "+case=tile_yi",
      "+case=tile_yq",
      "+case=tile_load"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tests/model/tile_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/eq_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
