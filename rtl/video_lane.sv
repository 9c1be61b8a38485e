// One video channel, from AFE samples to BT.656 bytes.
// The AFE side captures and tags samples and sends the output bytes, and two
// asynchronous FIFOs join it to the core side. There the comb and demodulator
// turn each stored line into pixels, which pass the decoder, motion detector and
// temporal filter and go to both the output FIFO and the encoder. Samples are
// issued into the pipeline only while the output FIFO has room for all of them.
// Each sample carries its frame's parity, and every stage that uses the core-side
// set takes the newest set or the one before it by that parity.
module video_lane
  import kerala_pkg::*;
(
  input  logic         clk_afe,
  input  logic         rst_afe_n,
  input  logic         clk_front,
  input  logic         clk_burst,
  input  logic         clk_back,
  input  logic         rst_core_n,

  input  logic [9:0]   afe_d,
  output logic [7:0]   vout_d,
  output logic         vout_clk,

  input  logic         lane_reset_request,
  input  afe_params_t  afe_params,
  input  core_params_t core_params,
  output logic         lane_in_reset,
  output logic         frame_start,
  output logic         frame_locked,
  output logic         underflow,
  output logic         sync_lost,
  output logic [7:0]   drop_count,
  output logic [7:0]   late_count,

  output logic         rd_request,
  output logic [9:0]   rd_row,
  output logic         rd_buffer,
  output logic         rd_half,
  output logic [7:0]   rd_blocks,
  output logic         rd_cancel,
  output logic         wr_request,
  output logic [9:0]   wr_row,
  output logic         wr_buffer,
  output logic         wr_half,
  output logic [7:0]   wr_blocks,
  output logic         wr_last,
  output logic         wr_cancel,
  output logic         sched_frame_start,
  output logic         sched_frame_buffer,
  output logic         sched_invalidate,
  input  logic         rd_done,
  input  logic         rd_dropped,
  input  logic         wr_done,
  input  logic         wr_dropped,
  input  logic [1:0]   buffer_valid,

  input  logic         ref_write,
  input  logic [8:0]   ref_addr,
  input  logic [31:0]  ref_wdata,
  input  logic         wbuf_read,
  input  logic [8:0]   wbuf_addr,
  output logic [31:0]  wbuf_rdata,

  input  logic [16:0]  bist_bus,
  output logic [4:0]   bist_fail
);

  // Lane soft reset
  logic afe_soft_reset;
  logic core_soft_reset;

  lane_reset_bridge u_reset_bridge (
    .clk_core           (clk_front),
    .rst_core_n         (rst_core_n),
    .clk_afe            (clk_afe),
    .rst_afe_n          (rst_afe_n),
    .lane_reset_request (lane_reset_request),
    .afe_soft_reset     (afe_soft_reset),
    .core_soft_reset    (core_soft_reset)
  );

  assign lane_in_reset = core_soft_reset;

  // AFE side
  afe_params_t newest_params;
  afe_params_t detector_params;
  logic        detector_params_changed;
  afe_params_t applied_params_core;
  logic        writer_frame_start;
  logic [15:0] afe_entry;
  logic        afe_entry_valid;
  logic        afe_line_start;
  logic        afe_previous_line_active;
  logic        afe_frame_locked;
  logic        line_reference;
  logic        output_valid;
  logic [16:0] output_data;
  logic        output_pop;
  logic        underflow_toggle;
  logic        sync_lost_toggle;

  sync_detector u_sync (
    .clk                  (clk_afe),
    .rst_n                (rst_afe_n),
    .soft_reset           (afe_soft_reset),
    .afe_d                (afe_d),
    .newest_params        (newest_params),
    .line_reference       (line_reference),
    .entry                (afe_entry),
    .entry_valid          (afe_entry_valid),
    .line_start           (afe_line_start),
    .previous_line_active (afe_previous_line_active),
    .frame_locked         (afe_frame_locked),
    .sync_lost_toggle     (sync_lost_toggle),
    .applied_params       (detector_params),
    .params_changed       (detector_params_changed)
  );

  afe_parameter_sync u_param_sync (
    .clk_core                (clk_front),
    .rst_core_n              (rst_core_n),
    .core_soft_reset         (core_soft_reset),
    .frame_start             (writer_frame_start),
    .live_params             (afe_params),
    .applied_params_core     (applied_params_core),
    .clk_afe                 (clk_afe),
    .rst_afe_n               (rst_afe_n),
    .detector_params         (detector_params),
    .detector_params_changed (detector_params_changed),
    .newest_params           (newest_params)
  );

  bt656_formatter u_formatter (
    .clk                  (clk_afe),
    .rst_n                (rst_afe_n),
    .soft_reset           (afe_soft_reset),
    .line_start           (afe_line_start),
    .previous_line_active (afe_previous_line_active),
    .frame_locked         (afe_frame_locked),
    .line_length          (detector_params.line_length),
    .active_start         (detector_params.active_start),
    .active_length        (detector_params.active_length),
    .line_reference       (line_reference),
    .fifo_valid           (output_valid),
    .fifo_data            (output_data),
    .fifo_pop             (output_pop),
    .vout_d               (vout_d),
    .vout_clk             (vout_clk),
    .underflow_toggle     (underflow_toggle)
  );

  // Input FIFO
  logic        input_valid;
  logic [15:0] input_entry;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(3)) u_input_fifo (
    .wr_clk        (clk_afe),
    .wr_rst_n      (rst_afe_n),
    .wr_soft_reset (afe_soft_reset),
    .wr_push       (afe_entry_valid),
    .wr_data       (afe_entry),
    .wr_full       (),
    .wr_used       (),
    .rd_clk        (clk_front),
    .rd_rst_n      (rst_core_n),
    .rd_soft_reset (core_soft_reset),
    .rd_pop        (input_valid),
    .rd_data       (input_entry),
    .rd_valid      (input_valid)
  );

  // The shadow registers load as the frame start entry leaves the FIFO, in the
  // cycle in which the burst phase takes it in, so line 0 is measured with the
  // new set from its first sample.
  assign frame_start = input_valid && input_entry[13];

  // Frame lock
  logic locked_synced;

  sync_cell u_locked_sync (
    .clk   (clk_back),
    .rst_n (rst_core_n),
    .d     (afe_frame_locked),
    .q     (locked_synced)
  );

  assign frame_locked = locked_synced;

  // Comb, burst phase and demodulator
  core_params_t       line_params;
  logic               set_parity;
  logic               params_load;
  logic               issue_enable;
  logic               geometry_changed;
  logic               active_line_start;
  logic [9:0]         active_line;
  logic [1:0]         active_slot;
  logic               first_line_enable;
  logic               proc_start;
  logic [9:0]         proc_line;
  logic [1:0]         proc_slot;
  logic               proc_last;
  logic [10:0]        proc_length;
  logic               issue;
  logic               comb_valid;
  logic signed [11:0] comb_y;
  logic signed [10:0] comb_c;
  logic               comb_first;
  logic               comb_last;
  logic [1:0]         comb_slot;
  logic               comb_parity;
  logic [1:0]         beta_slot;
  logic [15:0]        beta;

  comb_filter u_comb (
    .clk               (clk_front),
    .rst_n             (rst_core_n),
    .soft_reset        (core_soft_reset),
    .frame_locked      (locked_synced),
    .in_valid          (input_valid),
    .in_entry          (input_entry),
    .set_parity        (set_parity),
    .comb_threshold    (core_params.comb_threshold),
    .comb_threshold_before (line_params.comb_threshold),
    .issue_enable        (issue_enable),
    .first_line_enable   (first_line_enable),
    .bist_bus          (bist_bus),
    .line_start        (),
    .frame_start       (writer_frame_start),
    .geometry_changed  (geometry_changed),
    .active_line_start (active_line_start),
    .active_line       (active_line),
    .active_last       (),
    .active_slot         (active_slot),
    .proc_start        (proc_start),
    .proc_line         (proc_line),
    .proc_slot         (proc_slot),
    .proc_last         (proc_last),
    .proc_length       (proc_length),
    .issue             (issue),
    .comb_valid        (comb_valid),
    .comb_y            (comb_y),
    .comb_c            (comb_c),
    .comb_first        (comb_first),
    .comb_last         (comb_last),
    .comb_slot         (comb_slot),
    .comb_parity       (comb_parity),
    .bist_fail         (bist_fail[1:0])
  );

  burst_phase u_burst (
    .clk               (clk_burst),
    .rst_n             (rst_core_n),
    .soft_reset        (core_soft_reset),
    .in_valid          (input_valid),
    .in_entry          (input_entry),
    .blank_level       (core_params.blank_level),
    .nco_increment     (core_params.nco_increment),
    .active_line_start (active_line_start),
    .active_slot       (active_slot),
    .beta_slot         (beta_slot),
    .beta              (beta)
  );

  // Set of the frame before
  // The last lines of a frame are still processed after the next frame start.
  // The shadow takes the new frame's set at that start, and line_params keeps the
  // set it held, for the samples whose parity is not set_parity. The writer's
  // frame parity follows set_parity a cycle later. The filter's tables are held
  // on the back-end group clock, so that each scan group keeps a quarter of the
  // flops.
  logic [4:0]  start_phase_settle;
  logic [63:0] line_k_table_y;
  logic [63:0] line_k_table_c;

  assign params_load = frame_start || core_soft_reset;

  always_ff @(posedge clk_front or negedge rst_core_n) begin
    if (!rst_core_n) begin
      set_parity  <= 1'b0;
      line_params <= '0;
    end else begin
      if (core_soft_reset) begin
        set_parity <= 1'b0;
      end else if (frame_start) begin
        set_parity <= !set_parity;
      end
      if (params_load) begin
        line_params <= core_params;
      end
    end
  end

  always_ff @(posedge clk_back or negedge rst_core_n) begin
    if (!rst_core_n) begin
      line_k_table_y <= '0;
      line_k_table_c <= '0;
    end else if (params_load) begin
      line_k_table_y <= core_params.k_table_y;
      line_k_table_c <= core_params.k_table_c;
    end
  end

  // The new frame's first line waits 27 cycles from the applied set's load, two
  // periods of the demodulator's start phase product. Line 0 is processed at the
  // start of line 1 at the earliest, so this wait never holds it in a legal frame.
  assign first_line_enable = (start_phase_settle == 5'd0);

  always_ff @(posedge clk_front or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_phase_settle <= '0;
    end else if (writer_frame_start || core_soft_reset) begin
      start_phase_settle <= 5'd27;
    end else if (start_phase_settle != 5'd0) begin
      start_phase_settle <= start_phase_settle - 5'd1;
    end
  end

  logic        pix_valid;
  logic [10:0] pix_x;
  logic        pix_first;
  logic        pix_last;
  logic        pix_parity;
  logic [7:0]  pix_y;
  logic [7:0]  pix_cb;
  logic [7:0]  pix_cr;

  chroma_demodulator u_demod (
    .clk           (clk_front),
    .rst_n         (rst_core_n),
    .soft_reset    (core_soft_reset),
    .comb_valid    (comb_valid),
    .comb_y        (comb_y),
    .comb_c        (comb_c),
    .comb_first    (comb_first),
    .comb_last     (comb_last),
    .comb_slot     (comb_slot),
    .comb_parity   (comb_parity),
    .beta_slot     (beta_slot),
    .beta          (beta),
    .set_parity    (set_parity),
    .set_load      (params_load),
    .blank_level   (core_params.blank_level),
    .luma_gain     (core_params.luma_gain),
    .chroma_gain   (core_params.chroma_gain),
    .nco_increment (core_params.nco_increment),
    .hue           (core_params.hue),
    .active_start  (applied_params_core.active_start),
    .blank_level_before   (line_params.blank_level),
    .luma_gain_before     (line_params.luma_gain),
    .chroma_gain_before   (line_params.chroma_gain),
    .nco_increment_before (line_params.nco_increment),
    .hue_before           (line_params.hue),
    .pix_valid     (pix_valid),
    .pix_x         (pix_x),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .pix_parity    (pix_parity),
    .pix_y         (pix_y),
    .pix_cb        (pix_cb),
    .pix_cr        (pix_cr)
  );

  // Line schedule
  logic        line_push;
  logic        line_has_reference;
  logic        line_first;
  logic        line_half;
  logic [10:0] line_length;
  logic        reference_line_read;
  logic        reference_line_half;
  logic        encode_line_begin;
  logic        encode_line_done;
  logic        encode_half;

  lane_control u_control (
    .clk                 (clk_back),
    .rst_n               (rst_core_n),
    .soft_reset          (core_soft_reset),
    .frame_start         (writer_frame_start),
    .geometry_changed    (geometry_changed),
    .frame_locked        (locked_synced),
    .active_line_start   (active_line_start),
    .active_line         (active_line),
    .active_half         (active_slot[0]),
    .active_blocks       (applied_params_core.active_length[10:3]),
    .proc_start          (proc_start),
    .proc_line           (proc_line),
    .proc_half           (proc_slot[0]),
    .proc_last           (proc_last),
    .proc_length         (proc_length),
    .line_push           (line_push),
    .line_has_reference  (line_has_reference),
    .line_first          (line_first),
    .line_half           (line_half),
    .line_length         (line_length),
    .reference_line_read (reference_line_read),
    .reference_line_half (reference_line_half),
    .encode_line_begin   (encode_line_begin),
    .encode_line_done    (encode_line_done),
    .encode_half         (encode_half),
    .rd_request          (rd_request),
    .rd_row              (rd_row),
    .rd_buffer           (rd_buffer),
    .rd_half             (rd_half),
    .rd_blocks           (rd_blocks),
    .rd_cancel           (rd_cancel),
    .wr_request          (wr_request),
    .wr_row              (wr_row),
    .wr_buffer           (wr_buffer),
    .wr_half             (wr_half),
    .wr_blocks           (wr_blocks),
    .wr_last             (wr_last),
    .wr_cancel           (wr_cancel),
    .frame_begin         (sched_frame_start),
    .frame_buffer        (sched_frame_buffer),
    .invalidate          (sched_invalidate),
    .rd_done             (rd_done),
    .rd_dropped          (rd_dropped),
    .wr_done             (wr_done),
    .wr_dropped          (wr_dropped),
    .buffer_valid        (buffer_valid),
    .drop_count          (drop_count),
    .late_count          (late_count)
  );

  // Reference decode, motion, filter and encode
  logic        ref_pix_valid;
  logic [2:0]  ref_pix_position;
  logic        ref_pix_first;
  logic        ref_pix_last;
  logic        ref_pix_parity;
  logic [7:0]  ref_pix_y;
  logic [7:0]  ref_pix_cb;
  logic [7:0]  ref_pix_cr;
  logic [7:0]  ref_pix_ref_y;
  logic [7:0]  ref_pix_ref_cb;
  logic [7:0]  ref_pix_ref_cr;
  logic        ref_pix_has_reference;
  logic        filter_valid;
  logic        filter_first;
  logic        filter_last;
  logic [7:0]  filter_y;
  logic [7:0]  filter_c;

  frame_codec u_codec (
    .clk                   (clk_back),
    .rst_n                 (rst_core_n),
    .soft_reset            (core_soft_reset),
    .line_push             (line_push),
    .line_has_reference    (line_has_reference),
    .line_half             (line_half),
    .line_blocks           (line_length[10:3]),
    .reference_line_read   (reference_line_read),
    .reference_line_half   (reference_line_half),
    .pix_valid             (pix_valid),
    .pix_position          (pix_x[2:0]),
    .pix_first             (pix_first),
    .pix_last              (pix_last),
    .pix_parity            (pix_parity),
    .pix_y                 (pix_y),
    .pix_cb                (pix_cb),
    .pix_cr                (pix_cr),
    .ref_pix_valid         (ref_pix_valid),
    .ref_pix_position      (ref_pix_position),
    .ref_pix_first         (ref_pix_first),
    .ref_pix_last          (ref_pix_last),
    .ref_pix_parity        (ref_pix_parity),
    .ref_pix_y             (ref_pix_y),
    .ref_pix_cb            (ref_pix_cb),
    .ref_pix_cr            (ref_pix_cr),
    .ref_pix_ref_y         (ref_pix_ref_y),
    .ref_pix_ref_cb        (ref_pix_ref_cb),
    .ref_pix_ref_cr        (ref_pix_ref_cr),
    .ref_pix_has_reference (ref_pix_has_reference),
    .encode_valid          (filter_valid),
    .encode_first          (filter_first),
    .encode_last           (filter_last),
    .encode_y              (filter_y),
    .encode_c              (filter_c),
    .encode_half           (encode_half),
    .encode_line_begin     (encode_line_begin),
    .encode_line_done      (encode_line_done),
    .ref_write             (ref_write),
    .ref_addr              (ref_addr),
    .ref_wdata             (ref_wdata),
    .wbuf_read             (wbuf_read),
    .wbuf_addr             (wbuf_addr),
    .wbuf_rdata            (wbuf_rdata),
    .bist_bus              (bist_bus),
    .reference_bist_fail   (bist_fail[3]),
    .write_bist_fail       (bist_fail[4])
  );

  logic        motion_valid;
  logic [1:0]  motion_position;
  logic        motion_first;
  logic        motion_last;
  logic        motion_parity;
  logic [7:0]  motion_y;
  logic [7:0]  motion_cb;
  logic [7:0]  motion_cr;
  logic [7:0]  motion_ref_y;
  logic [7:0]  motion_ref_cb;
  logic [7:0]  motion_ref_cr;
  logic        motion_has_reference;
  logic [3:0]  motion;

  motion_detector u_motion (
    .clk                (clk_back),
    .rst_n              (rst_core_n),
    .soft_reset         (core_soft_reset),
    .set_parity         (set_parity),
    .motion_threshold_y (core_params.motion_threshold_y),
    .motion_threshold_c (core_params.motion_threshold_c),
    .motion_shift       (core_params.motion_shift),
    .spread_decay       (core_params.spread_decay),
    .motion_threshold_y_before (line_params.motion_threshold_y),
    .motion_threshold_c_before (line_params.motion_threshold_c),
    .motion_shift_before       (line_params.motion_shift),
    .spread_decay_before       (line_params.spread_decay),
    .line_push          (line_push),
    .line_zero_history  (line_first || !line_has_reference),
    .line_words         (line_length[10:2]),
    .in_valid           (ref_pix_valid),
    .in_position        (ref_pix_position[1:0]),
    .in_first           (ref_pix_first),
    .in_last            (ref_pix_last),
    .in_parity          (ref_pix_parity),
    .in_y               (ref_pix_y),
    .in_cb              (ref_pix_cb),
    .in_cr              (ref_pix_cr),
    .in_ref_y           (ref_pix_ref_y),
    .in_ref_cb          (ref_pix_ref_cb),
    .in_ref_cr          (ref_pix_ref_cr),
    .in_has_reference   (ref_pix_has_reference),
    .out_valid          (motion_valid),
    .out_position       (motion_position),
    .out_first          (motion_first),
    .out_last           (motion_last),
    .out_parity         (motion_parity),
    .out_y              (motion_y),
    .out_cb             (motion_cb),
    .out_cr             (motion_cr),
    .out_ref_y          (motion_ref_y),
    .out_ref_cb         (motion_ref_cb),
    .out_ref_cr         (motion_ref_cr),
    .out_has_reference  (motion_has_reference),
    .out_motion         (motion),
    .bist_bus           (bist_bus),
    .bist_fail          (bist_fail[2])
  );

  temporal_filter u_filter (
    .clk              (clk_back),
    .rst_n            (rst_core_n),
    .soft_reset       (core_soft_reset),
    .set_parity       (set_parity),
    .k_table_y        (core_params.k_table_y),
    .k_table_c        (core_params.k_table_c),
    .limit_y          (core_params.limit_y),
    .limit_c          (core_params.limit_c),
    .tnr_enable       (core_params.tnr_enable),
    .k_table_y_before (line_k_table_y),
    .k_table_c_before (line_k_table_c),
    .limit_y_before   (line_params.limit_y),
    .limit_c_before   (line_params.limit_c),
    .tnr_enable_before (line_params.tnr_enable),
    .in_valid         (motion_valid),
    .in_odd           (motion_position[0]),
    .in_first         (motion_first),
    .in_last          (motion_last),
    .in_parity        (motion_parity),
    .in_y             (motion_y),
    .in_cb            (motion_cb),
    .in_cr            (motion_cr),
    .in_ref_y         (motion_ref_y),
    .in_ref_cb        (motion_ref_cb),
    .in_ref_cr        (motion_ref_cr),
    .in_has_reference (motion_has_reference),
    .in_motion        (motion),
    .out_valid        (filter_valid),
    .out_first        (filter_first),
    .out_last         (filter_last),
    .out_y            (filter_y),
    .out_c            (filter_c)
  );

  // Output FIFO
  logic [5:0] output_used;

  async_fifo #(.WIDTH(17), .DEPTH_LOG2(5)) u_output_fifo (
    .wr_clk        (clk_back),
    .wr_rst_n      (rst_core_n),
    .wr_soft_reset (core_soft_reset),
    .wr_push       (filter_valid),
    .wr_data       ({filter_first, filter_y, filter_c}),
    .wr_full       (),
    .wr_used       (output_used),
    .rd_clk        (clk_afe),
    .rd_rst_n      (rst_afe_n),
    .rd_soft_reset (afe_soft_reset),
    .rd_pop        (output_pop),
    .rd_data       (output_data),
    .rd_valid      (output_valid)
  );

  // Issue credits
  // Every issued sample leaves the filter as exactly one pixel. The enable is
  // registered, it misses the pixel pushed in its own cycle, and the comb reports
  // an issue one cycle after it acts on the enable. The bound of 27 therefore
  // keeps samples in flight plus FIFO entries at 29 or fewer.
  logic [5:0] in_flight;

  always_ff @(posedge clk_back or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_flight    <= '0;
      issue_enable <= 1'b0;
    end else if (core_soft_reset) begin
      in_flight    <= '0;
      issue_enable <= 1'b0;
    end else begin
      in_flight    <= in_flight + 6'(issue) - 6'(filter_valid);
      issue_enable <= (7'(in_flight) + 7'(issue) - 7'(filter_valid) + 7'(output_used)) < 7'd27;
    end
  end

  // Underflow status
  logic underflow_synced;
  logic underflow_before;

  sync_cell u_underflow_sync (
    .clk   (clk_back),
    .rst_n (rst_core_n),
    .d     (underflow_toggle),
    .q     (underflow_synced)
  );

  always_ff @(posedge clk_back or negedge rst_core_n) begin
    if (!rst_core_n) begin
      underflow_before <= 1'b0;
      underflow        <= 1'b0;
    end else begin
      underflow_before <= underflow_synced;
      underflow        <= underflow_synced != underflow_before;
    end
  end

  // Sync-lost status
  logic sync_lost_synced;
  logic sync_lost_before;

  sync_cell u_sync_lost_sync (
    .clk   (clk_back),
    .rst_n (rst_core_n),
    .d     (sync_lost_toggle),
    .q     (sync_lost_synced)
  );

  always_ff @(posedge clk_back or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sync_lost_before <= 1'b0;
      sync_lost        <= 1'b0;
    end else begin
      sync_lost_before <= sync_lost_synced;
      sync_lost        <= sync_lost_synced != sync_lost_before;
    end
  end

endmodule
