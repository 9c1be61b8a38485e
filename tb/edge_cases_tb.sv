// Line, parameter and SPI rules at the pins, on small frames
module edge_cases_tb;

  localparam int RULE_PASS  = 1;
  localparam int RULE_LIMIT = 2;
  localparam int RULE_NONE  = 6;

  localparam logic [6:0] CHIP_ID    = 7'h00;
  localparam logic [6:0] CONTROL    = 7'h01;
  localparam logic [6:0] STATUS     = 7'h02;
  localparam logic [6:0] DROP_COUNT = 7'h07;
  localparam logic [6:0] LATE_COUNT = 7'h08;

  localparam logic [6:0] LINE_LENGTH       = 7'h00;
  localparam logic [6:0] ACTIVE_START      = 7'h01;
  localparam logic [6:0] ACTIVE_LENGTH     = 7'h02;
  localparam logic [6:0] FIRST_ACTIVE_LINE = 7'h03;
  localparam logic [6:0] ACTIVE_LINES      = 7'h04;
  localparam logic [6:0] BURST_START       = 7'h05;
  localparam logic [6:0] BURST_LENGTH      = 7'h06;
  localparam logic [6:0] SYNC_THRESHOLD    = 7'h07;
  localparam logic [6:0] SYNC_WIDTHS       = 7'h08;
  localparam logic [6:0] BLANK_LEVEL       = 7'h09;
  localparam logic [6:0] LUMA_GAIN         = 7'h0A;
  localparam logic [6:0] NCO_INCREMENT_LO  = 7'h0C;
  localparam logic [6:0] NCO_INCREMENT_HI  = 7'h0D;
  localparam logic [6:0] HUE               = 7'h0E;
  localparam logic [6:0] MOTION_THRESHOLD  = 7'h10;
  localparam logic [6:0] MOTION_CONTROL    = 7'h11;
  localparam logic [6:0] LIMIT             = 7'h12;
  localparam logic [6:0] K_TABLE_Y_0       = 7'h13;
  localparam logic [6:0] K_TABLE_C_0       = 7'h17;
  localparam logic [6:0] FILTER_CONTROL    = 7'h1B;

  // Reset values and fixed settings of the lane registers
  localparam int RESET_LINE_LENGTH  = 3300;
  localparam int RESET_ACTIVE_START = 360;
  localparam int RESET_LUMA_GAIN    = 85;
  localparam int CHROMA_GAIN        = 128;
  localparam int RESET_HUE          = 0;
  localparam int COMB_THRESHOLD     = 16;
  localparam int CHROMA_TAPS        = kerala_pkg::CHROMA_TAPS;

  // Camera levels
  localparam int CAMERA_BLANK    = 240;
  localparam int SYNC_TIP        = 16;
  localparam int BURST_AMPLITUDE = 40;

  localparam int FRAMES = 64;

  localparam real SPI_SLOW_HALF = 400.0;

  // Board clocks and pins
  real core_period;
  real afe_period;
  logic clk_core;
  logic afe_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [9:0] afe0_d;
  logic [9:0] afe1_d;
  wire  [15:0] sdram_dq;
  logic [1:0] sdram_dqm;
  logic sdram_clk;
  logic sdram_cke;
  logic [12:0] sdram_a;
  logic [1:0] sdram_ba;
  logic sdram_cs_n;
  logic sdram_ras_n;
  logic sdram_cas_n;
  logic sdram_we_n;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic [7:0] vout0_d;
  logic vout0_clk;
  logic [7:0] vout1_d;
  logic vout1_clk;

  // The board's SPI host, or the bench itself for frames at other rates
  logic host_sclk;
  logic host_cs_n;
  logic host_mosi;
  logic own_spi;
  logic own_sclk;
  logic own_cs_n;
  logic own_mosi;
  bit own_frame;
  bit miso_seen;
  int own_rises;

  // The lane under test, and its partner, which takes the same camera when
  // both lanes run
  int lane;
  int partner;
  int lanes;
  logic [9:0] camera_d;
  logic [7:0] lane_vout_d;
  logic lane_vout_clk;

  int afe_edge;
  int line_event;
  int line_edge;
  int content_frame;
  int content_p;
  int content_line;

  string test;
  int errors;
  int messages;
  real watchdog_us;

  // Lane geometry as written, and the camera's frame height
  int line_length;
  int active_start;
  int active_length;
  int first_line;
  int active_lines;
  int burst_start;
  int burst_length;
  int hsync_min;
  int vsync_min;
  int frame_lines;

  // Camera sync pulses
  int hsync_pulse;
  int vsync_pulse;

  // Blank level and NCO increment of each frame, for the chip and the camera
  int frame_blank [0:FRAMES-1];
  longint frame_nco [0:FRAMES-1];
  longint camera_nco [0:FRAMES-1];

  // Geometry, demodulator settings and picture of each frame. The picture
  // of a frame can be rolled down by some lines, so that its lines differ
  // from those of the frame before in the same comb slots.
  int frame_first_line [0:FRAMES-1];
  int frame_active_start [0:FRAMES-1];
  int frame_hue [0:FRAMES-1];
  int frame_luma_gain [0:FRAMES-1];
  int frame_roll [0:FRAMES-1];

  // Offset added to the luma and both chroma components of a frame's picture
  int frame_lift [0:FRAMES-1];

  // AFE clock edge at the start of the stream
  int stream_edge;

  int sine_table [0:255];
  int cordic_step [0:13];

  // Output lines of the lane as seen on its port
  logic [7:0] recent [0:3];
  bit in_body;
  int body_count;
  int sav_edge;
  int lines_seen;
  int line_sav [0:4095];
  int line_body [0:4095];
  bit line_blank [0:4095];
  logic [7:0] active_bytes [0:63][0:255];
  int actives_seen;

  // Active lines of the partner's port
  logic [7:0] partner_vout_d;
  logic [7:0] partner_recent [0:3];
  bit partner_in_body;
  bit partner_blank;
  int partner_count;
  logic [7:0] partner_bytes [0:63][0:255];
  int partner_actives;

  // SDRAM bursts per bank and row
  int open_row [0:3];
  int read_bursts [0:3][0:1023];
  int write_bursts [0:3][0:1023];

  // Read and write bursts in order, with the AFE clock edge of each
  int bursts_logged;
  bit burst_write [0:4095];
  int burst_bank [0:4095];
  int burst_row [0:4095];
  int burst_edge [0:4095];

  kerala_tnr dut (
    .afe0_d      (afe0_d),
    .afe1_d      (afe1_d),
    .afe_clk     (afe_clk),
    .sdram_dq    (sdram_dq),
    .sdram_dqm   (sdram_dqm),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_a     (sdram_a),
    .sdram_ba    (sdram_ba),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .clk_core    (clk_core),
    .vout0_d     (vout0_d),
    .vout0_clk   (vout0_clk),
    .vout1_d     (vout1_d),
    .vout1_clk   (vout1_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en)
  );

  sdram_model u_sdram (
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq),
    .board_reset_n (rst_n)
  );

  spi_host u_spi (
    .spi_sclk (host_sclk),
    .spi_cs_n (host_cs_n),
    .spi_mosi (host_mosi),
    .spi_miso (spi_miso)
  );

  pin_checker u_pins (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .spi_miso    (spi_miso),
    .vout0_d     (vout0_d),
    .vout0_clk   (vout0_clk),
    .vout1_d     (vout1_d),
    .vout1_clk   (vout1_clk),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_a     (sdram_a),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );

  afe_source u_source (
    .afe_clk       (afe_clk),
    .afe_edge      (afe_edge),
    .afe_d         (camera_d),
    .line_event    (line_event),
    .line_edge     (line_edge),
    .content_frame (content_frame),
    .content_p     (content_p),
    .content_line  (content_line)
  );

  video_checker u_video (
    .afe_clk       (afe_clk),
    .vout_clk      (lane_vout_clk),
    .vout_d        (lane_vout_d),
    .rst_n         (rst_n),
    .afe_edge      (afe_edge),
    .line_event    (line_event),
    .line_edge     (line_edge),
    .content_frame (content_frame),
    .content_p     (content_p),
    .content_line  (content_line)
  );

  assign afe0_d = lane == 0 || lanes == 2 ? camera_d : 10'(CAMERA_BLANK);
  assign afe1_d = lane == 1 || lanes == 2 ? camera_d : 10'(CAMERA_BLANK);
  assign lane_vout_d = lane == 0 ? vout0_d : vout1_d;
  assign lane_vout_clk = lane == 0 ? vout0_clk : vout1_clk;
  assign partner_vout_d = lane == 0 ? vout1_d : vout0_d;

  assign spi_sclk = own_spi ? own_sclk : host_sclk;
  assign spi_cs_n = own_spi ? own_cs_n : host_cs_n;
  assign spi_mosi = own_spi ? own_mosi : host_mosi;

  // Clocks
  initial begin
    real given;
    core_period = 8.333;
    if ($value$plusargs("period_ns=%f", given)) begin
      core_period = given;
    end
    afe_period = 13.468;
    if ($value$plusargs("afe_ns=%f", given)) begin
      afe_period = given;
    end
    clk_core = 0;
    afe_clk = 0;
    afe_edge = 0;
    // Whole picoseconds for each half, so that every period is exact
    fork
      forever begin
        #(real'(int'(core_period * 1000.0) / 2) / 1000.0);
        clk_core = 1;
        #(real'(int'(core_period * 1000.0) - int'(core_period * 1000.0) / 2) / 1000.0);
        clk_core = 0;
      end
      begin
        #1.234;
        forever begin
          #(real'(int'(afe_period * 1000.0) / 2) / 1000.0);
          afe_clk = 1;
          #(real'(int'(afe_period * 1000.0) - int'(afe_period * 1000.0) / 2) / 1000.0);
          afe_clk = 0;
        end
      end
    join_none
  end

  always @(posedge afe_clk) begin
    afe_edge++;
  end

  // Reporting
  task automatic report(input string text);
    errors++;
    if (messages < 16) begin
      $display("ERROR bench at %0.1f ns: %s", $realtime, text);
    end
    messages++;
  endtask

  function automatic int total_errors();
    return errors + u_sdram.errors + u_spi.errors + u_pins.errors + u_video.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, sdram %0d, spi %0d, pins %0d, video %0d)", total, errors,
               u_sdram.errors, u_spi.errors, u_pins.errors, u_video.errors);
    end
    $finish;
  endtask

  initial begin
    watchdog_us = 1500.0;
    forever begin
      #10000;
      if ($realtime > watchdog_us * 1000.0) begin
        report($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_run();
      end
    end
  end

  // Output lines of the lane: SAV clock, blank or active, and the bytes
  // between SAV and EAV. No picture byte is FF or 00, so the codes stand out.
  initial begin
    in_body = 0;
    body_count = 0;
    sav_edge = 0;
    lines_seen = 0;
    actives_seen = 0;
    recent = '{8'h10, 8'h10, 8'h10, 8'h10};
  end

  always @(negedge afe_clk) begin
    recent = '{recent[1], recent[2], recent[3], lane_vout_d};
    if (recent[0] == 8'hFF && recent[1] == 8'h00 && recent[2] == 8'h00 && recent[3][7]) begin
      if (!recent[3][4]) begin
        sav_edge = afe_edge;
        line_blank[lines_seen % 4096] = recent[3][5];
        body_count = 0;
        in_body = 1;
      end else if (in_body) begin
        line_sav[lines_seen % 4096] = sav_edge;
        line_body[lines_seen % 4096] = body_count - 3;
        if (!line_blank[lines_seen % 4096]) begin
          actives_seen++;
        end
        lines_seen++;
        in_body = 0;
      end
    end else if (in_body) begin
      if (!line_blank[lines_seen % 4096] && body_count < 256) begin
        active_bytes[actives_seen % 64][body_count] = recent[3];
      end
      body_count++;
    end
  end

  // The partner's port, taken the same way
  initial begin
    partner_in_body = 0;
    partner_count = 0;
    partner_actives = 0;
    partner_recent = '{8'h10, 8'h10, 8'h10, 8'h10};
  end

  always @(negedge afe_clk) begin
    partner_recent = '{partner_recent[1], partner_recent[2], partner_recent[3], partner_vout_d};
    if (partner_recent[0] == 8'hFF && partner_recent[1] == 8'h00 && partner_recent[2] == 8'h00 && partner_recent[3][7]) begin
      if (!partner_recent[3][4]) begin
        partner_blank = partner_recent[3][5];
        partner_count = 0;
        partner_in_body = 1;
      end else if (partner_in_body) begin
        if (!partner_blank) begin
          partner_actives++;
        end
        partner_in_body = 0;
      end
    end else if (partner_in_body) begin
      if (!partner_blank && partner_count < 256) begin
        partner_bytes[partner_actives % 64][partner_count] = partner_recent[3];
      end
      partner_count++;
    end
  end

  always @(negedge rst_n) begin
    in_body = 0;
    partner_in_body = 0;
  end

  // SDRAM commands, read at the falling edge as the model does
  always @(negedge sdram_clk) begin
    if (rst_n === 1'b1 && sdram_cs_n === 1'b0) begin
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b011: open_row[sdram_ba] = int'(sdram_a[9:0]);
        3'b101: begin
          read_bursts[sdram_ba][open_row[sdram_ba]]++;
          log_burst(0);
        end
        3'b100: begin
          write_bursts[sdram_ba][open_row[sdram_ba]]++;
          log_burst(1);
        end
        default: ;
      endcase
    end
  end

  task automatic log_burst(input bit write);
    burst_write[bursts_logged % 4096] = write;
    burst_bank[bursts_logged % 4096] = int'(sdram_ba);
    burst_row[bursts_logged % 4096] = open_row[sdram_ba];
    burst_edge[bursts_logged % 4096] = afe_edge;
    bursts_logged++;
  endtask

  // Bursts of one kind to a bank and row between two AFE clock edges
  function automatic int bursts_between(input bit write, input int bank_number, input int row, input int from_edge,
                                        input int to_edge);
    int count;
    count = 0;
    for (int k = bursts_logged > 4096 ? bursts_logged - 4096 : 0; k < bursts_logged; k++) begin
      if (burst_write[k % 4096] == write && burst_bank[k % 4096] == bank_number && burst_row[k % 4096] == row &&
          burst_edge[k % 4096] >= from_edge && burst_edge[k % 4096] < to_edge) begin
        count++;
      end
    end
    return count;
  endfunction

  // Registers
  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    u_spi.write(address, value);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    u_spi.read(address, value);
  endtask

  task automatic write_lane(input logic [6:0] offset, input logic [15:0] value);
    write_register((lane == 0 ? 7'h20 : 7'h40) + offset, value);
    if (offset == ACTIVE_LENGTH) begin
      u_video.expect_body(2 * int'(value[10:0]));
    end
  endtask

  task automatic write_partner(input logic [6:0] offset, input logic [15:0] value);
    write_register((partner == 0 ? 7'h20 : 7'h40) + offset, value);
  endtask

  // The same write to both lanes when both run
  task automatic write_lanes(input logic [6:0] offset, input logic [15:0] value);
    write_lane(offset, value);
    if (lanes == 2) begin
      write_partner(offset, value);
    end
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected,
                                 input string what);
    logic [15:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      report($sformatf("%s: register %02x reads %04x, expected %04x under mask %04x", what, address, value, expected, mask));
    end
  endtask

  // The other lane stays in soft reset with its input at blank level, unless both run
  function automatic logic [15:0] other_lane_held();
    return lanes == 2 ? 16'h0000 : lane == 0 ? 16'h0002 : 16'h0001;
  endfunction

  function automatic logic [15:0] locked_bit();
    return lane == 0 ? 16'h0002 : 16'h0004;
  endfunction

  function automatic int bank(input int buffer);
    return 2 * lane + buffer;
  endfunction

  // Chip reset and lane setup
  task automatic pulse_reset(input real length);
    rst_n = 0;
    #(length);
    rst_n = 1;
    u_video.restart(RULE_NONE);
  endtask

  task automatic write_geometry();
    write_lanes(LINE_LENGTH, 16'(line_length));
    write_lanes(ACTIVE_START, 16'(active_start));
    write_lanes(ACTIVE_LENGTH, 16'(active_length));
    write_lanes(FIRST_ACTIVE_LINE, 16'(first_line));
    write_lanes(ACTIVE_LINES, 16'(active_lines));
    write_lanes(BURST_START, 16'(burst_start));
    write_lanes(BURST_LENGTH, 16'(burst_length));
    write_lanes(SYNC_THRESHOLD, 16'd128);
    write_lanes(SYNC_WIDTHS, 16'(vsync_min << 8 | hsync_min));
    u_sdram.line_words[lane] = active_length / 4;
    u_sdram.line_rows[lane] = active_lines;
    if (lanes == 2) begin
      u_sdram.line_words[partner] = active_length / 4;
      u_sdram.line_rows[partner] = active_lines;
    end
  endtask

  task automatic wait_ready();
    logic [15:0] status;
    realtime start;
    start = $realtime;
    status = 0;
    while (!status[0]) begin
      read_register(STATUS, status);
      if ($realtime - start > 300000.0) begin
        report("SDRAM not ready 300 us after the wait began");
        return;
      end
    end
  endtask

  // In soft reset the port free-runs, and three lines of the new length
  // show that the whole set has been taken
  task automatic wait_geometry();
    int start;
    int seen;
    start = afe_edge;
    seen = lines_seen;
    while (!(lines_seen >= seen + 3 && line_sav[(lines_seen - 1) % 4096] - line_sav[(lines_seen - 2) % 4096] == line_length)) begin
      @(posedge afe_clk);
      if (afe_edge - start > 4 * RESET_LINE_LENGTH) begin
        report($sformatf("no free-running lines of %0d clocks %0d clocks after the geometry was written", line_length,
                         afe_edge - start));
        return;
      end
    end
  endtask

  task automatic release_lane();
    write_register(CONTROL, other_lane_held());
    #1500;
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge afe_clk);
  endtask

  task automatic wait_line(input int frame, input int number);
    int sample;
    sample = u_source.sample_of(frame, number);
    if (sample < 0) begin
      report($sformatf("the stream holds no line %0d of frame %0d", number, frame));
      return;
    end
    do begin
      @(negedge afe_clk);
    end while (u_source.position_now() <= sample);
  endtask

  task automatic wait_stream_end();
    while (!u_source.finished()) begin
      @(negedge afe_clk);
    end
    wait_clocks(3 * line_length);
    u_video.finish();
  endtask

  task automatic expect_lines(input int count);
    if (u_video.lines_done != count) begin
      report($sformatf("%0d active lines came out whole and in place, expected %0d", u_video.lines_done, count));
    end
  endtask

  // Camera picture: a luma ramp with colour bars, and a luma step from line to line so that
  // the comb takes both its branches
  task automatic picture(input int p, input int j, input int lift, output int y, output int cb, output int cr);
    int bars_cb [0:7];
    int bars_cr [0:7];
    bars_cb = '{128, 44, 156, 72, 184, 100, 212, 128};
    bars_cr = '{128, 142, 44, 58, 198, 212, 114, 128};
    y = 70 + 120 * j / active_length + 6 * (p % 4) + lift;
    cb = bars_cb[j * 8 / active_length] + lift;
    cr = bars_cr[j * 8 / active_length] + lift;
  endtask

  // One line of the camera, ending in the sync pulse of the next line.
  // Luma sits at blank + 3 x (Y - 16) and chroma at unit scale.
  task automatic camera_line(inout int at, input int number, input int p, input bit vertical, input longint nco,
                             input int start, input int lift = 0);
    real angle;
    real level;
    int y;
    int cb;
    int cr;
    int pulse;
    pulse = vertical ? vsync_pulse : hsync_pulse;
    for (int x = 0; x < line_length; x++) begin
      angle = 2.0 * 3.141592653589793 * real'(nco) / 4294967296.0 * x + 0.5 + 3.141592653589793 * (number % 2);
      level = CAMERA_BLANK;
      if (x >= burst_start && x < burst_start + burst_length) begin
        level = level - BURST_AMPLITUDE * $sin(angle);
      end
      if (p >= 0 && x >= start && x < start + active_length) begin
        picture(p, x - start, lift, y, cb, cr);
        level = CAMERA_BLANK + 3 * (y - 16) + (cb - 128) * $sin(angle) + (cr - 128) * $cos(angle);
      end
      if (x >= line_length - pulse) begin
        u_source.samples[at] = 10'(SYNC_TIP);
      end else begin
        u_source.samples[at] = 10'(level < 136.0 ? 136 : level > 1023.0 ? 1023 : int'(level));
      end
      at++;
    end
  endtask

  // Two lead lines, the last ending in a vertical sync, then whole frames and
  // a few lines of the next one. The lane frame locks on frame 0.
  task automatic build_stream(input int frames, input int tail);
    int at;
    int p;
    at = 0;
    camera_line(at, frame_lines - 2, -1, 0, camera_nco[0], frame_active_start[0]);
    camera_line(at, frame_lines - 1, -1, 1, camera_nco[0], frame_active_start[0]);
    for (int f = 0; f <= frames; f++) begin
      for (int n = 0; n < (f < frames ? frame_lines : tail); n++) begin
        p = n >= frame_first_line[f] && n < frame_first_line[f] + active_lines ? n - frame_first_line[f] : -1;
        camera_line(at, n, p < 0 ? -1 : p + frame_roll[f], f < frames && n == frame_lines - 1, camera_nco[f],
                    frame_active_start[f], frame_lift[f]);
      end
    end
    u_source.sample_count = at;
    u_source.set_sync(128, hsync_min, vsync_min);
    u_source.set_geometry(frame_active_start[0], frame_first_line[0], active_lines);
    for (int f = 1; f <= frames; f++) begin
      u_source.change_geometry(f, frame_first_line[f], active_lines);
    end
    u_source.idle_level = 10'(CAMERA_BLANK);
    u_source.build_index();

    u_video.case_frames = frames;
    u_video.active_length = active_length;
    u_video.active_lines = active_lines;
    for (int f = 0; f < frames; f++) begin
      for (int line = 0; line < active_lines; line++) begin
        expected_line(f, line);
      end
    end
  endtask

  // Reference: the specification's comb, luma and chroma demodulator
  initial begin
    for (int k = 0; k < 256; k++) begin
      sine_table[k] = int'(255.0 * $sin(2.0 * 3.141592653589793 * k / 256.0));
    end
    cordic_step = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
  end

  function automatic int sine(input int k);
    return sine_table[k & 255];
  endfunction

  function automatic int cosine(input int k);
    return sine_table[(k + 64) & 255];
  endfunction

  function automatic longint wrap(input longint value, input int bits);
    longint half;
    half = longint'(1) << (bits - 1);
    return ((value + half) & ((longint'(1) << bits) - 1)) - half;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int absolute(input int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint theta(input int x, input longint nco);
    return (longint'(x) * nco) & 64'hFFFF_FFFF;
  endfunction

  function automatic int cordic_angle(input longint x_in, input longint y_in);
    longint x;
    longint y;
    longint z;
    longint next_x;
    x = wrap(x_in, 30);
    y = wrap(y_in, 30);
    z = 0;
    if (x < 0) begin
      x = wrap(-x, 30);
      y = wrap(-y, 30);
      z = 32768;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        next_x = wrap(x + (y >>> i), 30);
        y = wrap(y - (x >>> i), 30);
        z = z + cordic_step[i];
      end else begin
        next_x = wrap(x - (y >>> i), 30);
        y = wrap(y + (x >>> i), 30);
        z = z - cordic_step[i];
      end
      x = next_x;
    end
    return int'(((z % 65536) + 65536) % 65536);
  endfunction

  function automatic int sample_at(input int frame, input int p, input int x);
    return int'(u_source.samples[u_source.sample_of(frame, frame_first_line[frame] + p) + x]);
  endfunction

  // Pass-through bytes of active line p of a frame into the checker's table
  task automatic expected_line(input int frame, input int p);
    int s0;
    int s1;
    int s2;
    int above;
    int below;
    int c [0:2047];
    int y_out [0:2047];
    longint u [0:2047];
    longint v [0:2047];
    longint sum_i;
    longint sum_q;
    longint sum_u;
    longint sum_v;
    int taps [0:12];
    int b;
    int k;
    int beta;
    int psi;
    int d02;
    int c3;
    int cu;
    int cd;
    int chroma;
    int cb;
    int cr;
    int base;
    int blank;
    longint nco;
    int start;
    taps[0] = 1;
    for (int t = 1; t < CHROMA_TAPS; t++) begin
      taps[t] = taps[t - 1] * (CHROMA_TAPS - t) / t;
    end
    blank = frame_blank[frame];
    nco = frame_nco[frame];
    start = frame_active_start[frame];

    // Comb and luma, with the frame's first and last lines mirrored
    above = p > 0 ? p - 1 : p + 1 < active_lines ? p + 1 : p;
    below = p + 1 < active_lines ? p + 1 : above;
    for (int j = 0; j < active_length; j++) begin
      s0 = sample_at(frame, above, start + j);
      s1 = sample_at(frame, p, start + j);
      s2 = sample_at(frame, below, start + j);
      d02 = absolute(s0 - s2);
      c3 = (2 * s1 - s0 - s2) >>> 2;
      cu = (s1 - s0) >>> 1;
      cd = (s1 - s2) >>> 1;
      chroma = d02 <= COMB_THRESHOLD ? c3 : absolute(cu) <= absolute(cd) ? cu : cd;
      c[j] = chroma;
      y_out[j] = clamp(16 + (((s1 - chroma - blank) * frame_luma_gain[frame] + 128) >>> 8), 1, 254);
    end

    // Burst phase
    sum_i = 0;
    sum_q = 0;
    for (int x = burst_start; x < burst_start + burst_length; x++) begin
      b = sample_at(frame, p, x) - blank;
      k = int'(theta(x, nco) >> 24);
      sum_i += longint'(b) * cosine(k);
      sum_q += longint'(b) * sine(k);
    end
    beta = cordic_angle(-wrap(sum_q, 28), -wrap(sum_i, 28));

    // Mixers, low-pass filter and 4:2:2
    for (int j = 0; j < active_length; j++) begin
      psi = int'(((theta(start + j, nco) >> 16) + beta + frame_hue[frame]) & 65535);
      u[j] = longint'(c[j]) * sine(psi >> 8);
      v[j] = longint'(c[j]) * cosine(psi >> 8);
    end
    base = (frame * active_lines + p) * 2 * active_length;
    for (int i = 0; i < active_length / 2; i++) begin
      sum_u = 0;
      sum_v = 0;
      for (int t = 0; t < CHROMA_TAPS; t++) begin
        if (2 * i + t - CHROMA_TAPS / 2 >= 0 && 2 * i + t - CHROMA_TAPS / 2 < active_length) begin
          sum_u += taps[t] * u[2 * i + t - CHROMA_TAPS / 2];
          sum_v += taps[t] * v[2 * i + t - CHROMA_TAPS / 2];
        end
      end
      cb = clamp(128 + int'(((sum_u >>> (CHROMA_TAPS - 1)) * CHROMA_GAIN + 8192) >>> 14), 1, 254);
      cr = clamp(128 + int'(((sum_v >>> (CHROMA_TAPS - 1)) * CHROMA_GAIN + 8192) >>> 14), 1, 254);
      u_video.pass_bytes[base + 4 * i] = 8'(cb);
      u_video.pass_bytes[base + 4 * i + 1] = 8'(y_out[2 * i]);
      u_video.pass_bytes[base + 4 * i + 2] = 8'(cr);
      u_video.pass_bytes[base + 4 * i + 3] = 8'(y_out[2 * i + 1]);
    end
  endtask

  // Frame buffer valid bits of the lane in the middle of a frame
  task automatic check_buffers(input int frame, input logic [1:0] valid);
    logic [15:0] status;
    logic [1:0] seen;
    read_register(STATUS, status);
    seen = lane == 0 ? status[5:4] : status[7:6];
    if ((status & locked_bit()) == 0) begin
      report($sformatf("lane %0d not frame locked in frame %0d", lane, frame));
    end
    if (seen != valid) begin
      report($sformatf("frame %0d: lane %0d frame buffer valid bits %b, expected %b", frame, lane, seen, valid));
    end
  endtask

  // Frame lock and valid bits of the lane, with no underflow or sync loss
  task automatic check_status(input int frame, input logic [1:0] valid);
    logic [15:0] status;
    logic [1:0] seen;
    read_register(STATUS, status);
    seen = lane == 0 ? status[5:4] : status[7:6];
    $display("frame %0d: STATUS %04x", frame, status);
    if ((status & locked_bit()) == 0) begin
      report($sformatf("lane %0d not frame locked in frame %0d", lane, frame));
    end
    if (seen != valid) begin
      report($sformatf("frame %0d: lane %0d frame buffer valid bits %b, expected %b", frame, lane, seen, valid));
    end
    if (status[12 + lane] || status[14 + lane]) begin
      report($sformatf("frame %0d: STATUS %04x shows an underflow or a sync loss of lane %0d", frame, status, lane));
    end
  endtask

  function automatic int actives_out(input bit on_partner);
    return on_partner ? partner_actives : actives_seen;
  endfunction

  function automatic logic [7:0] active_byte(input bit on_partner, input int line, input int position);
    return on_partner ? partner_bytes[line % 64][position] : active_bytes[line % 64][position];
  endfunction

  // Every byte of active line p of a frame as the port of the lane, or of its
  // partner, sent it, against the expected line. Lines are counted in the
  // order they came out from first on.
  task automatic check_line(input int first, input int frame, input int p, input string what, input bit on_partner = 0);
    int line;
    int base;
    int wrong;
    int port;
    string listed;
    line = first + frame * active_lines + p;
    port = on_partner ? partner : lane;
    if (line >= actives_out(on_partner) || actives_out(on_partner) - line > 64) begin
      report($sformatf("frame %0d line %0d (%s) is not among the last 64 active lines out of vout%0d", frame, p, what,
                       port));
      return;
    end
    base = (frame * active_lines + p) * 2 * active_length;
    wrong = 0;
    listed = "";
    for (int b = 0; b < 2 * active_length; b++) begin
      if (active_byte(on_partner, line, b) !== u_video.pass_bytes[base + b]) begin
        if (wrong < 6) begin
          listed = {listed, $sformatf(" %0d:%02x/%02x", b, active_byte(on_partner, line, b), u_video.pass_bytes[base + b])};
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      report($sformatf("frame %0d line %0d (%s) on vout%0d: %0d of %0d bytes differ, byte:seen/expected%s", frame, p, what,
                       port, wrong, 2 * active_length, listed));
    end else begin
      $display("frame %0d line %0d (%s) on vout%0d: all %0d bytes as expected", frame, p, what, port,
               2 * active_length);
    end
  endtask

  // Active line p of a frame from both ports, byte for byte. Returns the
  // number of the partner's bytes that differ from the pass-through picture.
  task automatic compare_ports(input int first, input int first_partner, input int frame, input int p, input string what,
                               output int filtered);
    int line;
    int partner_line;
    int base;
    int wrong;
    string listed;
    line = first + frame * active_lines + p;
    partner_line = first_partner + frame * active_lines + p;
    filtered = 0;
    if (line >= actives_seen || actives_seen - line > 64 || partner_line >= partner_actives ||
        partner_actives - partner_line > 64) begin
      report($sformatf("frame %0d line %0d (%s) is not among the last 64 active lines out of both ports", frame, p, what));
      return;
    end
    base = (frame * active_lines + p) * 2 * active_length;
    wrong = 0;
    listed = "";
    for (int b = 0; b < 2 * active_length; b++) begin
      if (partner_bytes[partner_line % 64][b] !== u_video.pass_bytes[base + b]) begin
        filtered++;
      end
      if (active_bytes[line % 64][b] !== partner_bytes[partner_line % 64][b]) begin
        if (wrong < 6) begin
          listed = {listed, $sformatf(" %0d:%02x/%02x", b, active_bytes[line % 64][b], partner_bytes[partner_line % 64][b])};
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      report($sformatf("frame %0d line %0d (%s): %0d of %0d bytes differ between vout%0d and vout%0d, byte:vout%0d/vout%0d%s",
                       frame, p, what, wrong, 2 * active_length, lane, partner, lane, partner, listed));
    end else begin
      $display("frame %0d line %0d (%s): vout%0d and vout%0d agree, %0d bytes off the pass-through picture", frame, p,
               what, lane, partner, filtered);
    end
  endtask

  // Runs

  // Frames whose last active line is their last line, or is followed by one
  // line only, with lines long enough that the output of that line runs on
  // past the next line start. Every line must come out whole and be written
  // back, and frames from the second on are filtered. The camera is then cut
  // in frame 4 and comes back for frame 5, which must be the input picture
  // again with nothing left over from frame 4.
  task automatic run_last_lines();
    int after;
    int frames;
    int cut;
    int reads;
    int writes;
    int valid;
    logic [15:0] status;
    logic [15:0] late;
    logic [15:0] dropped;
    if (!$value$plusargs("after=%d", after)) begin
      after = 0;
    end
    frames = 7;
    cut = 4;
    line_length = 152;
    active_start = 28;
    active_length = 64;
    first_line = 4;
    active_lines = 9;
    burst_start = 4;
    burst_length = 16;
    frame_lines = first_line + active_lines + after;
    for (int f = 0; f < FRAMES; f++) begin
      frame_blank[f] = CAMERA_BLANK;
      frame_nco[f] = 64'h4000_0000;
      camera_nco[f] = 64'h4000_0000;
      frame_first_line[f] = first_line;
      frame_active_start[f] = active_start;
    end
    watchdog_us = 800.0;

    pulse_reset(200.0);
    write_geometry();
    build_stream(frames, 2);
    wait_ready();
    wait_geometry();
    release_lane();
    u_video.restart(RULE_PASS);
    u_video.set_rules_from(1, RULE_LIMIT);
    u_video.set_partial(cut);
    u_video.set_lines(cut, active_lines, 4);
    u_video.set_rule(cut + 1, RULE_PASS);
    u_source.start(0);

    for (int f = 0; f < cut; f++) begin
      wait_line(f, 10);
      check_buffers(f, f == 0 ? 2'b00 : f % 2 == 1 ? 2'b01 : 2'b10);
    end

    // Frames 0 and 2 go to buffer 0 and frames 1 and 3 to buffer 1. Frames 1
    // and 3 read buffer 0 and frame 2 reads buffer 1, two bursts a line. The
    // count is taken in frame 4 after the last write-back of frame 3 and
    // before the first reference read of frame 4.
    wait_line(cut, first_line - 1);
    wait_clocks(line_length / 2);
    for (int row = 0; row < active_lines; row++) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (write_bursts[bank(buffer)][row] != 4) begin
          report($sformatf("active line %0d: %0d write bursts into frame buffer %0d in frames 0 to 3, expected 4", row,
                           write_bursts[bank(buffer)][row], buffer));
        end
        if (read_bursts[bank(buffer)][row] != (buffer == 0 ? 4 : 2)) begin
          report($sformatf("active line %0d: %0d reference read bursts from frame buffer %0d in frames 0 to 3, expected %0d",
                           row, read_bursts[bank(buffer)][row], buffer, buffer == 0 ? 4 : 2));
        end
      end
    end
    $display("lane %0d, frames of %0d lines with %0d after the last active line: %0d active lines out, %0d and %0d write bursts of line %0d",
             lane, frame_lines, after, u_video.lines_done, write_bursts[bank(0)][active_lines - 1],
             write_bursts[bank(1)][active_lines - 1], active_lines - 1);

    // Camera cut after active line 4 of frame 4 has arrived
    wait_line(cut, first_line + 4);
    wait_clocks(active_start + active_length + 8);
    u_source.stop();
    wait_clocks(3 * line_length);
    read_register(STATUS, status);
    if ((status & locked_bit()) != 0 || (lane == 0 ? status[5:4] : status[7:6]) != 2'b00) begin
      report($sformatf("STATUS %04x with the camera gone, expected lane %0d unlocked with no valid frame buffer", status, lane));
    end
    read_register(LATE_COUNT, late);
    read_register(DROP_COUNT, dropped);
    if ((lane == 0 ? late[7:0] : late[15:8]) != 0 || (lane == 0 ? dropped[7:0] : dropped[15:8]) != 0) begin
      report($sformatf("late count %0d, dropped count %0d up to the cut, expected none",
                       lane == 0 ? late[7:0] : late[15:8], lane == 0 ? dropped[7:0] : dropped[15:8]));
    end
    for (int b = 0; b < 4; b++) begin
      for (int row = 0; row < 1024; row++) begin
        read_bursts[b][row] = 0;
        write_bursts[b][row] = 0;
      end
    end

    // Back for frame 5, which is passed through and written back, and
    // frame 6 is filtered against it
    u_source.start(u_source.sample_of(cut, frame_lines - 2));
    wait_line(cut + 1, 10);
    check_buffers(cut + 1, 2'b00);
    wait_line(cut + 2, 10);
    read_register(STATUS, status);
    valid = lane == 0 ? status[5:4] : status[7:6];
    if (valid != 1 && valid != 2) begin
      report($sformatf("frame %0d after the camera came back: lane %0d frame buffer valid bits %b, expected one", cut + 2,
                       lane, valid[1:0]));
    end
    wait_stream_end();
    expect_lines(cut * active_lines + 4 + 2 * active_lines);
    for (int row = 0; row < active_lines; row++) begin
      reads = read_bursts[bank(0)][row] + read_bursts[bank(1)][row];
      writes = write_bursts[bank(0)][row] + write_bursts[bank(1)][row];
      if (reads != 2 || writes != 4) begin
        report($sformatf("active line %0d: %0d read and %0d write bursts in frames 5 and 6, expected 2 and 4", row, reads,
                         writes));
      end
    end
  endtask

  // A core-side parameter of the demodulator written in the middle of frame
  // 1 acts on every sample of frame 2, line 0 included. With TNR_ENABLE
  // clear every line is the pass-through picture, compared byte for byte.
  task automatic run_parameter_change(input bit blank_change);
    int frames;
    int change;
    longint old_nco;
    longint new_nco;
    int old_blank;
    int new_blank;
    string what;
    frames = 4;
    change = 1;
    line_length = 200;
    active_start = 28;
    active_length = 64;
    first_line = 0;
    active_lines = 8;
    burst_start = blank_change ? 0 : 8;
    burst_length = 16;
    frame_lines = 14;
    old_nco = 64'h1C4F_307F;
    new_nco = blank_change ? old_nco : 64'h4000_0000;
    old_blank = blank_change ? 0 : CAMERA_BLANK;
    new_blank = blank_change ? 900 : CAMERA_BLANK;
    what = blank_change ? "BLANK_LEVEL 0 to 900" : "NCO_INCREMENT 1c4f307f to 40000000";
    for (int f = 0; f < FRAMES; f++) begin
      frame_blank[f] = f > change ? new_blank : old_blank;
      frame_nco[f] = f > change ? new_nco : old_nco;
      camera_nco[f] = frame_nco[f];
      frame_first_line[f] = first_line;
      frame_active_start[f] = active_start;
    end
    watchdog_us = 800.0;

    pulse_reset(200.0);
    write_geometry();
    write_lane(BLANK_LEVEL, 16'(old_blank));
    write_lane(NCO_INCREMENT_LO, 16'(old_nco & 16'hFFFF));
    write_lane(NCO_INCREMENT_HI, 16'(old_nco >> 16));
    write_lane(FILTER_CONTROL, 16'h0000);
    build_stream(frames, 0);
    wait_ready();
    wait_geometry();
    release_lane();
    u_video.restart(RULE_PASS);
    u_source.start(0);

    wait_line(change, 2);
    if (blank_change) begin
      write_lane(BLANK_LEVEL, 16'(new_blank));
    end else begin
      write_lane(NCO_INCREMENT_LO, 16'(new_nco & 16'hFFFF));
      write_lane(NCO_INCREMENT_HI, 16'(new_nco >> 16));
    end
    if (u_source.frame_now() != change || u_source.line_number_now() > frame_lines - 3) begin
      report($sformatf("the change ended in line %0d of frame %0d, not in the middle of frame %0d",
                       u_source.line_number_now(), u_source.frame_now(), change));
    end

    wait_stream_end();
    expect_lines(frames * active_lines);
    $display("lane %0d, %s changed in frame %0d: %0d active lines out, each against the specification's formulas",
             lane, what, change, u_video.lines_done);
  endtask

  // FIRST_ACTIVE_LINE 4 to 0 written in the middle of frame 1, alone or with
  // ACTIVE_START and new demodulator settings. Line 0 of frame 2 then comes
  // right after the last active line of frame 1, while that line is still
  // being processed and sent. It must come out whole with frame 1's settings,
  // and frame 2 takes the new ones from its line 0 on. With TNR_ENABLE clear
  // every line is the pass-through picture, compared byte for byte. Frames 2
  // and 3 carry the picture rolled down by two lines, because line 0 would
  // otherwise repeat line 4 or 8 of frame 1 and hide a slot overwritten too
  // early.
  task automatic run_first_line_change(input bit with_settings);
    int frames;
    int change;
    int first_active;
    int new_start;
    int new_hue;
    int new_gain;
    longint new_nco;
    logic [15:0] late;
    logic [15:0] dropped;
    string what;
    if (!$value$plusargs("lines=%d", active_lines)) begin
      active_lines = 6;
    end
    frames = 4;
    change = 1;
    line_length = 260;
    active_start = 28;
    active_length = 64;
    first_line = 4;
    burst_start = 4;
    burst_length = 16;
    frame_lines = first_line + active_lines;
    new_start = with_settings ? 44 : active_start;
    new_hue = with_settings ? 16'h2000 : RESET_HUE;
    new_gain = with_settings ? 96 : RESET_LUMA_GAIN;
    new_nco = with_settings ? 64'h3C00_0000 : 64'h4000_0000;
    for (int f = 0; f < FRAMES; f++) begin
      frame_blank[f] = CAMERA_BLANK;
      frame_nco[f] = f > change ? new_nco : 64'h4000_0000;
      camera_nco[f] = frame_nco[f];
      frame_first_line[f] = f > change ? 0 : first_line;
      frame_active_start[f] = f > change ? new_start : active_start;
      frame_hue[f] = f > change ? new_hue : RESET_HUE;
      frame_luma_gain[f] = f > change ? new_gain : RESET_LUMA_GAIN;
      frame_roll[f] = f > change ? 2 : 0;
    end
    watchdog_us = 800.0;

    pulse_reset(200.0);
    write_geometry();
    write_lane(FILTER_CONTROL, 16'h0000);
    build_stream(frames, 0);
    wait_ready();
    wait_geometry();
    release_lane();
    u_video.restart(RULE_PASS);
    first_active = actives_seen;
    u_source.start(0);

    // The source times each line event from ACTIVE_START, so it takes the new
    // value between the last line start of frame 1 and the first of frame 2
    fork
      begin
        wait_line(change, frame_lines - 1);
        u_source.active_start = new_start;
      end
    join_none

    // New set, all of it written in frame 1
    wait_line(change, with_settings ? 1 : frame_lines / 2);
    write_lane(FIRST_ACTIVE_LINE, 16'h0000);
    if (with_settings) begin
      write_lane(ACTIVE_START, 16'(new_start));
      write_lane(HUE, 16'(new_hue));
      write_lane(LUMA_GAIN, 16'(new_gain));
      write_lane(NCO_INCREMENT_HI, 16'(new_nco >> 16));
    end
    if (u_source.frame_now() != change || u_source.line_number_now() >= frame_lines - 1) begin
      report($sformatf("the new set ended in line %0d of frame %0d, not before the last line of frame %0d",
                       u_source.line_number_now(), u_source.frame_now(), change));
    end

    // The new geometry clears the valid bits at the start of frame 2, and the
    // write-back of frame 1's last line, which ends after that, sets none.
    // Frame 2 makes no reference reads, and frame 3 reads its reference from
    // frame 2.
    wait_line(change + 1, 2);
    check_status(change + 1, 2'b00);
    wait_line(change + 2, 2);
    check_status(change + 2, 2'b01);
    wait_line(change + 2, active_lines);
    for (int row = 0; row < active_lines; row++) begin
      if (read_bursts[bank(0)][row] != 4 || read_bursts[bank(1)][row] != 0) begin
        report($sformatf("active line %0d: %0d and %0d reference read bursts from frame buffers 0 and 1 in frames 0 to 3, expected 4 and 0",
                         row, read_bursts[bank(0)][row], read_bursts[bank(1)][row]));
      end
    end

    wait_stream_end();
    expect_lines(frames * active_lines);
    check_line(first_active, change, active_lines - 1, "last line of the old set");
    for (int f = change + 1; f < frames; f++) begin
      check_line(first_active, f, 0, "new set");
      check_line(first_active, f, 1, "new set");
    end
    for (int row = 0; row < active_lines; row++) begin
      if (write_bursts[bank(0)][row] != 4 || write_bursts[bank(1)][row] != 4) begin
        report($sformatf("active line %0d: %0d and %0d write bursts into frame buffers 0 and 1, expected 4 and 4", row,
                         write_bursts[bank(0)][row], write_bursts[bank(1)][row]));
      end
    end
    read_register(LATE_COUNT, late);
    read_register(DROP_COUNT, dropped);
    if ((lane == 0 ? late[7:0] : late[15:8]) != 0 || (lane == 0 ? dropped[7:0] : dropped[15:8]) != 0) begin
      report($sformatf("late count %0d, dropped count %0d, expected none", lane == 0 ? late[7:0] : late[15:8],
                       lane == 0 ? dropped[7:0] : dropped[15:8]));
    end
    what = with_settings ? ", ACTIVE_START 28 to 44, HUE, LUMA_GAIN and NCO_INCREMENT" : "";
    $display("lane %0d, %0d active lines, FIRST_ACTIVE_LINE 4 to 0%s in frame %0d: %0d active lines out", lane,
             active_lines, what, change, u_video.lines_done);
  endtask

  // Hand-over runs, in lines of exactly 2A + 8 sample clocks and frames whose
  // last active line is their last line. Frames 0 and 1 lead in, and each
  // change then takes three frames. FIRST_ACTIVE_LINE is written to 0 in the
  // middle of a filtered frame (old), so that line 0 of the next frame (new)
  // follows the old frame's last active line at once. It is written back in
  // the new frame, and the frame after that (back) passes through as well,
  // because every set change clears the valid bits. The next old frame
  // follows it.
  function automatic bit is_new_frame(input int frame, input int frames);
    return frame >= 2 && frame < frames && (frame - 2) % 3 == 1;
  endfunction

  function automatic bit is_filtered_frame(input int frame);
    return frame == 1 || frame >= 2 && (frame - 2) % 3 == 0;
  endfunction

  // At most the given number of changes, as many as the stream holds
  function automatic int changes_that_fit(input int most);
    int changes;
    changes = most;
    while (changes > 1 && (3 + 3 * changes > FRAMES || (4 + 3 * changes) * frame_lines * line_length > 131072 ||
                           (3 + 3 * changes) * active_lines * 2 * active_length > 65536)) begin
      changes--;
    end
    return changes;
  endfunction

  task automatic handover_frames(input int changes, input bit with_settings, output int frames);
    bit changed;
    frames = 3 + 3 * changes;
    for (int f = 0; f < FRAMES; f++) begin
      changed = is_new_frame(f, frames) && with_settings;
      frame_blank[f] = CAMERA_BLANK;
      frame_first_line[f] = is_new_frame(f, frames) ? 0 : first_line;
      frame_active_start[f] = changed ? 20 : active_start;
      frame_nco[f] = changed ? 64'h3C00_0000 : 64'h4000_0000;
      camera_nco[f] = frame_nco[f];
      frame_hue[f] = changed ? 16'h2000 : RESET_HUE;
      frame_luma_gain[f] = changed ? 96 : RESET_LUMA_GAIN;
      frame_roll[f] = is_new_frame(f, frames) ? 2 : 0;
    end
    if (frames > FRAMES || (frames + 1) * frame_lines * line_length > 131072 ||
        frames * active_lines * 2 * active_length > 65536) begin
      report($sformatf("%0d changes in frames of %0d lines do not fit the stream", changes, frame_lines));
    end
    watchdog_us = 600.0 + 1.5 * real'(frames * frame_lines * line_length) * afe_period / 1000.0;
  endtask

  // The set of a frame, written in the frame before
  task automatic write_set(input int frame, input bit with_settings);
    write_lanes(FIRST_ACTIVE_LINE, 16'(frame_first_line[frame]));
    if (with_settings) begin
      write_lanes(ACTIVE_START, 16'(frame_active_start[frame]));
      write_lanes(HUE, 16'(frame_hue[frame]));
      write_lanes(LUMA_GAIN, 16'(frame_luma_gain[frame]));
      write_lanes(NCO_INCREMENT_HI, 16'(frame_nco[frame] >> 16));
    end
  endtask

  task automatic expect_frame(input int frame, input string what);
    if (u_source.frame_now() != frame || u_source.line_number_now() >= frame_lines - 1) begin
      report($sformatf("%s ended in line %0d of frame %0d, not before the last line of frame %0d", what,
                       u_source.line_number_now(), u_source.frame_now(), frame));
    end
  endtask

  // The source times each line event from ACTIVE_START, so it takes the next
  // frame's value during the last line of each frame
  task automatic follow_active_start(input int frames);
    for (int f = 0; f < frames; f++) begin
      wait_line(f, frame_lines - 1);
      u_source.active_start = frame_active_start[f + 1];
    end
  endtask

  function automatic int edge_of_line(input int frame, input int number);
    return stream_edge + u_source.sample_of(frame, number);
  endfunction

  // Underflow and sync-lost bits, and frame-locked bits, of the running lanes
  function automatic logic [15:0] running_sticky();
    return 16'h5000 << lane | (lanes == 2 ? 16'h5000 << partner : 16'h0000);
  endfunction

  function automatic logic [15:0] running_locked();
    return 16'h0002 << lane | (lanes == 2 ? 16'h0002 << partner : 16'h0000);
  endfunction

  task automatic expect_no_losses();
    logic [15:0] late;
    logic [15:0] dropped;
    read_register(LATE_COUNT, late);
    read_register(DROP_COUNT, dropped);
    for (int l = 0; l < 2; l++) begin
      if ((l == lane || lanes == 2) && (late[8 * l +: 8] != 0 || dropped[8 * l +: 8] != 0)) begin
        report($sformatf("lane %0d: late count %0d, dropped count %0d, expected none", l, late[8 * l +: 8],
                         dropped[8 * l +: 8]));
      end
    end
  endtask

  // Four active lines after FIRST_ACTIVE_LINE 5, so that line 0 of the new
  // frame comes while the lane is still draining line 3 of the old one. That
  // line 0 must come out whole, byte for byte the pass-through picture, and
  // no underflow bit may rise. With +lanes=2 both lanes run the same camera
  // and take the same writes. With +lanes=1 the partner stays in soft reset.
  // The _set run also writes ACTIVE_START, HUE, LUMA_GAIN and NCO_INCREMENT
  // with each change.
  task automatic run_handover_even(input bit with_settings);
    int changes;
    int frames;
    int writes;
    int old_frame;
    int new_frame;
    int first_active;
    int first_partner;
    int failed;
    int errors_before;
    logic [15:0] status;
    logic [15:0] sticky;
    string what;
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = 2;
    end
    line_length = 136;
    active_start = 11;
    active_length = 64;
    active_lines = 4;
    burst_start = 2;
    burst_length = 8;
    hsync_min = 6;
    vsync_min = 14;
    hsync_pulse = 10;
    vsync_pulse = 16;

    // Frames of 9 lines, longer where the writes of one change, about 5.1 us
    // each, do not fit between line 1 and the last line
    writes = lanes * (with_settings ? 5 : 1);
    first_line = 5;
    while (real'((first_line + active_lines - 2) * line_length) * afe_period < writes * 5100.0) begin
      first_line++;
    end
    frame_lines = first_line + active_lines;
    if (!$value$plusargs("changes=%d", changes)) begin
      changes = changes_that_fit(16);
    end
    handover_frames(changes, with_settings, frames);

    pulse_reset(200.0);
    write_geometry();
    build_stream(frames, 2);
    wait_ready();
    wait_geometry();
    release_lane();
    u_video.restart(RULE_PASS);
    for (int f = 0; f < frames; f++) begin
      if (is_filtered_frame(f)) begin
        u_video.set_rule(f, RULE_LIMIT);
      end
    end
    first_active = actives_seen;
    first_partner = partner_actives;
    u_source.start(0);
    stream_edge = afe_edge;
    if (with_settings) begin
      fork
        follow_active_start(frames);
      join_none
    end

    failed = 0;
    for (int k = 0; k < changes; k++) begin
      old_frame = 2 + 3 * k;
      new_frame = old_frame + 1;

      // New set in the middle of the old frame, and back in the new one
      wait_line(old_frame, 1);
      write_set(new_frame, with_settings);
      expect_frame(old_frame, "the change to FIRST_ACTIVE_LINE 0");
      wait_line(new_frame, 1);
      write_set(new_frame + 1, with_settings);
      expect_frame(new_frame, $sformatf("the change back to FIRST_ACTIVE_LINE %0d", first_line));

      // Line 0 of the new frame on each port, and the sticky bits, which are
      // cleared so that each change is judged alone
      wait_line(new_frame + 1, 1);
      errors_before = errors;
      check_line(first_active, new_frame, 0, "line 0 after the hand-over");
      if (lanes == 2) begin
        check_line(first_partner, new_frame, 0, "line 0 after the hand-over", 1);
      end
      read_register(STATUS, status);
      $display("change %0d: STATUS %04x after frame %0d", k, status, new_frame);
      if ((status & running_locked()) != running_locked()) begin
        report($sformatf("change %0d: STATUS %04x, a running lane is not frame locked", k, status));
      end
      sticky = status & running_sticky();
      if (sticky != 0) begin
        report($sformatf("change %0d: STATUS %04x shows an underflow or a sync loss by frame %0d", k, status, new_frame));
        write_register(STATUS, sticky);
      end
      if (errors != errors_before) begin
        failed++;
      end
    end

    wait_stream_end();
    expect_lines(frames * active_lines);
    expect_no_losses();
    what = with_settings ? ", ACTIVE_START, HUE, LUMA_GAIN and NCO_INCREMENT" : "";
    $display("%0d lane(s), CHROMA_TAPS %0d, afe_clk %0.3f ns, FIRST_ACTIVE_LINE %0d to 0%s and back %0d times: %0d changes failed, %0d active lines out",
             lanes, CHROMA_TAPS, afe_period, first_line, what, changes, failed, u_video.lines_done);
  endtask

  // Filter set of the lane, the old one or the new one
  task automatic write_filter_set(input bit changed, input bit on_partner = 0);
    logic [6:0] offsets [0:5];
    logic [15:0] old_set [0:5];
    logic [15:0] new_set [0:5];
    offsets = '{K_TABLE_Y_0, K_TABLE_C_0, LIMIT, MOTION_THRESHOLD, MOTION_CONTROL, FILTER_CONTROL};
    old_set = '{16'h89AB, 16'h89AB, 16'h0606, 16'h0808, 16'h0F00, 16'h0001};
    new_set = '{16'h0000, 16'h0000, 16'h0101, 16'h0000, 16'h0002, 16'h0000};
    for (int r = 0; r < 6; r++) begin
      if (on_partner) begin
        write_partner(offsets[r], changed ? new_set[r] : old_set[r]);
      end else begin
        write_lane(offsets[r], changed ? new_set[r] : old_set[r]);
      end
    end
  endtask

  // An odd number of active lines, so that the old frame's last line p is
  // even and line 0 of the new frame follows it in the same buffer halves.
  // Line p must still be filtered against its reference, be written back to
  // its own frame's buffer and not be dropped. Both lanes run the same
  // camera and settings, and only the lane under test changes
  // FIRST_ACTIVE_LINE. The partner's output of the same line in the same
  // frame is then the filtered value, and the frames before the first
  // change show that the two lanes agree. With +lanes=1 the partner stays
  // in soft reset and that comparison is left out.
  //
  // The _set run also gives the lane under test a new filter set with each
  // change, which its last old line must not take, and restores the old set
  // with the change back. The partner keeps the old set throughout. Frames
  // alternate in brightness and colour by 4 codes, and the old set's motion
  // thresholds of 8 and SPREAD_DECAY of 15 keep that from reading as motion,
  // so that the filter moves many bytes of a line toward its reference. The
  // frames grow until the writes fit.
  task automatic run_handover_odd(input bit with_settings);
    int changes;
    int frames;
    int last;
    int bursts;
    int old_frame;
    int new_frame;
    int back_frame;
    int first_active;
    int first_partner;
    int reference;
    int own;
    int reads [0:1];
    int own_writes;
    int other_writes;
    int filtered;
    int ignored;
    int from_edge;
    int to_edge;
    logic [15:0] old_status;
    logic [15:0] status;
    logic [15:0] dropped;
    logic [1:0] valid;
    int writes;
    string running;
    string what;
    if (!$value$plusargs("lines=%d", active_lines)) begin
      active_lines = 9;
    end
    if (!$value$plusargs("first=%d", first_line)) begin
      first_line = 4;
    end
    if (!$value$plusargs("lanes=%d", lanes)) begin
      lanes = 2;
    end
    line_length = 136;
    active_start = 10;
    active_length = 64;
    burst_start = 2;
    burst_length = 8;
    hsync_min = 6;
    vsync_min = 14;
    hsync_pulse = 10;
    vsync_pulse = 16;

    // Writes of the change from line 1 of the old frame, and of the change
    // back after the STATUS read in line 3 of the new one, about 5.1 us each
    writes = 7;
    frame_lines = first_line + active_lines;
    while (with_settings && (real'((frame_lines - 2) * line_length) * afe_period < writes * 5100.0 ||
                             real'((frame_lines - 4) * line_length) * afe_period < (writes + lanes) * 5100.0)) begin
      first_line++;
      frame_lines++;
    end
    last = active_lines - 1;
    bursts = active_length / 32;
    if (!$value$plusargs("changes=%d", changes)) begin
      changes = changes_that_fit(with_settings ? 4 : 8);
    end
    handover_frames(changes, 0, frames);
    for (int f = 0; f < FRAMES; f++) begin
      frame_lift[f] = with_settings ? 4 * (f % 2) : 0;
    end

    pulse_reset(200.0);
    write_geometry();
    if (with_settings) begin
      write_filter_set(0);
      if (lanes == 2) begin
        write_filter_set(0, 1);
      end
    end
    build_stream(frames, 2);
    wait_ready();
    wait_geometry();
    release_lane();
    u_video.restart(RULE_PASS);
    for (int f = 0; f < frames; f++) begin
      if (is_filtered_frame(f)) begin
        u_video.set_rule(f, RULE_LIMIT);
      end
    end
    first_active = actives_seen;
    first_partner = partner_actives;
    u_source.start(0);
    stream_edge = afe_edge;

    for (int k = 0; k < changes; k++) begin
      old_frame = 2 + 3 * k;
      new_frame = old_frame + 1;
      back_frame = old_frame + 2;

      // Change on the lane alone, in the middle of the old frame, then its
      // valid bits once its first write-back is done
      wait_line(old_frame, 1);
      write_lane(FIRST_ACTIVE_LINE, 16'h0000);
      if (with_settings) begin
        write_filter_set(1);
      end
      expect_frame(old_frame, "the change to FIRST_ACTIVE_LINE 0");
      if (active_lines >= 3) begin
        wait_line(old_frame, first_line + 2);
      end
      read_register(STATUS, old_status);

      // The new frame is not valid while it is being written
      if (active_lines >= 3) begin
        wait_line(new_frame, 3);
        read_register(STATUS, status);
        valid = lane == 0 ? status[5:4] : status[7:6];
        if (valid != 2'b00) begin
          report($sformatf("frame %0d (new): lane %0d frame buffer valid bits %b while the frame is written, expected 00",
                           new_frame, lane, valid));
        end
      end else begin
        wait_line(new_frame, 0);
      end

      // Back to the first set. The partner's SYNC_THRESHOLD moves by one
      // code, which no camera sample lies between, so that its set changes
      // as well and its back frame also passes through. Both lanes then
      // filter the next old frame against the same reference.
      write_lane(FIRST_ACTIVE_LINE, 16'(first_line));
      if (with_settings) begin
        write_filter_set(0);
      end
      if (lanes == 2) begin
        write_partner(SYNC_THRESHOLD, 16'(k % 2 == 0 ? 129 : 128));
      end
      expect_frame(new_frame, "the change back");

      // Back frame: no valid bit, nothing sticky, nothing dropped
      wait_line(back_frame, 1);
      read_register(STATUS, status);
      $display("change %0d: STATUS %04x in frame %0d, %04x in frame %0d", k, old_status, old_frame, status, back_frame);
      if ((status & 16'h0030 << 2 * lane) != 0 || (lanes == 2 && (status & 16'h0030 << 2 * partner) != 0) ||
          (status & running_sticky()) != 0 || (status & running_locked()) != running_locked()) begin
        report($sformatf("frame %0d (back): STATUS %04x, expected the lanes frame locked with no valid bit and nothing sticky",
                         back_frame, status));
      end
      read_register(DROP_COUNT, dropped);
      if (dropped[8 * lane +: 8] != 0 || (lanes == 2 && dropped[8 * partner +: 8] != 0)) begin
        report($sformatf("change %0d: dropped counts %0d and %0d of lanes 0 and 1, expected none", k, dropped[7:0],
                         dropped[15:8]));
      end

      // The old frame's reference buffer, from its reference reads, and its
      // own buffer, the other one
      from_edge = edge_of_line(old_frame, first_line);
      to_edge = edge_of_line(new_frame, 0);
      for (int b = 0; b < 2; b++) begin
        reads[b] = 0;
        for (int row = 0; row < active_lines; row++) begin
          reads[b] += bursts_between(0, bank(b), row, from_edge, to_edge);
        end
      end
      if ((reads[0] > 0) == (reads[1] > 0)) begin
        report($sformatf("frame %0d (old): %0d and %0d reference read bursts from buffers 0 and 1, expected reads from one",
                         old_frame, reads[0], reads[1]));
      end
      reference = reads[1] > reads[0] ? 1 : 0;
      own = 1 - reference;
      valid = lane == 0 ? old_status[5:4] : old_status[7:6];
      if (!valid[reference] || (active_lines >= 3 && valid[own])) begin
        report($sformatf("frame %0d (old): lane %0d frame buffer valid bits %b, expected buffer %0d's alone", old_frame,
                         lane, valid, reference));
      end

      // Write-backs, row by row: the old frame's into its own buffer and the
      // new frame's into the other
      to_edge = edge_of_line(back_frame, 0);
      for (int row = 0; row < active_lines; row++) begin
        own_writes = bursts_between(1, bank(own), row, from_edge, to_edge);
        other_writes = bursts_between(1, bank(reference), row, from_edge, to_edge);
        if (own_writes != bursts || other_writes != bursts) begin
          report($sformatf("row %0d: %0d write bursts to bank %0d (frame %0d) and %0d to bank %0d (frame %0d), expected %0d and %0d",
                           row, own_writes, bank(own), old_frame, other_writes, bank(reference), new_frame, bursts, bursts));
        end
      end

      // Every line of the old frame from both ports, and of the frames
      // before the first change
      if (lanes == 1) begin
        continue;
      end
      if (k == 0) begin
        for (int f = 0; f < 2; f++) begin
          for (int p = 0; p < active_lines; p++) begin
            compare_ports(first_active, first_partner, f, p, "before the changes", ignored);
          end
        end
      end
      for (int p = 0; p < active_lines; p++) begin
        compare_ports(first_active, first_partner, old_frame, p, p == last ? "last line of the old frame" : "old frame",
                      filtered);
        if (p == last && filtered == 0) begin
          report($sformatf("frame %0d line %0d on vout%0d is the pass-through picture, so it shows no filtering", old_frame,
                           p, partner));
        end
        if (p == last && with_settings && filtered < active_length / 2) begin
          report($sformatf("frame %0d line %0d on vout%0d: %0d bytes off the pass-through picture, expected at least %0d",
                           old_frame, p, partner, filtered, active_length / 2));
        end
      end
    end

    wait_stream_end();
    expect_lines(frames * active_lines);
    expect_no_losses();
    running = lanes == 2 ? $sformatf("lanes %0d and %0d", lane, partner) :
                           $sformatf("lane %0d alone, lane %0d in soft reset", lane, partner);
    what = with_settings ? " with a new filter set" : "";
    $display("%s, CHROMA_TAPS %0d, %0d active lines, FIRST_ACTIVE_LINE %0d to 0%s and back %0d times on lane %0d: %0d active lines out",
             running, CHROMA_TAPS, active_lines, first_line, what, changes, lane, u_video.lines_done);
  endtask

  // A geometry written in soft reset, the last register about 30 us before a
  // free-running line reference. The whole set must be in use from that
  // reference on, so 45 us after the last write the port runs lines of the
  // new length and size, and every active line of the first locked frame
  // comes out.
  task automatic run_soft_reset_set();
    int frames;
    int first_sav;
    int reference;
    int start_edge;
    int seen;
    real write_span;
    realtime last_write;
    frames = 3;
    line_length = 145;
    active_start = 28;
    active_length = 64;
    first_line = 0;
    active_lines = 8;
    burst_start = 4;
    burst_length = 16;
    frame_lines = 12;
    for (int f = 0; f < FRAMES; f++) begin
      frame_blank[f] = CAMERA_BLANK;
      frame_nco[f] = 64'h4000_0000;
      camera_nco[f] = 64'h4000_0000;
      frame_first_line[f] = first_line;
      frame_active_start[f] = active_start;
    end
    watchdog_us = 800.0;

    pulse_reset(200.0);
    build_stream(frames, 0);
    u_sdram.line_words[lane] = active_length / 4;
    u_sdram.line_rows[lane] = active_lines;

    // Free-running lines at the reset geometry. Their line reference comes
    // about ACTIVE_START + 76 clocks ahead of SAV, and an error of a few
    // microseconds in that estimate does not matter here.
    seen = lines_seen;
    while (lines_seen < seen + 2) begin
      @(posedge afe_clk);
    end
    first_sav = line_sav[(lines_seen - 1) % 4096];
    reference = first_sav - RESET_ACTIVE_START - 76;
    write_span = 7.0 * 5100.0 + 4700.0;
    while (real'(reference - afe_edge) * afe_period < 30000.0 + write_span + 2000.0) begin
      reference += RESET_LINE_LENGTH;
    end
    start_edge = reference - int'((30000.0 + write_span) / afe_period);
    while (afe_edge < start_edge) begin
      @(posedge afe_clk);
    end

    write_lane(ACTIVE_START, 16'(active_start));
    write_lane(FIRST_ACTIVE_LINE, 16'(first_line));
    write_lane(ACTIVE_LINES, 16'(active_lines));
    write_lane(BURST_START, 16'(burst_start));
    write_lane(BURST_LENGTH, 16'(burst_length));
    write_lane(SYNC_WIDTHS, 16'(vsync_min << 8 | hsync_min));
    write_lane(ACTIVE_LENGTH, 16'(active_length));
    write_lane(LINE_LENGTH, 16'(line_length));
    last_write = u_spi.commit_time + 5.0 * core_period;
    $display("last write acts at %0.1f us, about %0.1f us before the estimated line reference", last_write / 1000.0,
             (real'(reference - afe_edge) * afe_period - ($realtime - last_write)) / 1000.0);

    #(last_write + 45000.0 - $realtime);
    if (lines_seen < 2 || line_blank[(lines_seen - 1) % 4096] != 1 || line_body[(lines_seen - 1) % 4096] != 2 * active_length ||
        line_sav[(lines_seen - 1) % 4096] - line_sav[(lines_seen - 2) % 4096] != line_length) begin
      report($sformatf("45 us after the last write: last free-running line of %0d clocks with %0d bytes between SAV and EAV, expected %0d and %0d",
                       line_sav[(lines_seen - 1) % 4096] - line_sav[(lines_seen - 2) % 4096],
                       line_body[(lines_seen - 1) % 4096], line_length, 2 * active_length));
    end
    release_lane();
    u_video.restart(RULE_PASS);
    u_video.set_rules_from(1, RULE_LIMIT);
    u_source.start(0);

    wait_stream_end();
    expect_lines(frames * active_lines);
    $display("lane %0d: %0d active lines out of %0d frames locked after the release", lane, u_video.lines_done, frames);
  endtask

  // A write driven by the bench at 1.25 MHz, with rst_n pulsed after rising
  // edge rise, either while spi_sclk is still high or in the low phase after it
  task automatic slow_write(input logic [6:0] address, input logic [15:0] value, input int rise, input bit in_high,
                            input real reset_length);
    logic [23:0] frame;
    frame = {1'b0, address, value};
    own_spi = 1;
    own_rises = 0;
    own_frame = 1;
    miso_seen = 0;
    own_cs_n = 0;
    for (int i = 23; i >= 0; i--) begin
      own_mosi = frame[i];
      if (own_rises == rise && !in_high) begin
        #100.0;
        pulse_reset(reset_length);
        #(SPI_SLOW_HALF - 100.0 - reset_length);
      end else begin
        #(SPI_SLOW_HALF);
      end
      own_sclk = 1;
      own_rises++;
      if (own_rises == rise && in_high) begin
        #100.0;
        pulse_reset(reset_length);
        #(SPI_SLOW_HALF - 100.0 - reset_length);
      end else begin
        #(SPI_SLOW_HALF);
      end
      own_sclk = 0;
    end
    #(SPI_SLOW_HALF);
    own_cs_n = 1;
    own_mosi = 0;
    own_frame = 0;
    #(2 * SPI_SLOW_HALF);
    own_spi = 0;
  endtask

  // spi_miso is low through the whole of a write, the reset included
  always @(spi_miso or rst_n) begin
    if (own_frame && !miso_seen && rst_n === 1'b1 && spi_miso !== 1'b0) begin
      report($sformatf("spi_miso went %b after rising edge %0d of a write cut by rst_n", spi_miso, own_rises));
      miso_seen = 1;
    end
  end

  // A frame whose spi_cs_n fell during rst_n, clocked after it
  task automatic write_across_reset(input logic [6:0] address, input logic [15:0] value);
    logic [23:0] frame;
    frame = {1'b0, address, value};
    own_spi = 1;
    own_rises = 0;
    own_frame = 1;
    rst_n = 0;
    #60.0;
    own_cs_n = 0;
    #60.0;
    rst_n = 1;
    u_video.restart(RULE_NONE);
    for (int i = 23; i >= 0; i--) begin
      own_mosi = frame[i];
      #(SPI_SLOW_HALF);
      own_sclk = 1;
      own_rises++;
      #(SPI_SLOW_HALF);
      own_sclk = 0;
    end
    #(SPI_SLOW_HALF);
    own_cs_n = 1;
    own_mosi = 0;
    own_frame = 0;
    #(2 * SPI_SLOW_HALF);
    own_spi = 0;
  endtask

  task automatic run_spi_reset(input bit in_high);
    string low_high;
    logic [15:0] value;
    watchdog_us = 200.0;
    pulse_reset(200.0);
    #1000.0;

    // rst_n cuts a write after its first rising edge; the rest of the frame is ignored
    slow_write(7'h40, 16'h3355, 1, in_high, 120.0);
    expect_register(7'h40, 16'hFFFF, 16'(RESET_LINE_LENGTH), "lane 1 LINE_LENGTH after a write cut by rst_n");
    expect_register(CHIP_ID, 16'hFFFF, 16'h4B54, "CHIP_ID after a write cut by rst_n");

    // A frame that begins during rst_n is ignored as well
    write_across_reset(7'h40, 16'h0123);
    expect_register(7'h40, 16'hFFFF, 16'(RESET_LINE_LENGTH), "lane 1 LINE_LENGTH after a write begun during rst_n");

    // Frames that begin in the first core cycles after rst_n are taken
    for (int step = 0; step < 5; step++) begin
      rst_n = 0;
      #120.0;
      rst_n = 1;
      #(0.5 + 4.0 * step);
      write_register(7'h40, 16'h0200 + 16'(step));
      expect_register(7'h40, 16'hFFFF, 16'h0200 + 16'(step),
                      $sformatf("lane 1 LINE_LENGTH written by a frame begun %0.1f ns after rst_n", 0.5 + 4.0 * step));
    end
    rst_n = 0;
    #120.0;
    rst_n = 1;
    #0.5;
    expect_register(CHIP_ID, 16'hFFFF, 16'h4B54, "CHIP_ID read by a frame begun 0.5 ns after rst_n");
    low_high = in_high ? "high" : "low";
    $display("rst_n across rising edge 1 of a write, spi_sclk %s: %0d errors", low_high, total_errors());
  endtask

  initial begin
    string level;
    errors = 0;
    messages = 0;
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    own_spi = 0;
    own_sclk = 0;
    own_cs_n = 1;
    own_mosi = 0;
    own_frame = 0;
    miso_seen = 0;
    own_rises = 0;
    for (int b = 0; b < 4; b++) begin
      open_row[b] = 0;
      for (int row = 0; row < 1024; row++) begin
        read_bursts[b][row] = 0;
        write_bursts[b][row] = 0;
      end
    end
    for (int f = 0; f < FRAMES; f++) begin
      frame_hue[f] = RESET_HUE;
      frame_luma_gain[f] = RESET_LUMA_GAIN;
      frame_roll[f] = 0;
      frame_lift[f] = 0;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "last_lines";
    end
    if (!$value$plusargs("lane=%d", lane)) begin
      lane = 0;
    end
    partner = 1 - lane;
    lanes = 1;

    // Sync widths, with camera pulses 4 and 12 samples over them
    hsync_min = 8;
    vsync_min = 24;
    hsync_pulse = 12;
    vsync_pulse = 36;
    bursts_logged = 0;
    u_video.name = $sformatf("video%0d", lane);
    #10;
    u_sdram.clock_period = 2.0 * core_period;
    case (test)
      "last_lines": run_last_lines();
      "nco_change": run_parameter_change(0);
      "blank_change": run_parameter_change(1);
      "first_line_change": run_first_line_change(0);
      "first_line_set": run_first_line_change(1);
      "soft_reset_set": run_soft_reset_set();
      "handover_even": run_handover_even(0);
      "handover_even_set": run_handover_even(1);
      "handover_odd": run_handover_odd(0);
      "handover_odd_set": run_handover_odd(1);
      "spi_reset": begin
        if (!$value$plusargs("sclk=%s", level)) begin
          level = "low";
        end
        run_spi_reset(level == "high");
      end
      default: report($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
