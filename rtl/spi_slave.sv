// SPI mode 0 slave whose pins are synchronized and oversampled by the core
// clock. A frame carries a read bit, a 7-bit address and 16 data bits. A read
// fetches the register after the address and shifts it out on the falling
// edges, and a write is issued after the 24th rising edge.
module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_read,
  output logic        reg_write,
  output logic [6:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  logic        sclk_sync;
  logic        cs_n_sync;
  logic        cs_n_last;
  logic        mosi_sync;
  logic        idle_seen_q;
  logic        selected;
  logic        sclk_last_q;
  logic        sclk_rise;
  logic        sclk_fall;
  logic [4:0]  bit_count_q;
  logic [14:0] frame_q;
  logic        header_done;
  logic        frame_done;
  logic        read_frame_q;
  logic        read_wait_q;
  logic [15:0] read_shift_q;
  logic        data_phase;
  logic        miso_next_q;
  logic        miso_q;
  logic        miso_changed_q;

  // Pin synchronizers
  sync_cell u_sclk_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk_sync)
  );

  sync_cell u_mosi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_sync)
  );

  // The chip select synchronizer and the flop after it have no reset, so they
  // sample the pin through rst_n. The core reset ends two clocks after the pin,
  // and in the first cycle after it cs_n_last still holds the pin as sampled on
  // the last clock of rst_n.
  sync_cell u_cs_n_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (cs_n_sync)
  );

  always_ff @(posedge clk) begin
    cs_n_last <= cs_n_sync;
  end

  // Frame select
  // A frame counts only once spi_cs_n has been seen high, from the last clock
  // of rst_n on. A frame that rst_n cut or that began during rst_n is ignored
  // until spi_cs_n rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_seen_q <= 1'b0;
    end else if (cs_n_last) begin
      idle_seen_q <= 1'b1;
    end
  end

  assign selected = !cs_n_sync && idle_seen_q;

  // Clock edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last_q <= 1'b0;
    end else begin
      sclk_last_q <= sclk_sync;
    end
  end

  assign sclk_rise = selected && sclk_sync && !sclk_last_q;
  assign sclk_fall = selected && !sclk_sync && sclk_last_q;

  // Frame shift register
  assign header_done = sclk_rise && (bit_count_q == 5'd7);
  assign frame_done  = sclk_rise && (bit_count_q == 5'd23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count_q <= 5'd0;
      frame_q     <= '0;
    end else if (!selected) begin
      bit_count_q <= 5'd0;
    end else if (sclk_rise && (bit_count_q != 5'd24)) begin
      bit_count_q <= bit_count_q + 5'd1;
      frame_q     <= {frame_q[13:0], mosi_sync};
    end
  end

  // Register accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_frame_q   <= 1'b0;
      reg_read       <= 1'b0;
      reg_write      <= 1'b0;
      reg_address    <= '0;
      reg_write_data <= '0;
      read_wait_q    <= 1'b0;
    end else begin
      reg_read    <= header_done && frame_q[6];
      reg_write   <= frame_done && !read_frame_q;
      read_wait_q <= reg_read;
      if (header_done) begin
        read_frame_q <= frame_q[6];
        reg_address  <= {frame_q[5:0], mosi_sync};
      end
      if (frame_done) begin
        reg_write_data <= {frame_q[14:0], mosi_sync};
      end
    end
  end

  // Read data, one bit per falling edge
  assign data_phase = read_frame_q && (bit_count_q >= 5'd8) && (bit_count_q <= 5'd23);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_shift_q <= '0;
      miso_next_q  <= 1'b0;
    end else if (!selected) begin
      miso_next_q <= 1'b0;
    end else if (read_wait_q) begin
      read_shift_q <= reg_read_data;
    end else if (sclk_fall) begin
      miso_next_q  <= data_phase && read_shift_q[15];
      read_shift_q <= {read_shift_q[14:0], 1'b0};
    end
  end

  // MISO is timed as a two-cycle path, so its register never changes in two
  // consecutive cycles. A change that comes too soon waits one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_q         <= 1'b0;
      miso_changed_q <= 1'b0;
    end else if ((miso_q != miso_next_q) && !miso_changed_q) begin
      miso_q         <= miso_next_q;
      miso_changed_q <= 1'b1;
    end else begin
      miso_changed_q <= 1'b0;
    end
  end

  assign spi_miso = miso_q;

endmodule
