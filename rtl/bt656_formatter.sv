// BT.656 byte stream of one lane, one byte per AFE clock.
// Each line reference schedules an SAV at a fixed distance after the first
// active sample of its input line, and the line then sends the pixels of the
// line before from the output FIFO, EAV and blanking. References follow the
// detector's line starts while the lane is out of reset and frame locked, and
// come from a free-running LINE_LENGTH counter otherwise.
module bt656_formatter
  import afe_defaults_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        line_start,
  input  logic        previous_line_active,
  input  logic        frame_locked,
  input  logic [11:0] line_length,
  input  logic [11:0] active_start,
  input  logic [10:0] active_length,
  output logic        line_reference,
  input  logic        fifo_valid,
  input  logic [16:0] fifo_data,
  output logic        fifo_pop,
  output logic [7:0]  vout_d,
  output logic        vout_clk,
  output logic        underflow_toggle
);

  // SAV is launched this many clocks after the load of its slot, beyond
  // ACTIVE_START, so that the first active byte leaves 80 clocks after the
  // capture of the first active sample.
  localparam logic [12:0] SAV_DELAY = 13'd69;

  typedef enum logic [1:0] {
    BLANK,
    SAV,
    PIXELS,
    EAV
  } phase_t;

  logic        locked_mode;
  logic        reference;
  logic        reference_blank;
  logic        own_reference;
  logic [12:0] since_reference;
  logic        reference_blank_seen;
  logic        reference_locked_seen;
  logic        load;
  logic        load_blank;
  logic        load_locked;
  logic [10:0] line_active_length;
  logic [12:0] line_length_limit;
  logic [10:0] previous_active_length;

  logic [1:0]  slot_busy;
  logic [12:0] slot_count [2];
  logic [1:0]  slot_blank;
  logic [11:0] slot_last_byte [2];
  logic [1:0]  slot_expire;
  logic        trigger;
  logic        trigger_blank;
  logic [11:0] trigger_last_byte;
  logic [12:0] sav_count;
  logic [11:0] new_last_byte;

  phase_t      phase;
  logic [11:0] byte_index;
  logic [11:0] last_byte;
  logic        line_blank;
  logic        line_muted;
  logic        blank_odd;
  logic        skip_first;
  logic        vout_clock_enable;

  logic        head_first;
  logic [7:0]  head_y;
  logic [7:0]  head_c;
  logic        sending;
  logic        head_ok;
  logic        underflow;
  logic [7:0]  xy_code;
  logic [7:0]  fill_byte;

  // Line reference
  assign locked_mode = frame_locked && !soft_reset;
  assign reference   = locked_mode ? line_start : own_reference;

  // A line is sent as blanking (V = 1) unless its input line was active in lock
  assign reference_blank = !(locked_mode && previous_line_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reference       <= '0;
      own_reference         <= 1'b0;
      line_reference        <= 1'b0;
      reference_blank_seen  <= 1'b1;
      reference_locked_seen <= 1'b0;
      load                  <= 1'b0;
      load_blank            <= 1'b1;
      load_locked           <= 1'b0;
    end else begin
      since_reference       <= reference ? '0 : (&since_reference) ? since_reference : since_reference + 1'b1;
      own_reference         <= !locked_mode && !reference && since_reference >= line_length_limit;
      line_reference        <= reference;
      reference_blank_seen  <= reference_blank;
      reference_locked_seen <= locked_mode;
      load                  <= line_reference;
      load_blank            <= reference_blank_seen;
      load_locked           <= reference_locked_seen;
    end
  end

  // The detector applies a new set on line_reference, so the formatter loads
  // one clock later. A locked line keeps the pixel count of the line before,
  // whose pixels it sends. A free-running line carries no pixels and takes the
  // new count at once, which makes the whole set act at one reference.
  assign sav_count          = 13'(active_start) + SAV_DELAY;
  assign line_active_length = load_locked ? previous_active_length : active_length;
  assign new_last_byte      = {line_active_length, 1'b0} - 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_length_limit      <= 13'(LINE_LENGTH_RESET) - 13'd2;
      previous_active_length <= ACTIVE_LENGTH_RESET;
    end else if (load) begin
      line_length_limit      <= 13'(line_length) - 13'd2;
      previous_active_length <= active_length;
    end
  end

  // SAV scheduling
  // Two slots are needed because ACTIVE_START plus the delay can be longer
  // than a short test line, so the next reference may come before the SAV.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    assign slot_expire[i] = slot_busy[i] && slot_count[i] == '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy  <= '0;
      slot_blank <= '1;
      for (int i = 0; i < 2; i++) begin
        slot_count[i]     <= '0;
        slot_last_byte[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (slot_expire[i]) begin
          slot_busy[i] <= 1'b0;
        end else if (slot_busy[i]) begin
          slot_count[i] <= slot_count[i] - 1'b1;
        end
      end
      if (load && (!slot_busy[0] || slot_expire[0])) begin
        slot_busy[0]      <= 1'b1;
        slot_count[0]     <= sav_count;
        slot_blank[0]     <= load_blank;
        slot_last_byte[0] <= new_last_byte;
      end else if (load && (!slot_busy[1] || slot_expire[1])) begin
        slot_busy[1]      <= 1'b1;
        slot_count[1]     <= sav_count;
        slot_blank[1]     <= load_blank;
        slot_last_byte[1] <= new_last_byte;
      end
    end
  end

  assign trigger           = |slot_expire;
  assign trigger_blank     = slot_expire[0] ? slot_blank[0] : slot_blank[1];
  assign trigger_last_byte = slot_expire[0] ? slot_last_byte[0] : slot_last_byte[1];

  // FIFO head
  assign head_first = fifo_data[16];
  assign head_y     = fifo_data[15:8];
  assign head_c     = fifo_data[7:0];

  assign sending   = phase == PIXELS && !line_blank && !line_muted && !soft_reset;
  assign head_ok   = fifo_valid && head_first == (byte_index == '0);
  assign underflow = sending && !byte_index[0] && !head_ok;

  // Pixels are popped after their Y byte. Outside a line being sent, entries
  // ahead of the next first pixel are dropped, and so is a whole line that will
  // never be sent: any line while the formatter free-runs, and the next line
  // after an underflow on a first pixel or an ignored reference of an active line.
  assign fifo_pop = !soft_reset && fifo_valid &&
                    (sending ? byte_index[0] : (!locked_mode || !head_first || skip_first));

  // Byte codes
  assign xy_code   = {1'b1, 1'b0, line_blank, phase == EAV, line_blank ^ (phase == EAV),
                      phase == EAV, line_blank, line_blank ^ (phase == EAV)};
  assign fill_byte = byte_index[0] ? 8'h10 : 8'h80;

  // Byte sequencer
  // A reference whose SAV falls while a line is still being sent is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= BLANK;
      byte_index <= '0;
      last_byte  <= '0;
      line_blank <= 1'b1;
      line_muted <= 1'b0;
      blank_odd  <= 1'b0;
      vout_d     <= 8'h10;
    end else begin
      case (phase)
        BLANK: begin
          if (trigger) begin
            phase      <= SAV;
            byte_index <= 12'd1;
            last_byte  <= trigger_last_byte;
            line_blank <= trigger_blank;
            line_muted <= soft_reset;
            vout_d     <= 8'hFF;
          end else begin
            blank_odd <= !blank_odd;
            vout_d    <= blank_odd ? 8'h10 : 8'h80;
          end
        end

        SAV: begin
          line_muted <= line_muted || soft_reset;
          if (byte_index == 12'd3) begin
            phase      <= PIXELS;
            byte_index <= '0;
            vout_d     <= xy_code;
          end else begin
            byte_index <= byte_index + 1'b1;
            vout_d     <= 8'h00;
          end
        end

        PIXELS: begin
          line_muted <= line_muted || soft_reset || underflow;
          if (!sending || underflow) begin
            vout_d <= fill_byte;
          end else if (byte_index[0]) begin
            vout_d <= head_y;
          end else begin
            vout_d <= head_c;
          end
          if (byte_index == last_byte) begin
            phase      <= EAV;
            byte_index <= '0;
          end else begin
            byte_index <= byte_index + 1'b1;
          end
        end

        EAV: begin
          if (byte_index == 12'd3) begin
            phase      <= BLANK;
            byte_index <= '0;
            blank_odd  <= 1'b0;
            vout_d     <= xy_code;
          end else begin
            byte_index <= byte_index + 1'b1;
            vout_d     <= (byte_index == '0) ? 8'hFF : 8'h00;
          end
        end
      endcase
    end
  end

  // Underflow and first-pixel skip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_first       <= 1'b0;
      underflow_toggle <= 1'b0;
    end else begin
      if (soft_reset) begin
        skip_first <= 1'b0;
      end else if (underflow && byte_index == '0) begin
        skip_first <= 1'b1;
      end else if (trigger && !trigger_blank && phase != BLANK) begin
        skip_first <= 1'b1;
      end else if (fifo_pop && !sending && head_first) begin
        skip_first <= 1'b0;
      end
      if (underflow) begin
        underflow_toggle <= !underflow_toggle;
      end
    end
  end

  // Byte clock
  // The gate's enable flop is reset low, so vout_clk stays low during rst_n.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vout_clock_enable <= 1'b0;
    end else begin
      vout_clock_enable <= 1'b1;
    end
  end

  clock_gate u_vout_clock_gate (
    .clk_in      (clk),
    .enable      (vout_clock_enable),
    .test_enable (1'b0),
    .clk_out     (vout_clk)
  );

endmodule
