// Kerala-TNR chip testbench
module kerala_tnr_tb;

  localparam int RULE_OUT           = 0;
  localparam int RULE_PASS          = 1;
  localparam int RULE_LIMIT         = 2;
  localparam int RULE_CHAIN         = 3;
  localparam int RULE_PASS_OR_CHAIN = 4;
  localparam int RULE_ANY           = 5;
  localparam int RULE_NONE          = 6;

  localparam int BIST_CYCLES = 5129;

  localparam logic [6:0] CHIP_ID          = 7'h00;
  localparam logic [6:0] CONTROL          = 7'h01;
  localparam logic [6:0] STATUS           = 7'h02;
  localparam logic [6:0] INIT_WAIT        = 7'h03;
  localparam logic [6:0] REFRESH_INTERVAL = 7'h04;
  localparam logic [6:0] BIST_CONTROL     = 7'h05;
  localparam logic [6:0] BIST_RESULT      = 7'h06;
  localparam logic [6:0] DROP_COUNT       = 7'h07;
  localparam logic [6:0] LATE_COUNT       = 7'h08;

  localparam logic [15:0] LOST0 = 16'h4000;
  localparam logic [15:0] LOST1 = 16'h8000;

  localparam logic [6:0] LINE_LENGTH       = 7'h00;
  localparam logic [6:0] ACTIVE_START      = 7'h01;
  localparam logic [6:0] ACTIVE_LENGTH     = 7'h02;
  localparam logic [6:0] FIRST_ACTIVE_LINE = 7'h03;
  localparam logic [6:0] ACTIVE_LINES      = 7'h04;
  localparam logic [6:0] SYNC_THRESHOLD    = 7'h07;
  localparam logic [6:0] SYNC_WIDTHS       = 7'h08;
  localparam logic [6:0] BLANK_LEVEL       = 7'h09;
  localparam logic [6:0] LUMA_GAIN         = 7'h0A;
  localparam logic [6:0] LIMIT             = 7'h12;
  localparam logic [6:0] FILTER_CONTROL    = 7'h1B;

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

  int afe_edge;
  longint core_cycles;
  int spi_rises;
  longint spi_rise_edge [1:24];

  int line_event [0:1];
  int line_edge [0:1];
  int content_frame [0:1];
  int content_p [0:1];
  int content_line [0:1];

  string test;
  string case_folder;
  int errors;
  int messages;
  real watchdog_us;
  logic [31:0] info [0:15];
  logic [23:0] case_writes [0:255];
  logic [15:0] shadow [0:127];
  logic [6:0] unlisted [0:4];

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

  afe_source u_source0 (
    .afe_clk       (afe_clk),
    .afe_edge      (afe_edge),
    .afe_d         (afe0_d),
    .line_event    (line_event[0]),
    .line_edge     (line_edge[0]),
    .content_frame (content_frame[0]),
    .content_p     (content_p[0]),
    .content_line  (content_line[0])
  );

  afe_source u_source1 (
    .afe_clk       (afe_clk),
    .afe_edge      (afe_edge),
    .afe_d         (afe1_d),
    .line_event    (line_event[1]),
    .line_edge     (line_edge[1]),
    .content_frame (content_frame[1]),
    .content_p     (content_p[1]),
    .content_line  (content_line[1])
  );

  video_checker u_video0 (
    .afe_clk       (afe_clk),
    .vout_clk      (vout0_clk),
    .vout_d        (vout0_d),
    .rst_n         (rst_n),
    .afe_edge      (afe_edge),
    .line_event    (line_event[0]),
    .line_edge     (line_edge[0]),
    .content_frame (content_frame[0]),
    .content_p     (content_p[0]),
    .content_line  (content_line[0])
  );

  video_checker u_video1 (
    .afe_clk       (afe_clk),
    .vout_clk      (vout1_clk),
    .vout_d        (vout1_d),
    .rst_n         (rst_n),
    .afe_edge      (afe_edge),
    .line_event    (line_event[1]),
    .line_edge     (line_edge[1]),
    .content_frame (content_frame[1]),
    .content_p     (content_p[1]),
    .content_line  (content_line[1])
  );

  // Clocks
  initial begin
    real given;
    core_period = 8.333;
    if ($value$plusargs("period_ns=%f", given)) begin
      core_period = given;
    end
    afe_period = 13.468;
    clk_core = 0;
    afe_clk = 0;
    afe_edge = 0;
    core_cycles = 0;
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

  always @(posedge clk_core) begin
    core_cycles++;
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
    return errors + u_sdram.errors + u_spi.errors + u_pins.errors + u_video0.errors + u_video1.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("%0.0f us: lines checked, lane 0 %0d, lane 1 %0d; SDRAM activates %0d, reads %0d, writes %0d, refreshes %0d",
             $realtime / 1000.0, u_video0.lines_checked, u_video1.lines_checked, u_sdram.activates, u_sdram.reads,
             u_sdram.writes, u_sdram.refreshes);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors (bench %0d, sdram %0d, spi %0d, pins %0d, video0 %0d, video1 %0d)", total, errors,
               u_sdram.errors, u_spi.errors, u_pins.errors, u_video0.errors, u_video1.errors);
    end
    $finish;
  endtask

  // Watchdog, and an early end once a run has clearly failed
  initial begin
    watchdog_us = 3000.0;
    forever begin
      #10000;
      if (total_errors() >= 40) begin
        $display("stopping early");
        finish_run();
      end
      if ($realtime > watchdog_us * 1000.0) begin
        report($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
        finish_run();
      end
    end
  end

  // Registers as the chip holds them
  function automatic logic [15:0] reset_value(input int address);
    logic [15:0] lane [0:27];
    lane = '{16'd3300, 16'd360, 16'd1280, 16'd25, 16'd720, 16'd200, 16'd64, 16'd128, 16'h8010, 16'd240, 16'd85,
             16'd128, 16'h0000, 16'h4000, 16'h0000, 16'd16, 16'h0402, 16'h0200, 16'h0606, 16'h89AB, 16'h4567,
             16'h0123, 16'h0000, 16'h89AB, 16'h4567, 16'h0123, 16'h0000, 16'h0001};
    case (address)
      0: return 16'h4B54;
      1: return 16'h0003;
      3: return 16'd100;
      4: return 16'd468;
      default: ;
    endcase
    if (address >= 8'h20 && address < 8'h3C) begin
      return lane[address - 8'h20];
    end
    if (address >= 8'h40 && address < 8'h5C) begin
      return lane[address - 8'h40];
    end
    return 16'h0000;
  endfunction

  // Bits that a register holds; the others read 0 and ignore writes
  function automatic logic [15:0] register_mask(input int address);
    logic [15:0] lane [0:27];
    lane = '{16'h0FFF, 16'h0FFF, 16'h07FF, 16'h03FF, 16'h03FF, 16'h0FFF, 16'h00FF, 16'h03FF, 16'hFFFF, 16'h03FF, 16'h03FF,
             16'h03FF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h03FF, 16'hFFFF, 16'h0F07, 16'hFFFF, 16'hFFFF, 16'hFFFF,
             16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'h0001};
    case (address)
      0: return 16'hFFFF;
      1: return 16'h0003;
      3: return 16'h00FF;
      4: return 16'h03FF;
      default: ;
    endcase
    if (address >= 8'h20 && address < 8'h3C) begin
      return lane[address - 8'h20];
    end
    if (address >= 8'h40 && address < 8'h5C) begin
      return lane[address - 8'h40];
    end
    return 16'h0000;
  endfunction

  function automatic bit read_write(input int address);
    return address == 1 || address == 3 || address == 4 || address >= 8'h20 && address < 8'h3C || address >= 8'h40 && address < 8'h5C;
  endfunction

  function automatic int lane_register(input int lane, input logic [6:0] offset);
    return int'(shadow[(lane == 0 ? 8'h20 : 8'h40) + offset]);
  endfunction

  // Every write to a read-write register sets its unused bits as well
  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    if (read_write(address)) begin
      u_spi.write(address, value | ~register_mask(address));
      value = value & register_mask(address);
    end else begin
      u_spi.write(address, value);
    end
    shadow[address] = value;
    if (address == 7'h20 + ACTIVE_LENGTH) begin
      u_video0.expect_body(2 * int'(value[10:0]));
    end
    if (address == 7'h40 + ACTIVE_LENGTH) begin
      u_video1.expect_body(2 * int'(value[10:0]));
    end
  endtask

  task automatic write_lane(input int lane, input logic [6:0] offset, input logic [15:0] value);
    write_register((lane == 0 ? 7'h20 : 7'h40) + offset, value);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    u_spi.read(address, value);
  endtask

  // Waits until a frame started now has its rising spi_sclk edge rise_ns into
  // the frame halfway between two core clock edges
  task automatic align_spi_frame(input real rise_ns);
    real into_period;
    @(posedge clk_core);
    into_period = rise_ns - $floor(rise_ns / core_period) * core_period;
    #(core_period / 2.0 - into_period + (into_period > core_period / 2.0 ? core_period : 0.0));
  endtask

  // A read of STATUS whose 8th rising spi_sclk edge, 1500 ns into the frame,
  // is first sampled by core clock edge clock_edge
  task automatic read_status_on_edge(input longint clock_edge, output logic [15:0] value);
    realtime start;
    @(posedge clk_core);
    #0.1;
    start = $realtime - 0.1 + real'(clock_edge - core_cycles) * core_period - core_period / 2.0 - 1500.0;
    if (start < $realtime || u_spi.busy) begin
      report($sformatf("a read cannot reach core clock edge %0d", clock_edge));
    end else begin
      #(start - $realtime);
    end
    read_register(STATUS, value);
    if (spi_rise_edge[8] != clock_edge) begin
      report($sformatf("read of STATUS sampled on core clock edge %0d, meant for %0d", spi_rise_edge[8], clock_edge));
    end
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected & mask)) begin
      report($sformatf("%s: register %02x reads %04x, expected %04x under mask %04x", what, address, value, expected, mask));
    end
  endtask

  // The whole register map against the registers the bench has written,
  // and a few unlisted addresses, which read 0
  task automatic check_register_map(input string what);
    logic [15:0] status_mask;
    status_mask = 16'h3FF7;
    expect_register(CHIP_ID, 16'hFFFF, 16'h4B54, what);
    for (int a = 1; a < 128; a++) begin
      if (read_write(a)) begin
        expect_register(7'(a), 16'hFFFF, shadow[a], what);
      end
    end
    expect_register(BIST_RESULT, 16'hFFFF, 16'h0000, what);
    expect_register(DROP_COUNT, 16'hFFFF, 16'h0000, what);
    expect_register(LATE_COUNT, 16'hFFFF, 16'h0000, what);
    foreach (unlisted[i]) begin
      expect_register(unlisted[i], 16'hFFFF, 16'h0000, what);
    end
  endtask

  // Case files
  task automatic load_case(input string name);
    case_folder = {"tests/cases/", name};
    for (int i = 0; i < 16; i++) begin
      info[i] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      case_writes[i] = 24'hFFFFFF;
    end
    $readmemh({case_folder, "/info.hex"}, info);
    $readmemh({case_folder, "/regs.hex"}, case_writes);
    u_source0.load({case_folder, "/lane0_in.hex"}, info[0]);
    u_source1.load({case_folder, "/lane1_in.hex"}, info[0]);
    u_video0.load({case_folder, "/lane0"}, info[7], info[3], info[8]);
    u_video1.load({case_folder, "/lane1"}, info[7], info[4], info[9]);
    afe_period = info[12] / 1000.0;
    $display("case %s: %0d samples a lane, %0d frames, afe_clk %0.3f ns", name, info[0], info[7], afe_period);
  endtask

  // The bench's index of each stream follows the registers it has written
  task automatic index_streams();
    u_source0.set_sync(lane_register(0, SYNC_THRESHOLD), lane_register(0, SYNC_WIDTHS) & 255, lane_register(0, SYNC_WIDTHS) >> 8);
    u_source1.set_sync(lane_register(1, SYNC_THRESHOLD), lane_register(1, SYNC_WIDTHS) & 255, lane_register(1, SYNC_WIDTHS) >> 8);
    u_source0.set_geometry(lane_register(0, ACTIVE_START), lane_register(0, FIRST_ACTIVE_LINE), lane_register(0, ACTIVE_LINES));
    u_source1.set_geometry(lane_register(1, ACTIVE_START), lane_register(1, FIRST_ACTIVE_LINE), lane_register(1, ACTIVE_LINES));
    u_source0.idle_level = 10'(lane_register(0, BLANK_LEVEL));
    u_source1.idle_level = 10'(lane_register(1, BLANK_LEVEL));
    u_source0.build_index();
    u_source1.build_index();
    for (int lane = 0; lane < 2; lane++) begin
      u_sdram.line_words[lane] = lane_register(lane, ACTIVE_LENGTH) / 4;
      u_sdram.line_rows[lane] = lane_register(lane, ACTIVE_LINES);
    end
    u_video0.set_limits(lane_register(0, LIMIT) & 255, lane_register(0, LIMIT) >> 8);
    u_video1.set_limits(lane_register(1, LIMIT) & 255, lane_register(1, LIMIT) >> 8);
  endtask

  // A case that follows another may write only the registers it changes
  task automatic write_case_registers(input bit changes_only = 0);
    logic [6:0] address;
    logic [15:0] value;
    for (int i = 0; i < 256 && case_writes[i] != 24'hFFFFFF; i++) begin
      address = case_writes[i][22:16];
      value = case_writes[i][15:0];
      if (!changes_only || shadow[address] != (value & register_mask(address))) begin
        write_register(address, value);
      end
    end
    index_streams();
    wait_geometry();
  endtask

  // A lane in soft reset takes a new parameter set at its next free-running
  // line, so the streams wait until both ports run lines of the new length,
  // three lines after the last write.
  task automatic wait_geometry();
    int after0;
    int after1;
    int start;
    after0 = u_video0.sav_count + 3;
    after1 = u_video1.sav_count + 3;
    start = afe_edge;
    while (!(u_video0.sav_count >= after0 && u_video0.last_line_clocks == lane_register(0, LINE_LENGTH) &&
             u_video1.sav_count >= after1 && u_video1.last_line_clocks == lane_register(1, LINE_LENGTH))) begin
      @(posedge afe_clk);
      if (afe_edge - start > 4 * 3300) begin
        report($sformatf("video lines of %0d and %0d clocks %0d clocks after the registers were written, expected %0d and %0d",
                         u_video0.last_line_clocks, u_video1.last_line_clocks, afe_edge - start,
                         lane_register(0, LINE_LENGTH), lane_register(1, LINE_LENGTH)));
        return;
      end
    end
  endtask

  // Chip reset
  task automatic assert_reset(input real length);
    rst_n = 0;
    #(length);
    rst_n = 1;
    for (int a = 0; a < 128; a++) begin
      shadow[a] = reset_value(a);
    end
    u_video0.restart(RULE_NONE);
    u_video1.restart(RULE_NONE);
  endtask

  task automatic wait_ready(input real timeout_us);
    logic [15:0] status;
    realtime start;
    start = $realtime;
    status = 0;
    while (!status[0]) begin
      read_register(STATUS, status);
      if ($realtime - start > timeout_us * 1000.0) begin
        report($sformatf("SDRAM not ready %0.0f us after the wait began", timeout_us));
        return;
      end
    end
  endtask

  task automatic start_streams();
    fork
      u_source0.start(0);
      u_source1.start(0);
    join
  endtask

  task automatic release_lanes();
    write_register(CONTROL, 16'h0000);
    #1500;
  endtask

  task automatic bring_up();
    assert_reset(200.0);
    write_case_registers();
    wait_ready(300.0);
    release_lanes();
    u_video0.restart(RULE_OUT);
    u_video1.restart(RULE_OUT);
    start_streams();
  endtask

  // Waiting on the streams
  task automatic wait_sample(input int lane, input int sample);
    if (sample < 0) begin
      report("waiting on a line that the stream does not hold");
      return;
    end
    do begin
      @(negedge afe_clk);
    end while ((lane == 0 ? u_source0.position_now() : u_source1.position_now()) <= sample);
  endtask

  task automatic wait_line(input int lane, input int frame, input int number);
    wait_sample(lane, lane == 0 ? u_source0.sample_of(frame, number) : u_source1.sample_of(frame, number));
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge afe_clk);
  endtask

  task automatic wait_streams_end();
    while (!(u_source0.finished() && u_source1.finished())) begin
      @(negedge afe_clk);
    end
    wait_clocks(3 * (lane_register(0, LINE_LENGTH) > lane_register(1, LINE_LENGTH) ?
                     lane_register(0, LINE_LENGTH) : lane_register(1, LINE_LENGTH)));
    u_video0.finish();
    u_video1.finish();
  endtask

  task automatic abandon_frames();
    u_video0.abandon();
    u_video1.abandon();
  endtask

  task automatic expect_lines(input int lane, input int count);
    int seen;
    seen = lane == 0 ? u_video0.lines_done : u_video1.lines_done;
    if (seen != count) begin
      report($sformatf("lane %0d: %0d active lines checked, expected %0d", lane, seen, count));
    end
  endtask

  task automatic expect_clean_counters();
    expect_register(LATE_COUNT, 16'hFFFF, 16'h0000, "no late reference line");
    expect_register(DROP_COUNT, 16'hFFFF, 16'h0000, "no dropped write-back");
    expect_register(STATUS, 16'h3000, 16'h0000, "no underflow");
  endtask

  // A stream that ends leaves its lane at blank level in the middle of a
  // frame, so both lanes lose sync
  task automatic clear_lost_at_end();
    expect_register(STATUS, LOST0 | LOST1, LOST0 | LOST1, "both lanes lost sync at the end of their streams");
    write_register(STATUS, LOST0);
    expect_register(STATUS, LOST0 | LOST1, LOST1, "lane 0 sync lost cleared by a write of 1, lane 1 kept");
    write_register(STATUS, LOST1);
    expect_register(STATUS, LOST0 | LOST1, 16'h0000, "lane 1 sync lost cleared by a write of 1");
  endtask

  // Runs
  task automatic run_clean(input string name);
    load_case(name);
    run_clean_loaded();
  endtask

  task automatic run_workload();
    realtime start;
    load_case("workload");
    watchdog_us = 900.0;
    bring_up();
    start = $realtime;
    wait_line(0, 2, 3);
    expect_register(STATUS, 16'hC0F7, 16'h00A7, "ready, locked, the buffers of frame 1 valid, no sync lost");
    wait_streams_end();
    expect_lines(0, info[7] * info[8]);
    expect_lines(1, info[7] * info[9]);
    expect_clean_counters();
    $display("FIGURE workload_start_ns %0.0f", start);
    $display("FIGURE workload_end_ns %0.0f", $realtime);
    $display("FIGURE cycles %0d", core_cycles);
    clear_lost_at_end();
  endtask

  task automatic run_burst();
    int first;
    int length;
    longint cycles_first;
    longint cycles_last;
    real per_cycle;
    load_case("burst");
    watchdog_us = 1300.0;
    bring_up();

    // Active samples of one line of lane 0 against the core cycles they span
    length = lane_register(0, ACTIVE_LENGTH);
    first = u_source0.sample_of(1, lane_register(0, FIRST_ACTIVE_LINE) + 1) + lane_register(0, ACTIVE_START);
    wait_sample(0, first);
    @(posedge afe_clk);
    #0.1;
    cycles_first = core_cycles;
    repeat (length - 1) @(posedge afe_clk);
    #0.1;
    cycles_last = core_cycles;
    per_cycle = real'(length) / real'(cycles_last - cycles_first + 1);

    wait_streams_end();
    expect_lines(0, info[7] * info[8]);
    expect_lines(1, info[7] * info[9]);
    expect_clean_counters();
    $display("FIGURE lane_samples_per_cycle %0.4f", per_cycle);
    clear_lost_at_end();
  endtask

  task automatic run_still();
    load_case("still");
    watchdog_us = 1800.0;
    u_video0.set_bound(info[10], info[11]);
    u_video1.set_bound(info[10], info[11]);
    run_clean_loaded();
    $display("FIGURE latency_over_line %0d", u_video0.latency_max > u_video1.latency_max ? u_video0.latency_max : u_video1.latency_max);
  endtask

  task automatic run_clean_loaded();
    bring_up();
    wait_line(0, 1, 0);
    expect_register(STATUS, 16'hC007, 16'h0007, "ready and both lanes frame locked, no sync lost");
    wait_streams_end();
    expect_lines(0, info[7] * info[8]);
    expect_lines(1, info[7] * info[9]);
    expect_clean_counters();
    clear_lost_at_end();
  endtask

  task automatic run_offset();
    load_case("motion");
    watchdog_us = 1000.0;
    assert_reset(200.0);
    write_case_registers();
    u_source0.set_stretch(3, 1);
    u_source1.set_stretch(3, -1);
    wait_ready(300.0);
    release_lanes();
    u_video0.restart(RULE_OUT);
    u_video1.restart(RULE_OUT);
    start_streams();
    wait_line(0, 4, 5);
    wait_line(1, 4, 5);
    abandon_frames();
    expect_lines(0, 4 * info[8]);
    expect_lines(1, 4 * info[9]);
    expect_clean_counters();
    expect_register(STATUS, 16'hC006, 16'h0006, "both lanes locked through lines a sample longer or shorter, no sync lost");
    $display("largest latency over a line: lane 0 %0d, lane 1 %0d", u_video0.latency_max, u_video1.latency_max);
  endtask

  // From reset with small frames: pass-through until a reference is valid
  task automatic run_init();
    logic [15:0] status;
    int ready_frame0;
    int ready_frame1;
    load_case("still");
    watchdog_us = 1000.0;
    u_sdram.init_wait_us = 200;
    assert_reset(100.0);
    write_register(INIT_WAIT, 16'd200);
    write_case_registers();
    release_lanes();
    u_video0.restart(RULE_PASS_OR_CHAIN);
    u_video1.restart(RULE_PASS_OR_CHAIN);
    start_streams();

    status = 0;
    while (!status[0]) begin
      read_register(STATUS, status);
      if (!status[0] && status[7:4] != 0) begin
        report($sformatf("frame buffer valid bits %b before the SDRAM is ready", status[7:4]));
      end
      if ($realtime > 400000.0) begin
        report("SDRAM never ready");
        break;
      end
    end
    ready_frame0 = u_source0.frame_now();
    ready_frame1 = u_source1.frame_now();
    $display("SDRAM ready at %0.0f ns, in frame %0d", $realtime, ready_frame0);

    // Sync lost and regained in the middle of frame 6 of lane 0
    wait_line(0, 6, 2);
    if (!u_video0.chain_started || !u_video1.chain_started) begin
      report("no filtered frame before frame 6");
    end
    u_video0.set_rule(6, RULE_CHAIN);
    u_video0.set_partial(6);
    u_video0.set_rule(7, RULE_PASS);
    u_video0.set_rules_from(8, RULE_CHAIN);
    u_video1.set_rules_from(6, RULE_CHAIN);
    // Line 5 is compared no more, since the comb takes its next line from the cut one
    u_video0.set_lines(6, 16, 5);
    wait_line(0, 6, 8);
    u_source0.stop();
    wait_clocks(lane_register(0, LINE_LENGTH) + 80);
    u_video0.expect_freerun(lane_register(0, LINE_LENGTH), 2);
    wait_clocks(4 * lane_register(0, LINE_LENGTH));
    expect_register(STATUS, 16'hC036, 16'h4004, "lane 0 unlocked and sync lost with its frame buffers invalid, lane 1 locked");
    u_video0.expect_freerun(0, 0);
    u_source0.start(u_source0.sample_of(6, 13));

    wait_line(0, 10, 5);
    wait_line(1, 10, 5);
    abandon_frames();
    check_first_filtered(0, u_video0.first_chain_frame, ready_frame0);
    check_first_filtered(1, u_video1.first_chain_frame, ready_frame1);
    expect_register(STATUS, 16'hC007, 16'h4007, "both lanes locked again, lane 0 sync lost kept");
    write_register(STATUS, LOST1);
    expect_register(STATUS, 16'hC007, 16'h4007, "lane 0 sync lost after a write of 1 to lane 1's bit");
    write_register(STATUS, LOST0);
    expect_register(STATUS, 16'hC007, 16'h0007, "lane 0 sync lost cleared by a write of 1");

    // A later soft reset does not raise the cleared loss again
    write_register(CONTROL, 16'h0001);
    expect_register(STATUS, LOST0 | LOST1, 16'h0000, "no sync lost from a soft reset after a cleared loss");
  endtask

  task automatic check_first_filtered(input int lane, input int first, input int ready_frame);
    if (first < ready_frame || first > ready_frame + 2) begin
      report($sformatf("lane %0d: first filtered frame %0d, SDRAM ready in frame %0d", lane, first, ready_frame));
    end
  endtask

  task automatic run_bist();
    logic [15:0] status;
    realtime start;
    realtime done;
    bit busy_seen;
    longint start_edge;
    load_case("still");
    watchdog_us = 900.0;
    check_scan_flush();
    bring_up_without_streams();

    // Refused while a lane runs
    write_register(CONTROL, 16'h0000);
    write_register(BIST_CONTROL, 16'h0001);
    expect_register(STATUS, 16'h0700, 16'h0400, "BIST refused with both lanes running");
    write_register(CONTROL, 16'h0002);
    write_register(BIST_CONTROL, 16'h0001);
    expect_register(STATUS, 16'h0700, 16'h0400, "BIST refused with lane 0 running");

    // Accepted with both lanes in soft reset; the BIST hold keeps them in
    // reset after CONTROL clears, while the cameras already run.
    write_register(CONTROL, 16'h0003);
    align_spi_frame(4700.0);
    write_register(BIST_CONTROL, 16'h0001);
    start = u_spi.commit_time;
    start_edge = spi_rise_edge[24];
    write_register(CONTROL, 16'h0000);
    u_video0.restart(RULE_NONE);
    u_video1.restart(RULE_NONE);
    u_video0.set_rule(1, RULE_PASS);
    u_video1.set_rule(1, RULE_PASS);
    u_video0.set_rules_from(2, RULE_CHAIN);
    u_video1.set_rules_from(2, RULE_CHAIN);
    start_streams();

    // A second start while BIST runs is ignored, so the end does not move
    write_register(BIST_CONTROL, 16'h0001);

    // Still busy one core cycle before the run's length has passed
    read_status_on_edge(start_edge + BIST_CYCLES - 1, status);
    if (status[9:8] != 2'b01) begin
      report($sformatf("BIST busy and done %b one core cycle before the run's length has passed", status[9:8]));
    end
    busy_seen = status[8];
    while (!status[9]) begin
      read_register(STATUS, status);
      busy_seen = busy_seen | status[8];
      if ($realtime - start > 120000.0) begin
        report("BIST not done 120 us after its start");
        break;
      end
    end
    done = $realtime;
    $display("BIST done %0.1f us after its start", (done - start) / 1000.0);
    if (!busy_seen) begin
      report("STATUS never showed BIST busy");
    end
    if (done - start < 30000.0 || done - start > 56000.0) begin
      report($sformatf("BIST took %0.1f us, not about 43 us", (done - start) / 1000.0));
    end
    expect_register(STATUS, 16'hCF00, 16'h0200, "BIST done without failure, the earlier refusal cleared, no sync lost");
    expect_register(BIST_RESULT, 16'h03FF, 16'h0000, "every memory passes");

    wait_line(0, 4, 5);
    wait_line(1, 4, 5);
    abandon_frames();
    expect_lines(0, 3 * info[8]);
    expect_lines(1, 3 * info[9]);
    expect_clean_counters();

    // A second run, from both lanes in reset with their streams stopped,
    // shows done as soon as its length has passed
    write_register(CONTROL, 16'h0003);
    align_spi_frame(4700.0);
    write_register(BIST_CONTROL, 16'h0001);
    start_edge = spi_rise_edge[24];
    read_status_on_edge(start_edge + BIST_CYCLES, status);
    if (status[11:8] != 4'b0010) begin
      report($sformatf("STATUS[11:8] %b when a second BIST run's length has passed, expected done alone", status[11:8]));
    end
    if (status[15:14] != 2'b00) begin
      report($sformatf("sync lost %b after a soft reset and BIST of locked lanes", status[15:14]));
    end
    expect_register(BIST_RESULT, 16'h03FF, 16'h0000, "every memory passes again");
  endtask

  // Scan shift from reset with every scan input low. After more shift clocks
  // than the longest chain holds, every scan output must read 0. The video
  // and pin checkers and the SDRAM model sit out test mode, since the pins
  // carry chain data then, and the next chip reset arms them again.
  task automatic check_scan_flush();
    real functional_period;
    assert_reset(100.0);
    @(negedge clk_core);
    u_video0.armed = 0;
    u_video1.armed = 0;
    u_pins.armed = 0;
    u_sdram.ignore_until_reset();
    u_source0.idle_level = 10'd0;
    u_source1.idle_level = 10'd0;
    functional_period = core_period;
    core_period = 10.0;
    test_mode = 1;
    scan_en = 1;

    repeat (4 * 1200) @(posedge clk_core);
    for (int i = 0; i < 16; i++) begin
      @(negedge clk_core);
      if (vout0_d !== 8'h00 || vout1_d !== 8'h00) begin
        report($sformatf("scan outputs %h %h after a flush with zeros, expected 00 00", vout0_d, vout1_d));
        break;
      end
    end

    scan_en = 0;
    test_mode = 0;
    core_period = functional_period;
    @(posedge clk_core);
    #1;
  endtask

  task automatic bring_up_without_streams();
    assert_reset(200.0);
    write_case_registers();
    wait_ready(300.0);
  endtask

  task automatic run_soft_reset();
    logic [15:0] counts;
    realtime seen;
    realtime commit;
    int body_seen;
    int reset_edge;
    load_case("workload");
    watchdog_us = 1000.0;
    bring_up();

    // Lane 1 with its camera running. The soft reset acts 70 bytes into an
    // active output line, which is also inside the next input line's burst
    // window, and the rest of that output line must be blanking.
    wait_line(1, 1, 9);
    u_video1.set_partial(1);
    u_video1.set_rule(2, RULE_PASS);
    u_video1.set_rules_from(3, RULE_LIMIT);
    body_seen = u_video1.last_body_edge;
    while (u_video1.last_body_edge == body_seen) begin
      @(negedge afe_clk);
    end
    reset_edge = u_video1.last_body_edge + 2 * lane_register(1, LINE_LENGTH) + 70;
    #(real'(reset_edge - afe_edge) * afe_period - 4700.0);
    u_video1.expect_blank(reset_edge + 37, reset_edge + 380);
    write_register(CONTROL, 16'h0002);
    write_register(CONTROL, 16'h0000);

    // Lane 0 with its camera running. Its streams come at the same point of
    // every line, and the soft reset is written to act just as one opens, so
    // that the scheduler must cut it after its first burst.
    wait_line(0, 2, 9);
    u_video0.set_partial(2);
    u_video0.set_rule(3, RULE_PASS);
    u_video0.set_rules_from(4, RULE_LIMIT);
    seen = u_sdram.lane_activate[0];
    while (u_sdram.lane_activate[0] == seen) begin
      @(negedge clk_core);
    end
    commit = u_sdram.lane_activate[0] + 2.0 * real'(lane_register(0, LINE_LENGTH)) * afe_period - 15.0;
    #(commit - 4700.0 - $realtime);
    write_register(CONTROL, 16'h0001);
    write_register(CONTROL, 16'h0000);
    read_register(DROP_COUNT, counts);
    if (counts[7:0] != 0) begin
      report($sformatf("lane 0 drop count %0d after its soft reset", counts[7:0]));
    end
    expect_register(STATUS, LOST0 | LOST1, 16'h0000, "no sync lost after soft resets of locked lanes");

    // Lane 1 with its camera gone, which leaves the input at sync tip level
    u_video1.set_partial(3);
    u_video1.set_lines(3, 16, 6);
    wait_line(1, 3, 9);
    u_source1.idle_level = 10'd16;
    u_source1.stop();
    wait_clocks(lane_register(1, LINE_LENGTH) + 80);
    write_register(CONTROL, 16'h0002);
    u_video1.expect_freerun(lane_register(1, LINE_LENGTH), 2);
    write_register(CONTROL, 16'h0000);
    wait_clocks(5 * lane_register(1, LINE_LENGTH));
    expect_register(STATUS, 16'hC0C6, 16'h8002, "lane 1 unlocked and sync lost with its frame buffers invalid, lane 0 locked");
    read_register(LATE_COUNT, counts);
    if (counts[15:8] != 0) begin
      report($sformatf("lane 1 late count %0d after its soft reset", counts[15:8]));
    end
    write_register(STATUS, 16'h3000);

    // Camera back: lane 1 starts over as from reset
    u_source1.idle_level = 10'(lane_register(1, BLANK_LEVEL));
    u_video1.expect_freerun(0, 0);
    u_video1.restart(RULE_OUT);
    u_source1.start(0);

    while (!u_source0.finished()) begin
      @(negedge afe_clk);
    end
    wait_clocks(3 * lane_register(0, LINE_LENGTH));
    u_video0.finish();
    wait_line(1, 3, 5);
    u_video1.abandon();
    if (u_video1.lines_done < 3 * info[9]) begin
      report($sformatf("lane 1 checked %0d lines after its restart", u_video1.lines_done));
    end
    expect_register(STATUS, 16'h3000, 16'h0000, "no underflow");

    // Lane 1's loss, kept through its soft reset and relock and through the
    // write of 1 to the underflow bits, and lane 0's at the end of its stream
    clear_lost_at_end();
  endtask

  task automatic run_resets();
    int lane_line;
    real step;
    load_case("workload");
    watchdog_us = 2500.0;
    bring_up();

    // rst_n alone, at its minimum length, at a random point of frame 1
    lane_line = $urandom_range(2, 17);
    wait_line(0, 1, lane_line);
    wait_clocks($urandom_range(0, 199));
    u_video0.set_partial(1);
    u_video1.set_partial(1);
    rst_n = 0;
    #100;
    rst_n = 1;
    reset_shadow();
    @(posedge clk_core);
    #0.5;
    expect_register(CHIP_ID, 16'hFFFF, 16'h4B54, "CHIP_ID in the first cycle after reset");
    expect_register(STATUS, 16'hFFF7, 16'h0000, "STATUS after reset");
    check_register_map("reset value");

    // rst_n across each cycle of a parameter handshake into the AFE domain
    step = core_period + 0.87;
    for (int i = 0; i < 24; i++) begin
      fork
        write_register(7'h20 + ACTIVE_START, 16'd100 + 16'(i));
        begin
          #(4700.0 + 10.0 + i * step);
          rst_n = 0;
          #100;
          rst_n = 1;
        end
      join
      reset_shadow();
      expect_register(CHIP_ID, 16'hFFFF, 16'h4B54, "CHIP_ID after a reset in a handshake");
    end
    expect_register(7'h20 + ACTIVE_START, 16'hFFFF, 16'd360, "lane 0 ACTIVE_START after the last reset");

    // Soft resets of both lanes, released at steps across the clock phases
    write_case_registers();
    start_streams();
    u_video0.set_rules_from(0, RULE_ANY);
    u_video1.set_rules_from(0, RULE_ANY);
    for (int f = 0; f < 64; f++) begin
      u_video0.set_partial(f);
      u_video1.set_partial(f);
    end
    for (int i = 0; i < 8; i++) begin
      #(1.7 * i);
      write_register(CONTROL, 16'h0000);
      write_register(CONTROL, 16'h0003);
    end

    // Soft reset of lane 0 and rst_n together
    write_register(CONTROL, 16'h0001);
    #($urandom_range(100, 3000));
    assert_reset(100.0);

    // Everything works afterwards
    write_case_registers();
    wait_ready(300.0);
    u_source0.stop();
    u_source1.stop();
    wait_clocks(2 * lane_register(0, LINE_LENGTH));
    release_lanes();
    u_video0.restart(RULE_OUT);
    u_video1.restart(RULE_OUT);
    start_streams();
    wait_line(0, 3, 5);
    wait_line(1, 3, 5);
    abandon_frames();
    expect_lines(0, 3 * info[8]);
    expect_lines(1, 3 * info[9]);
    expect_clean_counters();

    // Both cameras gone, then rst_n
    expect_register(STATUS, 16'hC006, 16'h0006, "both lanes locked, no sync lost from the soft resets");
    u_source0.stop();
    u_source1.stop();
    wait_clocks(2 * lane_register(0, LINE_LENGTH));
    expect_register(STATUS, 16'hC006, LOST0 | LOST1, "both lanes lost sync with their cameras gone");
    assert_reset(100.0);
    @(posedge clk_core);
    #0.5;
    expect_register(STATUS, 16'hFFFF, 16'h0000, "STATUS in the first access after rst_n");
  endtask

  // Refresh every few SDRAM cycles leaves too little bandwidth for the
  // streams, so reference lines come late and write-backs are dropped. Late
  // lines pass through, and no output may move more than LIMIT from the
  // pass-through picture.
  task automatic run_overload();
    logic [15:0] late;
    logic [15:0] dropped;
    load_case("workload");
    watchdog_us = 1500.0;
    assert_reset(200.0);
    write_register(REFRESH_INTERVAL, 16'd6);
    write_case_registers();
    wait_ready(300.0);
    release_lanes();
    u_video0.restart(RULE_LIMIT);
    u_video1.restart(RULE_LIMIT);
    u_video0.set_rule(0, RULE_PASS);
    u_video1.set_rule(0, RULE_PASS);
    start_streams();
    wait_streams_end();
    expect_lines(0, info[7] * info[8]);
    expect_lines(1, info[7] * info[9]);
    read_register(LATE_COUNT, late);
    read_register(DROP_COUNT, dropped);
    $display("late reference lines %0d and %0d, dropped write-backs %0d and %0d", late[7:0], late[15:8], dropped[7:0], dropped[15:8]);
    if (late[7:0] + dropped[7:0] == 0 || late[15:8] + dropped[15:8] == 0) begin
      report("a lane with neither late reference lines nor dropped write-backs");
    end
    expect_register(STATUS, 16'h3000, 16'h0000, "no underflow");

    check_cut_frame_cancel();
    check_late_saturation();
    clear_lost_at_end();
  endtask

  // With a refresh owed every second SDRAM cycle no stream is served, so each
  // write-back waits until a later line of its lane drops it. Lane 1 runs
  // frames of seven lines and loses its camera right after line 0 of a
  // frame. When it locks again, line 0 of the next frame goes into the same
  // write buffer half, so the waiting write-back must count as dropped while
  // that line is encoded, before the line requests its own write-back.
  task automatic check_cut_frame_cancel();
    logic [15:0] earlier;
    logic [15:0] later;
    write_register(REFRESH_INTERVAL, 16'd2);
    write_register(CONTROL, 16'h0002);
    write_lane(1, ACTIVE_LINES, 16'd7);
    index_streams();
    wait_clocks(3 * lane_register(1, LINE_LENGTH));
    write_register(CONTROL, 16'h0000);
    u_video0.restart(RULE_ANY);
    u_video1.restart(RULE_ANY);
    u_source1.start(0);

    wait_line(1, 1, lane_register(1, FIRST_ACTIVE_LINE) + 1);
    wait_clocks(100);
    u_source1.stop();
    wait_clocks(5 * lane_register(1, LINE_LENGTH));
    read_register(DROP_COUNT, earlier);

    // The read samples the count about 110 sample clocks after it starts,
    // which falls in the middle of line 0's encoding
    u_source1.start(u_source1.sample_of(1, 15));
    wait_sample(1, u_source1.sample_of(2, lane_register(1, FIRST_ACTIVE_LINE) + 1) + 60);
    read_register(DROP_COUNT, later);
    if (later[15:8] != earlier[15:8] + 8'd1) begin
      report($sformatf("lane 1 drop count %0d while line 0 after a cut frame is encoded, expected %0d", later[15:8],
                       earlier[15:8] + 8'd1));
    end
  endtask

  // Short lines at the fastest sample clock, with a refresh owed every ten
  // SDRAM cycles. Most reference reads of both lanes come late, while every
  // write-back is still served and the frames stay filtered, so each late
  // count passes 255 within the case and must stop there.
  task automatic check_late_saturation();
    logic [15:0] late;
    write_register(CONTROL, 16'h0003);
    u_source0.stop();
    u_source1.stop();
    write_register(REFRESH_INTERVAL, 16'd10);
    load_case("short");
    write_case_registers(1);
    release_lanes();
    u_video0.restart(RULE_LIMIT);
    u_video1.restart(RULE_LIMIT);
    u_video0.set_rule(0, RULE_PASS);
    u_video1.set_rule(0, RULE_PASS);
    start_streams();

    wait_line(0, 3, 0);
    read_register(LATE_COUNT, late);
    if (late[7:0] == 8'h00 || late[7:0] == 8'hFF || late[15:8] == 8'h00 || late[15:8] == 8'hFF) begin
      report($sformatf("late counts %0d and %0d after two filtered frames of short lines", late[7:0], late[15:8]));
    end

    wait_streams_end();
    expect_lines(0, info[7] * info[8]);
    expect_lines(1, info[7] * info[9]);
    expect_register(LATE_COUNT, 16'hFFFF, 16'hFFFF, "both late counts stopped at 255");
    expect_register(DROP_COUNT, 16'hFFFF, 16'h0000, "no write-back dropped on short lines");
  endtask

  task automatic reset_shadow();
    for (int a = 0; a < 128; a++) begin
      shadow[a] = reset_value(a);
    end
    u_video0.restart(RULE_NONE);
    u_video1.restart(RULE_NONE);
  endtask

  task automatic run_config();
    logic [15:0] value;
    int relock;
    int body_seen;
    int reset_edge;
    load_case("still");
    watchdog_us = 1700.0;
    bring_up();

    // A core-side parameter written mid-frame acts from the next frame
    wait_line(0, 2, 9);
    u_video0.set_rule(3, RULE_PASS);
    u_video0.set_rules_from(4, RULE_CHAIN);
    write_lane(0, FILTER_CONTROL, 16'h0000);

    // So does a frame height written mid-frame, which also clears the references
    u_video1.set_rule(3, RULE_PASS);
    u_video1.set_lines(3, 8, 7);
    u_video1.set_rule(4, RULE_CHAIN);
    u_video1.set_lines(4, 8, 7);
    u_video1.set_rule(5, RULE_PASS);
    u_video1.set_rules_from(6, RULE_CHAIN);
    u_source1.change_geometry(3, lane_register(1, FIRST_ACTIVE_LINE), 8);
    write_lane(1, ACTIVE_LINES, 16'd8);

    wait_line(0, 3, 9);
    write_lane(0, FILTER_CONTROL, 16'h0001);
    wait_line(1, 4, 9);
    u_source1.change_geometry(5, lane_register(1, FIRST_ACTIVE_LINE), 16);
    write_lane(1, ACTIVE_LINES, 16'd16);

    // Writes to unlisted lane addresses are ignored
    write_register(7'h3C, 16'hFFFF);
    write_register(7'h5F, 16'hFFFF);

    // Registers that no case writes, rewritten with their values
    for (int lane = 0; lane < 2; lane++) begin
      write_lane(lane, BLANK_LEVEL, 16'(lane_register(lane, BLANK_LEVEL)));
      write_lane(lane, 7'h0C, 16'(lane_register(lane, 7'h0C)));
      write_lane(lane, 7'h0D, 16'(lane_register(lane, 7'h0D)));
      write_lane(lane, 7'h0E, 16'(lane_register(lane, 7'h0E)));
    end
    write_register(INIT_WAIT, shadow[INIT_WAIT]);
    write_register(REFRESH_INTERVAL, shadow[REFRESH_INTERVAL]);

    // A frame cut short on SPI is dropped
    u_spi.write_cut(7'h20 + LUMA_GAIN, 16'd200, 12);
    expect_register(7'h20 + LUMA_GAIN, 16'hFFFF, 16'(lane_register(0, LUMA_GAIN)), "LUMA_GAIN after a cut frame");

    // Geometry changed while lane 0 is in soft reset. The write commits 40
    // bytes into an active output line and reaches the formatter seven sample
    // clocks later. From that byte on the line must be blanking, with no
    // underflow flagged.
    wait_line(0, 6, 7);
    u_video0.set_partial(6);
    u_video0.set_rules_from(7, RULE_NONE);
    body_seen = u_video0.last_body_edge;
    while (u_video0.last_body_edge == body_seen) begin
      @(negedge afe_clk);
    end
    reset_edge = u_video0.last_body_edge + 2 * lane_register(0, LINE_LENGTH) + 40;
    #(real'(reset_edge - afe_edge) * afe_period - 4700.0);
    u_video0.expect_blank(reset_edge + 7, reset_edge + lane_register(0, LINE_LENGTH));
    write_register(CONTROL, 16'h0001);
    expect_register(STATUS, 16'h1000, 16'h0000, "no lane 0 underflow after its soft reset");
    u_video0.expect_freerun(200, 2);
    wait_clocks(4 * 200);
    write_lane(0, LINE_LENGTH, 16'd260);
    write_lane(0, ACTIVE_LENGTH, 16'd96);
    u_video0.expect_freerun(260, 2);
    wait_clocks(6 * 260);
    write_lane(0, LINE_LENGTH, 16'd200);
    write_lane(0, ACTIVE_LENGTH, 16'd64);
    u_video0.expect_freerun(200, 2);
    wait_clocks(6 * 200);
    u_video0.expect_freerun(0, 0);

    // Back out of reset away from a frame's last lines
    while (u_source0.line_number_now() < 3 || u_source0.line_number_now() > 12) begin
      wait_clocks(50);
    end
    relock = u_source0.frame_now() + 1;
    u_video0.set_rule(relock, RULE_PASS);
    u_video0.set_rules_from(relock + 1, RULE_CHAIN);
    write_register(CONTROL, 16'h0000);

    wait_line(0, relock + 2, 5);
    wait_line(1, relock + 2, 5);
    abandon_frames();
    expect_clean_counters();
    check_register_map("register value");
    expect_register(STATUS, LOST0 | LOST1, 16'h0000, "no sync lost from changes of frame height or line length");
  endtask

  initial begin
    errors = 0;
    messages = 0;
    spi_rises = 0;
    u_video0.name = "video0";
    u_video1.name = "video1";
    rst_n = 1;
    test_mode = 0;
    scan_en = 0;
    for (int a = 0; a < 128; a++) begin
      shadow[a] = reset_value(a);
    end
    unlisted = '{7'h09, 7'h1F, 7'h3C, 7'h5F, 7'h7F};
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    u_sdram.clock_period = 2.0 * core_period;
    #10;
    case (test)
      "workload": run_workload();
      "burst": run_burst();
      "still": run_still();
      "motion": begin
        watchdog_us = 1200.0;
        run_clean("motion");
      end
      "unequal": begin
        watchdog_us = 900.0;
        run_clean("unequal");
      end
      "offset": run_offset();
      "init": run_init();
      "bist": run_bist();
      "soft_reset": run_soft_reset();
      "resets": run_resets();
      "config": run_config();
      "overload": run_overload();
      default: report($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
