module hdm_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             clamp,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic pass;

  // scan shifts through the clamps, so test_mode releases them whatever clamp holds
  assign pass = ~clamp | test_mode;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .A(data_in[i]),
      .B(pass),
      .X(data_out[i])
    );
  end

endmodule
