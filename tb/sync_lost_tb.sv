// Sync-lost status bits as the recorder sees them over SPI
module sync_lost_tb;

  localparam logic [6:0] CONTROL      = 7'h01;
  localparam logic [6:0] STATUS       = 7'h02;
  localparam logic [6:0] BIST_CONTROL = 7'h05;

  localparam logic [6:0] LINE_LENGTH       = 7'h00;
  localparam logic [6:0] ACTIVE_START      = 7'h01;
  localparam logic [6:0] ACTIVE_LENGTH     = 7'h02;
  localparam logic [6:0] FIRST_ACTIVE_LINE = 7'h03;
  localparam logic [6:0] ACTIVE_LINES      = 7'h04;
  localparam logic [6:0] BURST_START       = 7'h05;
  localparam logic [6:0] BURST_LENGTH      = 7'h06;

  localparam logic [15:0] LOCKED0 = 16'h0002;
  localparam logic [15:0] LOCKED1 = 16'h0004;
  localparam logic [15:0] LOST0   = 16'h4000;
  localparam logic [15:0] LOST1   = 16'h8000;
  localparam logic [15:0] WATCHED = 16'hC006;

  // Frames of seven lines of 160 samples, lines 1 and 2 active. The sync
  // widths keep their reset values (HSYNC_MIN 16, VSYNC_MIN 128).
  localparam int LINE          = 160;
  localparam int FRAME_LINES   = 7;
  localparam int HSYNC_PULSE   = 20;
  localparam int VSYNC_PULSE   = 140;
  localparam int LOSS_POSITION = LINE + 64;
  localparam logic [9:0] SYNC_TIP = 10'd16;
  localparam logic [9:0] BLANK    = 10'd240;

  // The pins give a write's action only as three to five core cycles after
  // its 24th rising spi_sclk edge. In simulation the SPI synchronizers take a
  // fixed time: with E the core clock edge that first samples the spi_sclk
  // edge, a read (8th edge) shows STATUS as it stands after edge E + 2 and a
  // write (24th edge) acts on edge E + 3.
  localparam int READ_VIEW   = 2;
  localparam int WRITE_ACTS  = 3;
  localparam int FIRST_READ  = -4;
  localparam int LAST_READ   = 28;

  // Board clocks and pins
  real core_period;
  real afe_period;
  longint core_ps;
  longint afe_ps;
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

  int afe_edge;
  longint afe_rise_ps;
  longint core_cycles;
  longint core_rise_ps;
  int spi_rises;
  longint spi_rise_edge [1:24];

  string test;
  int errors;
  int messages;
  real watchdog_us;
  real target_phase;
  int longest_pad;
  int pipeline_stages;

  // Cameras
  logic [9:0] camera [0:1];
  bit camera_on [0:1];
  int camera_x [0:1];
  int camera_line [0:1];
  int start_request [0:1];
  bit join_request [0:1];
  int stop_line [0:1];
  int pad_line [0:1];
  int pad [0:1];
  int start_edge [0:1];
  int frame_starts [0:1];
  int lock_frame [0:1];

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
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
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

  assign afe0_d = camera[0];
  assign afe1_d = camera[1];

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
    core_ps = longint'(int'(core_period * 1000.0));
    afe_ps = longint'(int'(afe_period * 1000.0));
    clk_core = 0;
    afe_clk = 0;
    afe_edge = 0;
    afe_rise_ps = 0;
    core_cycles = 0;
    core_rise_ps = 0;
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

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  always @(posedge afe_clk) begin
    afe_edge++;
    afe_rise_ps = now_ps();
  end

  always @(posedge clk_core) begin
    core_cycles++;
    core_rise_ps = now_ps();
  end

  // The core clock edge that first samples each rising spi_sclk edge of a frame
  always @(negedge spi_cs_n) begin
    spi_rises = 0;
  end

  always @(posedge spi_sclk) begin
    if (!spi_cs_n && spi_rises < 24) begin
      spi_rises++;
      spi_rise_edge[spi_rises] = core_cycles + 1;
    end
  end

  // Reporting
  task automatic report(input string text);
    errors++;
    if (messages < 12) begin
      $display("ERROR bench at %0.1f ns: %s", $realtime, text);
    end
    messages++;
  endtask

  function automatic int total_errors();
    return errors + u_sdram.errors + u_spi.errors + u_pins.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, sdram %0d, spi %0d, pins %0d)", total, errors, u_sdram.errors,
               u_spi.errors, u_pins.errors);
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

  // Cameras: each line ends in its sync pulse, and the pulse before line 0
  // is a vertical sync. A stopped camera sends blank level, with no line start.
  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      camera[lane] = BLANK;
      camera_on[lane] = 0;
      camera_x[lane] = 0;
      camera_line[lane] = 0;
      start_request[lane] = -1;
      join_request[lane] = 0;
      stop_line[lane] = -1;
      pad_line[lane] = -1;
      pad[lane] = 0;
      start_edge[lane] = 0;
      frame_starts[lane] = 0;
      lock_frame[lane] = 0;
    end
  end

  function automatic int camera_line_length(input int lane, input int line);
    return LINE + (line == pad_line[lane] ? pad[lane] : 0);
  endfunction

  always @(negedge afe_clk) begin
    int length;
    int pulse;
    for (int lane = 0; lane < 2; lane++) begin
      if (start_request[lane] >= 0) begin
        camera_on[lane] = 1;
        camera_line[lane] = start_request[lane];
        camera_x[lane] = 0;
        start_request[lane] = -1;
      end else if (join_request[lane]) begin
        camera_on[lane] = camera_on[1 - lane];
        camera_line[lane] = camera_line[1 - lane];
        camera_x[lane] = camera_x[1 - lane];
        join_request[lane] = 0;
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      if (camera_on[lane]) begin
        if (camera_x[lane] == camera_line_length(lane, camera_line[lane])) begin
          camera_x[lane] = 0;
          camera_line[lane] = (camera_line[lane] + 1) % FRAME_LINES;
          start_edge[lane] = afe_edge + 1;
          if (camera_line[lane] == 0) begin
            frame_starts[lane]++;
          end
          if (camera_line[lane] == stop_line[lane]) begin
            camera_on[lane] = 0;
            stop_line[lane] = -1;
            pad_line[lane] = -1;
          end
        end
        length = camera_line_length(lane, camera_line[lane]);
        pulse = camera_line[lane] == FRAME_LINES - 1 ? VSYNC_PULSE : HSYNC_PULSE;
        camera[lane] <= camera_on[lane] && camera_x[lane] >= length - pulse ? SYNC_TIP : BLANK;
        camera_x[lane]++;
      end else begin
        camera[lane] <= BLANK;
      end
    end
  end

  // A camera starts with the blank part of the given line, so its first line
  // start is that of the next line. Started on line 1, the lane is frame
  // locked by the next vertical sync.
  task automatic start_cameras(input bit [1:0] lanes, input int line, input int last_line = -1);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        stop_line[lane] = last_line;
        pad_line[lane] = -1;
        start_request[lane] = line;
        lock_frame[lane] = frame_starts[lane] + 1;
      end
    end
    @(negedge afe_clk);
    #0.1;
  endtask

  // A stopped camera joins the running one of the other lane in step, in
  // the middle of its line, and may first see a vertical sync
  task automatic join_camera(input int lane);
    stop_line[lane] = -1;
    pad_line[lane] = -1;
    join_request[lane] = 1;
    lock_frame[lane] = frame_starts[lane] + 2;
    @(negedge afe_clk);
    #0.1;
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge afe_clk);
  endtask

  task automatic wait_edge(input int edge_number);
    while (afe_edge < edge_number) begin
      @(posedge afe_clk);
    end
  endtask

  task automatic wait_frame_starts(input int lane, input int count);
    int target;
    target = frame_starts[lane] + count;
    while (frame_starts[lane] < target) begin
      @(negedge afe_clk);
    end
  endtask

  // A lane released from reset in the middle of a frame may first see the
  // vertical sync that ends its unlocked state, and lock at the one after
  task automatic lock_after_release(input bit [1:0] lanes);
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        lock_frame[lane] = frame_starts[lane] + 2;
      end
    end
  endtask

  task automatic wait_frame_lock(input bit [1:0] lanes);
    for (int lane = 0; lane < 2; lane++) begin
      while (lanes[lane] && frame_starts[lane] < lock_frame[lane]) begin
        @(negedge afe_clk);
      end
    end
    wait_clocks(40);
  endtask

  // Time of a future clock edge
  function automatic longint afe_edge_ps(input longint edge_number);
    return afe_rise_ps + (edge_number - afe_edge) * afe_ps;
  endfunction

  function automatic longint core_edge_ps(input longint edge_number);
    return core_rise_ps + (edge_number - core_cycles) * core_ps;
  endfunction

  // The first core clock edge after a time
  function automatic longint core_edge_after(input longint time_ps);
    return core_cycles + (time_ps - core_rise_ps) / core_ps + 1;
  endfunction

  function automatic real circular_distance(input real a, input real b);
    real d;
    d = a - b;
    d = d - $floor(d / real'(core_ps)) * real'(core_ps);
    return d < real'(core_ps) - d ? d : real'(core_ps) - d;
  endfunction

  // The loss is placed at a fixed phase of afe_clk against clk_core, so that
  // every trial of a run crosses into the core on the same edge. The phase is
  // chosen away from the edges that a register a few afe_clk cycles down the
  // pipeline would meet.
  task automatic choose_phase();
    real best;
    real margin;
    real nearest;
    best = -1.0;
    target_phase = real'(core_ps) / 2.0;
    for (int step = 1; step < 100; step++) begin
      nearest = real'(core_ps);
      for (int stage = 0; stage < pipeline_stages; stage++) begin
        margin = circular_distance(real'(core_ps) * step / 100.0, real'(afe_ps * stage));
        nearest = margin < nearest ? margin : nearest;
      end
      if (nearest > best) begin
        best = nearest;
        target_phase = real'(core_ps) * step / 100.0;
      end
    end
  endtask

  // Stops the cameras of the given lanes after a line start in the middle of
  // the next frame. Returns the afe_clk edge that captures the sample at
  // LINE_LENGTH + 64 and the first core clock edge after it.
  task automatic plan_loss(input bit [1:0] lanes, output int loss_edge, output longint reference_edge);
    int lead;
    int chosen_line;
    int chosen_pad;
    int candidate;
    longint after;
    real phase;
    real best;
    lead = lanes[0] ? 0 : 1;
    wait_frame_starts(lead, 1);
    if (lanes == 2'b11 && start_edge[0] != start_edge[1]) begin
      report("the two cameras are not in step for a loss on both lanes");
    end
    best = real'(core_ps);
    chosen_line = 4;
    chosen_pad = 0;
    for (int k = 0; k < 3; k++) begin
      int line;
      line = k == 0 ? 4 : k == 1 ? 3 : 5;
      for (int p = 0; p <= longest_pad; p++) begin
        candidate = start_edge[lead] + line * LINE + p + LOSS_POSITION;
        after = core_edge_after(afe_edge_ps(candidate));
        phase = real'(core_edge_ps(after) - afe_edge_ps(candidate));
        if (circular_distance(phase, target_phase) < best - 1.0) begin
          best = circular_distance(phase, target_phase);
          chosen_line = line;
          chosen_pad = p;
        end
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lanes[lane]) begin
        pad[lane] = chosen_pad;
        pad_line[lane] = chosen_line - 1;
        stop_line[lane] = chosen_line;
      end
    end
    loss_edge = start_edge[lead] + chosen_line * LINE + chosen_pad + LOSS_POSITION;
    reference_edge = core_edge_after(afe_edge_ps(loss_edge));
  endtask

  // A loss, waited out
  task automatic lose_sync(input bit [1:0] lanes);
    int loss_edge;
    longint reference_edge;
    plan_loss(lanes, loss_edge, reference_edge);
    wait_edge(loss_edge + 24);
  endtask

  // Registers
  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    u_spi.write(address, value);
  endtask

  task automatic write_lane(input int lane, input logic [6:0] offset, input logic [15:0] value);
    write_register((lane == 0 ? 7'h20 : 7'h40) + offset, value);
  endtask

  task automatic read_status(output logic [15:0] value);
    u_spi.read(STATUS, value);
  endtask

  task automatic expect_status(input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_status(value);
    if ((value & mask) !== (expected & mask)) begin
      report($sformatf("%s: STATUS reads %04x, expected %04x under mask %04x", what, value, expected, mask));
    end
  endtask

  // A frame whose rising spi_sclk edge number rise falls halfway before core
  // clock edge clock_edge, so that this edge is the first to sample it
  task automatic access_on_edge(input bit read, input logic [6:0] address, input logic [15:0] value, input int rise,
                                input longint clock_edge, output logic [15:0] result);
    longint start_ps;
    start_ps = core_edge_ps(clock_edge) - core_ps / 2 - longint'((2 * rise - 1) * u_spi.HALF_PERIOD * 1000.0);
    if (start_ps < now_ps() || u_spi.busy) begin
      report($sformatf("no SPI frame can reach core clock edge %0d any more", clock_edge));
    end else begin
      #(real'(start_ps - now_ps()) / 1000.0);
    end
    u_spi.transfer(read, address, value, result, 24);
    if (spi_rise_edge[rise] != clock_edge) begin
      report($sformatf("rising spi_sclk edge %0d sampled on core clock edge %0d, meant for %0d", rise,
                       spi_rise_edge[rise], clock_edge));
    end
  endtask

  // Chip reset and lane setup
  task automatic pulse_reset(input real length);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic bring_up();
    pulse_reset(200.0);
    start_cameras(2'b11, 1);
    for (int lane = 0; lane < 2; lane++) begin
      write_lane(lane, LINE_LENGTH, 16'(LINE));
      u_sdram.line_words[lane] = 8;
      u_sdram.line_rows[lane] = 2;
    end
    for (int lane = 0; lane < 2; lane++) begin
      write_lane(lane, ACTIVE_START, 16'd40);
      write_lane(lane, ACTIVE_LENGTH, 16'd32);
      write_lane(lane, FIRST_ACTIVE_LINE, 16'd1);
      write_lane(lane, ACTIVE_LINES, 16'd2);
      write_lane(lane, BURST_START, 16'd8);
      write_lane(lane, BURST_LENGTH, 16'd16);
    end

    // In soft reset a lane takes a new set at its formatter's next
    // free-running line, which is up to 3300 clocks long until LINE_LENGTH
    // has been taken
    wait_clocks(3300 + 3 * LINE);
    write_register(CONTROL, 16'h0000);
    lock_after_release(2'b11);
    wait_frame_lock(2'b11);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "both lanes frame locked, no sync lost");
  endtask

  // Runs
  task automatic run_lanes();
    bring_up();

    // Lane 0 in the middle of a frame
    lose_sync(2'b01);
    expect_status(WATCHED, LOST0 | LOCKED1, "lane 0 lost sync, lane 1 locked and clear");
    start_cameras(2'b01, 1);
    wait_frame_lock(2'b01);
    expect_status(WATCHED, LOST0 | LOCKED0 | LOCKED1, "lane 0 sync lost kept through its relock");
    write_register(STATUS, 16'h0000);
    expect_status(WATCHED, LOST0 | LOCKED0 | LOCKED1, "lane 0 sync lost after a write of 0");
    write_register(STATUS, LOST1);
    expect_status(WATCHED, LOST0 | LOCKED0 | LOCKED1, "lane 0 sync lost after a write of 1 to lane 1's bit");
    write_register(STATUS, LOST0);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "lane 0 sync lost cleared by a write of 1");

    // Lane 1 in the middle of a frame
    lose_sync(2'b10);
    expect_status(WATCHED, LOST1 | LOCKED0, "lane 1 lost sync, lane 0 locked and clear");
    write_register(STATUS, LOST0);
    expect_status(WATCHED, LOST1 | LOCKED0, "lane 1 sync lost after a write of 1 to lane 0's bit");
    write_register(STATUS, LOST1);
    expect_status(WATCHED, LOCKED0, "lane 1 sync lost cleared by a write of 1");
    start_cameras(2'b10, 1);
    wait_frame_lock(2'b10);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "lane 1 locked again, nothing lost since the clear");

    // Two losses and a relock between two reads
    lose_sync(2'b01);
    start_cameras(2'b01, 1);
    wait_frame_lock(2'b01);
    lose_sync(2'b01);
    expect_status(WATCHED, LOST0 | LOCKED1, "lane 0 sync lost after two losses");
    write_register(STATUS, LOST0);
    expect_status(WATCHED, LOCKED1, "two losses of lane 0 cleared by one write of 1");
    wait_clocks(2 * LINE);
    expect_status(WATCHED, LOCKED1, "lane 0 sync lost still clear two lines after the write");

    // Losses while line locked only: plain lines, then lines that begin
    // with a vertical sync, which does not frame lock
    start_cameras(2'b01, 1, 4);
    wait_clocks(4 * LINE + LOSS_POSITION + 24);
    expect_status(WATCHED, LOCKED1, "a loss of lane 0 while line locked but not frame locked");
    start_cameras(2'b01, FRAME_LINES - 1, 2);
    wait_clocks(4 * LINE + LOSS_POSITION + 24);
    expect_status(WATCHED, LOCKED1, "a loss of lane 0 after a vertical sync that ended its unlocked state");

    // Both lanes on the same afe_clk edge
    join_camera(0);
    wait_frame_lock(2'b01);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "both lanes locked, nothing lost");
    lose_sync(2'b11);
    expect_status(WATCHED, LOST0 | LOST1, "both lanes lost sync together");
    write_register(STATUS, LOST0 | LOST1);
    expect_status(WATCHED, 16'h0000, "both sync-lost bits cleared by one write");
    start_cameras(2'b11, 1);
    wait_frame_lock(2'b11);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "both lanes locked again, nothing lost since the clear");
  endtask

  // One loss of a lane, met by a read or a write of 1 timed to a core clock
  // edge offset from the first one after the loss sample. Returns what the
  // read showed, or STATUS read after the write.
  task automatic timed_trial(input int lane, input bit read, input int offset, output logic [15:0] value);
    int loss_edge;
    longint reference_edge;
    logic [15:0] lost;
    logic [15:0] after;
    lost = lane == 0 ? LOST0 : LOST1;
    plan_loss(lane == 0 ? 2'b01 : 2'b10, loss_edge, reference_edge);
    access_on_edge(read, STATUS, lost, read ? 8 : 24, reference_edge + offset, value);
    wait_edge(loss_edge + 24);
    start_cameras(lane == 0 ? 2'b01 : 2'b10, 1);
    read_status(after);
    if (!read) begin
      value = after;
    end else if ((after & lost) == 0) begin
      report($sformatf("lane %0d: sync-lost clear after a loss met by a read %0d core cycles after the loss sample",
                       lane, offset));
    end
    write_register(STATUS, lost);
    wait_frame_lock(lane == 0 ? 2'b01 : 2'b10);
  endtask

  // A soft reset written after the loss has ended frame lock, while the loss
  // crosses into the core. The bit must still be set, and once.
  task automatic soft_reset_trial(input int lane, input int offset);
    int loss_edge;
    longint reference_edge;
    logic [15:0] lost;
    logic [15:0] ignored;
    lost = lane == 0 ? LOST0 : LOST1;
    plan_loss(lane == 0 ? 2'b01 : 2'b10, loss_edge, reference_edge);
    access_on_edge(0, CONTROL, lane == 0 ? 16'h0001 : 16'h0002, 24, reference_edge + offset, ignored);
    wait_edge(loss_edge + 24);
    expect_status(lost, lost, $sformatf("lane %0d sync lost with a soft reset written %0d core cycles after the loss sample",
                                        lane, offset));
    write_register(STATUS, lost);
    start_cameras(lane == 0 ? 2'b01 : 2'b10, 1);
    write_register(CONTROL, 16'h0000);
    lock_after_release(lane == 0 ? 2'b01 : 2'b10);
    wait_frame_lock(lane == 0 ? 2'b01 : 2'b10);
    expect_status(WATCHED, LOCKED0 | LOCKED1, $sformatf("lane %0d locked again, its loss cleared and not repeated", lane));
  endtask

  task automatic run_race(input int lane);
    logic [15:0] locked;
    logic [15:0] lost;
    logic [15:0] value;
    logic [15:0] value_low;
    logic [15:0] value_high;
    int low;
    int high;
    int middle;
    int fall;
    int shown;
    locked = lane == 0 ? LOCKED0 : LOCKED1;
    lost = lane == 0 ? LOST0 : LOST1;
    bring_up();

    // The first read that shows frame lock lost
    low = FIRST_READ;
    high = LAST_READ;
    timed_trial(lane, 1, low, value_low);
    if ((value_low & (locked | lost)) != locked) begin
      report($sformatf("lane %0d: STATUS %04x on a read %0d core cycles after the loss sample, expected still locked",
                       lane, value_low, low));
    end
    timed_trial(lane, 1, high, value_high);
    if ((value_high & (locked | lost)) != lost) begin
      report($sformatf("lane %0d: STATUS %04x on a read %0d core cycles after the loss sample, expected lost",
                       lane, value_high, high));
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      timed_trial(lane, 1, middle, value);
      if ((value & locked) == 0) begin
        high = middle;
        value_high = value;
      end else begin
        low = middle;
        value_low = value;
      end
    end
    fall = high;
    if ((value_low & lost) != 0) begin
      report($sformatf("lane %0d: sync lost read before frame lock reads lost", lane));
    end

    // The first read that shows sync lost. Frame lock falls one to three core
    // cycles after the afe_clk edge that ends it and the bit is set three to
    // five cycles after that edge, so the bit follows by at most four cycles.
    low = fall - 1;
    high = fall + 5;
    if ((value_high & lost) != 0) begin
      high = fall;
    end else begin
      low = fall;
      timed_trial(lane, 1, high, value);
      if ((value & lost) == 0) begin
        report($sformatf("lane %0d: sync lost still clear five core cycles after frame lock reads lost", lane));
      end
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      timed_trial(lane, 1, middle, value);
      if ((value & lost) != 0) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    shown = high;
    $display("lane %0d: frame lock reads lost from core clock edge %0d after the loss sample, sync lost from edge %0d",
             lane, fall, shown);
    if (shown > fall + 4) begin
      report($sformatf("lane %0d: sync lost read %0d core cycles after frame lock, at most 4 expected", lane, shown - fall));
    end

    // Writes of 1 acting just before, on and just after the edge that sets the bit
    timed_trial(lane, 0, shown + READ_VIEW - WRITE_ACTS - 1, value);
    if ((value & lost) == 0) begin
      report($sformatf("lane %0d: a write of 1 acting one core cycle before the loss cleared it", lane));
    end
    timed_trial(lane, 0, shown + READ_VIEW - WRITE_ACTS, value);
    if ((value & lost) == 0) begin
      report($sformatf("lane %0d: a write of 1 on the core cycle of the loss won over it", lane));
    end
    timed_trial(lane, 0, shown + READ_VIEW - WRITE_ACTS + 1, value);
    if ((value & lost) != 0) begin
      report($sformatf("lane %0d: sync lost still set after a write of 1 one core cycle after the loss", lane));
    end

    soft_reset_trial(lane, fall);
  endtask

  task automatic run_resets();
    int loss_edge;
    longint reference_edge;
    logic [15:0] ignored;
    logic [15:0] status;
    realtime start;
    bring_up();

    // Soft reset of a frame-locked lane
    write_register(CONTROL, 16'h0001);
    expect_status(WATCHED, LOCKED1, "lane 0 in soft reset, no sync lost");
    write_register(CONTROL, 16'h0000);
    lock_after_release(2'b01);
    wait_frame_lock(2'b01);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "lane 0 out of soft reset and locked, no sync lost");

    // Soft reset of lane 0 after its last line start and well before the loss
    // sample, held past it; the lane stays unlocked with its camera gone
    plan_loss(2'b01, loss_edge, reference_edge);
    access_on_edge(0, CONTROL, 16'h0001, 24, core_edge_after(afe_edge_ps(loss_edge - LOSS_POSITION + 100)), ignored);
    wait_edge(loss_edge + 24);
    write_register(CONTROL, 16'h0000);
    wait_clocks(LOSS_POSITION + 24);
    expect_status(WATCHED, LOCKED1, "lane 0 soft reset ahead of its loss");
    start_cameras(2'b01, 1);
    wait_frame_lock(2'b01);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "lane 0 locked again after its soft reset");

    // A loss that was read and cleared is not raised again by a later soft
    // reset, which finds the lane's crossing flipped by that loss
    lose_sync(2'b10);
    expect_status(WATCHED, LOST1 | LOCKED0, "lane 1 lost sync");
    write_register(STATUS, LOST1);
    start_cameras(2'b10, 1);
    wait_frame_lock(2'b10);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "lane 1 sync lost cleared and locked again");
    write_register(CONTROL, 16'h0002);
    expect_status(WATCHED, LOCKED0, "lane 1 in soft reset after a cleared loss");
    write_register(CONTROL, 16'h0000);
    lock_after_release(2'b10);
    wait_frame_lock(2'b10);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "lane 1 out of soft reset after a cleared loss");

    // A soft reset after a loss leaves the bit
    lose_sync(2'b10);
    expect_status(WATCHED, LOST1 | LOCKED0, "lane 1 lost sync");
    write_register(CONTROL, 16'h0002);
    start_cameras(2'b10, 1);
    wait_clocks(3 * LINE);
    expect_status(WATCHED, LOST1 | LOCKED0, "lane 1 sync lost kept in its soft reset");
    write_register(CONTROL, 16'h0000);
    lock_after_release(2'b10);
    wait_frame_lock(2'b10);
    expect_status(WATCHED, LOST1 | LOCKED0 | LOCKED1, "lane 1 sync lost kept through its soft reset and relock");
    write_register(STATUS, LOST1);
    expect_status(WATCHED, LOCKED0 | LOCKED1, "lane 1 sync lost cleared");

    // BIST holds both lanes while their cameras stop and start again
    write_register(CONTROL, 16'h0003);
    expect_status(WATCHED | 16'h0700, 16'h0000, "both lanes in soft reset, no sync lost");
    write_register(BIST_CONTROL, 16'h0001);
    start = $realtime;
    write_register(CONTROL, 16'h0000);
    start_cameras(2'b11, 1, 2);
    wait_clocks(2 * LINE + LOSS_POSITION + 24);
    start_cameras(2'b11, 1);
    status = 0;
    while (!status[9]) begin
      read_status(status);
      if ($realtime - start > 80000.0) begin
        report("BIST not done 80 us after its start");
        break;
      end
    end
    lock_after_release(2'b11);
    wait_frame_lock(2'b11);
    expect_status(WATCHED | 16'h0F00, LOCKED0 | LOCKED1 | 16'h0200, "BIST done, both lanes locked, no sync lost");

    // rst_n clears both bits
    lose_sync(2'b11);
    expect_status(WATCHED, LOST0 | LOST1, "both lanes lost sync");
    pulse_reset(100.0);
    @(posedge clk_core);
    #0.5;
    expect_status(16'hFFFF, 16'h0000, "STATUS in the first access after rst_n");
  endtask

  initial begin
    int lane;
    errors = 0;
    messages = 0;
    spi_rises = 0;
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "lanes";
    end
    if (!$value$plusargs("lane=%d", lane)) begin
      lane = 0;
    end
    // A padded line stays well short of the 64 extra samples that lose sync
    longest_pad = 47;
    pipeline_stages = 9;
    #10;
    u_sdram.clock_period = 2.0 * core_period;
    choose_phase();
    case (test)
      "lanes": run_lanes();
      "race": run_race(lane);
      "resets": run_resets();
      default: report($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
