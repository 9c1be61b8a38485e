// Comb line memory reader and line schedule.
// A completed line becomes ready at the next line start and starts processing once the
// previous line has been issued. Three word streams read lines p-1, p and p+1 from the
// slots, each holding the word in use and one prefetched word, and give way to the
// writer on their memory. One sample of each line is issued per cycle while
// issue_enable is high and all three words are present. The first line of a new
// frame waits for first_line_enable, which holds it only until the start phase of
// the new set has settled. Each sample carries its line's slot and frame parity.
module line_memory_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        frame_locked,

  // Writer events
  input  logic        line_start,
  input  logic        line_closed,
  input  logic [9:0]  closed_line,
  input  logic        closed_last,
  input  logic [1:0]  closed_slot,
  input  logic        closed_parity,
  input  logic        frame_parity,
  input  logic [10:0] closed_length,
  input  logic [8:0]  closed_words,
  input  logic [9:0]  written_line,
  input  logic        written_open,
  input  logic [8:0]  written_words,

  // Memories
  input  logic [1:0]  write_busy,
  output logic [1:0]  read,
  output logic [8:0]  read_addr0,
  output logic [8:0]  read_addr1,
  input  logic [59:0] read_data0,
  input  logic [59:0] read_data1,

  // Processing
  input  logic        issue_enable,
  input  logic        first_line_enable,
  output logic        proc_start,
  output logic [9:0]  proc_line,
  output logic [1:0]  proc_slot,
  output logic        proc_last,
  output logic [10:0] proc_length,
  output logic        sample_valid,
  output logic [9:0]  sample_s0,
  output logic [9:0]  sample_s1,
  output logic [9:0]  sample_s2,
  output logic        sample_first,
  output logic        sample_last,
  output logic [1:0]  sample_slot,
  output logic        sample_parity
);

  localparam int STREAMS = 3;

  logic        ready_valid;
  logic [9:0]  ready_line;
  logic        ready_last;
  logic [1:0]  ready_slot;
  logic        ready_parity;
  logic [10:0] ready_length;
  logic [8:0]  ready_words;

  logic        pending_valid;
  logic [9:0]  pending_line;
  logic        pending_last;
  logic [1:0]  pending_slot;
  logic        pending_parity;
  logic [10:0] pending_length;
  logic [8:0]  pending_words;

  logic        busy;
  logic [1:0]  line_slot;
  logic        line_parity;
  logic [8:0]  line_words;
  logic [10:0] remaining;
  logic [2:0]  field;
  logic [9:0]  live_line;

  logic [1:0]  stream_slot [STREAMS];
  logic        stream_live [STREAMS];
  logic [8:0]  request_word [STREAMS];
  logic [59:0] word_now [STREAMS];
  logic [59:0] word_next [STREAMS];
  logic [1:0]  word_count [STREAMS];
  logic [1:0]  in_flight [STREAMS];

  logic        tag1_valid [2];
  logic [1:0]  tag1_stream [2];
  logic        tag2_valid [2];
  logic [1:0]  tag2_stream [2];

  logic [STREAMS-1:0] want;
  logic [STREAMS-1:0] grant;
  logic [1:0]         grant_stream [2];
  logic [8:0]         grant_addr [2];
  logic [STREAMS-1:0] push;
  logic [59:0]        push_data [STREAMS];

  logic        start;
  logic        abort;
  logic        issue_go;
  logic        pop;
  logic        first_line;
  logic [1:0]  slot_above;
  logic [1:0]  slot_below;

  function automatic logic [9:0] field_sample(input logic [59:0] word, input logic [2:0] index);
    case (index)
      3'd0:    field_sample = word[9:0];
      3'd1:    field_sample = word[19:10];
      3'd2:    field_sample = word[29:20];
      3'd3:    field_sample = word[39:30];
      3'd4:    field_sample = word[49:40];
      default: field_sample = word[59:50];
    endcase
  endfunction

  // A frame start lets the last lines of the frame before finish. Lines still
  // held when frame lock is lost are dropped, so none of them reaches the next
  // locked frame.
  assign abort = soft_reset || !frame_locked;
  assign start = pending_valid && !busy && !abort && (pending_parity != frame_parity || first_line_enable);

  // Neighbour slots, mirrored at the first and last active line
  assign first_line = (pending_line == 10'd0);

  always_comb begin
    if (first_line && pending_last) begin
      slot_above = pending_slot;
      slot_below = pending_slot;
    end else if (first_line) begin
      slot_above = pending_slot + 2'd1;
      slot_below = pending_slot + 2'd1;
    end else if (pending_last) begin
      slot_above = pending_slot - 2'd1;
      slot_below = pending_slot - 2'd1;
    end else begin
      slot_above = pending_slot - 2'd1;
      slot_below = pending_slot + 2'd1;
    end
  end

  // Line schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_valid    <= 1'b0;
      ready_line     <= '0;
      ready_last     <= 1'b0;
      ready_slot     <= '0;
      ready_parity   <= 1'b0;
      ready_length   <= '0;
      ready_words    <= '0;
      pending_valid  <= 1'b0;
      pending_line   <= '0;
      pending_last   <= 1'b0;
      pending_slot   <= '0;
      pending_parity <= 1'b0;
      pending_length <= '0;
      pending_words  <= '0;
    end else if (abort) begin
      ready_valid   <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (line_closed) begin
        ready_valid  <= 1'b1;
        ready_line   <= closed_line;
        ready_last   <= closed_last;
        ready_slot   <= closed_slot;
        ready_parity <= closed_parity;
        ready_length <= closed_length;
        ready_words  <= closed_words;
      end

      if (start) begin
        pending_valid <= 1'b0;
      end

      if (line_start && line_closed) begin
        ready_valid    <= 1'b0;
        pending_valid  <= 1'b1;
        pending_line   <= closed_line;
        pending_last   <= closed_last;
        pending_slot   <= closed_slot;
        pending_parity <= closed_parity;
        pending_length <= closed_length;
        pending_words  <= closed_words;
      end else if (line_start && ready_valid) begin
        ready_valid    <= 1'b0;
        pending_valid  <= 1'b1;
        pending_line   <= ready_line;
        pending_last   <= ready_last;
        pending_slot   <= ready_slot;
        pending_parity <= ready_parity;
        pending_length <= ready_length;
        pending_words  <= ready_words;
      end
    end
  end

  // Read requests
  always_comb begin
    for (int r = 0; r < STREAMS; r++) begin
      want[r] = busy && !abort
             && ({1'b0, word_count[r]} + {1'b0, in_flight[r]} < 3'd2)
             && (request_word[r] < line_words)
             && !(stream_live[r] && written_line == live_line
                  && !(written_open && request_word[r] < written_words));
    end
  end

  // Writes win, then the lower stream
  always_comb begin
    grant = '0;
    read  = '0;
    for (int m = 0; m < 2; m++) begin
      grant_stream[m] = '0;
      grant_addr[m]   = '0;
      for (int r = 0; r < STREAMS; r++) begin
        if (want[r] && stream_slot[r][1] == m[0] && !write_busy[m] && !read[m]) begin
          read[m]         = 1'b1;
          grant[r]        = 1'b1;
          grant_stream[m] = r[1:0];
          grant_addr[m]   = {stream_slot[r][0], request_word[r][7:0]};
        end
      end
    end
  end

  assign read_addr0 = grant_addr[0];
  assign read_addr1 = grant_addr[1];

  // Read data returns two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 2; m++) begin
        tag1_valid[m]  <= 1'b0;
        tag1_stream[m] <= '0;
        tag2_valid[m]  <= 1'b0;
        tag2_stream[m] <= '0;
      end
    end else begin
      for (int m = 0; m < 2; m++) begin
        tag1_valid[m]  <= read[m] && !abort;
        tag1_stream[m] <= grant_stream[m];
        tag2_valid[m]  <= tag1_valid[m] && !abort;
        tag2_stream[m] <= tag1_stream[m];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < STREAMS; r++) begin
      push[r]      = (tag2_valid[0] && tag2_stream[0] == r[1:0])
                  || (tag2_valid[1] && tag2_stream[1] == r[1:0]);
      push_data[r] = (tag2_valid[0] && tag2_stream[0] == r[1:0]) ? read_data0 : read_data1;
    end
  end

  // Issue
  assign issue_go = busy && issue_enable && !abort
                 && (word_count[0] != 2'd0) && (word_count[1] != 2'd0) && (word_count[2] != 2'd0);
  assign pop      = issue_go && (field == 3'd5 || remaining == 11'd1);

  // Streams
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < STREAMS; r++) begin
        stream_slot[r]  <= '0;
        stream_live[r]  <= 1'b0;
        request_word[r] <= '0;
        word_now[r]     <= '0;
        word_next[r]    <= '0;
        word_count[r]   <= '0;
        in_flight[r]    <= '0;
      end
    end else if (abort) begin
      for (int r = 0; r < STREAMS; r++) begin
        word_count[r] <= '0;
        in_flight[r]  <= '0;
      end
    end else begin
      for (int r = 0; r < STREAMS; r++) begin
        if (grant[r] && !push[r]) begin
          in_flight[r] <= in_flight[r] + 2'd1;
        end else if (!grant[r] && push[r]) begin
          in_flight[r] <= in_flight[r] - 2'd1;
        end

        if (start) begin
          request_word[r] <= '0;
        end else if (grant[r]) begin
          request_word[r] <= request_word[r] + 9'd1;
        end

        case ({push[r], pop})
          2'b10: begin
            if (word_count[r] == 2'd0) begin
              word_now[r] <= push_data[r];
            end else begin
              word_next[r] <= push_data[r];
            end
            word_count[r] <= word_count[r] + 2'd1;
          end
          2'b01: begin
            word_now[r]   <= word_next[r];
            word_count[r] <= word_count[r] - 2'd1;
          end
          2'b11: begin
            if (word_count[r] == 2'd1) begin
              word_now[r] <= push_data[r];
            end else begin
              word_now[r]  <= word_next[r];
              word_next[r] <= push_data[r];
            end
          end
          default: ;
        endcase
      end

      if (start) begin
        stream_slot[0] <= slot_above;
        stream_slot[1] <= pending_slot;
        stream_slot[2] <= slot_below;
        stream_live[0] <= first_line && !pending_last;
        stream_live[1] <= 1'b0;
        stream_live[2] <= !pending_last;
      end
    end
  end

  // Line in processing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      line_slot   <= '0;
      line_parity <= 1'b0;
      line_words  <= '0;
      remaining   <= '0;
      field       <= '0;
      live_line   <= '0;
    end else if (abort) begin
      busy <= 1'b0;
    end else if (start) begin
      busy        <= 1'b1;
      line_slot   <= pending_slot;
      line_parity <= pending_parity;
      line_words  <= pending_words;
      remaining   <= pending_length;
      field       <= '0;
      live_line   <= pending_line + 10'd1;
    end else if (issue_go) begin
      remaining <= remaining - 11'd1;
      field     <= pop ? 3'd0 : field + 3'd1;
      if (remaining == 11'd1) begin
        busy <= 1'b0;
      end
    end
  end

  // Outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_start   <= 1'b0;
      proc_line    <= '0;
      proc_slot    <= '0;
      proc_last    <= 1'b0;
      proc_length  <= '0;
      sample_valid <= 1'b0;
      sample_s0    <= '0;
      sample_s1    <= '0;
      sample_s2    <= '0;
      sample_first <= 1'b0;
      sample_last  <= 1'b0;
      sample_slot  <= '0;
      sample_parity <= 1'b0;
    end else begin
      proc_start   <= start;
      sample_valid <= issue_go;
      if (start) begin
        proc_line   <= pending_line;
        proc_slot   <= pending_slot;
        proc_last   <= pending_last;
        proc_length <= pending_length;
      end
      if (issue_go) begin
        sample_s0    <= field_sample(word_now[0], field);
        sample_s1    <= field_sample(word_now[1], field);
        sample_s2    <= field_sample(word_now[2], field);
        sample_first <= (remaining == proc_length);
        sample_last  <= (remaining == 11'd1);
        sample_slot   <= line_slot;
        sample_parity <= line_parity;
      end
    end
  end

endmodule
