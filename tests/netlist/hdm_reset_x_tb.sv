`timescale 1ns / 1ps

module hdm_reset_x_tb;

  localparam real CLK_PERIOD = 9.615;
  localparam real HCLK_PERIOD = 20.0;
  localparam real RESET_MINIMUM = 40.0;

  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready;
  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [31:0] ahb_wdata;
  wire [31:0] ahb_rdata;
  wire ahb_readyout;
  wire ahb_resp;
  logic gate_strobe;
  wire gate_pulse;
  logic pwr_good;
  logic test_mode;
  logic scan_en;
  logic [20:0] scan_in;
  wire [20:0] scan_out;

  hdm_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_readyout),
    .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .gate_strobe(gate_strobe),
    .gate_pulse(gate_pulse),
    .pwr_good(pwr_good),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "netlist_host.svh"

  // clocks start from unknown, with a random phase between them
  initial begin
    #($urandom_range(1000, 9000) / 1000.0);
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #($urandom_range(1000, 19000) / 1000.0);
    hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // control outputs, watched from the time both resets have acted
  logic watch = 1'b0;
  wire [5:0] controls = {s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_readyout, ahb_resp, gate_pulse};
  int unknown_reports = 0;

  always @(controls or watch) begin
    if (watch && $isunknown(controls)) begin
      #0.01;
      if (watch && $isunknown(controls) && unknown_reports < 5) begin
        unknown_reports++;
        fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b ahb_readyout %b ahb_resp %b gate_pulse %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_readyout, ahb_resp, gate_pulse));
      end
    end
  end

  // while a reset is low its port is quiet
  always @(posedge clk)
    if (watch && rst_n === 1'b0) begin
      checks++;
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        fail("s_axis_tready or m_axis_tvalid high during rst_n");
    end

  always @(posedge hclk)
    if (watch && hresetn === 1'b0) begin
      checks++;
      if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
        fail("the AHB-Lite port is not idle during hresetn");
    end

  // random traffic, strobes at least 64 cycles apart and spectra of 64 beats
  bit traffic = 1'b0;

  initial begin
    wait (traffic);
    forever begin
      @(posedge clk);
      gate_strobe <= 1'b1;
      @(posedge clk);
      gate_strobe <= 1'b0;
      repeat ($urandom_range(2, 10)) @(posedge clk);
      for (int beat = 0; beat < 64; beat++) begin
        s_axis_tdata <= {$urandom, $urandom};
        s_axis_tvalid <= 1'b1;
        s_axis_tlast <= beat == 63;
        @(posedge clk);
      end
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  end

  always @(posedge clk)
    if (traffic)
      m_axis_tready <= $urandom_range(0, 3) != 0;

  // a reset of one domain alone, at its minimum length, from any phase
  task automatic pulse_core_reset();
    #($urandom_range(0, 9615) / 1000.0);
    rst_n = 1'b0;
    #(RESET_MINIMUM);
    rst_n = 1'b1;
  endtask

  task automatic pulse_host_reset();
    @(posedge hclk);
    #($urandom_range(1000, 5000) / 1000.0);
    hresetn = 1'b0;
    #(RESET_MINIMUM);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  task automatic power_up();
    logic [31:0] status;
    wait_status(OFF_SAFE, 1'b1, 10, "off and safe");
    pwr_good = 1'b1;
    #200;
    reg_write(COMMAND, POWER_UP);
    wait_status(READY, 1'b1, 40, "ready after power-up");
  endtask

  int seed;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // both resets act while every other input is still unknown
    #($urandom_range(1000, 3000) / 1000.0);
    rst_n = 1'b0;
    hresetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #(RESET_MINIMUM);
    watch = 1'b1;

    #20;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    m_axis_tready = 1'b1;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    ahb_wdata = '0;
    gate_strobe = 1'b0;
    pwr_good = 1'b0;
    scan_in = {$urandom};
    #100;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);

    // slices on, then traffic through a short acquisition
    power_up();
    $display("%0t: slices on and ready", $time);
    wait_status(SYNC, 1'b1, 20, "input aligned");
    traffic = 1'b1;
    reg_write(COMMAND, START);
    repeat (20 * 70) @(posedge clk);
    reg_write(COMMAND, ABORT);

    // each reset alone in mid-traffic, then both together
    pulse_core_reset();
    repeat (20) @(posedge clk);
    pulse_host_reset();
    repeat (20) @(posedge clk);
    fork
      pulse_core_reset();
      pulse_host_reset();
    join
    repeat (8) @(posedge hclk);
    power_up();
    $display("%0t: slices on again after both resets", $time);
    repeat (1000) @(posedge clk);
    finish_run();
  end

  initial begin
    #2_000_000;
    fail("time limit");
    finish_run();
  end

endmodule
