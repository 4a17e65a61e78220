`timescale 1ns / 1ps

module hdm_netlist_tb;

  localparam real CLK_PERIOD = 9.615;
  localparam real HCLK_PERIOD = 20.0;
  localparam int ROWS = 127;
  localparam int BINS = 256;
  localparam int SPECTRUM_PERIOD = 64;
  localparam int SPECTRUM_LATENCY = 12;
  localparam int FRAME_BEATS = ROWS * 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic ahb_sel = 1'b0;
  logic [11:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
  wire [31:0] ahb_rdata;
  wire ahb_readyout;
  wire ahb_resp;
  logic gate_strobe = 1'b0;
  wire gate_pulse;
  logic pwr_good = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  wire [20:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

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

  // no top output may be unknown once both resets have acted. scan_out
  // carries the last register of each chain, which only test mode defines, so
  // its slice bits are watched only while the slices are dark and clamped
  logic watch_outputs = 1'b0;
  logic slices_dark = 1'b0;
  wire [15:0] clamped_scan_out = slices_dark ? scan_out[15:0] : 16'h0;
  wire [171:0] outputs = {s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, ahb_rdata, ahb_readyout,
                          ahb_resp, gate_pulse, clamped_scan_out};
  int unknown_reports = 0;

  always @(outputs or watch_outputs) begin
    if (watch_outputs && $isunknown(outputs)) begin
      #0.01;
      if (watch_outputs && $isunknown(outputs) && unknown_reports < 5) begin
        unknown_reports++;
        fail($sformatf("unknown top output: tready %b tvalid %b tlast %b readyout %b resp %b pulse %b rdata %h scan_out %b tdata %h",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_readyout, ahb_resp, gate_pulse, ahb_rdata,
                       scan_out, m_axis_tdata));
      end
    end
  end

  // every slice output is unknown while the rail is off
  task automatic force_slice_outputs();
    slices_dark = 1'b1;
`define HDM_FORCE_SLICE(s) \
    force dut.u_slice``s``.res_valid = 1'bx; \
    force dut.u_slice``s``.res_data = 32'hxxxxxxxx; \
    force dut.u_slice``s``.res_last = 1'bx; \
    force dut.u_slice``s``.sts_ready = 1'bx; \
    force dut.u_slice``s``.sts_sat = 1'bx; \
    force dut.u_slice``s``.bist_done = 1'bx; \
    force dut.u_slice``s``.bist_fail = 4'hx; \
    force dut.u_slice``s``.scan_out = 4'hx;
    `HDM_FORCE_SLICE(0)
    `HDM_FORCE_SLICE(1)
    `HDM_FORCE_SLICE(2)
    `HDM_FORCE_SLICE(3)
  endtask

  task automatic release_slice_outputs();
`define HDM_RELEASE_SLICE(s) \
    release dut.u_slice``s``.res_valid; \
    release dut.u_slice``s``.res_data; \
    release dut.u_slice``s``.res_last; \
    release dut.u_slice``s``.sts_ready; \
    release dut.u_slice``s``.sts_sat; \
    release dut.u_slice``s``.bist_done; \
    release dut.u_slice``s``.bist_fail; \
    release dut.u_slice``s``.scan_out;
    `HDM_RELEASE_SLICE(0)
    `HDM_RELEASE_SLICE(1)
    `HDM_RELEASE_SLICE(2)
    `HDM_RELEASE_SLICE(3)
    slices_dark = 1'b0;
  endtask

  logic rail_on = 1'b0;

  task automatic rail_off();
    rail_on = 1'b0;
    pwr_good = 1'b0;
    #0.5;
    force_slice_outputs();
  endtask

  // the outputs stay unknown until the slice reset is released, later than the
  // rail would allow, to show that the clamps hold through the reset
  logic release_pending = 1'b0;

  task automatic rail_up();
    pwr_good = 1'b1;
    rail_on = 1'b1;
    release_pending = 1'b1;
  endtask

  always @(posedge dut.u_slice0.rst_n)
    if (release_pending) begin
      release_slice_outputs();
      release_pending = 1'b0;
    end

  // gate sequence and result permutation of the interface document
  logic [6:0] sequence_state [0:ROWS-1];
  bit chip [0:ROWS-1];
  logic [6:0] result_index [0:ROWS-1];

  function automatic bit parity(input logic [6:0] value);
    return ^value;
  endfunction

  task automatic build_tables();
    logic [6:0] state;
    bit found;
    state = 7'b1111111;
    for (int n = 0; n < ROWS; n++) begin
      sequence_state[n] = state;
      chip[n] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int d = 0; d < ROWS; d++) begin
      found = 0;
      for (int h = 1; h < 128; h++) begin
        bit match;
        match = 1;
        for (int e = 0; e < ROWS && match; e++)
          if (parity(h[6:0] & sequence_state[e]) != chip[(e - d + ROWS) % ROWS])
            match = 0;
        if (match) begin
          result_index[d] = h[6:0];
          found = 1;
        end
      end
      if (!found)
        fail($sformatf("no result index for row %0d", d));
    end
  endtask

  // steady drift spectrum of a few peaks, one or more in each slice's bins
  localparam int PEAKS = 7;
  int peak_time [0:PEAKS-1];
  int peak_bin [0:PEAKS-1];
  int peak_height [0:PEAKS-1];

  task automatic set_peak(input int index, input int time_row, input int bin, input int height);
    peak_time[index] = time_row;
    peak_bin[index] = bin;
    peak_height[index] = height;
  endtask

  initial begin
    set_peak(0, 3, 0, 100);
    set_peak(1, 40, 1, 37);
    set_peak(2, 77, 6, 250);
    set_peak(3, 100, 131, 9);
    set_peak(4, 126, 255, 513);
    set_peak(5, 0, 64, 1000);
    set_peak(6, 63, 130, 77);
  end

  // strobes and spectra run all the time, as the pulser does
  int strobe_count = 0;
  bit gate_history [0:65535];

  int frame_first = -1000000;
  int frame_periods = 1;
  int frame_number = 0;
  int frame [0:ROWS-1][0:BINS-1];
  bit frame_active_bins [0:BINS-1];
  event strobe_sent;
  event frame_expected;
  bit stream_on = 1'b0;

  function automatic int spectrum_bin(input int strobe, input int bin);
    int sum;
    sum = 0;
    for (int p = 0; p < PEAKS; p++)
      if (peak_bin[p] == bin && strobe - peak_time[p] >= 0 && gate_history[strobe - peak_time[p]])
        sum += peak_height[p];
    return sum;
  endfunction

  // strobe n goes out in stream cycle 64 n and beat j of its spectrum in cycle
  // 64 n + SPECTRUM_LATENCY + j. gate_pulse rises 3 cycles after the strobe is
  // driven, so the chip is recorded before the spectrum starts
  longint stream_cycle = 0;

  always @(posedge clk) begin
    if (stream_on) begin
      int phase;
      int strobe;
      int beat;
      int relative;
      int row;
      int value;
      logic [63:0] data;
      phase = stream_cycle % SPECTRUM_PERIOD;
      strobe = stream_cycle / SPECTRUM_PERIOD;
      gate_strobe <= phase == 0;
      if (phase == 0) begin
        strobe_count = strobe + 1;
        gate_history[strobe] = 0;
        -> strobe_sent;
      end
      if (phase > 0 && phase <= 8 && gate_pulse === 1'b1)
        gate_history[strobe] = 1;

      if (stream_cycle >= SPECTRUM_LATENCY) begin
        strobe = (stream_cycle - SPECTRUM_LATENCY) / SPECTRUM_PERIOD;
        beat = (stream_cycle - SPECTRUM_LATENCY) % SPECTRUM_PERIOD;
        relative = strobe - frame_first;
        data = '0;
        for (int i = 0; i < 4; i++) begin
          value = spectrum_bin(strobe, 4 * beat + i);
          data[16 * i +: 16] = value[15:0];
          if (relative >= ROWS && relative < ROWS * (frame_periods + 1)) begin
            row = relative % ROWS;
            frame[row][4 * beat + i] = frame[row][4 * beat + i] + value;
            if (frame[row][4 * beat + i] > 32'h0100_0000)
              frame[row][4 * beat + i] = 32'h0100_0000;
          end
        end
        s_axis_tdata <= data;
        s_axis_tvalid <= 1'b1;
        s_axis_tlast <= beat == 63;
        checks++;
        if (s_axis_tready !== 1'b1)
          fail("s_axis_tready low while the core clock domain is out of reset");
        if (beat == 63 && relative == ROWS * (frame_periods + 1) - 1)
          -> frame_expected;
      end
      stream_cycle++;
    end
  end

  // expected results, by the formula of the interface document
  int expected [0:ROWS-1][0:BINS-1];

  task automatic compute_expected();
    for (int k = 0; k < BINS; k++) begin
      frame_active_bins[k] = 0;
      for (int d = 0; d < ROWS; d++)
        if (frame[d][k] != 0)
          frame_active_bins[k] = 1;
    end
    for (int d = 0; d < ROWS; d++)
      for (int k = 0; k < BINS; k++) begin
        int sum;
        sum = 0;
        if (frame_active_bins[k])
          for (int e = 0; e < ROWS; e++)
            if (parity(result_index[d] & sequence_state[e]))
              sum -= frame[e][k];
            else
              sum += frame[e][k];
        expected[d][k] = sum;
      end

    // the bench's own check, since a steady spectrum must come back as -64 M x
    for (int d = 0; d < ROWS; d++)
      for (int k = 0; k < BINS; k++) begin
        int height;
        height = 0;
        for (int p = 0; p < PEAKS; p++)
          if (peak_time[p] == d && peak_bin[p] == k)
            height += peak_height[p];
        if (expected[d][k] != -64 * frame_periods * height)
          fail($sformatf("bench: expected result of row %0d bin %0d is %0d, not -64 M x", d, k, expected[d][k]));
      end
  endtask

  // results, and the abort beat of a cut packet
  int beats_taken = 0;
  int result_errors = 0;
  int abort_index = -1;
  int abort_beats = 0;
  event frame_received;

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      int row;
      int beat;
      row = beats_taken / 64;
      beat = beats_taken % 64;
      if (abort_index >= 0 && beats_taken >= abort_index) begin
        checks++;
        if (beats_taken > abort_index)
          fail($sformatf("beat %0d after the abort beat: tlast %b tdata %h", beats_taken, m_axis_tlast, m_axis_tdata));
        else if (m_axis_tdata !== {128{1'b1}} || m_axis_tlast !== 1'b1)
          fail($sformatf("abort beat %0d: tlast %b tdata %h", beats_taken, m_axis_tlast, m_axis_tdata));
        else
          abort_beats++;
      end else begin
        if (row < ROWS)
          for (int i = 0; i < 4; i++)
            if (m_axis_tdata[32 * i +: 32] !== expected[row][4 * beat + i]) begin
              result_errors++;
              if (result_errors <= 8)
                fail($sformatf("frame %0d row %0d bin %0d: %0d, expected %0d", frame_number, row, 4 * beat + i,
                               $signed(m_axis_tdata[32 * i +: 32]), expected[row][4 * beat + i]));
            end
        checks++;
        if (m_axis_tlast !== (beats_taken == FRAME_BEATS - 1))
          fail($sformatf("m_axis_tlast %b on beat %0d", m_axis_tlast, beats_taken));
      end
      beats_taken++;
      if (m_axis_tlast === 1'b1)
        -> frame_received;
    end
  end

  task automatic new_frame();
    for (int d = 0; d < ROWS; d++)
      for (int k = 0; k < BINS; k++)
        frame[d][k] = 0;
    beats_taken = 0;
    result_errors = 0;
    abort_index = -1;
    abort_beats = 0;
    frame_number++;
  endtask

  // one frame from START to its last result beat
  task automatic run_frame();
    logic [31:0] status;
    realtime started;
    new_frame();

    // START right after a strobe, so that it takes effect before the next one
    @(strobe_sent);
    frame_first = strobe_count;
    started = $realtime;
    reg_write(COMMAND, START);
    checks++;
    if ($realtime - started > (SPECTRUM_PERIOD - 8) * CLK_PERIOD)
      fail("START took longer than a spectrum period");
    @(strobe_sent);
    reg_read(STATUS, status);
    checks++;
    if (status[PRIMING] !== 1'b1)
      fail($sformatf("frame %0d: STATUS %h after START", frame_number, status));

    @(frame_expected);
    compute_expected();
    $display("%0t: frame %0d sent, waiting for results", $time, frame_number);
    @(frame_received);
    checks++;
    if (beats_taken != FRAME_BEATS || result_errors != 0)
      fail($sformatf("frame %0d: %0d beats, %0d wrong results", frame_number, beats_taken, result_errors));
    else
      $display("%0t: frame %0d matches the reference, %0d beats", $time, frame_number, beats_taken);
    wait_status(READY, 1'b1, 50, "ready after the frame");
  endtask

  // power sequences
  task automatic power_up();
    wait_status(OFF_SAFE, 1'b1, 10, "off and safe before power-up");
    rail_up();
    #200;
    reg_write(COMMAND, POWER_UP);
    wait_status(SLICES_ON, 1'b1, 10, "slices on");
    wait_status(READY, 1'b1, 40, "ready after power-up");
    $display("%0t: slices on and ready", $time);
  endtask

  task automatic power_down();
    reg_write(COMMAND, POWER_DOWN);
    wait_status(OFF_SAFE, 1'b1, 10, "off and safe after POWER_DOWN");
    expect_error_bits(32'h1f, 32'h0, "POWER_DOWN");
    rail_off();
    $display("%0t: slices powered down, outputs unknown", $time);
  endtask

  // power failure during priming, a fall that lasts or a short pulse
  task automatic power_failure(input real low_ns);
    logic [31:0] status;
    @(strobe_sent);
    reg_write(COMMAND, START);
    repeat (20) @(strobe_sent);
    pwr_good = 1'b0;
    if (low_ns >= 100.0)
      rail_on = 1'b0;
    #0.5;
    force_slice_outputs();
    #(low_ns - 0.5);
    if (low_ns < 100.0) begin
      // after a glitch the rail is up and the slices are stopped and reset
      release_slice_outputs();
      pwr_good = 1'b1;
    end
    #2000;
    reg_read(STATUS, status);
    checks++;
    if (status[SLICES_ON] !== 1'b0 || status[PRIMING] !== 1'b0)
      fail($sformatf("power failure of %0.1f ns: STATUS %h", low_ns, status));
    expect_error_bits(32'h08, 32'h08, "power failure");
    $display("%0t: power failure of %0.1f ns handled", $time, low_ns);
    if (low_ns >= 100.0) begin
      power_up();
    end else begin
      wait_status(OFF_SAFE, 1'b1, 10, "off after the glitch");
      reg_write(COMMAND, POWER_UP);
      wait_status(READY, 1'b1, 40, "ready after the glitch");
    end
  endtask

  // beat on offer held while the port is stalled
  bit hold_offer = 1'b0;
  logic [127:0] offer_data;
  logic offer_last;

  always @(posedge clk)
    if (hold_offer) begin
      checks++;
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== offer_data || m_axis_tlast !== offer_last) begin
        fail($sformatf("beat on offer changed under m_axis_tready low: tvalid %b tlast %b tdata %h",
                       m_axis_tvalid, m_axis_tlast, m_axis_tdata));
        hold_offer = 1'b0;
      end
    end

  // power failure in mid-readout with the result port stalled
  task automatic readout_failure(input int fall_beat);
    logic [31:0] status;
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    new_frame();
    reg_read(FRAMES, frames_before);

    @(strobe_sent);
    frame_first = strobe_count;
    reg_write(COMMAND, START);
    @(frame_expected);
    compute_expected();
    $display("%0t: frame %0d sent, power failure after %0d result beats", $time, frame_number, fall_beat);

    // stall the port with a beat on offer
    wait (beats_taken >= fall_beat);
    @(posedge clk);
    #1;
    m_axis_tready = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    checks++;
    if (m_axis_tvalid !== 1'b1 || m_axis_tlast !== 1'b0)
      fail($sformatf("no open beat on offer before the fall: tvalid %b tlast %b", m_axis_tvalid, m_axis_tlast));
    offer_data = m_axis_tdata;
    offer_last = m_axis_tlast;
    hold_offer = 1'b1;
    abort_index = beats_taken + 1;
    $display("%0t: pwr_good falls with beat %0d on offer and m_axis_tready low", $time, beats_taken);

    pwr_good = 1'b0;
    rail_on = 1'b0;
    #0.5;
    force_slice_outputs();
    #3000;

    // the held beat, one abort beat and nothing more
    @(posedge clk);
    #1;
    hold_offer = 1'b0;
    m_axis_tready = 1'b1;
    #2000;
    checks++;
    if (beats_taken != abort_index + 1 || abort_beats != 1 || m_axis_tvalid !== 1'b0)
      fail($sformatf("packet after the fall: %0d beats, %0d abort beats, expected %0d and 1, tvalid %b",
                     beats_taken, abort_beats, abort_index + 1, m_axis_tvalid));
    else
      $display("%0t: packet closed by the abort beat after %0d beats", $time, beats_taken);
    checks++;
    if (result_errors != 0)
      fail($sformatf("frame %0d: %0d wrong results before the abort beat", frame_number, result_errors));

    // frame lost, slices off
    reg_read(STATUS, status);
    checks++;
    if (status[SLICES_ON] !== 1'b0 || status[TRANSFORM] !== 1'b0 || status[READY] !== 1'b0)
      fail($sformatf("power failure in readout: STATUS %h", status));
    expect_error_bits(32'h1f, 32'h08, "power failure in readout");
    reg_read(FRAMES, frames_after);
    checks++;
    if (frames_after !== frames_before)
      fail($sformatf("FRAMES %0d after the aborted frame, %0d before", frames_after, frames_before));
    power_up();
  endtask

  // memory BIST on all 16 macros
  task automatic run_bist();
    logic [31:0] result;
    reg_write(COMMAND, BIST);
    wait_status(BIST_BUSY, 1'b0, 2000, "BIST finished");
    wait_status(READY, 1'b1, 40, "ready after BIST");
    reg_read(BIST_RESULT, result);
    checks++;
    if (result[16] !== 1'b1 || result[17] !== 1'b1 || result[15:0] !== 16'h0)
      fail($sformatf("BIST_RESULT %h: DONE %b PASS %b FAIL %b", result, result[16], result[17], result[15:0]));
    else
      $display("%0t: BIST_RESULT %h, DONE and PASS on all 16 macros", $time, result);
  endtask

  string run;

  initial begin
    $timeformat(-9, 0, " ns", 10);
    if (!$value$plusargs("run=%s", run))
      run = "power";
    build_tables();
    force_slice_outputs();

    // both resets at their minimum length and more, from an unknown start
    #100;
    watch_outputs = 1'b1;
    #100;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    power_up();
    wait_status(SYNC, 1'b1, 20, "input aligned");
    stream_on = 1'b1;

    if (run == "power") begin
      run_frame();
      power_down();
      #5000;
      power_up();
      run_frame();
    end else if (run == "failure") begin
      power_failure(3000.0);
      power_failure(2.0);
      readout_failure(4000);
      run_frame();
    end else if (run == "bist") begin
      run_bist();
      run_frame();
    end else begin
      fail({"unknown run ", run});
    end
    finish_run();
  end

  // progress, and a bound on the whole run
  initial begin
    int limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us))
      limit_us = 20000;
    for (int elapsed = 0; elapsed < limit_us; elapsed += 10) begin
      #10_000;
      if (elapsed % 100 == 90) begin
        $display("%0t: running", $time);
        $fflush;
      end
    end
    fail("time limit");
    finish_run();
  end

endmodule
