// Recursive temporal filter of a lane.
// Pixels are taken in pairs, because the chroma factor of a pair depends on the
// motion of both pixels. Each pair moves each of its Y, Cb and Cr values toward
// the decoded reference by k/16 of the difference, with the correction clamped to
// the programmed limit, and leaves as two output entries in consecutive cycles.
module temporal_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        set_parity,
  input  logic [63:0] k_table_y,
  input  logic [63:0] k_table_c,
  input  logic [7:0]  limit_y,
  input  logic [7:0]  limit_c,
  input  logic        tnr_enable,
  input  logic [63:0] k_table_y_before,
  input  logic [63:0] k_table_c_before,
  input  logic [7:0]  limit_y_before,
  input  logic [7:0]  limit_c_before,
  input  logic        tnr_enable_before,

  input  logic        in_valid,
  input  logic        in_odd,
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
  input  logic [3:0]  in_motion,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [7:0]  out_y,
  output logic [7:0]  out_c
);

  // Even pixel of the pair
  logic       even_first;
  logic [7:0] even_y;
  logic [7:0] even_ref_y;
  logic [3:0] even_motion;
  logic       pair_ready;

  assign pair_ready = in_valid && in_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_first  <= 1'b0;
      even_y      <= '0;
      even_ref_y  <= '0;
      even_motion <= '0;
    end else if (in_valid && !in_odd) begin
      even_first  <= in_first;
      even_y      <= in_y;
      even_ref_y  <= in_ref_y;
      even_motion <= in_motion;
    end
  end

  // Factors and differences
  logic              f1_valid;
  logic              f1_filter;
  logic              f1_first;
  logic              f1_last;
  logic              f1_parity;
  logic [7:0]        f1_y_even;
  logic [7:0]        f1_y_odd;
  logic [7:0]        f1_cb;
  logic [7:0]        f1_cr;
  logic [3:0]        f1_k_even;
  logic [3:0]        f1_k_odd;
  logic [3:0]        f1_k_c;
  logic signed [8:0] f1_diff_even;
  logic signed [8:0] f1_diff_odd;
  logic signed [8:0] f1_diff_cb;
  logic signed [8:0] f1_diff_cr;
  logic [3:0]        pair_motion;
  logic              in_newest;
  logic [63:0]       table_y;
  logic [63:0]       table_c;
  logic              filter_enable;

  assign pair_motion   = (even_motion > in_motion) ? even_motion : in_motion;
  assign in_newest     = (in_parity == set_parity);
  assign table_y       = in_newest ? k_table_y : k_table_y_before;
  assign table_c       = in_newest ? k_table_c : k_table_c_before;
  assign filter_enable = in_newest ? tnr_enable : tnr_enable_before;

  function automatic logic signed [8:0] signed_difference(input logic [7:0] a, input logic [7:0] b);
    return $signed({1'b0, a}) - $signed({1'b0, b});
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid     <= 1'b0;
      f1_filter    <= 1'b0;
      f1_first     <= 1'b0;
      f1_last      <= 1'b0;
      f1_parity    <= 1'b0;
      f1_y_even    <= '0;
      f1_y_odd     <= '0;
      f1_cb        <= '0;
      f1_cr        <= '0;
      f1_k_even    <= '0;
      f1_k_odd     <= '0;
      f1_k_c       <= '0;
      f1_diff_even <= '0;
      f1_diff_odd  <= '0;
      f1_diff_cb   <= '0;
      f1_diff_cr   <= '0;
    end else begin
      f1_valid     <= pair_ready && !soft_reset;
      f1_filter    <= in_has_reference && filter_enable;
      f1_first     <= even_first;
      f1_last      <= in_last;
      f1_parity    <= in_parity;
      f1_y_even    <= even_y;
      f1_y_odd     <= in_y;
      f1_cb        <= in_cb;
      f1_cr        <= in_cr;
      f1_k_even    <= table_y[{even_motion, 2'b00} +: 4];
      f1_k_odd     <= table_y[{in_motion, 2'b00} +: 4];
      f1_k_c       <= table_c[{pair_motion, 2'b00} +: 4];
      f1_diff_even <= signed_difference(even_ref_y, even_y);
      f1_diff_odd  <= signed_difference(in_ref_y, in_y);
      f1_diff_cb   <= signed_difference(in_ref_cb, in_cb);
      f1_diff_cr   <= signed_difference(in_ref_cr, in_cr);
    end
  end

  // Weighted and rounded differences
  logic               f2_valid;
  logic               f2_filter;
  logic               f2_first;
  logic               f2_last;
  logic               f2_parity;
  logic [7:0]         f2_y_even;
  logic [7:0]         f2_y_odd;
  logic [7:0]         f2_cb;
  logic [7:0]         f2_cr;
  logic signed [13:0] f2_product_even;
  logic signed [13:0] f2_product_odd;
  logic signed [13:0] f2_product_cb;
  logic signed [13:0] f2_product_cr;

  function automatic logic signed [13:0] weighted(input logic [3:0] k, input logic signed [8:0] diff);
    logic signed [13:0] factor;
    logic signed [13:0] difference;
    factor     = $signed({10'd0, k});
    difference = 14'(diff);
    return factor * difference + 14'sd8;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid        <= 1'b0;
      f2_filter       <= 1'b0;
      f2_first        <= 1'b0;
      f2_last         <= 1'b0;
      f2_parity       <= 1'b0;
      f2_y_even       <= '0;
      f2_y_odd        <= '0;
      f2_cb           <= '0;
      f2_cr           <= '0;
      f2_product_even <= '0;
      f2_product_odd  <= '0;
      f2_product_cb   <= '0;
      f2_product_cr   <= '0;
    end else begin
      f2_valid        <= f1_valid && !soft_reset;
      f2_filter       <= f1_filter;
      f2_first        <= f1_first;
      f2_last         <= f1_last;
      f2_parity       <= f1_parity;
      f2_y_even       <= f1_y_even;
      f2_y_odd        <= f1_y_odd;
      f2_cb           <= f1_cb;
      f2_cr           <= f1_cr;
      f2_product_even <= weighted(f1_k_even, f1_diff_even);
      f2_product_odd  <= weighted(f1_k_odd, f1_diff_odd);
      f2_product_cb   <= weighted(f1_k_c, f1_diff_cb);
      f2_product_cr   <= weighted(f1_k_c, f1_diff_cr);
    end
  end

  // Limited corrections
  logic              f3_valid;
  logic              f3_filter;
  logic              f3_first;
  logic              f3_last;
  logic [7:0]        f3_y_even;
  logic [7:0]        f3_y_odd;
  logic [7:0]        f3_cb;
  logic [7:0]        f3_cr;
  logic signed [9:0] f3_step_even;
  logic signed [9:0] f3_step_odd;
  logic signed [9:0] f3_step_cb;
  logic signed [9:0] f3_step_cr;

  logic [7:0] bound_y;
  logic [7:0] bound_c;

  assign bound_y = (f2_parity == set_parity) ? limit_y : limit_y_before;
  assign bound_c = (f2_parity == set_parity) ? limit_c : limit_c_before;

  function automatic logic signed [9:0] limited(input logic signed [13:0] product, input logic [7:0] limit);
    logic signed [9:0] step;
    logic signed [9:0] bound;
    step  = 10'(product >>> 4);
    bound = $signed({2'b00, limit});
    if (step > bound) begin
      return bound;
    end else if (step < -bound) begin
      return -bound;
    end
    return step;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f3_valid     <= 1'b0;
      f3_filter    <= 1'b0;
      f3_first     <= 1'b0;
      f3_last      <= 1'b0;
      f3_y_even    <= '0;
      f3_y_odd     <= '0;
      f3_cb        <= '0;
      f3_cr        <= '0;
      f3_step_even <= '0;
      f3_step_odd  <= '0;
      f3_step_cb   <= '0;
      f3_step_cr   <= '0;
    end else begin
      f3_valid     <= f2_valid && !soft_reset;
      f3_filter    <= f2_filter;
      f3_first     <= f2_first;
      f3_last      <= f2_last;
      f3_y_even    <= f2_y_even;
      f3_y_odd     <= f2_y_odd;
      f3_cb        <= f2_cb;
      f3_cr        <= f2_cr;
      f3_step_even <= limited(f2_product_even, bound_y);
      f3_step_odd  <= limited(f2_product_odd, bound_y);
      f3_step_cb   <= limited(f2_product_cb, bound_c);
      f3_step_cr   <= limited(f2_product_cr, bound_c);
    end
  end

  // Corrected values
  function automatic logic [7:0] corrected(input logic [7:0] value, input logic signed [9:0] step,
                                           input logic enable);
    logic signed [10:0] sum;
    sum = $signed({3'b000, value}) + 11'(step);
    if (!enable) begin
      return value;
    end else if (sum < 11'sd1) begin
      return 8'd1;
    end else if (sum > 11'sd254) begin
      return 8'd254;
    end
    return sum[7:0];
  endfunction

  logic       odd_pending;
  logic       odd_last;
  logic [7:0] odd_y;
  logic [7:0] odd_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_first   <= 1'b0;
      out_last    <= 1'b0;
      out_y       <= '0;
      out_c       <= '0;
      odd_pending <= 1'b0;
      odd_last    <= 1'b0;
      odd_y       <= '0;
      odd_c       <= '0;
    end else if (soft_reset) begin
      out_valid   <= 1'b0;
      odd_pending <= 1'b0;
    end else if (f3_valid) begin
      out_valid   <= 1'b1;
      out_first   <= f3_first;
      out_last    <= 1'b0;
      out_y       <= corrected(f3_y_even, f3_step_even, f3_filter);
      out_c       <= corrected(f3_cb, f3_step_cb, f3_filter);
      odd_pending <= 1'b1;
      odd_last    <= f3_last;
      odd_y       <= corrected(f3_y_odd, f3_step_odd, f3_filter);
      odd_c       <= corrected(f3_cr, f3_step_cr, f3_filter);
    end else begin
      out_valid   <= odd_pending;
      out_first   <= 1'b0;
      out_last    <= odd_last;
      out_y       <= odd_y;
      out_c       <= odd_c;
      odd_pending <= 1'b0;
    end
  end

endmodule
