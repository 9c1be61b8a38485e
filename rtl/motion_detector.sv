// Motion detector of a lane.
// Each pixel is compared with its decoded reference, and the excess over the
// thresholds gives a raw 4-bit motion value. The motion of the previous line is
// read from the history memory ahead of the pixels, spread over three neighbours,
// decayed and merged with the raw value, and the result overwrites the history.
module motion_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        set_parity,
  input  logic [7:0]  motion_threshold_y,
  input  logic [7:0]  motion_threshold_c,
  input  logic [2:0]  motion_shift,
  input  logic [3:0]  spread_decay,
  input  logic [7:0]  motion_threshold_y_before,
  input  logic [7:0]  motion_threshold_c_before,
  input  logic [2:0]  motion_shift_before,
  input  logic [3:0]  spread_decay_before,

  input  logic        line_push,
  input  logic        line_zero_history,
  input  logic [8:0]  line_words,

  input  logic        in_valid,
  input  logic [1:0]  in_position,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_parity,
  input  logic [7:0]  in_y,
  input  logic [7:0]  in_cb,
  input  logic [7:0]  in_cr,
  input  logic [7:0]  in_ref_y,
  input  logic [7:0]  in_ref_cb,
  input  logic [7:0]  in_ref_cr,
  input  logic        in_has_reference,

  output logic        out_valid,
  output logic [1:0]  out_position,
  output logic        out_first,
  output logic        out_last,
  output logic        out_parity,
  output logic [7:0]  out_y,
  output logic [7:0]  out_cb,
  output logic [7:0]  out_cr,
  output logic [7:0]  out_ref_y,
  output logic [7:0]  out_ref_cb,
  output logic [7:0]  out_ref_cr,
  output logic        out_has_reference,
  output logic [3:0]  out_motion,

  input  logic [16:0] bist_bus,
  output logic        bist_fail
);

  // Line queue
  logic [9:0] line_head;
  logic [9:0] line_unused;
  logic [1:0] line_count;
  logic       line_pending;
  logic       head_zero;
  logic [8:0] head_words;
  logic       line_fetched;

  register_fifo #(.WIDTH(10), .DEPTH_LOG2(1)) u_line_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (soft_reset),
    .push      (line_push),
    .push_data ({line_zero_history, line_words}),
    .pop       (line_fetched),
    .head      (line_head),
    .second    (line_unused),
    .count     (line_count)
  );

  assign line_pending            = (line_count != 2'd0);
  assign {head_zero, head_words} = line_head;

  // History port
  // The write of a finished word goes first. A word is written four cycles after
  // its last pixel, and the next line starts reading only when this line's last
  // words are queued, so with lines of eight words or more a read never meets a
  // word that is still to be written.
  logic        write_pending;
  logic [8:0]  write_addr;
  logic [15:0] write_data;
  logic        fetch_request;
  logic        fetch_grant;
  logic        memory_read;
  logic [15:0] memory_rdata;

  assign fetch_grant = fetch_request && !write_pending;
  assign memory_read = fetch_grant;

  // History prefetch
  // A line whose history reads as zero sends zero words through the read
  // pipeline without a memory access, which keeps them in order with real reads.
  logic [8:0]  word_index;
  logic        fetch_credit;
  logic        fetch_zero;
  logic        fetch_step;
  logic        fetch_last_word;
  logic [2:0]  history_count;
  logic [15:0] history_head;
  logic [15:0] history_next;
  logic        history_pop;
  logic [1:0]  flight_valid;
  logic [1:0]  flight_zero;
  logic [2:0]  flight_count;

  assign flight_count    = {2'b00, flight_valid[0]} + {2'b00, flight_valid[1]};
  assign fetch_credit    = (history_count + flight_count) < 3'd4;
  assign fetch_zero      = line_pending && head_zero && fetch_credit;
  assign fetch_request   = line_pending && !head_zero && fetch_credit;
  assign fetch_step      = fetch_zero || fetch_grant;
  assign fetch_last_word = (word_index == head_words - 9'd1);
  assign line_fetched    = fetch_step && fetch_last_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (soft_reset) begin
      word_index <= '0;
    end else if (fetch_step) begin
      word_index <= fetch_last_word ? 9'd0 : word_index + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= '0;
      flight_zero  <= '0;
    end else if (soft_reset) begin
      flight_valid <= '0;
      flight_zero  <= '0;
    end else begin
      flight_valid <= {flight_valid[0], fetch_step};
      flight_zero  <= {flight_zero[0], fetch_zero};
    end
  end

  register_fifo #(.WIDTH(16), .DEPTH_LOG2(2)) u_history_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (soft_reset),
    .push      (flight_valid[1]),
    .push_data (flight_zero[1] ? 16'd0 : memory_rdata),
    .pop       (history_pop),
    .head      (history_head),
    .second    (history_next),
    .count     (history_count)
  );

  sram_512x16 u_history (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (memory_read),
    .write     (write_pending),
    .addr      (write_pending ? write_addr : word_index),
    .wdata     (write_data),
    .rdata     (memory_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  // Neighbour motion of the previous line
  logic [1:0] slot;
  logic [3:0] saved_left;
  logic [3:0] history_left;
  logic [3:0] history_middle;
  logic [3:0] history_right;
  logic [3:0] spread_pair;
  logic [3:0] spread_max;

  assign slot        = in_position;
  assign history_pop = in_valid && (slot == 2'd3);

  always_comb begin
    history_middle = history_head[{slot, 2'b00} +: 4];
    if (slot == 2'd0) begin
      history_left = in_first ? 4'd0 : saved_left;
    end else begin
      history_left = history_head[{slot - 2'd1, 2'b00} +: 4];
    end
    if (slot == 2'd3) begin
      history_right = in_last ? 4'd0 : history_next[3:0];
    end else begin
      history_right = history_head[{slot + 2'd1, 2'b00} +: 4];
    end
  end

  assign spread_pair = (history_left > history_middle) ? history_left : history_middle;
  assign spread_max  = (history_right > spread_pair) ? history_right : spread_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_left <= '0;
    end else if (history_pop) begin
      saved_left <= history_head[15:12];
    end
  end

  // Differences
  logic        s1_valid;
  logic [1:0]  s1_position;
  logic        s1_first;
  logic        s1_last;
  logic        s1_parity;
  logic [7:0]  s1_y;
  logic [7:0]  s1_cb;
  logic [7:0]  s1_cr;
  logic [7:0]  s1_ref_y;
  logic [7:0]  s1_ref_cb;
  logic [7:0]  s1_ref_cr;
  logic        s1_has_reference;
  logic [7:0]  s1_diff_y;
  logic [7:0]  s1_diff_cb;
  logic [7:0]  s1_diff_cr;
  logic [3:0]  s1_spread;

  function automatic logic [7:0] absolute_difference(input logic [7:0] a, input logic [7:0] b);
    return (a > b) ? a - b : b - a;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid         <= 1'b0;
      s1_position      <= '0;
      s1_first         <= 1'b0;
      s1_last          <= 1'b0;
      s1_parity        <= 1'b0;
      s1_y             <= '0;
      s1_cb            <= '0;
      s1_cr            <= '0;
      s1_ref_y         <= '0;
      s1_ref_cb        <= '0;
      s1_ref_cr        <= '0;
      s1_has_reference <= 1'b0;
      s1_diff_y        <= '0;
      s1_diff_cb       <= '0;
      s1_diff_cr       <= '0;
      s1_spread        <= '0;
    end else begin
      s1_valid         <= in_valid && !soft_reset;
      s1_position      <= in_position;
      s1_first         <= in_first;
      s1_last          <= in_last;
      s1_parity        <= in_parity;
      s1_y             <= in_y;
      s1_cb            <= in_cb;
      s1_cr            <= in_cr;
      s1_ref_y         <= in_ref_y;
      s1_ref_cb        <= in_ref_cb;
      s1_ref_cr        <= in_ref_cr;
      s1_has_reference <= in_has_reference;
      s1_diff_y        <= absolute_difference(in_y, in_ref_y);
      s1_diff_cb       <= absolute_difference(in_cb, in_ref_cb);
      s1_diff_cr       <= absolute_difference(in_cr, in_ref_cr);
      s1_spread        <= spread_max;
    end
  end

  // Excess over the thresholds
  logic        s2_valid;
  logic [1:0]  s2_position;
  logic        s2_first;
  logic        s2_last;
  logic        s2_parity;
  logic [7:0]  s2_y;
  logic [7:0]  s2_cb;
  logic [7:0]  s2_cr;
  logic [7:0]  s2_ref_y;
  logic [7:0]  s2_ref_cb;
  logic [7:0]  s2_ref_cr;
  logic        s2_has_reference;
  logic [7:0]  s2_excess_y;
  logic [7:0]  s2_excess_c;
  logic [3:0]  s2_decayed;
  logic [7:0]  diff_c;
  logic        s1_newest;
  logic [7:0]  threshold_y;
  logic [7:0]  threshold_c;
  logic [3:0]  decay;

  assign diff_c      = (s1_diff_cb > s1_diff_cr) ? s1_diff_cb : s1_diff_cr;
  assign s1_newest   = (s1_parity == set_parity);
  assign threshold_y = s1_newest ? motion_threshold_y : motion_threshold_y_before;
  assign threshold_c = s1_newest ? motion_threshold_c : motion_threshold_c_before;
  assign decay       = s1_newest ? spread_decay : spread_decay_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid         <= 1'b0;
      s2_position      <= '0;
      s2_first         <= 1'b0;
      s2_last          <= 1'b0;
      s2_parity        <= 1'b0;
      s2_y             <= '0;
      s2_cb            <= '0;
      s2_cr            <= '0;
      s2_ref_y         <= '0;
      s2_ref_cb        <= '0;
      s2_ref_cr        <= '0;
      s2_has_reference <= 1'b0;
      s2_excess_y      <= '0;
      s2_excess_c      <= '0;
      s2_decayed       <= '0;
    end else begin
      s2_valid         <= s1_valid && !soft_reset;
      s2_position      <= s1_position;
      s2_first         <= s1_first;
      s2_last          <= s1_last;
      s2_parity        <= s1_parity;
      s2_y             <= s1_y;
      s2_cb            <= s1_cb;
      s2_cr            <= s1_cr;
      s2_ref_y         <= s1_ref_y;
      s2_ref_cb        <= s1_ref_cb;
      s2_ref_cr        <= s1_ref_cr;
      s2_has_reference <= s1_has_reference;
      s2_excess_y      <= (s1_diff_y > threshold_y) ? s1_diff_y - threshold_y : 8'd0;
      s2_excess_c      <= (diff_c > threshold_c) ? diff_c - threshold_c : 8'd0;
      s2_decayed       <= (s1_spread > decay) ? s1_spread - decay : 4'd0;
    end
  end

  // Raw motion merged with the spread history
  logic [8:0] excess_sum;
  logic [8:0] excess_shifted;
  logic [3:0] raw;
  logic [3:0] merged;
  logic [2:0] shift;

  assign shift          = (s2_parity == set_parity) ? motion_shift : motion_shift_before;
  assign excess_sum     = {1'b0, s2_excess_y} + {1'b0, s2_excess_c};
  assign excess_shifted = excess_sum >> shift;
  assign raw            = (excess_shifted[8:4] != 5'd0) ? 4'd15 : excess_shifted[3:0];
  assign merged         = (s2_decayed > raw) ? s2_decayed : raw;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid         <= 1'b0;
      out_position      <= '0;
      out_first         <= 1'b0;
      out_last          <= 1'b0;
      out_parity        <= 1'b0;
      out_y             <= '0;
      out_cb            <= '0;
      out_cr            <= '0;
      out_ref_y         <= '0;
      out_ref_cb        <= '0;
      out_ref_cr        <= '0;
      out_has_reference <= 1'b0;
      out_motion        <= '0;
    end else begin
      out_valid         <= s2_valid && !soft_reset;
      out_position      <= s2_position;
      out_first         <= s2_first;
      out_last          <= s2_last;
      out_parity        <= s2_parity;
      out_y             <= s2_y;
      out_cb            <= s2_cb;
      out_cr            <= s2_cr;
      out_ref_y         <= s2_ref_y;
      out_ref_cb        <= s2_ref_cb;
      out_ref_cr        <= s2_ref_cr;
      out_has_reference <= s2_has_reference;
      out_motion        <= s2_has_reference ? merged : 4'd0;
    end
  end

  // History write-back
  logic [11:0] word_collect;
  logic [8:0]  write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_collect  <= '0;
      write_word    <= '0;
      write_pending <= 1'b0;
      write_addr    <= '0;
      write_data    <= '0;
    end else if (soft_reset) begin
      word_collect  <= '0;
      write_word    <= '0;
      write_pending <= 1'b0;
    end else begin
      if (out_valid) begin
        case (out_position)
          2'd0:    word_collect[3:0]  <= out_motion;
          2'd1:    word_collect[7:4]  <= out_motion;
          2'd2:    word_collect[11:8] <= out_motion;
          default: word_collect       <= word_collect;
        endcase
      end
      if (out_valid && out_first) begin
        write_word <= 9'd0;
      end else if (out_valid && out_position == 2'd3) begin
        write_word <= write_word + 9'd1;
      end
      if (out_valid && out_position == 2'd3) begin
        write_pending <= 1'b1;
        write_addr    <= write_word;
        write_data    <= {out_motion, word_collect};
      end else begin
        write_pending <= 1'b0;
      end
    end
  end

endmodule
