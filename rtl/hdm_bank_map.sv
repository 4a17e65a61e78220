module hdm_bank_map (
  input  logic [6:0] row,
  input  logic [4:0] pair,
  output logic [1:0] bank,
  output logic [9:0] addr
);

  logic [1:0] skew;

  assign skew[0] = row[0] ^ row[2] ^ row[4] ^ row[6];
  assign skew[1] = row[1] ^ row[3] ^ row[5];
  assign bank = pair[1:0] ^ skew;
  assign addr = {row, pair[4:2]};

endmodule
