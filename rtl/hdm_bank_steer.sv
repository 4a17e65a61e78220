module hdm_bank_steer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             read0_valid,
  input  logic [1:0]       read0_bank,
  input  logic [9:0]       read0_addr,
  input  logic             read1_valid,
  input  logic [1:0]       read1_bank,
  input  logic [9:0]       read1_addr,
  input  logic             write0_valid,
  input  logic [1:0]       write0_bank,
  input  logic [9:0]       write0_addr,
  input  logic [63:0]      write0_data,
  input  logic             write1_valid,
  input  logic [1:0]       write1_bank,
  input  logic [9:0]       write1_addr,
  input  logic [63:0]      write1_data,
  input  logic             clear,
  input  logic [9:0]       clear_addr,
  output logic [3:0]       men,
  output logic [3:0]       wen,
  output logic [3:0]       ren,
  output logic [3:0][9:0]  addr,
  output logic [3:0][63:0] din
);

  logic [3:0] hit_read0;
  logic [3:0] hit_read1;
  logic [3:0] hit_write0;
  logic [3:0] hit_write1;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign hit_read0[bank] = read0_valid && read0_bank == 2'(bank);
    assign hit_read1[bank] = read1_valid && read1_bank == 2'(bank);
    assign hit_write0[bank] = write0_valid && write0_bank == 2'(bank);
    assign hit_write1[bank] = write1_valid && write1_bank == 2'(bank);

    // a clear writes zero and needs no data term
    assign men[bank] = clear | hit_read0[bank] | hit_read1[bank] | hit_write0[bank] | hit_write1[bank];
    assign wen[bank] = clear | hit_write0[bank] | hit_write1[bank];
    assign ren[bank] = hit_read0[bank] | hit_read1[bank];
    assign addr[bank] = ({10{clear}} & clear_addr)
                      | ({10{hit_read0[bank]}} & read0_addr)
                      | ({10{hit_read1[bank]}} & read1_addr)
                      | ({10{hit_write0[bank]}} & write0_addr)
                      | ({10{hit_write1[bank]}} & write1_addr);
    assign din[bank] = ({64{hit_write0[bank]}} & write0_data)
                     | ({64{hit_write1[bank]}} & write1_data);

    // at most one access per bank per cycle
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({clear, hit_read0[bank], hit_read1[bank], hit_write0[bank], hit_write1[bank]}));
  end

endmodule
