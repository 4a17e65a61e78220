`timescale 1ns / 1ps

module tb_host_port;

  localparam real CLK_HALF = 4.8075;
  localparam real HCLK_HALF = 10.0;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;

  string fault;
  int errors = 0;
  int checks = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // host side of the block, wired as in the top
  logic core_sync_n;
  logic core_rst_n;
  logic host_rst_n;
  logic fail_set_n;
  logic [3:0] slice_rst_n;
  logic live;
  logic core_ready_seen;
  logic launch;
  logic [3:0] launch_index;
  logic launch_write;
  logic done;
  logic [31:0] done_rdata;
  logic access;
  logic [3:0] access_index;
  logic access_write;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic cmd_start;
  logic cmd_abort;
  logic cmd_bist;
  logic cmd_power_up;
  logic cmd_power_down;
  logic [15:0] periods;
  logic [5:0] gate_width;

  hdm_reset_sync u_core_reset (.clk(clk), .arst_n(rst_n), .rst_n(core_sync_n));

  hdm_test_access u_test_access (
    .test_mode(test_mode), .rst_n(rst_n), .hresetn(hresetn), .core_sync_n(core_sync_n),
    .fault_n(1'b1), .slice_band_rst_n(4'hF),
    .core_rst_n(core_rst_n), .host_rst_n(host_rst_n),
    .fail_set_n(fail_set_n), .slice_rst_n(slice_rst_n)
  );

  hdm_ahb_slave u_ahb (
    .hclk(hclk), .rst_n(host_rst_n),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write),
    .ahb_size(ahb_size), .ahb_ready(ahb_readyout),
    .ahb_rdata(ahb_rdata), .ahb_readyout(ahb_readyout), .ahb_resp(ahb_resp),
    .live(live), .core_ready(core_ready_seen), .launch(launch), .launch_index(launch_index),
    .launch_write(launch_write), .done(done), .done_rdata(done_rdata)
  );

  hdm_cmd_sync u_cmd_sync (
    .hclk(hclk), .host_rst_n(host_rst_n),
    .launch(launch), .launch_index(launch_index), .launch_write(launch_write), .launch_wdata(ahb_wdata),
    .live(live), .core_ready_seen(core_ready_seen), .done(done), .done_rdata(done_rdata),
    .clk(clk), .core_rst_n(core_rst_n),
    .access(access), .access_index(access_index), .access_write(access_write),
    .access_wdata(access_wdata), .access_rdata(access_rdata)
  );

  hdm_reg_file u_regs (
    .clk(clk), .rst_n(core_rst_n),
    .access(access), .access_index(access_index), .access_write(access_write),
    .access_wdata(access_wdata), .access_rdata(access_rdata),
    .cmd_start(cmd_start), .cmd_abort(cmd_abort), .cmd_bist(cmd_bist),
    .cmd_power_up(cmd_power_up), .cmd_power_down(cmd_power_down),
    .periods(periods), .gate_width(gate_width),
    .slices_on(1'b0), .off_safe(1'b1), .aligned(1'b0), .priming(1'b0), .acquiring(1'b0),
    .transforming(1'b0), .bist_running(1'b0), .ready(1'b0),
    .framing_error(1'b0), .sync_lost(1'b0), .refused(1'b0), .power_fail(1'b0), .saturated(1'b0),
    .bist_done(4'h0), .bist_fail(16'h0), .frame_sent(1'b0)
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("CHECK FAILED at %0t: %s", $time, what);
    end
  endtask

  // every access reaching the clk domain must be the one the bench issued, at most once
  logic permitted = 1'b0;
  logic [3:0] permitted_index;
  logic permitted_write;
  logic [31:0] permitted_wdata;
  int performed = 0;
  bit unannounced = 1'b0;

  always @(posedge clk) begin
    if (access) begin
      check(permitted, "access performed that was never issued, or performed twice");
      check(access_index == permitted_index && access_write == permitted_write &&
            (!access_write || access_wdata == permitted_wdata), "access performed with other contents");
      permitted <= 1'b0;
      performed++;
    end
  end

  // hrdata is zero outside the last cycle of a read
  logic read_phase = 1'b0;
  always @(posedge hclk) begin
    if (!(read_phase && ahb_readyout && !ahb_resp)) begin
      check(ahb_rdata == 32'd0 || !hresetn, "rdata not zero outside a read's last cycle");
    end
  end

  // one access; abandoned when hresetn falls
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output int resp);
    int waits;
    resp = -1;
    rdata = 'x;
    permitted = !unannounced;
    permitted_index = addr[5:2];
    permitted_write = write;
    permitted_wdata = fault == "contents" ? wdata + 1 : wdata;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = size;
    do @(posedge hclk); while (!ahb_readyout && hresetn);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    read_phase = !write ^ (fault == "rdata");
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        break;
      end
      if (ahb_resp && !ahb_readyout) begin
        // first cycle of an error; the second must follow with readyout high
        @(posedge hclk);
        check(ahb_resp && (ahb_readyout ^ (fault == "error_shape")), "ERROR response not two cycles");
        resp = 1;
        break;
      end
      if (ahb_readyout) begin
        check(!ahb_resp ^ (fault == "okay_shape"), "single-cycle ERROR");
        resp = 0;
        rdata = ahb_rdata;
        break;
      end
      waits++;
      if (waits > (fault == "hang" ? 2 : 200)) begin
        check(0, "access hangs");
        break;
      end
    end
    #1;
    read_phase = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata, output int resp);
    logic [31:0] unused;
    ahb_access(1'b1, addr, wdata, 3'b010, unused, resp);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata, output int resp);
    ahb_access(1'b0, addr, 32'd0, 3'b010, rdata, resp);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    int resp;
    read_reg(addr, rdata, resp);
    check(resp == 0 && rdata == value, $sformatf("%s: read %h resp %0d, expected %h", what, rdata, resp, value));
  endtask

  task automatic idle_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  // reset pulses of the minimum length; hresetn is released on an hclk edge
  task automatic pulse_reset(input int which);
    if (which != 1) begin
      rst_n = 1'b0;
    end
    if (which != 0) begin
      hresetn = 1'b0;
    end
    #40;
    if (which == 1) begin
      @(posedge hclk);
      #0.1;
    end else if (which == 2) begin
      @(posedge hclk);
      #0.1;
      rst_n = 1'b1;
    end
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  initial begin
    logic [31:0] rdata;
    int resp;
    int write_resp;
    int offset;
    int which;
    logic [15:0] previous;
    logic [15:0] value;

    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    #100;
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    idle_hclk(4);

    // register map
    expect_read(12'h000, fault == "id" ? 32'h4844_4D02 : 32'h4844_4D01, "ID");
    expect_read(12'h004, {16'd0, 8'd8, 4'd4, 2'd0, 2'(hdm_pkg::LANES)}, "CAPABILITY");
    expect_read(12'h00C, 32'd1, "PERIODS reset");
    expect_read(12'h010, 32'd8, "GATE_WIDTH reset");
    write_reg(12'h00C, 32'hDEAD_0005, resp);
    check(resp == 0, "write PERIODS");
    expect_read(12'h00C, 32'd5, "PERIODS written");
    write_reg(12'h010, 32'hFFFF_FFC3, resp);
    expect_read(12'h010, 32'd3, "GATE_WIDTH written");
    write_reg(12'h000, 32'h0, resp);
    check(resp == 0, "write to read-only register gets OKAY");
    expect_read(12'h000, 32'h4844_4D01, "ID after write");
    expect_read(12'h008, 32'd0, "COMMAND reads 0");

    // unmapped, unaligned and sub-word accesses
    permitted = 1'b0;
    ahb_access(1'b0, 12'h024, 32'd0, 3'b010, rdata, resp);
    check(resp == (fault == "unmapped" ? 0 : 1), "unmapped read gets ERROR");
    ahb_access(1'b1, 12'hFFC, 32'd0, 3'b010, rdata, resp);
    check(resp == 1, "unmapped write gets ERROR");
    ahb_access(1'b1, 12'h00E, 32'd7, 3'b010, rdata, resp);
    check(resp == 1, "unaligned write gets ERROR");
    ahb_access(1'b1, 12'h00C, 32'd7, 3'b000, rdata, resp);
    check(resp == 1, "byte write gets ERROR");
    ahb_access(1'b0, 12'h00C, 32'd0, 3'b011, rdata, resp);
    check(resp == 1, "doubleword read gets ERROR");
    expect_read(12'h00C, 32'd5, "PERIODS unchanged by refused accesses");

    // any access while the clk domain is in reset
    rst_n = 1'b0;
    idle_hclk(3);
    write_reg(12'h00C, 32'd9, resp);
    check(resp == 1, "write while rst_n low gets ERROR");
    read_reg(12'h000, rdata, resp);
    check(resp == 1, "read while rst_n low gets ERROR");
    rst_n = 1'b1;
    idle_hclk(6);
    expect_read(12'h00C, 32'd1, "PERIODS after rst_n");

    // each reset alone and together, at every clk offset of a write's handshake
    for (which = 0; which < 3; which++) begin
      for (offset = 0; offset < 24; offset++) begin
        write_reg(12'h00C, 32'd100, resp);
        read_reg(12'h00C, rdata, resp);
        previous = rdata[15:0];
        value = 16'(200 + offset);
        fork
          begin
            logic [31:0] unused;
            int r;
            ahb_access(1'b1, 12'h00C, {16'd0, value}, 3'b010, unused, r);
            if (which == 0) begin
              check(r >= 0, "access abandoned by rst_n alone");
            end
          end
          begin
            @(posedge hclk);
            repeat (offset) @(posedge clk);
            #2.3;
            pulse_reset(which);
          end
        join
        idle_hclk(8);
        read_reg(12'h00C, rdata, resp);
        check(resp == 0, $sformatf("read after reset %0d at offset %0d", which, offset));
        if (which == 1) begin
          check(rdata[15:0] == previous || rdata[15:0] == value, $sformatf("hresetn alone changed PERIODS to %0d", rdata));
        end else begin
          check(rdata == (fault == "reset_value" ? 32'd100 : 32'd1), $sformatf("PERIODS %0d after rst_n (case %0d, offset %0d)", rdata, which, offset));
        end
      end
    end

    // a write and a read in the first cycle after hresetn rises
    for (which = 0; which < 2; which++) begin
      write_reg(12'h00C, 32'd300, resp);
      hresetn = 1'b0;
      #40;
      @(posedge hclk);
      #0.1;
      hresetn = 1'b1;
      if (which == 0) begin
        write_reg(12'h00C, 32'd301, resp);
        check(resp == 0, "write in the first cycle after hresetn completes");
        expect_read(12'h00C, 32'd301, "write in the first cycle after hresetn took effect");
      end else begin
        read_reg(12'h00C, rdata, resp);
        check(resp == 0 && rdata == 32'd300, "read in the first cycle after hresetn");
      end
    end

    // after rst_n rises, accesses in the first four hclk cycles may fail; later ones complete
    for (offset = 0; offset < 8; offset++) begin
      rst_n = 1'b0;
      #40;
      @(posedge hclk);
      #3;
      rst_n = 1'b1;
      repeat (offset) @(posedge hclk);
      #1;
      write_reg(12'h00C, 32'd400 + offset, write_resp);
      if (offset >= (fault == "early" ? 1 : 4)) begin
        check(write_resp == 0, $sformatf("write %0d hclk cycles after rst_n rises gets OKAY", offset + 1));
      end
      idle_hclk(6);
      read_reg(12'h00C, rdata, resp);
      check(resp == 0 && rdata == (write_resp == 0 ? 32'd400 + offset : 32'd1),
            $sformatf("write at offset %0d after rst_n: resp %0d, PERIODS %0d", offset, write_resp, rdata));
    end

    // both together, then back-to-back traffic
    pulse_reset(2);
    idle_hclk(8);
    for (offset = 0; offset < 16; offset++) begin
      write_reg(12'h010, 32'(offset), resp);
      expect_read(12'h010, 32'(offset), "back-to-back after both resets");
    end

    if (fault == "phantom") begin
      unannounced = 1'b1;
      write_reg(12'h010, 32'd1, resp);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #2_000_000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
