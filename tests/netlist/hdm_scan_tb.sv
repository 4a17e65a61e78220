`timescale 1ns / 1ps

module hdm_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int CHAINS = 21;
  localparam int HOST_CHAIN = 20;
  localparam int EXTRA = 200;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire [31:0] ahb_rdata;
  wire ahb_readyout;
  wire ahb_resp;
  wire gate_pulse;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  hdm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(64'h0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .ahb_sel(1'b0),
    .ahb_addr(12'h0),
    .ahb_trans(2'b00),
    .ahb_write(1'b0),
    .ahb_size(3'b010),
    .ahb_wdata(32'h0),
    .ahb_ready(1'b1),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .gate_strobe(1'b0),
    .gate_pulse(gate_pulse),
    .pwr_good(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [0:CHAINS-1];
  int polarity [0:CHAINS-1];
  bit pattern [0:CHAINS-1][0:4095];
  int mismatches [0:CHAINS-1];
  int compared [0:CHAINS-1];
  int shifts = 0;
  int longest = 0;
  bit running = 1'b0;

  // the host chain shifts on hclk and every other chain on clk
  task automatic shift_edge(input bit host);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == HOST_CHAIN) != host)
        continue;
      if (shifts >= length[chain]) begin
        compared[chain]++;
        if (scan_out[chain] !== (pattern[chain][shifts - length[chain]] ^ polarity[chain][0])) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("chain %0d shift %0d: scan_out %b, expected %b", chain, shifts, scan_out[chain],
                     pattern[chain][shifts - length[chain]] ^ polarity[chain][0]);
        end
      end
    end
  endtask

  task automatic drive_inputs(input bit host, input int shift);
    for (int chain = 0; chain < CHAINS; chain++)
      if ((chain == HOST_CHAIN) == host)
        scan_in[chain] = pattern[chain][shift];
  endtask

  // both clocks at 25 MHz, hclk a quarter period behind clk
  initial begin
    wait (running);
    forever begin
      drive_inputs(1'b0, shifts);
      #(SHIFT_PERIOD / 8);
      drive_inputs(1'b1, shifts);
      #(SHIFT_PERIOD / 8);
      shift_edge(1'b0);
      clk = 1'b1;
      #(SHIFT_PERIOD / 8);
      shift_edge(1'b1);
      hclk = 1'b1;
      #(SHIFT_PERIOD * 3 / 8);
      clk = 1'b0;
      #(SHIFT_PERIOD / 8);
      hclk = 1'b0;
      #(SHIFT_PERIOD / 8);
      shifts++;
    end
  end

  string folder;
  int seed;
  int failed_chains;

  initial begin
    if (!$value$plusargs("chains=%s", folder))
      folder = ".";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh({folder, "/chain_lengths.hex"}, length);
    $readmemh({folder, "/chain_polarities.hex"}, polarity);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest)
        longest = length[chain];
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    if (longest + EXTRA > 4096) begin
      $display("chains longer than the bench allows: %0d", longest);
      $display("RUN FAIL");
      $finish;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < 4096; bit_index++)
        pattern[chain][bit_index] = $urandom_range(0, 1);

    running = 1'b1;
    wait (shifts == longest + EXTRA);
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] < EXTRA)
        failed_chains++;
      $display("chain %0d: %0d cells, %0d bits compared, %0d wrong", chain, length[chain], compared[chain],
               mismatches[chain]);
    end
    if (failed_chains == 0)
      $display("RUN PASS");
    else
      $display("RUN FAIL");
    $finish;
  end

endmodule
