module hdm_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic [3:0]  access_index,
  input  logic        access_write,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        cmd_start,
  output logic        cmd_abort,
  output logic        cmd_bist,
  output logic        cmd_power_up,
  output logic        cmd_power_down,
  output logic [15:0] periods,
  output logic [5:0]  gate_width,
  input  logic        slices_on,
  input  logic        off_safe,
  input  logic        aligned,
  input  logic        priming,
  input  logic        acquiring,
  input  logic        transforming,
  input  logic        bist_running,
  input  logic        ready,
  input  logic        framing_error,
  input  logic        sync_lost,
  input  logic        refused,
  input  logic        power_fail,
  input  logic        saturated,
  input  logic [3:0]  bist_done,
  input  logic [15:0] bist_fail,
  input  logic        frame_sent
);

  localparam logic [31:0] BLOCK_ID = 32'h4844_4D01;

  logic write;
  logic [4:0] command;
  logic command_multiple;
  logic [4:0] error;
  logic [4:0] error_clear;
  logic [4:0] error_set;
  logic [15:0] frames;
  logic bist_all_done;
  logic [31:0] capability;
  logic [7:0] status;

  assign write = access & access_write;

  // command decode
  assign command = (write && access_index == 4'd2) ? access_wdata[4:0] : 5'd0;
  assign command_multiple = |(command & (command - 5'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
      cmd_bist <= 1'b0;
      cmd_power_up <= 1'b0;
      cmd_power_down <= 1'b0;
    end else begin
      cmd_start <= command[0] & ~command_multiple;
      cmd_abort <= command[1] & ~command_multiple;
      cmd_bist <= command[2] & ~command_multiple;
      cmd_power_up <= command[3] & ~command_multiple;
      cmd_power_down <= command[4] & ~command_multiple;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      periods <= 16'd1;
      gate_width <= 6'd8;
    end else if (write) begin
      if (access_index == 4'd3) begin
        periods <= access_wdata[15:0];
      end
      if (access_index == 4'd4) begin
        gate_width <= access_wdata[5:0];
      end
    end
  end

  // sticky errors, write one to clear
  assign error_clear = (write && access_index == 4'd6) ? access_wdata[4:0] : 5'd0;
  assign error_set = {saturated, power_fail, refused | command_multiple, sync_lost, framing_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (frame_sent) begin
      frames <= frames + 16'd1;
    end
  end

  // read data
  assign bist_all_done = &bist_done;
  assign capability = {16'd0, 8'(hdm_pkg::RECORD_DEPTH), 4'(hdm_pkg::SLICES), 2'd0, 2'(hdm_pkg::LANES)};
  assign status = {ready, bist_running, transforming, acquiring, priming, aligned, off_safe, slices_on};

  always_comb begin
    case (access_index)
      4'd0: access_rdata = BLOCK_ID;
      4'd1: access_rdata = capability;
      4'd2: access_rdata = '0;
      4'd3: access_rdata = {16'd0, periods};
      4'd4: access_rdata = {26'd0, gate_width};
      4'd5: access_rdata = {24'd0, status};
      4'd6: access_rdata = {27'd0, error};
      4'd7: access_rdata = {14'd0, bist_all_done & ~|bist_fail, bist_all_done, bist_fail};
      default: access_rdata = {16'd0, frames};
    endcase
  end

endmodule
