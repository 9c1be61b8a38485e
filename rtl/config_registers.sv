// Register map behind the SPI slave. Global registers run on clk_global, and
// each lane's picture parameters sit in a bank on the lane's own clock, whose
// core-side shadows load at the lane's frame start, or in every cycle while the
// lane is in reset. Control, status and BIST registers act at once.
module config_registers
  import kerala_pkg::*;
(
  input  logic         clk_global,
  input  logic         clk_lane0,
  input  logic         clk_lane1,
  input  logic         rst_n,
  input  logic         reg_read,
  input  logic         reg_write,
  input  logic [6:0]   reg_address,
  input  logic [15:0]  reg_write_data,
  output logic [15:0]  reg_read_data,
  input  logic [1:0]   lane_frame_start,
  input  logic [1:0]   lane_in_reset,
  input  logic [1:0]   lane_frame_locked,
  input  logic [1:0]   lane_underflow,
  input  logic [1:0]   lane_sync_lost,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  late_count,
  input  logic         sdram_ready,
  input  logic [3:0]   buffer_valid,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_refused,
  input  logic [9:0]   bist_result,
  input  logic         bist_hold,
  output logic         bist_start,
  output logic [1:0]   lane_reset_request,
  output logic [7:0]   init_wait,
  output logic [9:0]   refresh_interval,
  output afe_params_t  afe_params0,
  output afe_params_t  afe_params1,
  output core_params_t core_params0,
  output core_params_t core_params1
);

  localparam logic [15:0] CHIP_ID = 16'h4B54;

  logic        global_select;
  logic        lane0_select;
  logic        lane1_select;
  logic [1:0]  control_q;
  logic [1:0]  underflow_q;
  logic [1:0]  sync_lost_q;
  logic [15:0] status;
  logic [15:0] global_read_data;
  logic [15:0] lane0_read_data;
  logic [15:0] lane1_read_data;

  // Address decode
  assign global_select = (reg_address[6:4] == 3'b000);
  assign lane0_select  = (reg_address[6:5] == 2'b01);
  assign lane1_select  = (reg_address[6:5] == 2'b10);

  // Global registers
  always_ff @(posedge clk_global or negedge rst_n) begin
    if (!rst_n) begin
      control_q        <= 2'b11;
      init_wait        <= 8'd100;
      refresh_interval <= 10'd468;
    end else if (reg_write && global_select) begin
      case (reg_address[3:0])
        4'h1: control_q        <= reg_write_data[1:0];
        4'h3: init_wait        <= reg_write_data[7:0];
        4'h4: refresh_interval <= reg_write_data[9:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk_global or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= reg_write && global_select && (reg_address[3:0] == 4'h5) && reg_write_data[0];
    end
  end

  // Sticky underflow bits, where a new underflow wins over a clear
  always_ff @(posedge clk_global or negedge rst_n) begin
    if (!rst_n) begin
      underflow_q <= 2'b00;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_underflow[lane]) begin
          underflow_q[lane] <= 1'b1;
        end else if (reg_write && global_select && (reg_address[3:0] == 4'h2) && reg_write_data[12 + lane]) begin
          underflow_q[lane] <= 1'b0;
        end
      end
    end
  end

  // Sticky sync-lost bits, where a new loss wins over a clear
  always_ff @(posedge clk_global or negedge rst_n) begin
    if (!rst_n) begin
      sync_lost_q <= 2'b00;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_sync_lost[lane]) begin
          sync_lost_q[lane] <= 1'b1;
        end else if (reg_write && global_select && (reg_address[3:0] == 4'h2) && reg_write_data[14 + lane]) begin
          sync_lost_q[lane] <= 1'b0;
        end
      end
    end
  end

  // Soft reset requests
  always_ff @(posedge clk_global or negedge rst_n) begin
    if (!rst_n) begin
      lane_reset_request <= 2'b11;
    end else begin
      lane_reset_request <= control_q | {2{bist_hold}};
    end
  end

  // Status and read data
  assign status = {sync_lost_q, underflow_q, |bist_result, bist_refused, bist_done, bist_busy,
                   buffer_valid, 1'b0, lane_frame_locked, sdram_ready};

  always_comb begin
    global_read_data = '0;
    case (reg_address[3:0])
      4'h0: global_read_data = CHIP_ID;
      4'h1: global_read_data[1:0] = control_q;
      4'h2: global_read_data = status;
      4'h3: global_read_data[7:0] = init_wait;
      4'h4: global_read_data[9:0] = refresh_interval;
      4'h6: global_read_data[9:0] = bist_result;
      4'h7: global_read_data = drop_count;
      4'h8: global_read_data = late_count;
      default: ;
    endcase
  end

  always_ff @(posedge clk_global or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= '0;
    end else if (reg_read) begin
      if (global_select) begin
        reg_read_data <= global_read_data;
      end else if (lane0_select) begin
        reg_read_data <= lane0_read_data;
      end else if (lane1_select) begin
        reg_read_data <= lane1_read_data;
      end else begin
        reg_read_data <= '0;
      end
    end
  end

  // Lane banks
  lane_registers u_lane0_registers (
    .clk           (clk_lane0),
    .rst_n         (rst_n),
    .write         (reg_write && lane0_select),
    .offset        (reg_address[4:0]),
    .write_data    (reg_write_data),
    .read_data     (lane0_read_data),
    .frame_start   (lane_frame_start[0]),
    .lane_in_reset (lane_in_reset[0]),
    .afe_params    (afe_params0),
    .core_params   (core_params0)
  );

  lane_registers u_lane1_registers (
    .clk           (clk_lane1),
    .rst_n         (rst_n),
    .write         (reg_write && lane1_select),
    .offset        (reg_address[4:0]),
    .write_data    (reg_write_data),
    .read_data     (lane1_read_data),
    .frame_start   (lane_frame_start[1]),
    .lane_in_reset (lane_in_reset[1]),
    .afe_params    (afe_params1),
    .core_params   (core_params1)
  );

endmodule
