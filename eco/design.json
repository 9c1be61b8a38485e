{
  "top": "kerala_tnr",
  "files": [
    "build/eco/src/rtl/kerala_pkg.sv",
    "build/eco/src/rtl/afe_defaults_pkg.sv",
    "build/eco/src/rtl/afe_parameter_sync.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/bt656_formatter.sv",
    "build/eco/src/rtl/burst_cordic.sv",
    "build/eco/src/rtl/burst_phase.sv",
    "build/eco/src/rtl/chroma_demodulator.sv",
    "build/eco/src/rtl/chroma_fir.sv",
    "build/eco/src/rtl/clock_divider.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/codec_decoder.sv",
    "build/eco/src/rtl/codec_encoder.sv",
    "build/eco/src/rtl/comb_filter.sv",
    "build/eco/src/rtl/config_registers.sv",
    "build/eco/src/rtl/frame_codec.sv",
    "build/eco/src/rtl/kerala_tnr.sv",
    "build/eco/src/rtl/lane_control.sv",
    "build/eco/src/rtl/lane_registers.sv",
    "build/eco/src/rtl/lane_reset_bridge.sv",
    "build/eco/src/rtl/line_memory_reader.sv",
    "build/eco/src/rtl/line_writer.sv",
    "build/eco/src/rtl/mbist_controller.sv",
    "build/eco/src/rtl/motion_detector.sv",
    "build/eco/src/rtl/register_fifo.sv",
    "build/eco/src/rtl/request_tracker.sv",
    "build/eco/src/rtl/reset_control.sv",
    "build/eco/src/rtl/scan_output_mux.sv",
    "build/eco/src/rtl/sdram_phy.sv",
    "build/eco/src/rtl/sdram_read_capture.sv",
    "build/eco/src/rtl/sdram_request_queue.sv",
    "build/eco/src/rtl/sdram_scheduler.sv",
    "build/eco/src/rtl/sdram_write_feed.sv",
    "build/eco/src/rtl/sine_table.sv",
    "build/eco/src/rtl/spi_slave.sv",
    "build/eco/src/rtl/sram_512x16.sv",
    "build/eco/src/rtl/sram_512x32.sv",
    "build/eco/src/rtl/sram_512x64.sv",
    "build/eco/src/rtl/sram_read_stage.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/sync_detector.sv",
    "build/eco/src/rtl/temporal_filter.sv",
    "build/eco/src/rtl/test_clock_control.sv",
    "build/eco/src/rtl/tnr_core.sv",
    "build/eco/src/rtl/video_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "afe_clk",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kerala_tnr_tb",
    "files": [
      "build/eco/src/tb/afe_source.sv",
      "build/eco/src/tb/video_checker.sv",
      "build/eco/src/tb/spi_host.sv",
      "build/eco/src/tb/sdram_model.sv",
      "build/eco/src/tb/pin_checker.sv",
      "build/eco/src/tb/kerala_tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=still",
      "+test=motion",
      "+test=unequal",
      "+test=offset",
      "+test=init",
      "+test=bist",
      "+test=soft_reset",
      "+test=resets",
      "+test=config",
      "+test=overload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kerala_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
