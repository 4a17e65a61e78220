module hdm_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] dout
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [9:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] macro_dout;

  // pin registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
      din_q <= '0;
    end else begin
      men_q <= men;
      wen_q <= wen;
      ren_q <= ren;
      addr_q <= addr;
      din_q <= din;
    end

  // every write is a whole word, and both bit masks are tied high
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // capture straight from the macro output. the read leaves little more than
  // a nanosecond of the period, and no logic may stand in front of this register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      dout <= '0;
    else
      dout <= macro_dout;

  // no access in the cycle before or after a change of the bist enable
  assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_en) |-> !men_q && !bist_men && !$past(men_q) && !$past(bist_men));

endmodule
