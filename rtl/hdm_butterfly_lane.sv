module hdm_butterfly_lane (
  input  logic [31:0] low,
  input  logic [31:0] high,
  output logic [31:0] sum,
  output logic [31:0] difference
);

  assign sum = low + high;
  assign difference = low - high;

endmodule
