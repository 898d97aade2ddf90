{
  "top": "shamal_eq",
  "files": [
    "build/eco2/src/rtl/common/eq_pkg.sv",
    "build/eco2/src/rtl/common/clock_gate.sv",
    "build/eco2/src/rtl/common/sync_2ff.sv",
    "build/eco2/src/rtl/common/reset_sync.sv",
    "build/eco2/src/rtl/tile/eq_tile.sv",
    "build/eco2/src/rtl/tile/tile_coefs.sv",
    "build/eco2/src/rtl/tile/tile_compressor.sv",
    "build/eco2/src/rtl/tile/tile_cube.sv",
    "build/eco2/src/rtl/tile/tile_fir.sv",
    "build/eco2/src/rtl/tile/tile_gradient.sv",
    "build/eco2/src/rtl/tile/tile_kernel.sv",
    "build/eco2/src/rtl/tile/tile_slicer.sv",
    "build/eco2/src/rtl/tile/tile_sum.sv",
    "build/eco2/src/rtl/tile/tile_window.sv",
    "build/eco2/src/rtl/top/broadcast_lane.sv",
    "build/eco2/src/rtl/top/core_side.sv",
    "build/eco2/src/rtl/top/input_port.sv",
    "build/eco2/src/rtl/top/lms_engine.sv",
    "build/eco2/src/rtl/top/output_port.sv",
    "build/eco2/src/rtl/top/ring_side.sv",
    "build/eco2/src/rtl/top/shamal_eq.sv",
    "build/eco2/src/rtl/top/sweep_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "ring_clk",
      "period_ns": 18.72,
      "target_ns": 18.72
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
    "top": "shamal_eq_tb",
    "files": [
      "build/eco2/src/tb/shamal_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases",
      "build/eco2/src/tests/cases_1200"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +case_dir=build/eco2/src/tests/cases_1200",
      "+case=gaps +case_dir=build/eco2/src/tests/cases_1200",
      "+case=leak_zero +case_dir=build/eco2/src/tests/cases_1200",
      "+case=follower +case_dir=build/eco2/src/tests/cases_1200",
      "+case=ring +case_dir=build/eco2/src/tests/cases_1200",
      "+case=core_reset +case_dir=build/eco2/src/tests/cases_1200",
      "+case=ring_reset +case_dir=build/eco2/src/tests/cases_1200",
      "+case=extremes +case_dir=build/eco2/src/tests/cases_1200",
      "+case=collisions +case_dir=build/eco2/src/tests/cases_1200",
      "+case=both_resets +case_dir=build/eco2/src/tests/cases_1200",
      "+case=saturation +case_dir=build/eco2/src/tests/cases_1200",
      "+case=release_window +case_dir=build/eco2/src/tests/cases_1200"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/src/tests/model/slice_model.py",
  "macros": [
    "eq_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/shamal_eq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
