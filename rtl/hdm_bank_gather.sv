module hdm_bank_gather (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             zero,
  input  logic [1:0]       bank0,
  input  logic [1:0]       bank1,
  input  logic [3:0][63:0] capture,
  output logic [63:0]      word0,
  output logic [63:0]      word1
);

  // row 0 may still hold the previous frame's sum and must read as zero in
  // the first pass
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word0 <= '0;
      word1 <= '0;
    end else if (valid) begin
      word0 <= zero ? '0 : capture[bank0];
      word1 <= capture[bank1];
    end

endmodule
