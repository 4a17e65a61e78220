module hdm_cmd_sync (
  input  logic        hclk,
  input  logic        host_rst_n,
  input  logic        launch,
  input  logic [3:0]  launch_index,
  input  logic        launch_write,
  input  logic [31:0] launch_wdata,
  output logic        done,
  output logic        pending,
  output logic [31:0] done_rdata,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access,
  output logic [3:0]  access_index,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic request;
  logic [3:0] held_index;
  logic held_write;
  logic [31:0] held_wdata;
  logic ack_seen_host;
  logic ack_last;
  logic request_seen_core;
  logic ack;

  // hclk half
  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      request <= 1'b0;
      held_index <= '0;
      held_write <= 1'b0;
      held_wdata <= '0;
    end else if (launch) begin
      request <= ~request;
      held_index <= launch_index;
      held_write <= launch_write;
      held_wdata <= launch_wdata;
    end
  end

  hdm_sync u_ack_sync (
    .clk(hclk),
    .rst_n(host_rst_n),
    .d(ack),
    .q(ack_seen_host)
  );

  // a toggle seen, not a level, so that a reset of this half can never look like an answer
  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      ack_last <= 1'b0;
    end else begin
      ack_last <= ack_seen_host;
    end
  end

  assign done = ack_seen_host ^ ack_last;

  // a request launched into a live crossing stays pending until its answer, and a reset of this half clears it
  assign pending = request ^ ack_seen_host;

  // clk half
  hdm_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen_core)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      access <= 1'b0;
      ack <= 1'b0;
      access_index <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
      done_rdata <= '0;
    end else if (access) begin
      access <= 1'b0;
      ack <= ~ack;
      done_rdata <= access_rdata;
    end else if (request_seen_core != ack) begin
      access <= 1'b1;
      access_index <= held_index;
      access_write <= held_write;
      access_wdata <= held_wdata;
    end
  end

endmodule
