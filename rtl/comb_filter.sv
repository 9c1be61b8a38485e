// Three-line adaptive comb of one lane.
// The writer stores each active line in one of four slots of the two line memories,
// and the reader replays lines p-1, p and p+1 side by side at the output rate.
// For each sample the comb takes chroma from the three-line average unless lines p-1
// and p+1 differ by more than comb_threshold, and then from the closer neighbour.
module comb_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               soft_reset,
  input  logic               frame_locked,

  input  logic               in_valid,
  input  logic [15:0]        in_entry,
  input  logic               set_parity,
  input  logic [9:0]         comb_threshold,
  input  logic [9:0]         comb_threshold_before,
  input  logic               issue_enable,
  input  logic               first_line_enable,
  input  logic [16:0]        bist_bus,

  output logic               line_start,
  output logic               frame_start,
  output logic               geometry_changed,
  output logic               active_line_start,
  output logic [9:0]         active_line,
  output logic               active_last,
  output logic [1:0]         active_slot,
  output logic               proc_start,
  output logic [9:0]         proc_line,
  output logic [1:0]         proc_slot,
  output logic               proc_last,
  output logic [10:0]        proc_length,
  output logic               issue,

  output logic               comb_valid,
  output logic signed [11:0] comb_y,
  output logic signed [10:0] comb_c,
  output logic               comb_first,
  output logic               comb_last,
  output logic [1:0]         comb_slot,
  output logic               comb_parity,

  output logic [1:0]         bist_fail
);

  logic        line_closed;
  logic [9:0]  closed_line;
  logic        closed_last;
  logic [1:0]  closed_slot;
  logic        closed_parity;
  logic        frame_parity;
  logic [10:0] closed_length;
  logic [8:0]  closed_words;
  logic [9:0]  written_line;
  logic        written_open;
  logic [8:0]  written_words;
  logic        write;
  logic [1:0]  write_slot;
  logic [7:0]  write_word;
  logic [59:0] write_data;

  logic [1:0]  write_busy;
  logic [1:0]  read;
  logic [8:0]  read_addr0;
  logic [8:0]  read_addr1;
  // Bits 63:60 of a line memory word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data0;
  logic [63:0] read_data1;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        sample_valid;
  logic [9:0]  sample_s0;
  logic [9:0]  sample_s1;
  logic [9:0]  sample_s2;
  logic        sample_first;
  logic        sample_last;
  logic [1:0]  sample_slot;
  logic        sample_parity;

  line_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .soft_reset        (soft_reset),
    .in_valid          (in_valid),
    .in_entry          (in_entry),
    .line_start        (line_start),
    .frame_start       (frame_start),
    .geometry_changed  (geometry_changed),
    .active_line_start (active_line_start),
    .active_line       (active_line),
    .active_last       (active_last),
    .active_slot       (active_slot),
    .frame_parity      (frame_parity),
    .line_closed       (line_closed),
    .closed_line       (closed_line),
    .closed_last       (closed_last),
    .closed_slot       (closed_slot),
    .closed_parity     (closed_parity),
    .closed_length     (closed_length),
    .closed_words      (closed_words),
    .written_line      (written_line),
    .written_open      (written_open),
    .written_words     (written_words),
    .write             (write),
    .write_slot        (write_slot),
    .write_word        (write_word),
    .write_data        (write_data)
  );

  // Line memories, slots 0 and 1 in the first, 2 and 3 in the second
  assign write_busy[0] = write && !write_slot[1];
  assign write_busy[1] = write && write_slot[1];

  sram_512x64 u_line_mem0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (read[0]),
    .write     (write_busy[0]),
    .addr      (write_busy[0] ? {write_slot[0], write_word} : read_addr0),
    .wdata     ({4'd0, write_data}),
    .rdata     (read_data0),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[0])
  );

  sram_512x64 u_line_mem1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (read[1]),
    .write     (write_busy[1]),
    .addr      (write_busy[1] ? {write_slot[0], write_word} : read_addr1),
    .wdata     ({4'd0, write_data}),
    .rdata     (read_data1),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail[1])
  );

  line_memory_reader u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .soft_reset    (soft_reset),
    .frame_locked  (frame_locked),
    .line_start    (line_start),
    .line_closed   (line_closed),
    .closed_line   (closed_line),
    .closed_last   (closed_last),
    .closed_slot   (closed_slot),
    .closed_parity (closed_parity),
    .frame_parity  (frame_parity),
    .closed_length (closed_length),
    .closed_words  (closed_words),
    .written_line  (written_line),
    .written_open  (written_open),
    .written_words (written_words),
    .write_busy    (write_busy),
    .read          (read),
    .read_addr0    (read_addr0),
    .read_addr1    (read_addr1),
    .read_data0    (read_data0[59:0]),
    .read_data1    (read_data1[59:0]),
    .issue_enable        (issue_enable),
    .first_line_enable   (first_line_enable),
    .proc_start    (proc_start),
    .proc_line     (proc_line),
    .proc_slot     (proc_slot),
    .proc_last     (proc_last),
    .proc_length   (proc_length),
    .sample_valid  (sample_valid),
    .sample_s0     (sample_s0),
    .sample_s1     (sample_s1),
    .sample_s2     (sample_s2),
    .sample_first  (sample_first),
    .sample_last   (sample_last),
    .sample_slot   (sample_slot),
    .sample_parity (sample_parity)
  );

  assign issue = sample_valid;

  // Differences
  logic               diff_valid;
  logic [9:0]         diff_s1;
  logic [9:0]         diff_02;
  logic signed [10:0] diff_c3;
  logic signed [10:0] diff_cu;
  logic signed [10:0] diff_cd;
  logic [9:0]         diff_cu_abs;
  logic [9:0]         diff_cd_abs;
  logic               diff_first;
  logic               diff_last;
  logic [1:0]         diff_slot;
  logic               diff_parity;

  logic signed [10:0] s0_s2;
  logic signed [12:0] sum_c3;
  logic signed [10:0] s1_s0;
  logic signed [10:0] s1_s2;
  logic signed [9:0]  half_s1_s0;
  logic signed [9:0]  half_s1_s2;

  assign s0_s2      = $signed({1'b0, sample_s0}) - $signed({1'b0, sample_s2});
  assign sum_c3     = $signed({2'b0, sample_s1, 1'b0}) - $signed({3'b0, sample_s0})
                    - $signed({3'b0, sample_s2});
  assign s1_s0      = $signed({1'b0, sample_s1}) - $signed({1'b0, sample_s0});
  assign s1_s2      = $signed({1'b0, sample_s1}) - $signed({1'b0, sample_s2});
  assign half_s1_s0 = 10'(s1_s0 >>> 1);
  assign half_s1_s2 = 10'(s1_s2 >>> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid  <= 1'b0;
      diff_s1     <= '0;
      diff_02     <= '0;
      diff_c3     <= '0;
      diff_cu     <= '0;
      diff_cd     <= '0;
      diff_cu_abs <= '0;
      diff_cd_abs <= '0;
      diff_first  <= 1'b0;
      diff_last   <= 1'b0;
      diff_slot   <= '0;
      diff_parity <= 1'b0;
    end else begin
      diff_valid <= sample_valid && !soft_reset;
      if (sample_valid) begin
        diff_s1     <= sample_s1;
        diff_02     <= s0_s2[10] ? 10'(-s0_s2) : s0_s2[9:0];
        diff_c3     <= 11'(sum_c3 >>> 2);
        diff_cu     <= 11'(half_s1_s0);
        diff_cd     <= 11'(half_s1_s2);
        diff_cu_abs <= half_s1_s0[9] ? 10'(-half_s1_s0) : half_s1_s0;
        diff_cd_abs <= half_s1_s2[9] ? 10'(-half_s1_s2) : half_s1_s2;
        diff_first  <= sample_first;
        diff_last   <= sample_last;
        diff_slot   <= sample_slot;
        diff_parity <= sample_parity;
      end
    end
  end

  // Chroma choice and luma
  logic [9:0]         threshold;
  logic signed [10:0] chroma;

  assign threshold = (diff_parity == set_parity) ? comb_threshold : comb_threshold_before;

  always_comb begin
    if (diff_02 <= threshold) begin
      chroma = diff_c3;
    end else if (diff_cu_abs <= diff_cd_abs) begin
      chroma = diff_cu;
    end else begin
      chroma = diff_cd;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
      comb_y     <= '0;
      comb_c     <= '0;
      comb_first <= 1'b0;
      comb_last  <= 1'b0;
      comb_slot  <= '0;
      comb_parity <= 1'b0;
    end else begin
      comb_valid <= diff_valid && !soft_reset;
      if (diff_valid) begin
        comb_y     <= $signed({2'b0, diff_s1}) - 12'(chroma);
        comb_c     <= chroma;
        comb_first <= diff_first;
        comb_last  <= diff_last;
        comb_slot  <= diff_slot;
        comb_parity <= diff_parity;
      end
    end
  end

endmodule
