// Burst phase of each line, kept per comb line slot.
// The NCO restarts at every line start, and over the burst window the samples are
// correlated with its cosine and sine. When the window ends the CORDIC turns the two
// sums into the burst angle, which is filed under the slot of the line's first
// active sample once the measurement is complete.
module burst_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] in_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  blank_level,
  input  logic [31:0] nco_increment,

  input  logic        active_line_start,
  input  logic [1:0]  active_slot,

  input  logic [1:0]  beta_slot,
  output logic [15:0] beta
);

  // Entry register
  logic       entry_valid;
  logic [9:0] entry_sample;
  logic       entry_burst;
  logic       entry_line_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid      <= 1'b0;
      entry_sample     <= '0;
      entry_burst      <= 1'b0;
      entry_line_start <= 1'b0;
    end else begin
      entry_valid <= in_valid && !soft_reset;
      if (in_valid) begin
        entry_sample     <= in_entry[9:0];
        entry_burst      <= in_entry[11];
        entry_line_start <= in_entry[12];
      end
    end
  end

  // Oscillator
  logic               phase_valid;
  logic [31:0]        phase;
  logic signed [10:0] phase_sample;
  logic               phase_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid  <= 1'b0;
      phase        <= '0;
      phase_sample <= '0;
      phase_burst  <= 1'b0;
    end else begin
      phase_valid <= entry_valid && !soft_reset;
      if (entry_valid) begin
        phase        <= entry_line_start ? 32'd0 : phase + nco_increment;
        phase_sample <= $signed({1'b0, entry_sample}) - $signed({1'b0, blank_level});
        phase_burst  <= entry_burst;
      end
    end
  end

  // Sine and cosine
  logic signed [8:0]  sine_value;
  logic signed [8:0]  cosine_value;
  logic               table_valid;
  logic signed [8:0]  table_sine;
  logic signed [8:0]  table_cosine;
  logic signed [10:0] table_sample;
  logic               table_burst;

  sine_table u_sine (
    .phase (phase[31:24]),
    .value (sine_value)
  );

  sine_table u_cosine (
    .phase (phase[31:24] + 8'd64),
    .value (cosine_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid  <= 1'b0;
      table_sine   <= '0;
      table_cosine <= '0;
      table_sample <= '0;
      table_burst  <= 1'b0;
    end else begin
      table_valid <= phase_valid && !soft_reset;
      if (phase_valid) begin
        table_sine   <= sine_value;
        table_cosine <= cosine_value;
        table_sample <= phase_sample;
        table_burst  <= phase_burst;
      end
    end
  end

  // Products
  logic               product_valid;
  logic signed [19:0] product_i;
  logic signed [19:0] product_q;
  logic               product_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_i     <= '0;
      product_q     <= '0;
      product_burst <= 1'b0;
    end else begin
      product_valid <= table_valid && !soft_reset;
      if (table_valid) begin
        product_i     <= table_sample * table_cosine;
        product_q     <= table_sample * table_sine;
        product_burst <= table_burst;
      end
    end
  end

  // Sums over the burst window
  logic               in_burst;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic               window_end;

  assign window_end = product_valid && !product_burst && in_burst;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_burst <= 1'b0;
      sum_i    <= '0;
      sum_q    <= '0;
    end else if (soft_reset) begin
      in_burst <= 1'b0;
    end else if (product_valid) begin
      in_burst <= product_burst;
      if (product_burst) begin
        sum_i <= (in_burst ? sum_i : 28'sd0) + 28'(product_i);
        sum_q <= (in_burst ? sum_q : 28'sd0) + 28'(product_q);
      end
    end
  end

  // Angle
  logic        cordic_done;
  logic [15:0] cordic_angle;

  burst_cordic u_cordic (
    .clk        (clk),
    .rst_n      (rst_n),
    .soft_reset (soft_reset),
    .start      (window_end),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .done       (cordic_done),
    .angle      (cordic_angle)
  );

  // A measurement runs from the first burst entry until the CORDIC is done, and a
  // line's angle is filed only after that, whichever of the two comes first.
  logic        measuring;
  logic        file_pending;
  logic [1:0]  file_slot;
  logic [15:0] beta_table [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
    end else if (soft_reset || cordic_done) begin
      measuring <= 1'b0;
    end else if (entry_valid && entry_burst) begin
      measuring <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      file_pending <= 1'b0;
      file_slot    <= '0;
      for (int q = 0; q < 4; q++) begin
        beta_table[q] <= '0;
      end
    end else if (soft_reset) begin
      file_pending <= 1'b0;
    end else begin
      if (file_pending && !measuring) begin
        file_pending          <= 1'b0;
        beta_table[file_slot] <= cordic_angle;
      end
      if (active_line_start) begin
        file_pending <= 1'b1;
        file_slot    <= active_slot;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beta <= '0;
    end else begin
      beta <= beta_table[beta_slot];
    end
  end

endmodule
