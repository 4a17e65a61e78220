module hdm_perm_hout (
  input  logic [6:0] row,
  output logic [6:0] index
);

  // hout(0) = 64, and each later row applies the inverse transpose of the
  // gate register step, which keeps parity(hout(d) & s(e)) equal to a(e - d)
  function automatic logic [127:0][6:0] build_table();
    logic [6:0] state;
    state = 7'h40;
    for (int step = 0; step < 128; step++) begin
      build_table[step] = state;
      state = {state[5] ^ state[6], state[4:0], state[6]};
    end
  endfunction

  localparam logic [127:0][6:0] TABLE = build_table();

  assign index = TABLE[row];

endmodule
