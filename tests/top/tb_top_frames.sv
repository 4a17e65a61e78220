`timescale 1ns / 1ps

module tb_top_frames;

  localparam int ROWS = 127;
  localparam int BEATS = 64;
  localparam int FRAME_BEATS = ROWS * BEATS;
  localparam int STROBE_PERIOD = 64;
  localparam int LATENCY = 100;
  localparam int LAST_KEPT = 2 * ROWS - 1;

  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_PERIODS = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ERROR = 12'h018;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h01C;

  localparam logic [31:0] CMD_START = 32'h01;
  localparam logic [31:0] CMD_ABORT = 32'h02;
  localparam logic [31:0] CMD_BIST = 32'h04;
  localparam logic [31:0] CMD_POWER_UP = 32'h08;
  localparam logic [31:0] CMD_POWER_DOWN = 32'h10;

  localparam logic [31:0] ST_SLICES_ON = 32'h01;
  localparam logic [31:0] ST_OFF_SAFE = 32'h02;
  localparam logic [31:0] ST_SYNC = 32'h04;
  localparam logic [31:0] ST_PRIMING = 32'h08;
  localparam logic [31:0] ST_ACQUIRING = 32'h10;
  localparam logic [31:0] ST_TRANSFORM = 32'h20;
  localparam logic [31:0] ST_BIST = 32'h40;
  localparam logic [31:0] ST_READY = 32'h80;

  localparam logic [31:0] ERR_FRAMING = 32'h01;
  localparam logic [31:0] ERR_POWER_FAIL = 32'h08;
  localparam logic [31:0] ERR_ALL = 32'h1F;

  localparam logic [31:0] BIST_PASSED = 32'h0003_0000;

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
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic [31:0] ahb_rdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic gate_strobe = 1'b0;
  logic gate_pulse;
  logic pwr_good = 1'b1;
  logic [20:0] scan_out;

  // the simulator rounds the clk half period to 4.808 ns, so clk edges fall on even picoseconds
  // and hclk edges, offset by an odd number, never meet them
  always #4.8075 clk = ~clk;
  initial begin
    #3.301;
    forever #10 hclk = ~hclk;
  end

  hdm_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write),
    .ahb_size(3'b010), .ahb_wdata(ahb_wdata), .ahb_ready(ahb_readyout), .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout), .ahb_resp(ahb_resp),
    .gate_strobe(gate_strobe), .gate_pulse(gate_pulse), .pwr_good(pwr_good),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(21'h0), .scan_out(scan_out)
  );

  string test;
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

  // strobes and spectra
  longint cycle = 0;
  bit strobes_on = 1'b0;
  longint next_strobe = 0;
  longint last_strobe_cycle = -10;
  int strobe_count = 0;
  int strobe_high = 0;
  int acq_first = -1;
  int short_strobe = -1;
  int held_strobe = -1;
  bit strobe_now = 1'b0;
  longint held_sample = -1;
  longint spectrum_due [$];
  int spectrum_length [$];
  int beat = -1;
  int length = BEATS;
  event strobe_sent;

  function automatic int acq_strobe();
    return acq_first < 0 ? -1 : strobe_count - acq_first;
  endfunction

  task automatic drive_input();
    bit held;

    // strobe 0 of an acquisition is the first one the gate sequencer counts after START
    if (dut.u_acq.gate_start) begin
      acq_first = (last_strobe_cycle == cycle - 1) ? strobe_count - 1 : strobe_count;
    end

    if (strobe_high > 0) begin
      strobe_high--;
      if (strobe_high == 0) begin
        gate_strobe <= 1'b0;
      end
    end
    held = held_strobe >= 0 && acq_strobe() == held_strobe;
    if (strobes_on && (held ? strobe_now : cycle >= next_strobe)) begin
      if (held) begin
        held_sample = cycle + 1;
      end
      strobe_now = 1'b0;
      gate_strobe <= 1'b1;
      strobe_high = 3;
      spectrum_due.push_back(cycle + LATENCY);
      spectrum_length.push_back(short_strobe >= 0 && acq_strobe() == short_strobe ? BEATS - 1 : BEATS);
      last_strobe_cycle = cycle;
      next_strobe = cycle + STROBE_PERIOD;
      strobe_count++;
      -> strobe_sent;
    end

    if (s_axis_tvalid && s_axis_tready) begin
      beat++;
      if (beat == length) begin
        beat = -1;
      end
    end
    if (beat < 0 && spectrum_due.size() > 0 && spectrum_due[0] <= cycle + 1) begin
      void'(spectrum_due.pop_front());
      length = spectrum_length.pop_front();
      beat = 0;
    end
    if (beat >= 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= {$urandom, $urandom};
      s_axis_tlast <= beat == length - 1;
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end
  endtask

  // result framing
  int packet_beats = 0;
  int packets = 0;
  int frame_length;
  bit failure_open = 1'b0;
  longint pulse_cycle;
  int abort_beats = 0;

  // after a power failure the beats of three edges may still leave, then one abort beat closes
  // the packet, and nothing else may follow until the next frame
  task automatic watch_results();
    int edges;
    if (!rst_n || m_axis_tvalid !== 1'b1) begin
      return;
    end
    edges = int'(cycle - pulse_cycle);
    if (failure_open && &m_axis_tdata && m_axis_tlast && abort_beats == 0) begin
      abort_beats++;
      packet_beats = 0;
      return;
    end
    if (failure_open && edges > (fault == "edges" ? 2 : 3)) begin
      check(1'b0, $sformatf("result beat %0d edges after the power failure, tlast %b, %0d abort beats before it",
                            edges, m_axis_tlast, abort_beats));
    end
    packet_beats++;
    if (m_axis_tlast) begin
      check(packet_beats == frame_length, $sformatf("packet of %0d beats", packet_beats));
      packets++;
      packet_beats = 0;
    end else if (packet_beats == frame_length) begin
      check(1'b0, $sformatf("beat %0d of a packet without m_axis_tlast", packet_beats));
    end
  endtask

  // STATUS in every cycle from START to the transform, priming and then acquiring without a gap
  logic [7:0] status_word;
  bit acq_watch = 1'b0;
  bit acq_kept = 1'b0;
  int late_priming = 0;
  int status_gaps = 0;
  longint first_late;
  longint first_gap;
  logic [7:0] late_word;

  task automatic watch_status();
    status_word = dut.u_regs.status;
    if (fault == "status_word" && cycle == last_strobe_cycle + 5) begin
      if (acq_strobe() == 200) begin
        status_word = status_word | ST_PRIMING;
      end
      if (acq_strobe() == 210) begin
        status_word = status_word & ~(ST_PRIMING | ST_ACQUIRING);
      end
    end
    if (dut.u_acq.gate_start) begin
      acq_watch = 1'b1;
      acq_kept = 1'b0;
    end else if (acq_watch) begin
      if (status_word & ST_TRANSFORM) begin
        acq_watch = 1'b0;
      end else begin
        if (acq_kept && (status_word & ST_PRIMING)) begin
          if (late_priming == 0) begin
            first_late = cycle;
            late_word = status_word;
          end
          late_priming++;
        end
        if (!(status_word & (ST_PRIMING | ST_ACQUIRING))) begin
          if (status_gaps == 0) begin
            first_gap = cycle;
          end
          status_gaps++;
        end
        if (status_word & ST_ACQUIRING) begin
          acq_kept = 1'b1;
        end
      end
      if (dut.u_acq.gate_stop) begin
        acq_watch = 1'b0;
      end
    end
  endtask

  // one process for the whole clk side, so that every step sees the same cycle number
  always @(posedge clk) begin
    cycle++;
    watch_status();
    watch_results();
    drive_input();
  end

  task automatic end_status_watch(input string what);
    check(late_priming == 0, $sformatf("%s: PRIMING after ACQUIRING in %0d cycles, first STATUS %h at cycle %0d",
                                       what, late_priming, late_word, first_late));
    check(status_gaps == 0, $sformatf("%s: neither PRIMING nor ACQUIRING in %0d cycles before the transform, first at cycle %0d",
                                      what, status_gaps, first_gap));
    late_priming = 0;
    status_gaps = 0;
  endtask

  // AHB-Lite master, one transfer at a time
  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(posedge hclk);
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= addr;
    ahb_write <= write;
    @(posedge hclk);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    ahb_wdata <= wdata;
    do begin
      @(posedge hclk);
    end while (ahb_readyout !== 1'b1);
    rdata = ahb_rdata;
    ahb_wdata <= '0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_access(1'b0, addr, '0, data);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (value & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h",
                                                     what, addr, data, value, mask));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit,
                             input string what);
    logic [31:0] data;
    longint deadline;
    deadline = cycle + limit;
    forever begin
      reg_read(ADDR_STATUS, data);
      if ((data & mask) == (value & mask)) begin
        return;
      end
      if (cycle > deadline) begin
        check(1'b0, $sformatf("%s: STATUS %h after %0d cycles, expected %h under mask %h", what, data, limit, value, mask));
        return;
      end
      wait_clk(64);
    end
  endtask

  task automatic wait_packet(input int limit, input string what);
    int target;
    longint deadline;
    target = packets + 1;
    deadline = cycle + limit;
    while (packets < target && cycle < deadline) begin
      wait_clk(256);
    end
    check(packets >= target, $sformatf("%s: no packet completed within %0d cycles", what, limit));
  endtask

  task automatic power_up(input string what);
    reg_write(ADDR_COMMAND, CMD_POWER_UP);
    wait_status(ST_READY | ST_SYNC, ST_READY | ST_SYNC, 4000, what);
  endtask

  task automatic start_strobes();
    next_strobe = cycle + 8;
    strobes_on = 1'b1;
  endtask

  task automatic stop_strobes();
    strobes_on = 1'b0;
    wait (spectrum_due.size() == 0 && beat < 0);
  endtask

  // START goes out just after a strobe, so that it lands well before the next one
  task automatic start_acquisition(input string what);
    acq_first = -1;
    @(strobe_sent);
    reg_write(ADDR_COMMAND, CMD_START);
    wait_clk(8);
    expect_read(ADDR_STATUS, ST_PRIMING | ST_ACQUIRING | ST_READY, ST_PRIMING, {what, ": START accepted"});
  endtask

  task automatic wait_acq_strobe(input int n);
    while (acq_strobe() < n) begin
      @(posedge clk);
    end
  endtask

  task automatic bring_up();
    wait_clk(6);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;
    repeat (4) @(posedge hclk);
    power_up("power-up after reset");
    reg_write(ADDR_PERIODS, 1);
  endtask

  // a STATUS read whose clk-side sample falls in the cycle after the edge that counts strobe n,
  // which for the last kept strobe is the cycle between the end of the gate's run and LAST. The
  // strobe waits for the read, because the read's crossing fixes the cycle of its sample.
  task automatic timed_status_read(input int n, input logic [31:0] expected, input string what);
    logic [31:0] data;
    longint sampled;
    held_strobe = n;
    wait_acq_strobe(n);
    wait (cycle >= last_strobe_cycle + STROBE_PERIOD - 6);
    sampled = -1;
    fork
      reg_read(ADDR_STATUS, data);
      begin
        // the read launches at this hclk edge and, through the request's three stages, is
        // sampled at the fifth clk edge after it
        @(dut.u_cmd_sync.request);
        @(posedge clk);
        #0.1;
        if (fault == "strobe_late") begin
          @(posedge clk);
          #0.1;
        end
        strobe_now = 1'b1;
      end
      begin
        do begin
          @(posedge clk);
        end while (!(dut.u_cmd_sync.access && !dut.u_cmd_sync.access_write));
        #0.1;
        sampled = cycle;
      end
    join
    held_strobe = -1;
    check(sampled == held_sample + 2, $sformatf("%s: STATUS sampled at cycle %0d, strobe %0d first sampled at %0d",
                                                what, sampled, n, held_sample));
    check(data == expected, $sformatf("%s: STATUS reads %h after strobe %0d, expected %h", what, data, n, expected));
  endtask

  // a 1.5 ns fall of pwr_good between two clk edges
  task automatic power_pulse(input real offset);
    @(posedge clk);
    #(offset);
    pulse_cycle = cycle;
    failure_open = 1'b1;
    abort_beats = 0;
    pwr_good = 1'b0;
    #1.5;
    pwr_good = 1'b1;
  endtask

  task automatic run_power();
    int beats;
    real offset;
    if (!$value$plusargs("beats=%d", beats)) begin
      beats = 2000;
    end
    if (!$value$plusargs("offset=%f", offset)) begin
      offset = 2.0;
    end
    bring_up();
    start_strobes();
    wait_clk(3 * STROBE_PERIOD);
    start_acquisition("first frame");

    if (fault == "pulse_idle") begin
      wait (dut.u_regs.status & ST_TRANSFORM);
      wait_clk(1000);
    end else begin
      wait (packet_beats >= beats);
    end
    power_pulse(offset);
    wait_clk(3000);
    expect_read(ADDR_STATUS, ST_SLICES_ON | ST_OFF_SAFE | ST_READY | ST_TRANSFORM, ST_OFF_SAFE,
                "3,000 cycles after the power failure");
    expect_read(ADDR_ERROR, ERR_ALL, ERR_POWER_FAIL, "ERROR after the power failure");
    reg_write(ADDR_ERROR, ERR_ALL);
    if (fault != "no_power_up") begin
      reg_write(ADDR_COMMAND, CMD_POWER_UP);
    end
    wait_status(ST_READY | ST_SYNC, ST_READY | ST_SYNC, 4000, "power-up after the power failure");

    // nothing but the abort beat may have left since the three edges after the pulse
    start_acquisition("frame after the power failure");
    failure_open = 1'b0;
    check(abort_beats == 1, $sformatf("%0d abort beats after the power failure", abort_beats));
    wait_packet(60000, "frame after the power failure");
    end_status_watch("frames around the power failure");
    expect_read(ADDR_ERROR, ERR_ALL, 0, "ERROR after the last frame");
  endtask

  task automatic run_bist();
    bring_up();
    reg_write(ADDR_COMMAND, CMD_BIST);
    wait_clk(16);
    wait_status(ST_READY | ST_BIST, ST_READY, 100000, "BIST");
    expect_read(ADDR_BIST_RESULT, '1, BIST_PASSED, "BIST_RESULT after BIST");

    // a power cycle resets the slices, and with them the result
    if (fault == "power_cycle") begin
      reg_write(ADDR_COMMAND, CMD_POWER_DOWN);
      wait_clk(100);
      power_up("power-up after POWER_DOWN");
    end

    start_strobes();
    wait_clk(3 * STROBE_PERIOD);
    start_acquisition("acquisition to abort");
    wait_acq_strobe(20);
    reg_write(ADDR_COMMAND, CMD_ABORT);
    wait_clk(16);
    wait_status(ST_READY | ST_PRIMING, ST_READY, 4000, "ABORT in priming");
    expect_read(ADDR_ERROR, ERR_ALL, 0, "ERROR after ABORT");
    expect_read(ADDR_BIST_RESULT, '1, BIST_PASSED, "BIST_RESULT after ABORT in priming");

    // one spectrum a beat short, while aligned and acquiring
    short_strobe = ROWS + 15;
    start_acquisition("acquisition with a short spectrum");
    wait_acq_strobe(ROWS + 10);
    expect_read(ADDR_STATUS, ST_SYNC | ST_PRIMING | ST_ACQUIRING, ST_SYNC | ST_ACQUIRING, "before the short spectrum");
    wait_acq_strobe(ROWS + 18);
    wait_status(ST_READY | ST_ACQUIRING, ST_READY, 4000, "FRAMING abort");
    short_strobe = -1;
    expect_read(ADDR_ERROR, ERR_ALL, ERR_FRAMING, "ERROR after the short spectrum");
    expect_read(ADDR_BIST_RESULT, '1, BIST_PASSED, "BIST_RESULT after the FRAMING abort");
    stop_strobes();
    end_status_watch("aborted acquisitions");
  endtask

  task automatic run_status();
    bring_up();
    start_strobes();
    wait_clk(3 * STROBE_PERIOD);
    start_acquisition("frame");
    timed_status_read(fault == "read_priming" ? ROWS - 2 : LAST_KEPT, ST_SLICES_ON | ST_SYNC | ST_ACQUIRING,
                      "timed read");
    wait_packet(60000, "frame");
    end_status_watch("frame");
    expect_read(ADDR_ERROR, ERR_ALL, 0, "ERROR after the frame");
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "power";
    end
    frame_length = fault == "frame_beats" ? FRAME_BEATS - 1 : FRAME_BEATS;
    case (test)
      "bist": run_bist();
      "status": run_status();
      default: run_power();
    endcase

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
