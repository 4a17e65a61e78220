module hdm_accum_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        slot,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_bin,
  input  logic [6:0]  in_row,
  output logic        issue,
  output logic [6:0]  index,
  output logic [4:0]  pair,
  output logic [31:0] samples
);

  logic        accept;
  logic        restart;
  logic        counting;
  logic [6:0]  count;
  logic [15:0] low_bin;
  logic        pending;
  logic [6:0]  row_index;

  hdm_perm_hin u_hin (
    .row   (in_row),
    .index (row_index)
  );

  // count 64 marks a complete spectrum and is also the reset state, which
  // ignores bins before the first in_first
  assign accept = enable & in_valid;
  assign restart = accept & in_first;
  assign counting = accept & !in_first & !count[6];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count <= 7'd64;
      low_bin <= '0;
      pending <= 1'b0;
      index <= '0;
      pair <= '0;
      samples <= '0;
    end else begin
      if (restart)
        count <= 7'd1;
      else if (counting)
        count <= count + 7'd1;

      if (restart | (counting & !count[0]))
        low_bin <= in_bin;

      if (counting & count[0]) begin
        index <= row_index;
        pair <= count[5:1];
        samples <= {in_bin, low_bin};
      end

      // a pair that misses the read slot waits one cycle. pairs are at least
      // two cycles apart and never overwrite a waiting one
      pending <= (counting & count[0]) | (pending & !slot);
    end

  assign issue = pending & slot;

endmodule
