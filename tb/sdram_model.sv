// Board SDRAM with its timing and protocol checks
module sdram_model (
  input  logic        sdram_clk,
  input  logic        sdram_cke,
  input  logic        sdram_cs_n,
  input  logic        sdram_ras_n,
  input  logic        sdram_cas_n,
  input  logic        sdram_we_n,
  input  logic [1:0]  sdram_ba,
  input  logic [12:0] sdram_a,
  input  logic [1:0]  sdram_dqm,
  inout  wire  [15:0] sdram_dq,
  input  logic        board_reset_n
);

  // Timing in SDRAM cycles
  localparam int CL    = 2;
  localparam int BL    = 8;
  localparam int T_RCD = 2;
  localparam int T_RP  = 2;
  localparam int T_RAS = 3;
  localparam int T_RC  = 5;
  localparam int T_WR  = 2;
  localparam int T_RFC = 5;
  localparam int T_MRD = 2;
  localparam int T_REFI = 468;
  localparam int CYCLES_PER_US = 60;
  localparam logic [12:0] MODE = 13'h023;

  localparam int ST_RESET   = 0;
  localparam int ST_POWERUP = 1;
  localparam int ST_INIT    = 2;
  localparam int ST_READY   = 3;

  string name;
  int errors;
  int messages;

  int init_wait_us;
  int line_words [0:1];
  int line_rows [0:1];
  bit trace;
  real clock_period;

  logic [15:0] memory [int];

  int state;
  longint cycle;
  longint release_cycle;
  realtime last_rise;
  int refreshes_in_init;
  longint mode_cycle;
  longint refreshes;
  longint activates;
  realtime lane_activate [0:1];
  longint reads;
  longint writes;

  // Bank and burst state
  bit     open [0:3];
  int     open_row [0:3];
  longint activate_cycle [0:3];
  longint idle_cycle [0:3];
  longint write_end [0:3];
  int     next_column [0:3];

  longint busy_until;
  int     burst_kind;
  longint burst_start;
  int     burst_bank;
  int     burst_row;
  int     burst_column;
  longint last_read_start;

  logic [15:0] drive_data [0:15];
  bit          drive_valid [0:15];
  logic [15:0] dq_out;
  bit          dq_drive;

  assign sdram_dq = dq_drive ? dq_out : 16'hzzzz;

  initial begin
    name = "sdram";
    errors = 0;
    messages = 0;
    init_wait_us = 100;
    line_words = '{320, 320};
    line_rows = '{720, 720};
    trace = $test$plusargs("sdram_trace");
    clock_period = 16.666;
    state = ST_RESET;
    cycle = 0;
    release_cycle = 0;
    last_rise = 0;
    refreshes = 0;
    activates = 0;
    lane_activate = '{0.0, 0.0};
    reads = 0;
    writes = 0;
    dq_drive = 0;
    dq_out = '0;
    clear_banks();
  end

  task automatic report(input string text);
    errors++;
    if (messages < 12) begin
      $display("ERROR %s at %0.1f ns: %s", name, $realtime, text);
    end
    messages++;
  endtask

  task automatic clear_banks();
    for (int b = 0; b < 4; b++) begin
      open[b] = 0;
      open_row[b] = 0;
      activate_cycle[b] = -100;
      idle_cycle[b] = 0;
      write_end[b] = -100;
    end
    for (int i = 0; i < 16; i++) begin
      drive_valid[i] = 0;
    end
    busy_until = 0;
    burst_kind = 0;
    burst_start = -100;
    last_read_start = -100;
  endtask

  function automatic int key(input int bank, input int row, input int column);
    return (bank << 22) | (row << 9) | column;
  endfunction

  function automatic bit all_idle(input longint now);
    for (int b = 0; b < 4; b++) begin
      if (open[b] || now < idle_cycle[b]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(negedge board_reset_n) begin
    state = ST_RESET;
    dq_drive = 0;
    clear_banks();
  end

  // Test mode turns the pins into scan outputs, so the model stops reading
  // them until the board reset that ends the test
  task automatic ignore_until_reset();
    state = ST_RESET;
    dq_drive = 0;
    clear_banks();
  endtask

  // A gate-level run starts from random register and variable values, so an
  // edge of the board reset at time zero is no reset and starts nothing
  always @(posedge board_reset_n) begin
    if ($time > 0) begin
      state = ST_POWERUP;
      release_cycle = cycle;
      refreshes_in_init = 0;
    end
  end

  always @(posedge sdram_clk) begin
    if (state != ST_RESET && cycle > release_cycle + 2 && last_rise > 0) begin
      if ($realtime - last_rise > clock_period * 1.001 || $realtime - last_rise < clock_period * 0.999) begin
        report($sformatf("sdram_clk period %0.3f ns, expected %0.3f", $realtime - last_rise, clock_period));
      end
    end
    last_rise = $realtime;
    cycle++;
  end

  // The chip launches on the rising edge, so its pins are read at the falling
  // edge and the command belongs to the next rising edge (cycle + 1).
  always @(negedge sdram_clk) begin
    longint now;
    now = cycle + 1;

    if (drive_valid[now[3:0]]) begin
      dq_out = drive_data[now[3:0]];
      dq_drive = 1;
      drive_valid[now[3:0]] = 0;
    end else begin
      dq_drive = 0;
    end

    if (state != ST_RESET) begin
      take_write_data(now);
      take_command(now);
      if (state == ST_READY && now > mode_cycle && sdram_dqm !== 2'b00) begin
        report($sformatf("DQM is %b after the mode register was loaded", sdram_dqm));
      end else if (state != ST_READY && now > release_cycle + 8 && sdram_dqm !== 2'b11) begin
        report($sformatf("DQM is %b before the mode register is loaded", sdram_dqm));
      end
    end
  end

  task automatic take_write_data(input longint now);
    int column;
    if (burst_kind == 2 && now > burst_start && now < burst_start + BL) begin
      column = {burst_column[8:3], 3'(burst_column[2:0] + 3'(now - burst_start))};
      store(column);
    end
  endtask

  task automatic store(input int column);
    if ($isunknown(sdram_dq)) begin
      report($sformatf("write data %h is unknown", sdram_dq));
    end
    memory[key(burst_bank, burst_row, column)] = sdram_dq;
  endtask

  task automatic take_command(input longint now);
    logic [3:0] command;
    int bank;
    if (sdram_cke !== 1'b1 && !(state == ST_POWERUP && now < release_cycle + 8)) begin
      report($sformatf("CKE is %b", sdram_cke));
    end

    command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
    if ($isunknown(command)) begin
      report($sformatf("command pins are %b", command));
      return;
    end
    if (command[3] || command == 4'b0111) begin
      return;
    end
    if ($isunknown({sdram_ba, sdram_a})) begin
      report($sformatf("address pins are %b %b", sdram_ba, sdram_a));
    end
    bank = sdram_ba;

    if (now < busy_until) begin
      report($sformatf("command %b inside tRFC or tMRD", command));
    end

    if (state == ST_POWERUP) begin
      if (command != 4'b0010 || !sdram_a[10]) begin
        report($sformatf("command %b before the PRECHARGE ALL of initialization", command));
        return;
      end
      if (now - release_cycle < longint'(init_wait_us) * CYCLES_PER_US) begin
        report($sformatf("initialization began %0d cycles after reset, before the %0d us wait", now - release_cycle, init_wait_us));
      end
      state = ST_INIT;
    end

    if (trace) begin
      $display("sdram %0d at %0.1f ns: command %b bank %0d address %h", now, $realtime, command, bank, sdram_a);
    end
    case (command)
      4'b0011: activate(now, bank);
      4'b0101: read(now, bank);
      4'b0100: write(now, bank);
      4'b0010: precharge(now, bank, sdram_a[10]);
      4'b0001: refresh(now);
      4'b0000: load_mode(now);
      default: report($sformatf("unexpected command %b", command));
    endcase
  endtask

  // Commands
  task automatic activate(input longint now, input int bank);
    if (state != ST_READY) begin
      report("ACTIVE before the mode register is loaded");
    end
    if (open[bank]) begin
      report($sformatf("ACTIVE to bank %0d, whose row %0d is open", bank, open_row[bank]));
    end
    if (now < idle_cycle[bank]) begin
      report($sformatf("ACTIVE to bank %0d %0d cycles early (tRP)", bank, idle_cycle[bank] - now));
    end
    if (now < activate_cycle[bank] + T_RC) begin
      report($sformatf("ACTIVE to bank %0d %0d cycles after the last (tRC)", bank, now - activate_cycle[bank]));
    end
    open[bank] = 1;
    open_row[bank] = sdram_a;
    next_column[bank] = 0;
    activate_cycle[bank] = now;
    activates++;
    lane_activate[bank / 2] = $realtime;
  endtask

  // A stream moves one picture line in order, in aligned bursts, and closes
  // the row with auto precharge on the line's last burst
  task automatic check_stream(input int bank, input string what);
    int lane;
    lane = bank / 2;
    if (open_row[bank] >= line_rows[lane]) begin
      report($sformatf("%s to row %0d of bank %0d, beyond the frame's %0d lines", what, open_row[bank], bank, line_rows[lane]));
    end
    if (sdram_a[8:0] != 9'(next_column[bank]) || next_column[bank] + BL > line_words[lane]) begin
      report($sformatf("%s at column %0d of bank %0d, expected %0d of a line of %0d words", what, sdram_a[8:0], bank,
                       next_column[bank], line_words[lane]));
    end
    if (sdram_a[10] != (next_column[bank] + BL == line_words[lane])) begin
      report($sformatf("%s at column %0d of bank %0d with auto precharge %b", what, sdram_a[8:0], bank, sdram_a[10]));
    end
    next_column[bank] += BL;
  endtask

  task automatic check_column(input longint now, input int bank, input string what);
    if (!open[bank]) begin
      report($sformatf("%s to bank %0d with no open row", what, bank));
    end else if (now < activate_cycle[bank] + T_RCD) begin
      report($sformatf("%s to bank %0d %0d cycles after ACTIVE (tRCD)", what, bank, now - activate_cycle[bank]));
    end
    if (now < burst_start + BL) begin
      report($sformatf("%s cuts the burst begun %0d cycles before", what, now - burst_start));
    end
  endtask

  task automatic read(input longint now, input int bank);
    int column;
    logic [15:0] value;
    check_column(now, bank, "READ");
    check_stream(bank, "READ");
    burst_kind = 1;
    burst_start = now;
    burst_bank = bank;
    burst_row = open_row[bank];
    burst_column = sdram_a[8:0];
    last_read_start = now;
    reads++;
    for (int i = 0; i < BL; i++) begin
      column = {burst_column[8:3], 3'(burst_column[2:0] + 3'(i))};
      if (memory.exists(key(bank, burst_row, column))) begin
        value = memory[key(bank, burst_row, column)];
      end else begin
        report($sformatf("READ of bank %0d row %0d column %0d, never written", bank, burst_row, column));
        value = 16'hDEAD;
      end
      drive_data[4'(now + CL + i)] = value;
      drive_valid[4'(now + CL + i)] = 1;
    end
    if (sdram_a[10]) begin
      auto_precharge(bank, now + BL);
    end
  endtask

  task automatic write(input longint now, input int bank);
    check_column(now, bank, "WRITE");
    check_stream(bank, "WRITE");
    if (now < last_read_start + CL + BL + 1) begin
      report($sformatf("WRITE %0d cycles after READ drives data onto the SDRAM's read data", now - last_read_start));
    end
    burst_kind = 2;
    burst_start = now;
    burst_bank = bank;
    burst_row = open_row[bank];
    burst_column = sdram_a[8:0];
    writes++;
    store(burst_column);
    write_end[bank] = now + BL - 1;
    if (sdram_a[10]) begin
      auto_precharge(bank, now + BL - 1 + T_WR);
    end
  endtask

  task automatic auto_precharge(input int bank, input longint start);
    longint begin_at;
    begin_at = start > activate_cycle[bank] + T_RAS ? start : activate_cycle[bank] + T_RAS;
    open[bank] = 0;
    idle_cycle[bank] = begin_at + T_RP;
  endtask

  task automatic precharge(input longint now, input int bank, input bit all);
    for (int b = 0; b < 4; b++) begin
      if ((all || b == bank) && open[b]) begin
        if (now < activate_cycle[b] + T_RAS) begin
          report($sformatf("PRECHARGE of bank %0d %0d cycles after ACTIVE (tRAS)", b, now - activate_cycle[b]));
        end
        if (now < write_end[b] + T_WR) begin
          report($sformatf("PRECHARGE of bank %0d %0d cycles after its last write data (tWR)", b, now - write_end[b]));
        end
        if (burst_bank == b && now < burst_start + BL) begin
          report($sformatf("PRECHARGE of bank %0d cuts its burst", b));
        end
        open[b] = 0;
        idle_cycle[b] = now + T_RP;
      end
    end
  endtask

  task automatic refresh(input longint now);
    if (!all_idle(now)) begin
      report("AUTO REFRESH with a bank open or precharging");
    end
    busy_until = now + T_RFC;
    if (state == ST_INIT) begin
      refreshes_in_init++;
    end else if (state == ST_READY) begin
      refreshes++;
    end else begin
      report("AUTO REFRESH outside initialization and operation");
    end
  endtask

  task automatic load_mode(input longint now);
    if (state != ST_INIT) begin
      report("LOAD MODE REGISTER after initialization");
    end
    if (!all_idle(now)) begin
      report("LOAD MODE REGISTER with a bank open or precharging");
    end
    if (refreshes_in_init != 8) begin
      report($sformatf("%0d AUTO REFRESH commands in initialization, expected 8", refreshes_in_init));
    end
    if (sdram_a !== MODE || sdram_ba !== 2'b00) begin
      report($sformatf("mode register written with %h, bank %0d, expected %h", sdram_a, sdram_ba, MODE));
    end
    busy_until = now + T_MRD;
    mode_cycle = now;
    refreshes = 0;
    state = ST_READY;
  endtask

  // The part needs a refresh every 7.8 us on average and lets eight be
  // postponed, whatever REFRESH_INTERVAL the chip is given
  always @(posedge sdram_clk) begin
    if (state == ST_READY) begin
      if ((cycle - mode_cycle) / T_REFI - refreshes > 9) begin
        report($sformatf("%0d refreshes owed", (cycle - mode_cycle) / T_REFI - refreshes));
        refreshes = (cycle - mode_cycle) / T_REFI;
      end
    end
  end

endmodule
