module hdm_perm_hin (
  input  logic [6:0] row,
  output logic [6:0] index
);

  // gate register state after each step, s(0) = 7'h7f
  function automatic logic [127:0][6:0] build_table();
    logic [6:0] state;
    state = 7'h7f;
    for (int step = 0; step < 128; step++) begin
      build_table[step] = state;
      state = {state[5:0], state[6] ^ state[5]};
    end
  endfunction

  localparam logic [127:0][6:0] TABLE = build_table();

  assign index = TABLE[row];

endmodule
