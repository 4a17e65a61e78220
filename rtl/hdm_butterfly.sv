module hdm_butterfly #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        upper,
  input  logic [63:0] word0,
  input  logic [63:0] word1,
  output logic [63:0] sum,
  output logic [63:0] difference
);

  if (LANES == 2) begin : g_two_lanes
    logic [63:0] lane_sum;
    logic [63:0] lane_difference;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      hdm_butterfly_lane u_lane (
        .low        (word0[32*lane +: 32]),
        .high       (word1[32*lane +: 32]),
        .sum        (lane_sum[32*lane +: 32]),
        .difference (lane_difference[32*lane +: 32])
      );
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        sum <= '0;
        difference <= '0;
      end else begin
        sum <= lane_sum;
        difference <= lane_difference;
      end
  end else begin : g_one_lane
    logic [31:0] lane_sum;
    logic [31:0] lane_difference;

    // lower accumulators first, upper ones the cycle after
    hdm_butterfly_lane u_lane (
      .low        (upper ? word0[63:32] : word0[31:0]),
      .high       (upper ? word1[63:32] : word1[31:0]),
      .sum        (lane_sum),
      .difference (lane_difference)
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        sum <= '0;
        difference <= '0;
      end else if (upper) begin
        sum[63:32] <= lane_sum;
        difference[63:32] <= lane_difference;
      end else begin
        sum[31:0] <= lane_sum;
        difference[31:0] <= lane_difference;
      end
  end

endmodule
