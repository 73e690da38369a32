{
  "top": "ftrk",
  "files": [
    "rtl/ftrk_pkg.sv",
    "rtl/ftrk_pairs_pkg.sv",
    "rtl/ftrk_back.sv",
    "rtl/ftrk_back_control.sv",
    "rtl/ftrk_clock_gate.sv",
    "rtl/ftrk_commit.sv",
    "rtl/ftrk_config.sv",
    "rtl/ftrk_descriptor.sv",
    "rtl/ftrk_detector.sv",
    "rtl/ftrk_fast.sv",
    "rtl/ftrk_front.sv",
    "rtl/ftrk_lane_head.sv",
    "rtl/ftrk_lane_slice.sv",
    "rtl/ftrk_matcher.sv",
    "rtl/ftrk_pixel_in.sv",
    "rtl/ftrk_queue.sv",
    "rtl/ftrk_record_out.sv",
    "rtl/ftrk_reset_sync.sv",
    "rtl/ftrk_sram_256x64.sv",
    "rtl/ftrk_sram_64x64.sv",
    "rtl/ftrk_sync.sv",
    "rtl/ftrk_track_table.sv",
    "rtl/ftrk_window.sv",
    "rtl/ftrk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_fabric",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ftrk_tb",
    "files": [
      "tb/ftrk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=lanes",
      "+test=config",
      "+test=table_full",
      "+test=short_frame",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=overflow",
      "+test=backpressure",
      "+test=idle",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ftrk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ftrk.sdc"
    ]
  },
  "goal": {
    "figure": "bench_band_corners_per_lane",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
