// Luma scaling, chroma demodulation and 4:2:2 output of one lane.
// The subcarrier phase of each comb sample is stepped from the phase at ACTIVE_START,
// offset by the line's burst angle and HUE, and mixes chroma down to U and V. These
// pass the binomial low-pass, and Cb and Cr are scaled at even pixels and held for
// the odd pixel that follows. Luma is scaled alongside and travels with the filter.
// Two frames can be in the pipeline at once, so each stage takes the newest set or
// the one before it by the frame parity that its sample carries.
module chroma_demodulator
  import kerala_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               soft_reset,

  input  logic               comb_valid,
  input  logic signed [11:0] comb_y,
  input  logic signed [10:0] comb_c,
  input  logic               comb_first,
  input  logic               comb_last,
  input  logic [1:0]         comb_slot,
  input  logic               comb_parity,

  output logic [1:0]         beta_slot,
  input  logic [15:0]        beta,

  input  logic               set_parity,
  input  logic               set_load,
  input  logic [9:0]         blank_level,
  input  logic [9:0]         luma_gain,
  input  logic [9:0]         chroma_gain,
  input  logic [31:0]        nco_increment,
  input  logic [15:0]        hue,
  input  logic [11:0]        active_start,
  input  logic [9:0]         blank_level_before,
  input  logic [9:0]         luma_gain_before,
  input  logic [9:0]         chroma_gain_before,
  input  logic [31:0]        nco_increment_before,
  input  logic [15:0]        hue_before,

  output logic               pix_valid,
  output logic [10:0]        pix_x,
  output logic               pix_first,
  output logic               pix_last,
  output logic               pix_parity,
  output logic [7:0]         pix_y,
  output logic [7:0]         pix_cb,
  output logic [7:0]         pix_cr
);

  // Phase at ACTIVE_START, by shift and add. The product of the newest set is
  // recomputed every 13 cycles and copied at the frame start for the lines still to
  // come of the frame before.
  logic [3:0]  start_step;
  logic [11:0] start_multiplier;
  logic [31:0] start_multiplicand;
  logic [31:0] start_sum;
  logic [31:0] start_phase;
  logic [31:0] start_phase_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_step         <= '0;
      start_multiplier   <= '0;
      start_multiplicand <= '0;
      start_sum          <= '0;
      start_phase        <= '0;
    end else if (start_step == 4'd12) begin
      start_step         <= '0;
      start_phase        <= start_sum;
      start_multiplier   <= active_start;
      start_multiplicand <= nco_increment;
      start_sum          <= '0;
    end else begin
      start_step         <= start_step + 4'd1;
      start_multiplier   <= start_multiplier >> 1;
      start_multiplicand <= start_multiplicand << 1;
      if (start_multiplier[0]) begin
        start_sum <= start_sum + start_multiplicand;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_phase_before <= '0;
    end else if (set_load) begin
      start_phase_before <= start_phase;
    end
  end

  // Subcarrier phase
  assign beta_slot = comb_slot;

  logic               phase_valid;
  logic [31:0]        phase;
  logic signed [11:0] phase_y;
  logic signed [10:0] phase_c;
  logic               phase_first;
  logic               phase_last;
  logic               phase_parity;
  logic               comb_newest;

  assign comb_newest = (comb_parity == set_parity);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase       <= '0;
      phase_y     <= '0;
      phase_c     <= '0;
      phase_first <= 1'b0;
      phase_last  <= 1'b0;
      phase_parity <= 1'b0;
    end else begin
      phase_valid <= comb_valid && !soft_reset;
      if (comb_valid) begin
        if (comb_first) begin
          phase <= comb_newest ? start_phase : start_phase_before;
        end else begin
          phase <= phase + (comb_newest ? nco_increment : nco_increment_before);
        end
        phase_y      <= comb_y;
        phase_c      <= comb_c;
        phase_first  <= comb_first;
        phase_last   <= comb_last;
        phase_parity <= comb_parity;
      end
    end
  end

  // Mixer phase and luma offset
  logic               angle_valid;
  logic [7:0]         angle;
  logic signed [12:0] angle_luma;
  logic signed [10:0] angle_c;
  logic               angle_first;
  logic               angle_last;
  logic               angle_parity;
  logic [7:0]         psi_high;
  logic               phase_newest;
  logic [15:0]        phase_hue;
  logic [9:0]         phase_blank_level;

  assign phase_newest      = (phase_parity == set_parity);
  assign phase_hue         = phase_newest ? hue : hue_before;
  assign phase_blank_level = phase_newest ? blank_level : blank_level_before;
  assign psi_high          = 8'((phase[31:16] + beta + phase_hue) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_valid <= 1'b0;
      angle       <= '0;
      angle_luma  <= '0;
      angle_c     <= '0;
      angle_first <= 1'b0;
      angle_last  <= 1'b0;
      angle_parity <= 1'b0;
    end else begin
      angle_valid <= phase_valid && !soft_reset;
      if (phase_valid) begin
        angle        <= psi_high;
        angle_luma   <= 13'(phase_y) - $signed({3'b0, phase_blank_level});
        angle_c      <= phase_c;
        angle_first  <= phase_first;
        angle_last   <= phase_last;
        angle_parity <= phase_parity;
      end
    end
  end

  // Sine and cosine, luma partial products
  logic signed [8:0]  sine_value;
  logic signed [8:0]  cosine_value;

  sine_table u_sine (
    .phase (angle),
    .value (sine_value)
  );

  sine_table u_cosine (
    .phase (angle + 8'd64),
    .value (cosine_value)
  );

  logic               table_valid;
  logic signed [8:0]  table_sine;
  logic signed [8:0]  table_cosine;
  logic signed [10:0] table_c;
  logic signed [18:0] table_luma_low;
  logic signed [18:0] table_luma_high;
  logic               table_first;
  logic               table_last;
  logic               table_parity;
  logic [9:0]         angle_luma_gain;

  assign angle_luma_gain = (angle_parity == set_parity) ? luma_gain : luma_gain_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid     <= 1'b0;
      table_sine      <= '0;
      table_cosine    <= '0;
      table_c         <= '0;
      table_luma_low  <= '0;
      table_luma_high <= '0;
      table_first     <= 1'b0;
      table_last      <= 1'b0;
      table_parity    <= 1'b0;
    end else begin
      table_valid <= angle_valid && !soft_reset;
      if (angle_valid) begin
        table_sine      <= sine_value;
        table_cosine    <= cosine_value;
        table_c         <= angle_c;
        table_luma_low  <= angle_luma * $signed({1'b0, angle_luma_gain[4:0]});
        table_luma_high <= angle_luma * $signed({1'b0, angle_luma_gain[9:5]});
        table_first     <= angle_first;
        table_last      <= angle_last;
        table_parity    <= angle_parity;
      end
    end
  end

  // Mixers and luma. The comb keeps chroma within -512 to 511, so the mixer products
  // fit 18 bits. Rounding and the 16 offset of luma are folded into 4224.
  logic signed [25:0] luma_sum;
  logic signed [17:0] luma_scaled;
  logic [7:0]         luma;

  assign luma_sum    = 26'(table_luma_low) + (26'(table_luma_high) <<< 5) + 26'sd4224;
  assign luma_scaled = 18'(luma_sum >>> 8);

  always_comb begin
    if (luma_scaled < 18'sd1) begin
      luma = 8'd1;
    end else if (luma_scaled > 18'sd254) begin
      luma = 8'd254;
    end else begin
      luma = luma_scaled[7:0];
    end
  end

  logic               mixer_valid;
  logic signed [17:0] mixer_u;
  logic signed [17:0] mixer_v;
  logic [7:0]         mixer_y;
  logic               mixer_first;
  logic               mixer_last;
  logic               mixer_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixer_valid <= 1'b0;
      mixer_u     <= '0;
      mixer_v     <= '0;
      mixer_y     <= '0;
      mixer_first <= 1'b0;
      mixer_last  <= 1'b0;
      mixer_parity <= 1'b0;
    end else begin
      mixer_valid <= table_valid && !soft_reset;
      if (table_valid) begin
        mixer_u     <= table_c * table_sine;
        mixer_v     <= table_c * table_cosine;
        mixer_y     <= luma;
        mixer_first  <= table_first;
        mixer_last   <= table_last;
        mixer_parity <= table_parity;
      end
    end
  end

  // Low-pass
  logic               fir_valid;
  logic signed [17:0] fir_u;
  logic signed [17:0] fir_v;
  logic [7:0]         fir_y;
  logic               fir_first;
  logic               fir_last;
  logic               fir_parity;

  chroma_fir #(
    .TAPS (CHROMA_TAPS)
  ) u_fir (
    .clk        (clk),
    .rst_n      (rst_n),
    .soft_reset (soft_reset),
    .in_valid   (mixer_valid),
    .in_u       (mixer_u),
    .in_v       (mixer_v),
    .in_y       (mixer_y),
    .in_first   (mixer_first),
    .in_last    (mixer_last),
    .in_parity  (mixer_parity),
    .out_valid  (fir_valid),
    .out_u      (fir_u),
    .out_v      (fir_v),
    .out_y      (fir_y),
    .out_first  (fir_first),
    .out_last   (fir_last),
    .out_parity (fir_parity)
  );

  // Chroma gain partial products
  logic               gain_valid;
  logic signed [23:0] gain_u_low;
  logic signed [23:0] gain_u_high;
  logic signed [23:0] gain_v_low;
  logic signed [23:0] gain_v_high;
  logic [7:0]         gain_y;
  logic [10:0]        gain_x;
  logic               gain_first;
  logic               gain_last;
  logic               gain_parity;
  logic [9:0]         fir_chroma_gain;

  assign fir_chroma_gain = (fir_parity == set_parity) ? chroma_gain : chroma_gain_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_valid  <= 1'b0;
      gain_u_low  <= '0;
      gain_u_high <= '0;
      gain_v_low  <= '0;
      gain_v_high <= '0;
      gain_y      <= '0;
      gain_x      <= '0;
      gain_first  <= 1'b0;
      gain_last   <= 1'b0;
      gain_parity <= 1'b0;
    end else begin
      gain_valid <= fir_valid && !soft_reset;
      if (fir_valid) begin
        gain_u_low  <= fir_u * $signed({1'b0, fir_chroma_gain[4:0]});
        gain_u_high <= fir_u * $signed({1'b0, fir_chroma_gain[9:5]});
        gain_v_low  <= fir_v * $signed({1'b0, fir_chroma_gain[4:0]});
        gain_v_high <= fir_v * $signed({1'b0, fir_chroma_gain[9:5]});
        gain_y      <= fir_y;
        gain_x      <= fir_first ? 11'd0 : gain_x + 11'd1;
        gain_first  <= fir_first;
        gain_last   <= fir_last;
        gain_parity <= fir_parity;
      end
    end
  end

  // 4:2:2 output
  logic signed [29:0] cb_sum;
  logic signed [29:0] cr_sum;
  logic [7:0]         cb;
  logic [7:0]         cr;

  function automatic logic [7:0] clamp_chroma(input logic signed [29:0] sum);
    logic signed [15:0] scaled;
    scaled = 16'(sum >>> 14);
    if (scaled < 16'sd1) begin
      return 8'd1;
    end else if (scaled > 16'sd254) begin
      return 8'd254;
    end
    return scaled[7:0];
  endfunction

  // The 128 offset and the rounding constant are folded into one: (128 << 14) + 8192.
  assign cb_sum = 30'(gain_u_low) + (30'(gain_u_high) <<< 5) + 30'sd2105344;
  assign cr_sum = 30'(gain_v_low) + (30'(gain_v_high) <<< 5) + 30'sd2105344;
  assign cb     = clamp_chroma(cb_sum);
  assign cr     = clamp_chroma(cr_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_x     <= '0;
      pix_first <= 1'b0;
      pix_last  <= 1'b0;
      pix_parity <= 1'b0;
      pix_y     <= '0;
      pix_cb    <= '0;
      pix_cr    <= '0;
    end else begin
      pix_valid <= gain_valid && !soft_reset;
      if (gain_valid) begin
        pix_x     <= gain_x;
        pix_first <= gain_first;
        pix_last  <= gain_last;
        pix_parity <= gain_parity;
        pix_y     <= gain_y;
        if (!gain_x[0]) begin
          pix_cb <= cb;
          pix_cr <= cr;
        end
      end
    end
  end

endmodule
