// Comb line memory writer: packs six active samples per word, one sample per cycle.
// Lines are numbered from the frame start. Slots are taken in turn across frame
// starts, so the next frame's first line never lands in the slot of a line that
// the reader still needs, and each line is tagged with the parity of its frame.
// A word is written when it is full, and the last, partial word of a line when the
// active window ends. The status outputs lag the write port by one cycle, so a
// word that they report as written is already in the memory.
module line_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  // Input FIFO entries
  input  logic        in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] in_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // Line and frame events
  output logic        line_start,
  output logic        frame_start,
  output logic        geometry_changed,
  output logic        active_line_start,
  output logic [9:0]  active_line,
  output logic        active_last,
  output logic [1:0]  active_slot,
  output logic        frame_parity,

  // Completed line
  output logic        line_closed,
  output logic [9:0]  closed_line,
  output logic        closed_last,
  output logic [1:0]  closed_slot,
  output logic        closed_parity,
  output logic [10:0] closed_length,
  output logic [8:0]  closed_words,

  // Write progress
  output logic [9:0]  written_line,
  output logic        written_open,
  output logic [8:0]  written_words,

  // Memory write port
  output logic        write,
  output logic [1:0]  write_slot,
  output logic [7:0]  write_word,
  output logic [59:0] write_data
);

  logic        entry_valid;
  logic [9:0]  entry_sample;
  logic        entry_active;
  logic        entry_line_start;
  logic        entry_frame_start;
  logic        entry_last_line;
  logic        entry_geometry;

  logic        window_open;
  logic [9:0]  line_index;
  logic [1:0]  line_slot;
  logic        line_last;
  logic [2:0]  field;
  logic [49:0] pack;
  logic [8:0]  word_count;
  logic [10:0] sample_count;

  logic        close_window;
  logic        open_window;
  logic        take_sample;
  logic [2:0]  sample_field;
  logic        word_full;
  logic        flush_word;
  logic [9:0]  next_index;
  logic [1:0]  next_slot;

  // Entry register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid       <= 1'b0;
      entry_sample      <= '0;
      entry_active      <= 1'b0;
      entry_line_start  <= 1'b0;
      entry_frame_start <= 1'b0;
      entry_last_line   <= 1'b0;
      entry_geometry    <= 1'b0;
    end else begin
      entry_valid <= in_valid && !soft_reset;
      if (in_valid) begin
        entry_sample      <= in_entry[9:0];
        entry_active      <= in_entry[10];
        entry_line_start  <= in_entry[12];
        entry_frame_start <= in_entry[13];
        entry_last_line   <= in_entry[14];
        entry_geometry    <= in_entry[15];
      end
    end
  end

  // Window events
  assign close_window = entry_valid && window_open && (!entry_active || entry_line_start);
  assign open_window  = entry_valid && entry_active && (!window_open || entry_line_start);
  assign take_sample  = entry_valid && entry_active;
  assign sample_field = open_window ? 3'd0 : field;
  assign word_full    = take_sample && (sample_field == 3'd5);
  assign flush_word   = close_window && (field != 3'd0);

  always_comb begin
    if (entry_valid && entry_frame_start) begin
      next_index = '0;
    end else if (close_window) begin
      next_index = line_index + 10'd1;
    end else begin
      next_index = line_index;
    end
  end

  assign next_slot = close_window ? line_slot + 2'd1 : line_slot;

  // Packing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open  <= 1'b0;
      line_index   <= '0;
      line_slot    <= '0;
      frame_parity <= 1'b0;
      line_last    <= 1'b0;
      field        <= '0;
      pack         <= '0;
      word_count   <= '0;
      sample_count <= '0;
    end else if (soft_reset) begin
      window_open  <= 1'b0;
      line_index   <= '0;
      line_slot    <= '0;
      frame_parity <= 1'b0;
      line_last    <= 1'b0;
      field        <= '0;
      pack         <= '0;
      word_count   <= '0;
      sample_count <= '0;
    end else begin
      line_index <= next_index;
      line_slot  <= next_slot;
      if (entry_valid && entry_frame_start) begin
        frame_parity <= !frame_parity;
      end

      if (close_window) begin
        window_open <= 1'b0;
        field       <= '0;
        pack        <= '0;
      end

      if (open_window) begin
        window_open  <= 1'b1;
        line_last    <= entry_last_line;
        sample_count <= 11'd1;
      end else if (take_sample) begin
        sample_count <= sample_count + 11'd1;
      end

      if (word_full) begin
        field <= '0;
        pack  <= '0;
      end else if (take_sample) begin
        field <= sample_field + 3'd1;
        if (open_window) begin
          pack <= {40'd0, entry_sample};
        end else begin
          // One constant slice per field, because Verilator misreads the
          // variable part-select that Yosys makes of a computed index.
          for (int k = 0; k < 5; k++) begin
            if (field == 3'(k)) begin
              pack[10 * k +: 10] <= entry_sample;
            end
          end
        end
      end

      // A line that opens on the entry that closes the previous one restarts the count
      if (open_window) begin
        word_count <= '0;
      end else if (word_full || flush_word) begin
        word_count <= word_count + 9'd1;
      end
    end
  end

  // Write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write      <= 1'b0;
      write_slot <= '0;
      write_word <= '0;
      write_data <= '0;
    end else begin
      write <= !soft_reset && (word_full || flush_word);
      if (word_full || flush_word) begin
        write_slot <= line_slot;
        write_word <= word_count[7:0];
        write_data <= word_full ? {entry_sample, pack} : {10'd0, pack};
      end
    end
  end

  // Events and completed line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_start        <= 1'b0;
      frame_start       <= 1'b0;
      geometry_changed  <= 1'b0;
      active_line_start <= 1'b0;
      active_line       <= '0;
      active_last       <= 1'b0;
      active_slot       <= '0;
      line_closed       <= 1'b0;
      closed_line       <= '0;
      closed_last       <= 1'b0;
      closed_slot       <= '0;
      closed_parity     <= 1'b0;
      closed_length     <= '0;
      closed_words      <= '0;
    end else begin
      line_start        <= !soft_reset && entry_valid && entry_line_start;
      frame_start       <= !soft_reset && entry_valid && entry_frame_start;
      active_line_start <= !soft_reset && open_window;
      line_closed       <= !soft_reset && close_window;
      if (entry_valid && entry_frame_start) begin
        geometry_changed <= entry_geometry;
      end
      if (open_window) begin
        active_line <= next_index;
        active_last <= entry_last_line;
        active_slot <= next_slot;
      end
      if (close_window) begin
        closed_line   <= line_index;
        closed_last   <= line_last;
        closed_slot   <= line_slot;
        closed_parity <= frame_parity;
        closed_length <= sample_count;
        closed_words  <= word_count + {8'd0, flush_word};
      end
    end
  end

  // Progress seen by the reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_line  <= '0;
      written_open  <= 1'b0;
      written_words <= '0;
    end else begin
      written_line  <= line_index;
      written_open  <= window_open;
      written_words <= word_count;
    end
  end

endmodule
