module hdm_cmd_sync (
  input  logic        hclk,
  input  logic        host_rst_n,
  input  logic        launch,
  input  logic [3:0]  launch_index,
  input  logic        launch_write,
  input  logic [31:0] launch_wdata,
  output logic        live,
  output logic        core_ready_seen,
  output logic        done,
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
  logic live_seen_core;
  logic core_ready;
  logic ack;

  // Each half is reset only by its own domain's reset, and hears of the other domain's reset
  // through a synchronized flag (live from hclk, core_ready from clk), so that nothing which
  // registers of the other domain load is cleared asynchronously. A half clears its toggle at
  // an edge of its own clock while the far half is not live.

  // hclk half
  hdm_sync u_ready_sync (
    .clk(hclk),
    .rst_n(host_rst_n),
    .d(core_ready),
    .q(core_ready_seen)
  );

  hdm_toggle_sync u_ack_sync (
    .clk(hclk),
    .rst_n(host_rst_n),
    .d(ack),
    .q(ack_seen_host)
  );

  always_ff @(posedge hclk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      request <= 1'b0;
      live <= 1'b0;
      ack_last <= 1'b0;
    end else begin
      live <= core_ready_seen;
      ack_last <= ack_seen_host;
      if (!core_ready_seen) begin
        request <= 1'b0;
      end else if (launch) begin
        request <= ~request;
      end
    end
  end

  // the payload has no reset, because the clk half loads it at any time relative to hresetn
  always_ff @(posedge hclk) begin
    if (launch && core_ready_seen) begin
      held_index <= launch_index;
      held_write <= launch_write;
      held_wdata <= launch_wdata;
    end
  end

  // a toggle seen, not a level, and only while the clk half is ready
  assign done = core_ready_seen & (ack_seen_host ^ ack_last);

  // clk half
  hdm_toggle_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen_core)
  );

  // reset high: after its own reset this half waits to see the hclk half not live, which
  // proves that the hclk half has cleared its request toggle
  hdm_sync #(
    .RESET_VALUE(1'b1)
  ) u_live_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(live),
    .q(live_seen_core)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      access <= 1'b0;
      ack <= 1'b0;
      access_index <= '0;
      access_write <= 1'b0;
      access_wdata <= '0;
    end else begin
      if (!live_seen_core) begin
        core_ready <= 1'b1;
      end
      if (!live_seen_core || !core_ready) begin
        access <= 1'b0;
        ack <= 1'b0;
      end else if (access) begin
        access <= 1'b0;
        ack <= ~ack;
      end else if (request_seen_core != ack) begin
        access <= 1'b1;
        access_index <= held_index;
        access_write <= held_write;
        access_wdata <= held_wdata;
      end
    end
  end

  // the read word has no reset, because the hclk half takes it at any time relative to rst_n
  always_ff @(posedge clk) begin
    if (access) begin
      done_rdata <= access_rdata;
    end
  end

endmodule
