module hdm_fail_flag (
  input  logic clk,
  input  logic set_n,
  output logic flag_n
);

  logic meta;
  logic [2:0] delay;

  // five stages, so that the release comes at least one edge after the power controller has
  // raised clamp_held on the synchronized flag, whatever either synchronizer resolves to
  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n) begin
      meta <= 1'b0;
      delay <= '0;
      flag_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      delay <= {delay[1:0], meta};
      flag_n <= delay[2];
    end
  end

endmodule
