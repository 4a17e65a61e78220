module hdm_result_merge (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           res_valid,
  input  logic [3:0][31:0]     res_data,
  input  logic [3:0]           res_last,
  output logic                 res_credit,
  input  logic                 power_abort,
  output logic [127:0]         m_axis_tdata,
  output logic                 m_axis_tvalid,
  output logic                 m_axis_tlast,
  input  logic                 m_axis_tready,
  output logic                 idle,
  output logic                 frame_sent
);

  logic [3:0] empty;
  logic [3:0][31:0] head_data;
  logic [3:0] head_last;
  logic joined;
  logic abort_pending;
  logic packet_open;
  logic offer_free;
  logic source_valid;
  logic take;
  logic pop;
  logic accepted;

  for (genvar s = 0; s < hdm_pkg::SLICES; s++) begin : g_fifo
    hdm_result_fifo u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .flush(power_abort),
      .write(res_valid[s]),
      .write_data(res_data[s]),
      .write_last(res_last[s]),
      .read(pop),
      .read_data(head_data[s]),
      .read_last(head_last[s]),
      .empty(empty[s])
    );
  end

  // join one result of each slice
  assign joined = ~|empty;
  assign source_valid = abort_pending | joined;
  assign offer_free = ~m_axis_tvalid | m_axis_tready;
  assign take = offer_free & source_valid & ~power_abort;
  assign pop = take & ~abort_pending;
  assign accepted = m_axis_tvalid & m_axis_tready;
  assign frame_sent = accepted & m_axis_tlast;
  assign idle = &empty & ~m_axis_tvalid & ~abort_pending & ~res_credit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_credit <= 1'b0;
    end else begin
      res_credit <= pop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (accepted) begin
      packet_open <= ~m_axis_tlast;
    end
  end

  // a power failure keeps the beat on offer and closes an open packet with one beat of all ones
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
    end else if (power_abort) begin
      abort_pending <= m_axis_tvalid ? ~m_axis_tlast : packet_open;
    end else if (take) begin
      abort_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      if (offer_free) begin
        m_axis_tvalid <= take;
      end
      if (take) begin
        m_axis_tdata <= abort_pending ? '1 : head_data;
        m_axis_tlast <= abort_pending | (&head_last);
      end
    end
  end

endmodule
