// Reference decoder of a lane.
// For each line that lane_control announces, it prefetches the coded blocks from
// the reference buffer into a two-word queue, or queues one marker word when the
// line has no reference. The pixel stream passes through two register stages, and
// the DPCM luma is rebuilt one pixel per cycle from the block at the queue head.
module codec_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        line_push,
  input  logic        line_has_reference,
  input  logic        line_half,
  input  logic [7:0]  line_blocks,
  output logic        reference_line_read,
  output logic        reference_line_half,

  output logic        buffer_read,
  output logic [8:0]  buffer_addr,
  input  logic        buffer_grant,
  input  logic [31:0] buffer_rdata,

  input  logic        in_valid,
  input  logic [2:0]  in_position,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_parity,
  input  logic [7:0]  in_y,
  input  logic [7:0]  in_cb,
  input  logic [7:0]  in_cr,

  output logic        out_valid,
  output logic [2:0]  out_position,
  output logic        out_first,
  output logic        out_last,
  output logic        out_parity,
  output logic [7:0]  out_y,
  output logic [7:0]  out_cb,
  output logic [7:0]  out_cr,
  output logic [7:0]  out_ref_y,
  output logic [7:0]  out_ref_cb,
  output logic [7:0]  out_ref_cr,
  output logic        out_has_reference
);

  // Line queue
  logic [9:0] line_head;
  logic [9:0] line_unused;
  logic [1:0] line_count;
  logic       line_pending;
  logic       head_has_reference;
  logic       head_half;
  logic [7:0] head_blocks;
  logic       line_fetched;

  register_fifo #(.WIDTH(10), .DEPTH_LOG2(1)) u_line_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (soft_reset),
    .push      (line_push),
    .push_data ({line_has_reference, line_half, line_blocks}),
    .pop       (line_fetched),
    .head      (line_head),
    .second    (line_unused),
    .count     (line_count)
  );

  assign line_pending                                  = (line_count != 2'd0);
  assign {head_has_reference, head_half, head_blocks}  = line_head;

  // Block prefetch
  // A line without reference still sends one marker word down the read pipeline,
  // so that markers and block words reach the queue in line order.
  logic [7:0]  block_index;
  logic        fetch_credit;
  logic        fetch_marker;
  logic        fetch_last_block;
  logic [1:0]  word_count;
  logic [32:0] word_head;
  logic [32:0] word_unused;
  logic        word_pop;
  logic [1:0]  flight_valid;
  logic [1:0]  flight_marker;
  logic [1:0]  flight_count;

  assign flight_count     = {1'b0, flight_valid[0]} + {1'b0, flight_valid[1]};
  assign fetch_credit     = ({1'b0, word_count} + {1'b0, flight_count}) < 3'd2;
  assign fetch_marker     = line_pending && !head_has_reference && fetch_credit;
  assign buffer_read      = line_pending && head_has_reference && fetch_credit;
  assign buffer_addr      = {head_half, block_index};
  assign fetch_last_block = (block_index == head_blocks - 8'd1);
  assign line_fetched     = fetch_marker || (buffer_grant && fetch_last_block);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_index <= '0;
    end else if (soft_reset) begin
      block_index <= '0;
    end else if (buffer_grant) begin
      block_index <= fetch_last_block ? 8'd0 : block_index + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid        <= '0;
      flight_marker       <= '0;
      reference_line_read <= 1'b0;
      reference_line_half <= 1'b0;
    end else if (soft_reset) begin
      flight_valid        <= '0;
      flight_marker       <= '0;
      reference_line_read <= 1'b0;
      reference_line_half <= 1'b0;
    end else begin
      flight_valid        <= {flight_valid[0], buffer_grant || fetch_marker};
      flight_marker       <= {flight_marker[0], fetch_marker};
      reference_line_read <= buffer_grant && fetch_last_block;
      reference_line_half <= head_half;
    end
  end

  register_fifo #(.WIDTH(33), .DEPTH_LOG2(1)) u_word_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (soft_reset),
    .push      (flight_valid[1]),
    .push_data ({flight_marker[1], flight_marker[1] ? 32'd0 : buffer_rdata}),
    .pop       (word_pop),
    .head      (word_head),
    .second    (word_unused),
    .count     (word_count)
  );

  // Input stage
  logic        pixel_valid;
  logic [2:0]  pixel_position;
  logic        pixel_first;
  logic        pixel_last;
  logic        pixel_parity;
  logic [7:0]  pixel_y;
  logic [7:0]  pixel_cb;
  logic [7:0]  pixel_cr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      pixel_position <= '0;
      pixel_first <= 1'b0;
      pixel_last  <= 1'b0;
      pixel_parity <= 1'b0;
      pixel_y     <= '0;
      pixel_cb    <= '0;
      pixel_cr    <= '0;
    end else begin
      pixel_valid <= in_valid && !soft_reset;
      pixel_position <= in_position;
      pixel_first <= in_first;
      pixel_last  <= in_last;
      pixel_parity <= in_parity;
      pixel_y     <= in_y;
      pixel_cb    <= in_cb;
      pixel_cr    <= in_cr;
    end
  end

  // Block decode
  logic        head_marker;
  logic [5:0]  head_yb;
  logic [1:0]  head_ye;
  logic [13:0] head_q;
  logic [4:0]  head_cb5;
  logic [4:0]  head_cr5;
  logic [2:0]  position;
  logic [1:0]  q_code;
  logic signed [5:0] step_term;
  logic signed [9:0] step_sum;
  logic [7:0]  step_clamped;
  logic [7:0]  decoded_y;
  logic [7:0]  previous_y;

  assign {head_marker, head_yb, head_ye, head_q, head_cb5, head_cr5} = word_head;

  assign position = pixel_position;
  assign word_pop = pixel_valid && (head_marker ? pixel_last : (position == 3'd7));

  always_comb begin
    case (position)
      3'd1:    q_code = head_q[13:12];
      3'd2:    q_code = head_q[11:10];
      3'd3:    q_code = head_q[9:8];
      3'd4:    q_code = head_q[7:6];
      3'd5:    q_code = head_q[5:4];
      3'd6:    q_code = head_q[3:2];
      default: q_code = head_q[1:0];
    endcase
  end

  assign step_term = $signed({{4{q_code[1]}}, q_code}) <<< head_ye;
  assign step_sum  = $signed({2'b00, previous_y}) + 10'(step_term);

  always_comb begin
    if (step_sum < 0) begin
      step_clamped = 8'd0;
    end else if (step_sum > 10'sd255) begin
      step_clamped = 8'd255;
    end else begin
      step_clamped = step_sum[7:0];
    end
  end

  assign decoded_y = (position == 3'd0) ? {head_yb, 2'b10} : step_clamped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_y <= '0;
    end else if (pixel_valid) begin
      previous_y <= decoded_y;
    end
  end

  // Output stage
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
    end else begin
      out_valid         <= pixel_valid && !soft_reset;
      out_position      <= pixel_position;
      out_first         <= pixel_first;
      out_last          <= pixel_last;
      out_parity        <= pixel_parity;
      out_y             <= pixel_y;
      out_cb            <= pixel_cb;
      out_cr            <= pixel_cr;
      out_ref_y         <= decoded_y;
      out_ref_cb        <= {head_cb5, 3'b100};
      out_ref_cr        <= {head_cr5, 3'b100};
      out_has_reference <= !head_marker;
    end
  end

endmodule
