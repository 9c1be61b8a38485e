// Binomial low-pass of TAPS taps on the U and V mixer products.
// Samples enter a window of TAPS entries, and the centre entry is filtered each time
// the window moves. Within a line the window moves only with a new sample. Once a
// line's last sample is in, it also moves on empty cycles until that sample reaches
// the centre, so a line's tail never waits for the next line. Taps that fall
// outside the centre's line are masked to zero by its first and last flags.
module chroma_fir #(
  parameter int TAPS = 9
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               soft_reset,

  input  logic               in_valid,
  input  logic signed [17:0] in_u,
  input  logic signed [17:0] in_v,
  input  logic [7:0]         in_y,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_parity,

  output logic               out_valid,
  output logic signed [17:0] out_u,
  output logic signed [17:0] out_v,
  output logic [7:0]         out_y,
  output logic               out_first,
  output logic               out_last,
  output logic               out_parity
);

  localparam int HALF  = (TAPS - 1) / 2;
  localparam int SPAN  = 2 * HALF + 1;
  localparam int PARTS = (HALF + 2) / 2;

  function automatic int binomial(input int n, input int k);
    int result;
    result = 1;
    for (int i = 0; i < k; i++) begin
      result = result * (n - i) / (i + 1);
    end
    return result;
  endfunction

  // Window, newest entry at index 0 and the centre at HALF
  logic signed [17:0] window_u [SPAN];
  logic signed [17:0] window_v [SPAN];
  logic [7:0]         window_y [HALF + 1];
  logic [HALF:0]      window_parity;
  logic [SPAN-1:0]    window_valid;
  logic [SPAN-1:0]    window_first;
  logic [SPAN-1:0]    window_last;
  logic               centre_new;

  logic flush;
  logic advance;

  assign flush   = |(window_valid[HALF-1:0] & window_last[HALF-1:0]);
  assign advance = in_valid || flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SPAN; i++) begin
        window_u[i] <= '0;
        window_v[i] <= '0;
      end
      for (int i = 0; i <= HALF; i++) begin
        window_y[i] <= '0;
      end
      window_parity <= '0;
      window_valid <= '0;
      window_first <= '0;
      window_last  <= '0;
      centre_new   <= 1'b0;
    end else if (soft_reset) begin
      window_valid <= '0;
      window_first <= '0;
      window_last  <= '0;
      centre_new   <= 1'b0;
    end else begin
      centre_new <= advance && window_valid[HALF-1];
      if (advance) begin
        for (int i = 1; i < SPAN; i++) begin
          window_u[i] <= window_u[i-1];
          window_v[i] <= window_v[i-1];
        end
        for (int i = 1; i <= HALF; i++) begin
          window_y[i] <= window_y[i-1];
        end
        window_u[0]  <= in_valid ? in_u : 18'sd0;
        window_v[0]  <= in_valid ? in_v : 18'sd0;
        window_y[0]  <= in_y;
        window_parity <= {window_parity[HALF-1:0], in_parity};
        window_valid <= {window_valid[SPAN-2:0], in_valid};
        window_first <= {window_first[SPAN-2:0], in_valid && in_first};
        window_last  <= {window_last[SPAN-2:0], in_valid && in_last};
      end
    end
  end

  // Symmetric pairs, masked at the line ends
  logic [HALF:1] use_later;
  logic [HALF:1] use_earlier;
  logic          later_open;
  logic          earlier_open;

  always_comb begin
    later_open   = 1'b1;
    earlier_open = 1'b1;
    for (int t = 1; t <= HALF; t++) begin
      later_open     = later_open && !window_last[HALF-t+1];
      earlier_open   = earlier_open && !window_first[HALF+t-1];
      use_later[t]   = window_valid[HALF-t] && later_open;
      use_earlier[t] = window_valid[HALF+t] && earlier_open;
    end
  end

  logic               pair_valid;
  logic signed [18:0] pair_u [HALF + 1];
  logic signed [18:0] pair_v [HALF + 1];
  logic [7:0]         pair_y;
  logic               pair_first;
  logic               pair_last;
  logic               pair_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      for (int t = 0; t <= HALF; t++) begin
        pair_u[t] <= '0;
        pair_v[t] <= '0;
      end
      pair_y     <= '0;
      pair_first <= 1'b0;
      pair_last  <= 1'b0;
      pair_parity <= 1'b0;
    end else begin
      pair_valid <= centre_new && !soft_reset;
      if (centre_new) begin
        pair_u[0] <= 19'(window_u[HALF]);
        pair_v[0] <= 19'(window_v[HALF]);
        for (int t = 1; t <= HALF; t++) begin
          pair_u[t] <= (use_later[t] ? 19'(window_u[HALF-t]) : 19'sd0)
                     + (use_earlier[t] ? 19'(window_u[HALF+t]) : 19'sd0);
          pair_v[t] <= (use_later[t] ? 19'(window_v[HALF-t]) : 19'sd0)
                     + (use_earlier[t] ? 19'(window_v[HALF+t]) : 19'sd0);
        end
        pair_y     <= window_y[HALF];
        pair_first <= window_first[HALF];
        pair_last  <= window_last[HALF];
        pair_parity <= window_parity[HALF];
      end
    end
  end

  // Products, summed two by two
  logic signed [30:0] product_u [HALF + 1];
  logic signed [30:0] product_v [HALF + 1];

  for (genvar t = 0; t <= HALF; t++) begin : g_tap
    localparam logic signed [11:0] COEFFICIENT = 12'(binomial(TAPS - 1, HALF + t));
    assign product_u[t] = pair_u[t] * COEFFICIENT;
    assign product_v[t] = pair_v[t] * COEFFICIENT;
  end

  logic signed [30:0] partial_u [PARTS];
  logic signed [30:0] partial_v [PARTS];

  for (genvar k = 0; k < PARTS; k++) begin : g_partial
    if (2 * k + 1 <= HALF) begin : g_two
      assign partial_u[k] = product_u[2*k] + product_u[2*k+1];
      assign partial_v[k] = product_v[2*k] + product_v[2*k+1];
    end else begin : g_one
      assign partial_u[k] = product_u[2*k];
      assign partial_v[k] = product_v[2*k];
    end
  end

  logic               part_valid;
  logic signed [30:0] part_u [PARTS];
  logic signed [30:0] part_v [PARTS];
  logic [7:0]         part_y;
  logic               part_first;
  logic               part_last;
  logic               part_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      for (int k = 0; k < PARTS; k++) begin
        part_u[k] <= '0;
        part_v[k] <= '0;
      end
      part_y     <= '0;
      part_first <= 1'b0;
      part_last  <= 1'b0;
      part_parity <= 1'b0;
    end else begin
      part_valid <= pair_valid && !soft_reset;
      if (pair_valid) begin
        for (int k = 0; k < PARTS; k++) begin
          part_u[k] <= partial_u[k];
          part_v[k] <= partial_v[k];
        end
        part_y     <= pair_y;
        part_first <= pair_first;
        part_last  <= pair_last;
        part_parity <= pair_parity;
      end
    end
  end

  // Sum and scale by 2^(TAPS-1)
  logic signed [30:0] total_u;
  logic signed [30:0] total_v;

  always_comb begin
    total_u = '0;
    total_v = '0;
    for (int k = 0; k < PARTS; k++) begin
      total_u = total_u + part_u[k];
      total_v = total_v + part_v[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_u     <= '0;
      out_v     <= '0;
      out_y     <= '0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_parity <= 1'b0;
    end else begin
      out_valid <= part_valid && !soft_reset;
      if (part_valid) begin
        out_u     <= 18'(total_u >>> (TAPS - 1));
        out_v     <= 18'(total_v >>> (TAPS - 1));
        out_y     <= part_y;
        out_first <= part_first;
        out_last  <= part_last;
        out_parity <= part_parity;
      end
    end
  end

endmodule
