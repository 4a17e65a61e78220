module hdm_accum_sat
  import hdm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic [63:0] word,
  input  logic [31:0] samples,
  output logic [63:0] sum,
  output logic        saturated
);

  logic [1:0][ACC_WIDTH:0] total;
  logic [1:0]              clip;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign total[half] = {1'b0, word[32*half +: 32]} + {17'd0, samples[16*half +: 16]};
    assign clip[half] = total[half] > {1'b0, ACC_CEILING};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum <= '0;
      saturated <= 1'b0;
    end else begin
      sum[31:0] <= clip[0] ? ACC_CEILING : total[0][31:0];
      sum[63:32] <= clip[1] ? ACC_CEILING : total[1][31:0];
      saturated <= valid & (|clip);
    end

endmodule
