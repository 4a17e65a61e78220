module hdm_toggle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic settle;

  // one stage longer than the synchronizers of the other half's live flag, so that a reset of
  // the far half is seen no later than the toggle that the reset clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      settle <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      settle <= meta;
      q <= settle;
    end
  end

endmodule
