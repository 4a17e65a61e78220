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

  // each half hears of the other domain's reset only through the far half's live flag, and
  // clears its toggle at an edge of its own clock while the far half is not live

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

  // the payload is cleared by the reset of the clk registers that load it, never by hresetn,
  // because the clk half may be loading it when hresetn falls
  always_ff @(posedge hclk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_index <= '0;
      held_write <= 1'b0;
      held_wdata <= '0;
    end else if (launch && core_ready_seen) begin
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

  // the read word is cleared by hresetn, the reset of the hclk register that loads it, never by
  // rst_n, because the hclk half may be taking it when rst_n falls
  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      done_rdata <= '0;
    end else if (access) begin
      done_rdata <= access_rdata;
    end
  end

endmodule
