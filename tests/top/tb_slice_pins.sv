`timescale 1ns / 1ps

// stand-in for the hardened slice, so that the top's drive of its pins can be seen
module hdm_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_bin,
  input  logic [6:0]  in_row,
  input  logic        ctl_transform,
  input  logic        ctl_clear,
  input  logic        ctl_bist,
  input  logic        res_credit,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic        sts_ready,
  output logic        sts_sat,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  // a slice whose rail is down may drive anything, so these stay high
  assign {res_valid, res_data, res_last, sts_ready, sts_sat, bist_done, bist_fail} = '1;

  // one register a chain
  always_ff @(posedge clk) begin
    if (scan_en) begin
      scan_out <= scan_in;
    end
  end

  logic [36:0] pins;
  assign pins = {clk, rst_n, test_mode, scan_en, scan_in, in_valid, in_first, in_bin, in_row,
                 ctl_transform, ctl_clear, ctl_bist, res_credit};

endmodule

module tb_slice_pins;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic gate_strobe = 1'b0;
  logic gate_pulse;
  logic pwr_good = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  always #4.8075 clk = ~clk;
  always #10 hclk = ~hclk;

  hdm_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .ahb_sel(1'b0), .ahb_addr(12'h0), .ahb_trans(2'b00), .ahb_write(1'b0), .ahb_size(3'b010),
    .ahb_wdata(32'h0), .ahb_ready(1'b1), .ahb_rdata(ahb_rdata), .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .gate_strobe(gate_strobe), .gate_pulse(gate_pulse), .pwr_good(pwr_good),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  string fault;
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("CHECK FAILED at %0t: %s", $time, what);
      end
    end
  endtask

  logic [3:0][36:0] pins;
  logic [3:0] slice_clk;

  assign pins = {dut.u_slice3.pins, dut.u_slice2.pins, dut.u_slice1.pins, dut.u_slice0.pins};
  assign slice_clk = {dut.u_slice3.clk, dut.u_slice2.clk, dut.u_slice1.clk, dut.u_slice0.clk};

  // while watching, every slice input must stay low and no slice clock may rise; the
  // result stream is watched only where no test-mode pattern can have filled the merge
  bit watch_off = 1'b0;
  bit watch_stream = 1'b0;
  int high_samples [4];
  int clock_edges [4];
  int clamp_leaks = 0;

  always @(posedge clk or negedge clk) begin
    #0.5;
    if (watch_off) begin
      for (int s = 0; s < 4; s++) begin
        if (pins[s] != '0) begin
          high_samples[s]++;
        end
      end
      if (scan_out != '0 || (watch_stream && m_axis_tvalid)) begin
        clamp_leaks++;
      end
    end
  end

  always @(posedge slice_clk[0]) if (watch_off) clock_edges[0]++;
  always @(posedge slice_clk[1]) if (watch_off) clock_edges[1]++;
  always @(posedge slice_clk[2]) if (watch_off) clock_edges[2]++;
  always @(posedge slice_clk[3]) if (watch_off) clock_edges[3]++;

  task automatic clear_counts();
    for (int s = 0; s < 4; s++) begin
      high_samples[s] = 0;
      clock_edges[s] = 0;
    end
    clamp_leaks = 0;
  endtask

  task automatic expect_off(input string what);
    for (int s = 0; s < 4; s++) begin
      check(high_samples[s] == 0, $sformatf("%s: slice %0d inputs high in %0d samples", what, s, high_samples[s]));
      check(clock_edges[s] == 0, $sformatf("%s: slice %0d clock rose %0d times", what, s, clock_edges[s]));
    end
    check(clamp_leaks == 0, $sformatf("%s: scan_out or m_axis_tvalid high in %0d samples", what, clamp_leaks));
  endtask

  // random traffic on every input that functional operation or the tester may move
  int beat = 0;
  int strobe_gap = 0;

  task automatic traffic(input int count, input bit scan_moves);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      s_axis_tvalid = $urandom_range(3) != 0;
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tlast = s_axis_tvalid && beat % 64 == 63;
      if (s_axis_tvalid) begin
        beat++;
      end
      strobe_gap++;
      gate_strobe = strobe_gap >= 64 && strobe_gap < 66;
      if (strobe_gap >= 64 + $urandom_range(40)) begin
        strobe_gap = 0;
      end
      if (i % 50 == 0) begin
        pwr_good = $urandom_range(1);
      end
      if (scan_moves) begin
        scan_en = $urandom_range(1);
        scan_in = 21'($urandom);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end

    // functional reset; the slices are off after it
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (10) @(posedge clk);

    clear_counts();
    watch_off = 1'b1;
    watch_stream = 1'b1;
    traffic(400, 1'b0);
    watch_off = 1'b0;
    expect_off("off, scan_en low");

    clear_counts();
    watch_off = 1'b1;
    traffic(400, 1'b1);
    scan_en = 1'b1;
    scan_in = '1;
    repeat (20) @(posedge clk);
    watch_off = 1'b0;
    watch_stream = 1'b0;
    expect_off("off, scan_en and scan_in moving");

    // test mode releases the holds and clamps, and scan_en opens the slice clock gates
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int i = 0; i < 20; i++) begin
      logic [15:0] pattern;
      pattern = 16'($urandom);
      @(negedge clk);
      scan_in = {5'($urandom), pattern};
      #0.5;
      for (int s = 0; s < 4; s++) begin
        check(pins[s][34:33] == 2'b11 && pins[s][32:29] == pattern[4*s +: 4],
              $sformatf("test mode: slice %0d test_mode, scan_en and scan_in pins", s));
      end
      @(posedge clk);
      #1;
      check(scan_out[15:0] == (fault == "chain" ? ~pattern : pattern),
            $sformatf("test mode: slice chains shift %h, scan_out %h", pattern, scan_out[15:0]));
      check(slice_clk == 4'b1111 && pins[0][35] && pins[3][35], "test mode: slice clocks run and follow rst_n");
    end
    @(negedge clk);
    rst_n = 1'b0;
    #0.5;
    check(pins[0][35] == 1'b0 && pins[1][35] == 1'b0 && pins[2][35] == 1'b0 && pins[3][35] == 1'b0,
          "test mode: rst_n reaches the slice resets");
    @(negedge clk);
    rst_n = 1'b1;

    // leaving test mode with scan_en still high, then a functional reset
    @(negedge clk);
    test_mode = 1'b0;
    clear_counts();
    watch_off = 1'b1;
    traffic(20, 1'b0);
    rst_n = 1'b0;
    traffic(6, 1'b0);
    rst_n = 1'b1;
    traffic(200, 1'b1);
    scan_en = 1'b1;
    repeat (20) @(posedge clk);
    watch_off = 1'b0;
    expect_off("off after test mode");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #1_000_000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
