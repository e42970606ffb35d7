{
  "top": "guntur_frc",
  "files": [
    "rtl/guntur_pkg.sv",
    "rtl/ahb_registers.sv",
    "rtl/axi_master.sv",
    "rtl/capture_front_end.sv",
    "rtl/capture_queue.sv",
    "rtl/capture_queue_ram.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux_glitchfree.sv",
    "rtl/clock_mux_test.sv",
    "rtl/clock_reset.sv",
    "rtl/motion_detector.sv",
    "rtl/output_lane.sv",
    "rtl/output_queue.sv",
    "rtl/pixel_path.sv",
    "rtl/prefetch.sv",
    "rtl/raster.sv",
    "rtl/read_path.sv",
    "rtl/read_scheduler.sv",
    "rtl/reset_sync.sv",
    "rtl/staging.sv",
    "rtl/staging_ram.sv",
    "rtl/sync_bit.sv",
    "rtl/synthesizer.sv",
    "rtl/toggle_sync.sv",
    "rtl/video_output.sv",
    "rtl/word_crossing.sv",
    "rtl/write_engine.sv",
    "rtl/guntur_frc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.9444,
      "target_ns": 6.9444
    },
    {
      "port": "cap_hd_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    },
    {
      "port": "cap_sd_clk",
      "period_ns": 27.7778,
      "target_ns": 27.7778
    },
    {
      "port": "vo_hd_clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "vo_sd_clk",
      "period_ns": 13.8889,
      "target_ns": 13.8889
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "vo_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guntur_frc_tb",
    "files": [
      "tb/frc_bench_pkg.sv",
      "tb/camera_source.sv",
      "tb/axi_slave_memory.sv",
      "tb/ahb_master.sv",
      "tb/output_lane_checker.sv",
      "tb/guntur_frc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drift",
      "+test=motion",
      "+test=reset_core",
      "+test=reset_cap",
      "+test=reset_vo +vo_pulses=24",
      "+test=reset_reg",
      "+test=sd_mixed",
      "+test=mode_switch",
      "+test=axi_errors",
      "+test=scan",
      "+test=long_line"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/guntur_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/guntur_frc/synth.tcl",
    "sdc": [
      "constraints/guntur_frc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_mpixel_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
