// Sync detection and sample tagging for one lane, in the AFE clock domain.
// Captured samples are sliced against the sync threshold, and a long enough
// run of sync samples starts a new line at the next non-sync sample. Position
// and line counters then mark the burst and active windows, and every sample
// leaves as a tagged 16-bit input FIFO entry four clocks after its capture.
module sync_detector
  import kerala_pkg::*;
  import afe_defaults_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic [9:0]  afe_d,
  input  afe_params_t newest_params,
  input  logic        line_reference,
  output logic [15:0] entry,
  output logic        entry_valid,
  output logic        line_start,
  output logic        previous_line_active,
  output logic        frame_locked,
  output logic        sync_lost_toggle,
  output afe_params_t applied_params,
  output logic        params_changed
);

  logic [9:0]  capture_sample;

  logic [9:0]  sample1;
  logic        sync1;
  logic        valid1;

  logic [9:0]  sample2;
  logic        valid2;
  logic [7:0]  sync_run;
  logic        line_start2;
  logic        vsync2;

  logic [9:0]  sample3;
  logic        valid3;
  logic        line_start3;
  logic        vsync3;
  logic [12:0] position;
  logic [10:0] line_number;
  logic        line_locked;

  logic [12:0] active_end;
  logic [12:0] burst_end;
  logic [10:0] line_end;
  logic [10:0] last_line;
  logic [12:0] last_locked_position;
  logic        geometry_pending;
  logic        apply;
  logic        apply_change;

  logic        in_lines;
  logic        active;
  logic        burst;
  logic        last_active_line;
  logic        frame_start;
  logic        line_had_active;

  // Capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_sample <= '0;
    end else begin
      capture_sample <= afe_d;
    end
  end

  // Slicing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample1 <= '0;
      sync1   <= 1'b0;
      valid1  <= 1'b0;
    end else begin
      sample1 <= capture_sample;
      sync1   <= capture_sample < applied_params.sync_threshold;
      valid1  <= !soft_reset;
    end
  end

  // Sync pulse length and line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample2     <= '0;
      valid2      <= 1'b0;
      sync_run    <= '0;
      line_start2 <= 1'b0;
      vsync2      <= 1'b0;
    end else if (soft_reset || !valid1) begin
      valid2      <= 1'b0;
      sync_run    <= '0;
      line_start2 <= 1'b0;
      vsync2      <= 1'b0;
    end else begin
      sample2 <= sample1;
      valid2  <= 1'b1;
      if (sync1) begin
        sync_run    <= (sync_run == 8'hFF) ? sync_run : sync_run + 1'b1;
        line_start2 <= 1'b0;
        vsync2      <= 1'b0;
      end else begin
        sync_run    <= '0;
        line_start2 <= sync_run != 0 && sync_run >= applied_params.hsync_min;
        vsync2      <= sync_run != 0 && sync_run >= applied_params.vsync_min;
      end
    end
  end

  // Parameter sets are applied at a vertical sync while the lane runs, and at
  // the formatter's line reference while it is in reset or not frame locked.
  assign apply = (valid2 && line_start2 && vsync2 && line_locked && !soft_reset) ||
                 (line_reference && (soft_reset || !frame_locked));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_params       <= AFE_PARAMS_RESET;
      active_end           <= 13'(ACTIVE_START_RESET) + 13'(ACTIVE_LENGTH_RESET);
      burst_end            <= 13'(BURST_START_RESET) + 13'(BURST_LENGTH_RESET);
      line_end             <= 11'(FIRST_ACTIVE_LINE_RESET) + 11'(ACTIVE_LINES_RESET);
      last_line            <= 11'(FIRST_ACTIVE_LINE_RESET) + 11'(ACTIVE_LINES_RESET) - 11'd1;
      last_locked_position <= 13'(LINE_LENGTH_RESET) + 13'd63;
    end else if (apply) begin
      applied_params       <= newest_params;
      active_end           <= 13'(newest_params.active_start) + 13'(newest_params.active_length);
      burst_end            <= 13'(newest_params.burst_start) + 13'(newest_params.burst_length);
      line_end             <= 11'(newest_params.first_active_line) + 11'(newest_params.active_lines);
      last_line            <= 11'(newest_params.first_active_line) + 11'(newest_params.active_lines) - 11'd1;
      last_locked_position <= 13'(newest_params.line_length) + 13'd63;
    end
  end

  // Position, line number and lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample3      <= '0;
      valid3       <= 1'b0;
      line_start3  <= 1'b0;
      vsync3       <= 1'b0;
      position     <= '0;
      line_number  <= '0;
      line_locked  <= 1'b0;
      frame_locked <= 1'b0;
      sync_lost_toggle <= 1'b0;
    end else if (soft_reset || !valid2) begin
      valid3       <= 1'b0;
      line_start3  <= 1'b0;
      vsync3       <= 1'b0;
      position     <= '0;
      line_number  <= '0;
      line_locked  <= soft_reset ? 1'b0 : line_locked;
      frame_locked <= soft_reset ? 1'b0 : frame_locked;
    end else begin
      sample3     <= sample2;
      valid3      <= 1'b1;
      line_start3 <= line_start2;
      vsync3      <= line_start2 && vsync2;
      if (line_start2) begin
        position    <= '0;
        line_number <= vsync2 ? '0 : (line_number == 11'h7FF) ? line_number : line_number + 1'b1;
        line_locked <= 1'b1;
        if (vsync2 && line_locked) begin
          frame_locked <= 1'b1;
        end
      end else if (line_locked) begin
        position <= position + 1'b1;
        // The sample now entering is at LINE_LENGTH + 64, where sync is lost
        if (position == last_locked_position) begin
          line_locked  <= 1'b0;
          frame_locked <= 1'b0;
          if (frame_locked) begin
            sync_lost_toggle <= !sync_lost_toggle;
          end
        end
      end
    end
  end

  // Windows and FIFO entry
  assign in_lines         = line_number >= 11'(applied_params.first_active_line) && line_number < line_end;
  assign active           = frame_locked && in_lines &&
                            position >= 13'(applied_params.active_start) && position < active_end;
  assign burst            = frame_locked && position >= 13'(applied_params.burst_start) && position < burst_end;
  assign last_active_line = frame_locked && line_number == last_line;
  assign frame_start      = frame_locked && line_start3 && vsync3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry           <= '0;
      entry_valid     <= 1'b0;
      line_had_active <= 1'b0;
    end else if (soft_reset) begin
      entry_valid     <= 1'b0;
      line_had_active <= 1'b0;
    end else begin
      entry[9:0]  <= sample3;
      entry[10]   <= active;
      entry[11]   <= burst;
      entry[12]   <= frame_locked && line_start3;
      entry[13]   <= frame_start;
      entry[14]   <= last_active_line;
      entry[15]   <= frame_start && geometry_pending;
      entry_valid <= valid3;
      if (valid3) begin
        line_had_active <= line_start3 ? active : (line_had_active || active);
      end
    end
  end

  // A changed set marks the next frame start, which may be the one it was applied at
  assign apply_change = apply && newest_params != applied_params;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_pending <= 1'b0;
      params_changed   <= 1'b0;
    end else begin
      params_changed <= apply_change;
      if (apply_change) begin
        geometry_pending <= 1'b1;
      end else if (valid3 && frame_start) begin
        geometry_pending <= 1'b0;
      end
    end
  end

  // While line_start is high, line_had_active still describes the line before
  assign line_start           = line_start3;
  assign previous_line_active = line_had_active;

endmodule
