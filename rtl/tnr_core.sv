// Core of Kerala-TNR, everything inside the pad ring. It holds the two video
// lanes, the SDRAM scheduler and PHY that both lanes share, the SPI registers,
// the memory BIST, and the clock and reset structure. The scan chains enter on
// the AFE data pins and leave through the scan output muxes on the video pins.
module tnr_core
  import kerala_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        afe_clk,
  input  logic [9:0]  afe0_d,
  input  logic [9:0]  afe1_d,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic [7:0]  vout0_d,
  output logic        vout0_clk,
  output logic [7:0]  vout1_d,
  output logic        vout1_clk,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic [1:0]  sdram_dqm,
  output logic [15:0] sdram_dq_out,
  output logic [15:0] sdram_dq_oe,
  input  logic [15:0] sdram_dq_in
);

  // Clocks and resets
  logic [3:0]  clk_group;
  logic        clk_afe0;
  logic        clk_afe1;
  logic        clk_sdram;
  logic        rst_core_n;
  logic        rst_afe0_n;
  logic        rst_afe1_n;
  logic        rst_sdram_n;

  logic        clk_lane0_front;
  logic        clk_lane0_burst;
  logic        clk_lane0_back;
  logic        clk_lane1_front;
  logic        clk_lane1_burst;
  logic        clk_lane1_back;
  logic        clk_scheduler;
  logic        clk_bist;
  logic        clk_control;
  logic        clk_registers_lane0;
  logic        clk_registers_lane1;

  // Register access
  logic        reg_read;
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  // Lane configuration and status
  afe_params_t  afe_params0;
  afe_params_t  afe_params1;
  core_params_t core_params0;
  core_params_t core_params1;
  logic [1:0]   lane_reset_request;
  logic [1:0]   lane_in_reset;
  logic [1:0]   lane_frame_start;
  logic [1:0]   lane_frame_locked;
  logic [1:0]   lane_underflow;
  logic [1:0]   lane_sync_lost;
  logic [15:0]  drop_count;
  logic [15:0]  late_count;
  logic [7:0]   init_wait;
  logic [9:0]   refresh_interval;

  // BIST
  logic [16:0]  bist_bus;
  logic [9:0]   bist_fail;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_refused;
  logic [9:0]   bist_result;

  // Scheduler and lanes
  logic [1:0]        rd_request;
  logic [1:0][9:0]   rd_row;
  logic [1:0]        rd_buffer;
  logic [1:0]        rd_half;
  logic [1:0][7:0]   rd_blocks;
  logic [1:0]        rd_cancel;
  logic [1:0]        wr_request;
  logic [1:0][9:0]   wr_row;
  logic [1:0]        wr_buffer;
  logic [1:0]        wr_half;
  logic [1:0][7:0]   wr_blocks;
  logic [1:0]        wr_last;
  logic [1:0]        wr_cancel;
  logic [1:0]        sched_frame_start;
  logic [1:0]        sched_frame_buffer;
  logic [1:0]        sched_invalidate;
  logic [1:0]        rd_done;
  logic [1:0]        rd_dropped;
  logic [1:0]        wr_done;
  logic [1:0]        wr_dropped;
  logic [1:0]        lane_idle;
  logic [1:0][1:0]   buffer_valid;
  logic              sdram_ready;
  logic [1:0]        ref_write;
  logic [8:0]        ref_addr;
  logic [31:0]       ref_wdata;
  logic [1:0]        wbuf_read;
  logic [8:0]        wbuf_addr;
  logic [1:0][31:0]  wbuf_rdata;

  // Scheduler to PHY
  logic        phy_cke;
  logic        phy_cs_n;
  logic        phy_ras_n;
  logic        phy_cas_n;
  logic        phy_we_n;
  logic [1:0]  phy_ba;
  logic [12:0] phy_a;
  logic        phy_dqm;
  logic [15:0] phy_dq_out;
  logic        phy_dq_oe;
  logic [15:0] phy_dq_in;

  // Video before the scan output muxes
  logic [7:0]  lane0_vout_d;
  logic [7:0]  lane1_vout_d;

  // Scan group of each block
  // In functional mode these are all clk_core. In test mode group g shifts in
  // slot g, and the groups are sized so that each holds a quarter of the flops.
  assign clk_lane0_front     = clk_group[0];
  assign clk_lane0_burst     = clk_group[0];
  assign clk_lane0_back      = clk_group[1];
  assign clk_lane1_front     = clk_group[2];
  assign clk_lane1_burst     = clk_group[3];
  assign clk_lane1_back      = clk_group[3];
  assign clk_scheduler       = clk_group[1];
  assign clk_bist            = clk_group[2];
  assign clk_control         = clk_group[2];
  assign clk_registers_lane0 = clk_group[0];
  assign clk_registers_lane1 = clk_group[3];

  // Clock structure
  test_clock_control u_test_clock (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (test_mode),
    .afe_clk    (afe_clk),
    .clk_group  (clk_group),
    .clk_afe0   (clk_afe0),
    .clk_afe1   (clk_afe1),
    .clk_sdram  (clk_sdram)
  );

  assign sdram_clk = clk_sdram;

  reset_control u_reset (
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clk_core    (clk_control),
    .clk_afe0    (clk_afe0),
    .clk_afe1    (clk_afe1),
    .clk_sdram   (clk_sdram),
    .rst_core_n  (rst_core_n),
    .rst_afe0_n  (rst_afe0_n),
    .rst_afe1_n  (rst_afe1_n),
    .rst_sdram_n (rst_sdram_n)
  );

  // Configuration
  spi_slave u_spi (
    .clk            (clk_control),
    .rst_n          (rst_core_n),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .reg_read       (reg_read),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data)
  );

  config_registers u_regs (
    .clk_global         (clk_control),
    .clk_lane0          (clk_registers_lane0),
    .clk_lane1          (clk_registers_lane1),
    .rst_n              (rst_core_n),
    .reg_read           (reg_read),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_read_data      (reg_read_data),
    .lane_frame_start   (lane_frame_start),
    .lane_in_reset      (lane_in_reset),
    .lane_frame_locked  (lane_frame_locked),
    .lane_underflow     (lane_underflow),
    .lane_sync_lost     (lane_sync_lost),
    .drop_count         (drop_count),
    .late_count         (late_count),
    .sdram_ready        (sdram_ready),
    .buffer_valid       (buffer_valid),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_refused       (bist_refused),
    .bist_result        (bist_result),
    .bist_hold          (bist_busy),
    .bist_start         (bist_start),
    .lane_reset_request (lane_reset_request),
    .init_wait          (init_wait),
    .refresh_interval   (refresh_interval),
    .afe_params0        (afe_params0),
    .afe_params1        (afe_params1),
    .core_params0       (core_params0),
    .core_params1       (core_params1)
  );

  // Memory BIST
  mbist_controller u_mbist (
    .clk           (clk_bist),
    .rst_n         (rst_core_n),
    .start         (bist_start),
    .lane_in_reset (lane_in_reset),
    .lane_idle     (lane_idle),
    .bist_fail     (bist_fail),
    .bist_bus      (bist_bus),
    .busy          (bist_busy),
    .done          (bist_done),
    .refused       (bist_refused),
    .result        (bist_result)
  );

  // Video lanes
  video_lane u_lane0 (
    .clk_afe            (clk_afe0),
    .rst_afe_n          (rst_afe0_n),
    .clk_front          (clk_lane0_front),
    .clk_burst          (clk_lane0_burst),
    .clk_back           (clk_lane0_back),
    .rst_core_n         (rst_core_n),
    .afe_d              (afe0_d),
    .vout_d             (lane0_vout_d),
    .vout_clk           (vout0_clk),
    .lane_reset_request (lane_reset_request[0]),
    .afe_params         (afe_params0),
    .core_params        (core_params0),
    .lane_in_reset      (lane_in_reset[0]),
    .frame_start        (lane_frame_start[0]),
    .frame_locked       (lane_frame_locked[0]),
    .underflow          (lane_underflow[0]),
    .sync_lost          (lane_sync_lost[0]),
    .drop_count         (drop_count[7:0]),
    .late_count         (late_count[7:0]),
    .rd_request         (rd_request[0]),
    .rd_row             (rd_row[0]),
    .rd_buffer          (rd_buffer[0]),
    .rd_half            (rd_half[0]),
    .rd_blocks          (rd_blocks[0]),
    .rd_cancel          (rd_cancel[0]),
    .wr_request         (wr_request[0]),
    .wr_row             (wr_row[0]),
    .wr_buffer          (wr_buffer[0]),
    .wr_half            (wr_half[0]),
    .wr_blocks          (wr_blocks[0]),
    .wr_last            (wr_last[0]),
    .wr_cancel          (wr_cancel[0]),
    .sched_frame_start  (sched_frame_start[0]),
    .sched_frame_buffer (sched_frame_buffer[0]),
    .sched_invalidate   (sched_invalidate[0]),
    .rd_done            (rd_done[0]),
    .rd_dropped         (rd_dropped[0]),
    .wr_done            (wr_done[0]),
    .wr_dropped         (wr_dropped[0]),
    .buffer_valid       (buffer_valid[0]),
    .ref_write          (ref_write[0]),
    .ref_addr           (ref_addr),
    .ref_wdata          (ref_wdata),
    .wbuf_read          (wbuf_read[0]),
    .wbuf_addr          (wbuf_addr),
    .wbuf_rdata         (wbuf_rdata[0]),
    .bist_bus           (bist_bus),
    .bist_fail          (bist_fail[4:0])
  );

  video_lane u_lane1 (
    .clk_afe            (clk_afe1),
    .rst_afe_n          (rst_afe1_n),
    .clk_front          (clk_lane1_front),
    .clk_burst          (clk_lane1_burst),
    .clk_back           (clk_lane1_back),
    .rst_core_n         (rst_core_n),
    .afe_d              (afe1_d),
    .vout_d             (lane1_vout_d),
    .vout_clk           (vout1_clk),
    .lane_reset_request (lane_reset_request[1]),
    .afe_params         (afe_params1),
    .core_params        (core_params1),
    .lane_in_reset      (lane_in_reset[1]),
    .frame_start        (lane_frame_start[1]),
    .frame_locked       (lane_frame_locked[1]),
    .underflow          (lane_underflow[1]),
    .sync_lost          (lane_sync_lost[1]),
    .drop_count         (drop_count[15:8]),
    .late_count         (late_count[15:8]),
    .rd_request         (rd_request[1]),
    .rd_row             (rd_row[1]),
    .rd_buffer          (rd_buffer[1]),
    .rd_half            (rd_half[1]),
    .rd_blocks          (rd_blocks[1]),
    .rd_cancel          (rd_cancel[1]),
    .wr_request         (wr_request[1]),
    .wr_row             (wr_row[1]),
    .wr_buffer          (wr_buffer[1]),
    .wr_half            (wr_half[1]),
    .wr_blocks          (wr_blocks[1]),
    .wr_last            (wr_last[1]),
    .wr_cancel          (wr_cancel[1]),
    .sched_frame_start  (sched_frame_start[1]),
    .sched_frame_buffer (sched_frame_buffer[1]),
    .sched_invalidate   (sched_invalidate[1]),
    .rd_done            (rd_done[1]),
    .rd_dropped         (rd_dropped[1]),
    .wr_done            (wr_done[1]),
    .wr_dropped         (wr_dropped[1]),
    .buffer_valid       (buffer_valid[1]),
    .ref_write          (ref_write[1]),
    .ref_addr           (ref_addr),
    .ref_wdata          (ref_wdata),
    .wbuf_read          (wbuf_read[1]),
    .wbuf_addr          (wbuf_addr),
    .wbuf_rdata         (wbuf_rdata[1]),
    .bist_bus           (bist_bus),
    .bist_fail          (bist_fail[9:5])
  );

  // SDRAM
  sdram_scheduler u_sched (
    .clk                (clk_scheduler),
    .rst_n              (rst_core_n),
    .init_wait          (init_wait),
    .refresh_interval   (refresh_interval),
    .bist_active        (bist_busy),
    .ready              (sdram_ready),
    .buffer_valid       (buffer_valid),
    .rd_request         (rd_request),
    .rd_row             (rd_row),
    .rd_buffer          (rd_buffer),
    .rd_half            (rd_half),
    .rd_blocks          (rd_blocks),
    .rd_cancel          (rd_cancel),
    .wr_request         (wr_request),
    .wr_row             (wr_row),
    .wr_buffer          (wr_buffer),
    .wr_half            (wr_half),
    .wr_blocks          (wr_blocks),
    .wr_last            (wr_last),
    .wr_cancel          (wr_cancel),
    .frame_start        (sched_frame_start),
    .frame_buffer       (sched_frame_buffer),
    .invalidate         (sched_invalidate),
    .lane_hold          (lane_in_reset),
    .rd_done            (rd_done),
    .rd_dropped         (rd_dropped),
    .wr_done            (wr_done),
    .wr_dropped         (wr_dropped),
    .lane_idle          (lane_idle),
    .ref_write          (ref_write),
    .ref_addr           (ref_addr),
    .ref_wdata          (ref_wdata),
    .wbuf_read          (wbuf_read),
    .wbuf_addr          (wbuf_addr),
    .wbuf_rdata         (wbuf_rdata),
    .phy_cke            (phy_cke),
    .phy_cs_n           (phy_cs_n),
    .phy_ras_n          (phy_ras_n),
    .phy_cas_n          (phy_cas_n),
    .phy_we_n           (phy_we_n),
    .phy_ba             (phy_ba),
    .phy_a              (phy_a),
    .phy_dqm            (phy_dqm),
    .phy_dq_out         (phy_dq_out),
    .phy_dq_oe          (phy_dq_oe),
    .phy_dq_in          (phy_dq_in)
  );

  sdram_phy u_phy (
    .clk_sdram    (clk_sdram),
    .rst_n        (rst_sdram_n),
    .phy_cke      (phy_cke),
    .phy_cs_n     (phy_cs_n),
    .phy_ras_n    (phy_ras_n),
    .phy_cas_n    (phy_cas_n),
    .phy_we_n     (phy_we_n),
    .phy_ba       (phy_ba),
    .phy_a        (phy_a),
    .phy_dqm      (phy_dqm),
    .phy_dq_out   (phy_dq_out),
    .phy_dq_oe    (phy_dq_oe),
    .phy_dq_in    (phy_dq_in),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq_out (sdram_dq_out),
    .sdram_dq_oe  (sdram_dq_oe),
    .sdram_dq_in  (sdram_dq_in)
  );

  // Video pins
  // scan_en has no load here. The scan stitching script connects it to the
  // scan flops and the chain ends to the scan output muxes.
  scan_output_mux u_scan_out_mux (
    .test_mode  (test_mode),
    .video_data ({lane1_vout_d, lane0_vout_d}),
    .pin_data   ({vout1_d, vout0_d})
  );

endmodule
