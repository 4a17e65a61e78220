module hdm_fail_flag (
  input  logic clk,
  input  logic set_n,
  input  logic held,
  output logic flag_n
);

  logic meta;

  // set at once by set_n; the release passes two stages and starts only once held is high, so
  // the flag stays set until the power controller holds the clamps itself, and the released
  // flag keeps the first stage high
  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n) begin
      meta <= 1'b0;
      flag_n <= 1'b0;
    end else begin
      meta <= held | flag_n;
      flag_n <= meta;
    end
  end

endmodule
