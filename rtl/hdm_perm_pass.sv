module hdm_perm_pass (
  input  logic [2:0]  pass,
  input  logic [10:0] step,
  output logic [6:0]  row_low,
  output logic [6:0]  row_high,
  output logic [4:0]  pair,
  output logic        zero
);

  logic [6:0] free;
  logic [6:0] below;
  logic [6:0] stride;
  logic [1:0] skew;

  // insert a zero at bit pass of the row
  assign free = {1'b0, step[10:5]};
  assign stride = 7'(1) << pass;
  assign below = stride - 7'd1;
  assign row_low = ((free & ~below) << 1) | (free & below);

  assign row_high = row_low | stride;
  assign skew[0] = row_low[0] ^ row_low[2] ^ row_low[4] ^ row_low[6];
  assign skew[1] = row_low[1] ^ row_low[3] ^ row_low[5];

  // the lowest step bit picks the bank pair, which alternates every step. an
  // odd write-back latency then never meets a read of the same pair
  assign pair[4:2] = step[4:2];
  assign pair[1] = pass[0] ? step[1] : step[0] ^ skew[1];
  assign pair[0] = pass[0] ? step[0] ^ skew[0] : step[1];

  assign zero = (pass == 3'd0) && (free == 7'd0);

endmodule
