// Line schedule of a lane.
// The frame counter picks the buffers, the first active line decides whether the
// frame is filtered, and each active line requests its reference once its buffer
// half is free. Active lines take the two halves in turn across frame starts, as
// they take the comb slots. At the start of processing a line either has its
// reference or is late, and each line that the encoder finishes is requested for
// write-back.
module lane_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  input  logic        frame_start,
  input  logic        geometry_changed,
  input  logic        frame_locked,
  input  logic        active_line_start,
  input  logic [9:0]  active_line,
  input  logic        active_half,
  input  logic [7:0]  active_blocks,
  input  logic        proc_start,
  input  logic [9:0]  proc_line,
  input  logic        proc_half,
  input  logic        proc_last,
  input  logic [10:0] proc_length,

  output logic        line_push,
  output logic        line_has_reference,
  output logic        line_first,
  output logic        line_half,
  output logic [10:0] line_length,
  input  logic        reference_line_read,
  input  logic        reference_line_half,
  input  logic        encode_line_begin,
  input  logic        encode_line_done,
  output logic        encode_half,

  output logic        rd_request,
  output logic [9:0]  rd_row,
  output logic        rd_buffer,
  output logic        rd_half,
  output logic [7:0]  rd_blocks,
  output logic        rd_cancel,
  output logic        wr_request,
  output logic [9:0]  wr_row,
  output logic        wr_buffer,
  output logic        wr_half,
  output logic [7:0]  wr_blocks,
  output logic        wr_last,
  output logic        wr_cancel,
  output logic        frame_begin,
  output logic        frame_buffer,
  output logic        invalidate,
  input  logic        rd_done,
  input  logic        rd_dropped,
  input  logic        wr_done,
  input  logic        wr_dropped,
  input  logic [1:0]  buffer_valid,

  output logic [7:0]  drop_count,
  output logic [7:0]  late_count
);

  // Frame counter
  // Only the parity of the frame counter is kept. It restarts at 1 so that the
  // first frame after reset or after a loss of lock is frame 0.
  logic frame_parity;
  logic frame_filtered;
  logic locked_before;
  logic lock_lost;
  logic line_filtered;

  assign lock_lost     = locked_before && !frame_locked;
  assign line_filtered = (active_line == 10'd0) ? buffer_valid[~frame_parity] : frame_filtered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_parity   <= 1'b1;
      frame_filtered <= 1'b0;
      locked_before  <= 1'b0;
      frame_begin    <= 1'b0;
      frame_buffer   <= 1'b0;
      invalidate     <= 1'b0;
    end else if (soft_reset) begin
      frame_parity   <= 1'b1;
      frame_filtered <= 1'b0;
      locked_before  <= 1'b0;
      frame_begin    <= 1'b0;
      frame_buffer   <= 1'b0;
      invalidate     <= 1'b0;
    end else begin
      locked_before <= frame_locked;
      frame_begin   <= frame_start;
      invalidate    <= lock_lost || (frame_start && geometry_changed);
      if (lock_lost) begin
        frame_parity <= 1'b1;
      end else if (frame_start) begin
        frame_parity <= ~frame_parity;
        frame_buffer <= ~frame_parity;
      end
      if (active_line_start && active_line == 10'd0) begin
        frame_filtered <= line_filtered;
      end
    end
  end

  // Outstanding reads
  logic read_outstanding;
  logic read_head_half;
  logic read_head_cancelled;
  logic read_latest_half;
  logic read_answer;
  logic read_issue;
  logic read_issue_half;
  logic read_cancel;

  assign read_answer = rd_done || rd_dropped;

  request_tracker u_read_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (soft_reset),
    .push           (read_issue),
    .push_half      (read_issue_half),
    .answer         (read_answer),
    .cancel_latest  (read_cancel),
    .outstanding    (read_outstanding),
    .head_half      (read_head_half),
    .head_cancelled (read_head_cancelled),
    .latest_half    (read_latest_half)
  );

  // Reference state of the two buffer halves
  // In each half, wanted marks a line of a filtered frame, requested a read that
  // has gone to the scheduler, ready a completed read, and busy a line that the
  // decoder has not finished reading.
  logic [1:0] wanted;
  logic [1:0] requested;
  logic [1:0] ready;
  logic [1:0] busy;
  logic [9:0] half_row    [2];
  logic [1:0] half_source;
  logic [1:0] half_parity;
  logic [7:0] half_blocks [2];
  logic [1:0] eligible;
  logic [1:0] changing;
  logic       proc_has_reference;
  logic       proc_late;

  // A half whose line starts or ends in this cycle issues nothing, so that no
  // read can go out for a line that has already been passed through.
  assign changing        = ({1'b0, active_line_start} << active_half) |
                           ({1'b0, proc_start} << proc_half);
  assign eligible        = wanted & ~requested & ~busy & ~changing;
  assign read_issue      = eligible != 2'b00;
  assign read_issue_half = !eligible[0];

  assign proc_has_reference = wanted[proc_half] && ready[proc_half];
  assign proc_late          = proc_start && wanted[proc_half] && !ready[proc_half];
  assign read_cancel        = proc_late && requested[proc_half] && read_outstanding &&
                              read_latest_half == proc_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wanted      <= '0;
      requested   <= '0;
      ready       <= '0;
      busy        <= '0;
      half_source <= '0;
      half_parity <= '0;
      for (int h = 0; h < 2; h++) begin
        half_row[h]    <= '0;
        half_blocks[h] <= '0;
      end
    end else if (soft_reset) begin
      wanted    <= '0;
      requested <= '0;
      ready     <= '0;
      busy      <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (active_line_start && active_half == h[0]) begin
          wanted[h]      <= line_filtered;
          requested[h]   <= 1'b0;
          ready[h]       <= 1'b0;
          half_row[h]    <= active_line;
          half_source[h] <= ~frame_parity;
          half_parity[h] <= frame_parity;
          half_blocks[h] <= active_blocks;
        end else if (proc_start && proc_half == h[0]) begin
          wanted[h]    <= 1'b0;
          requested[h] <= 1'b0;
          ready[h]     <= 1'b0;
        end else begin
          if (read_issue && read_issue_half == h[0]) begin
            requested[h] <= 1'b1;
            ready[h]     <= 1'b0;
          end else if (rd_done && read_outstanding && !read_head_cancelled &&
                       read_head_half == h[0] && requested[h]) begin
            ready[h] <= 1'b1;
          end
        end
        if (proc_start && proc_half == h[0] && proc_has_reference) begin
          busy[h] <= 1'b1;
        end else if (reference_line_read && reference_line_half == h[0]) begin
          busy[h] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_request <= 1'b0;
      rd_row     <= '0;
      rd_buffer  <= 1'b0;
      rd_half    <= 1'b0;
      rd_blocks  <= '0;
      rd_cancel  <= 1'b0;
    end else if (soft_reset) begin
      rd_request <= 1'b0;
      rd_cancel  <= 1'b0;
    end else begin
      rd_request <= read_issue;
      rd_cancel  <= read_cancel;
      if (read_issue) begin
        rd_row    <= half_row[read_issue_half];
        rd_buffer <= half_source[read_issue_half];
        rd_half   <= read_issue_half;
        rd_blocks <= half_blocks[read_issue_half];
      end
    end
  end

  // Line descriptor for the decoder and the motion detector
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_push          <= 1'b0;
      line_has_reference <= 1'b0;
      line_first         <= 1'b0;
      line_half          <= 1'b0;
      line_length        <= '0;
    end else begin
      line_push          <= proc_start && !soft_reset;
      line_has_reference <= proc_has_reference;
      line_first         <= (proc_line == 10'd0);
      line_half          <= proc_half;
      line_length        <= proc_length;
    end
  end

  // Lines waiting for the encoder
  logic [20:0] encode_head;
  logic [20:0] encode_unused;
  logic [2:0]  encode_count;
  logic [9:0]  encode_row;
  logic        encode_parity;
  logic        encode_last;
  logic [7:0]  encode_blocks;

  register_fifo #(.WIDTH(21), .DEPTH_LOG2(2)) u_encode_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (soft_reset),
    .push      (proc_start),
    .push_data ({proc_line, proc_half, half_parity[proc_half], proc_last, proc_length[10:3]}),
    .pop       (encode_line_done && encode_count != 3'd0),
    .head      (encode_head),
    .second    (encode_unused),
    .count     (encode_count)
  );

  assign {encode_row, encode_half, encode_parity, encode_last, encode_blocks} = encode_head;

  // Write-backs
  logic write_outstanding;
  logic write_latest_half;
  logic write_cancel;

  assign write_cancel = encode_line_begin && write_outstanding && write_latest_half == encode_half;

  request_tracker u_write_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (soft_reset),
    .push           (encode_line_done),
    .push_half      (encode_half),
    .answer         (wr_done || wr_dropped),
    .cancel_latest  (write_cancel),
    .outstanding    (write_outstanding),
    .head_half      (),
    .head_cancelled (),
    .latest_half    (write_latest_half)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_request <= 1'b0;
      wr_row     <= '0;
      wr_buffer  <= 1'b0;
      wr_half    <= 1'b0;
      wr_blocks  <= '0;
      wr_last    <= 1'b0;
      wr_cancel  <= 1'b0;
    end else if (soft_reset) begin
      wr_request <= 1'b0;
      wr_cancel  <= 1'b0;
    end else begin
      wr_request <= encode_line_done;
      wr_cancel  <= write_cancel;
      if (encode_line_done) begin
        wr_row    <= encode_row;
        wr_buffer <= encode_parity;
        wr_half   <= encode_half;
        wr_blocks <= encode_blocks;
        wr_last   <= encode_last;
      end
    end
  end

  // Status counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      late_count <= '0;
    end else if (soft_reset) begin
      drop_count <= '0;
      late_count <= '0;
    end else begin
      if (wr_dropped && drop_count != 8'hFF) begin
        drop_count <= drop_count + 8'd1;
      end
      if (proc_late && late_count != 8'hFF) begin
        late_count <= late_count + 8'd1;
      end
    end
  end

endmodule
