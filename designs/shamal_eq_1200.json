{
  "top": "shamal_eq",
  "files": [
    "rtl/common/eq_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/tile/eq_tile.sv",
    "rtl/tile/tile_coefs.sv",
    "rtl/tile/tile_compressor.sv",
    "rtl/tile/tile_cube.sv",
    "rtl/tile/tile_fir.sv",
    "rtl/tile/tile_gradient.sv",
    "rtl/tile/tile_kernel.sv",
    "rtl/tile/tile_slicer.sv",
    "rtl/tile/tile_sum.sv",
    "rtl/tile/tile_window.sv",
    "rtl/top/broadcast_lane.sv",
    "rtl/top/core_side.sv",
    "rtl/top/input_port.sv",
    "rtl/top/lms_engine.sv",
    "rtl/top/output_port.sv",
    "rtl/top/ring_side.sv",
    "rtl/top/shamal_eq.sv",
    "rtl/top/sweep_control.sv"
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
      "tb/shamal_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_1200"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload +case_dir=tests/cases_1200",
      "+case=gaps +case_dir=tests/cases_1200",
      "+case=leak_zero +case_dir=tests/cases_1200",
      "+case=follower +case_dir=tests/cases_1200",
      "+case=ring +case_dir=tests/cases_1200",
      "+case=core_reset +case_dir=tests/cases_1200",
      "+case=ring_reset +case_dir=tests/cases_1200",
      "+case=extremes +case_dir=tests/cases_1200",
      "+case=collisions +case_dir=tests/cases_1200",
      "+case=both_resets +case_dir=tests/cases_1200",
      "+case=saturation +case_dir=tests/cases_1200",
      "+case=release_window +case_dir=tests/cases_1200"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tests/model/slice_model.py",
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
