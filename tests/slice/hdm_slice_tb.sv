module hdm_slice_tb #(
  parameter int LANES = 2
);

  localparam int ROWS = 127;
  localparam int BINS = 64;
  localparam int CEILING = 1 << 24;
  localparam int BUDGET = (LANES == 2) ? 25000 : 39336;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [15:0] in_bin = '0;
  logic [6:0]  in_row = '0;
  logic        ctl_transform = 1'b0;
  logic        ctl_clear = 1'b0;
  logic        ctl_bist = 1'b0;
  logic        res_credit = 1'b0;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_last;
  logic        sts_ready;
  logic        sts_sat;
  logic        bist_done;
  logic [3:0]  bist_fail;
  logic [3:0]  scan_out;

  hdm_slice #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_bin        (in_bin),
    .in_row        (in_row),
    .ctl_transform (ctl_transform),
    .ctl_clear     (ctl_clear),
    .ctl_bist      (ctl_bist),
    .res_credit    (res_credit),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last),
    .sts_ready     (sts_ready),
    .sts_sat       (sts_sat),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  always #5 clk = !clk;

  string fault;
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("check %s: ok", name);
    end else begin
      failed++;
      $display("check %s: FAILED", name);
    end
  endtask

  // reference tables, computed here from the gate sequence alone

  logic [6:0] gate_state [128];
  logic [6:0] hout_ref [ROWS];

  function automatic bit parity7(logic [6:0] value);
    return ^value;
  endfunction

  function automatic logic [1:0] skew_of(logic [6:0] row);
    return {row[1] ^ row[3] ^ row[5], row[0] ^ row[2] ^ row[4] ^ row[6]};
  endfunction

  task automatic build_tables();
    logic [6:0] state = 7'h7f;
    for (int step = 0; step < 128; step++) begin
      gate_state[step] = state;
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int row = 0; row < ROWS; row++) begin
      int found = 0;
      for (int candidate = 1; candidate < 128; candidate++) begin
        bit match = 1'b1;
        for (int e = 0; e < ROWS; e++)
          if (parity7(7'(candidate) & gate_state[e]) != gate_state[(e - row + ROWS) % ROWS][6])
            match = 1'b0;
        if (match) begin
          hout_ref[row] = 7'(candidate);
          found++;
        end
      end
      if (found != 1)
        $fatal(1, "no unique hout for row %0d", row);
    end
  endtask

  // frame model

  int unsigned frame [ROWS][BINS];
  int          sat_expected = 0;
  int          sat_seen = 0;
  int unsigned spectrum [80];

  task automatic model_clear();
    for (int row = 0; row < ROWS; row++)
      for (int j = 0; j < BINS; j++)
        frame[row][j] = 0;
  endtask

  // only whole pairs are added, bins past the 64th are ignored and an odd
  // last bin is dropped
  task automatic model_add(int row, int count);
    int kept = (count > BINS) ? BINS : count;
    for (int pair = 0; pair < kept / 2; pair++) begin
      bit clipped = 1'b0;
      for (int half = 0; half < 2; half++) begin
        longint total = longint'(frame[row][2*pair+half]) + longint'(spectrum[2*pair+half]);
        if (total > CEILING) begin
          total = CEILING;
          clipped = 1'b1;
        end
        frame[row][2*pair+half] = int'(total);
      end
      if (clipped)
        sat_expected++;
    end
  endtask

  function automatic int expected_result(int row, int j);
    int total = 0;
    for (int d = 0; d < ROWS; d++) begin
      logic [6:0] index = gate_state[d];
      if (parity7(hout_ref[row] & index))
        total -= int'(frame[d][j]);
      else
        total += int'(frame[d][j]);
    end
    return total;
  endfunction

  // stimulus

  task automatic do_reset();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int guard = 0;
    @(negedge clk);
    while (!sts_ready) begin
      @(negedge clk);
      guard++;
      if (guard > 100000)
        $fatal(1, "sts_ready never rose");
    end
  endtask

  longint last_bin_cycle;

  // one idle cycle goes in front of bin gap_at, none when gap_at >= count
  task automatic send_spectrum(int row, int count, int gap_at);
    for (int j = 0; j < count; j++) begin
      if (j == gap_at) begin
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_first = (j == 0);
      in_bin = 16'(spectrum[j]);
      in_row = 7'(row);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
    model_add(row, count);
  endtask

  task automatic idle(int cycles);
    for (int k = 0; k < cycles; k++)
      @(negedge clk);
  endtask

  task automatic random_spectrum(int limit);
    for (int j = 0; j < 80; j++)
      spectrum[j] = $urandom_range(limit, 0);
  endtask

  task automatic command(string name);
    @(negedge clk);
    ctl_transform = (name == "transform");
    ctl_clear = (name == "clear");
    ctl_bist = (name == "bist");
    @(negedge clk);
    ctl_transform = 1'b0;
    ctl_clear = 1'b0;
    ctl_bist = 1'b0;
  endtask

  // results and credits

  int  result [ROWS][BINS];
  int  beats = 0;
  int  lasts = 0;
  bit  last_misplaced = 1'b0;
  bit  over_credit = 1'b0;
  int  owed = 0;
  int  held = 16;
  int  credit_percent = 100;
  longint last_beat_cycle;

  // a transform keeps sts_ready low until its last beat has left
  bit  transform_sent = 1'b0;
  bit  reading = 1'b0;

  // cycles without credit returns once the held credits cannot cover the last
  // eight beats, so that the last four words wait after all reads are issued
  int  stall_tail = 0;

  always @(posedge clk) begin
    if (in_valid)
      last_bin_cycle = cycle;
    if (res_valid) begin
      if (beats < ROWS * BINS)
        result[beats / BINS][beats % BINS] = res_data;
      if (res_last) begin
        lasts++;
        last_beat_cycle = cycle;
        if (beats != ROWS * BINS - 1)
          last_misplaced = 1'b1;
      end
      beats++;
      owed++;
      held--;
      if (held < 0)
        over_credit = 1'b1;
    end
    if (sts_sat)
      sat_seen++;
    if (reading && res_valid && res_last)
      reading = 1'b0;
    if (transform_sent && !sts_ready) begin
      transform_sent = 1'b0;
      reading = 1'b1;
    end
    res_credit <= 1'b0;
    if (stall_tail > 0 && ROWS * BINS - beats - held <= 8)
      stall_tail--;
    else if (owed > 0 && $urandom_range(99, 0) < credit_percent) begin
      res_credit <= 1'b1;
      owed--;
      held++;
    end
  end

  // bank activity, sampled at the macro pins

  int pass_reads [4][1024];
  int pass_writes [4][1024];
  int column_count [32][4];
  int out_reads [4][1024];
  int out_writes [4][1024];
  int reads_seen = 0;
  int writes_seen = 0;
  int pass_checked = 0;
  bit watch_transform = 1'b0;
  bit watch_readout = 1'b0;
  int visit_errors = 0;
  int column_errors = 0;

  function automatic int pair_of(int bank, int addr);
    logic [6:0] row = 7'(addr >> 3);
    logic [1:0] low = 2'(bank) ^ skew_of(row);
    return ((addr & 7) << 2) | int'(low);
  endfunction

  task automatic clear_pass_counts();
    for (int bank = 0; bank < 4; bank++)
      for (int addr = 0; addr < 1024; addr++) begin
        pass_reads[bank][addr] = 0;
        pass_writes[bank][addr] = 0;
      end
    for (int pair = 0; pair < 32; pair++)
      for (int bank = 0; bank < 4; bank++)
        column_count[pair][bank] = 0;
  endtask

  // every word read once and written once, 32 words per bank in each column
  task automatic close_pass();
    for (int bank = 0; bank < 4; bank++)
      for (int addr = 0; addr < 1024; addr++)
        if (pass_reads[bank][addr] != 1 || pass_writes[bank][addr] != 1)
          visit_errors++;
    for (int pair = 0; pair < 32; pair++)
      for (int bank = 0; bank < 4; bank++)
        if (column_count[pair][bank] != 32)
          column_errors++;
    pass_checked++;
    clear_pass_counts();
  endtask

  logic [3:0] pin_men;
  logic [3:0] pin_wen;
  logic [3:0] pin_ren;
  logic [3:0][9:0] pin_addr;

  assign pin_men = {dut.g_bank[3].u_sram.men_q, dut.g_bank[2].u_sram.men_q, dut.g_bank[1].u_sram.men_q, dut.g_bank[0].u_sram.men_q};
  assign pin_wen = {dut.g_bank[3].u_sram.wen_q, dut.g_bank[2].u_sram.wen_q, dut.g_bank[1].u_sram.wen_q, dut.g_bank[0].u_sram.wen_q};
  assign pin_ren = {dut.g_bank[3].u_sram.ren_q, dut.g_bank[2].u_sram.ren_q, dut.g_bank[1].u_sram.ren_q, dut.g_bank[0].u_sram.ren_q};
  assign pin_addr = {dut.g_bank[3].u_sram.addr_q, dut.g_bank[2].u_sram.addr_q, dut.g_bank[1].u_sram.addr_q, dut.g_bank[0].u_sram.addr_q};

  always @(posedge clk) begin
    if (dut.u_ctrl.state == 3'd3)
      watch_transform = 1'b1;
    if (dut.u_ctrl.state == 3'd4) begin
      watch_transform = 1'b0;
      watch_readout = 1'b1;
    end
    for (int bank = 0; bank < 4; bank++) begin
      int addr;
      addr = int'(pin_addr[bank]);
      if (pin_men[bank] && pin_ren[bank] && watch_transform) begin
        pass_reads[bank][addr]++;
        column_count[pair_of(bank, addr)][bank]++;
        reads_seen++;
      end
      if (pin_men[bank] && pin_wen[bank] && watch_transform) begin
        pass_writes[bank][addr]++;
        writes_seen++;
        if (writes_seen % 4096 == 0)
          close_pass();
      end
      if (pin_men[bank] && pin_ren[bank] && watch_readout)
        out_reads[bank][addr]++;
      if (pin_men[bank] && pin_wen[bank] && watch_readout)
        out_writes[bank][addr]++;
    end
  end

  // checks after a frame

  task automatic run_frame(string name, bit measure);
    int mismatches = 0;
    int reread = 0;
    int left = 0;
    longint frame_cycles;

    clear_pass_counts();
    pass_checked = 0;
    visit_errors = 0;
    column_errors = 0;
    reads_seen = 0;
    writes_seen = 0;
    beats = 0;
    lasts = 0;
    last_misplaced = 1'b0;
    for (int bank = 0; bank < 4; bank++)
      for (int addr = 0; addr < 1024; addr++) begin
        out_reads[bank][addr] = 0;
        out_writes[bank][addr] = 0;
      end

    transform_sent = 1'b1;
    command("transform");
    wait_ready();
    watch_readout = 1'b0;
    frame_cycles = last_beat_cycle - last_bin_cycle;

    for (int row = 0; row < ROWS; row++)
      for (int j = 0; j < BINS; j++)
        if (result[row][j] != expected_result(row, j)) begin
          if (mismatches < 5)
            $display("row %0d bin %0d: got %0d, expected %0d", row, j, result[row][j], expected_result(row, j));
          mismatches++;
        end

    // each word but row 0 is read once during readout and left at zero
    for (int bank = 0; bank < 4; bank++)
      for (int addr = 0; addr < 1024; addr++) begin
        bit zero_row = (addr >> 3) == 0;
        if (!zero_row && (out_reads[bank][addr] != 1 || out_writes[bank][addr] != 1))
          reread++;
        if (zero_row && (out_reads[bank][addr] != 0 || out_writes[bank][addr] != 0))
          reread++;
        if (!zero_row && read_macro(bank, addr) != 64'd0)
          left++;
      end

    check(pass_checked == 7 && reads_seen == 7 * 4096, {name, " seven passes of 4096 reads and writes"});
    check(visit_errors == 0, {name, " every word once a pass"});
    check(column_errors == 0, {name, " 32 words per bank in every column"});
    check(!reading, $sformatf("%s sts_ready low until the last beat (rose with %0d beats to come)", name, ROWS * BINS - beats));
    check(beats == ROWS * BINS && lasts == 1 && !last_misplaced, {name, " 8128 beats, res_last on the last"});
    check(!over_credit, {name, " no beat without a credit"});
    check(mismatches == 0, {name, " results equal the transform"});
    check(reread == 0, {name, " readout reads and clears each word once"});
    check(left == 0, {name, " frame cleared by readout"});
    if (measure) begin
      $display("frame_cycles %0d (budget %0d)", frame_cycles, BUDGET);
      check(frame_cycles <= BUDGET, {name, " cycle budget"});
    end
    model_clear();
  endtask

  function automatic logic [63:0] read_macro(int bank, int addr);
    case (bank)
      0: return dut.g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      1: return dut.g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      2: return dut.g_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
      default: return dut.g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
    endcase
  endfunction

  // tests

  // every combination of spectrum period, idle position and slot phase
  task automatic test_address();
    int spectrum_index = 0;
    credit_percent = 30;
    for (int period = 64; period <= 71; period++)
      for (int gap_at = 0; gap_at <= BINS; gap_at++)
        for (int phase = 0; phase < 2; phase++) begin
          int row = spectrum_index % ROWS;
          longint start = cycle;
          int used;
          if (cycle % 2 != phase)
            @(negedge clk);
          start = cycle;
          random_spectrum(255);
          send_spectrum(row, BINS, gap_at);
          used = int'(cycle - start);
          if (used < period)
            idle(period - used);
          spectrum_index++;
        end
    $display("address run: %0d spectra", spectrum_index);
    stall_tail = 300;
    run_frame("address", 1'b0);
    check(stall_tail == 0, "address last words waited 300 cycles for credits");
  endtask

  task automatic test_frame();
    credit_percent = 100;

    // a cleared frame transforms to zero
    for (int row = 0; row < 20; row++) begin
      random_spectrum(65535);
      send_spectrum(row, BINS, BINS);
    end
    command("clear");
    wait_ready();
    model_clear();

    // one period of random spectra, some malformed
    for (int row = 0; row < ROWS; row++) begin
      int count = BINS;
      random_spectrum(65535);
      if (row == 5)
        count = 70;
      if (row == 9)
        count = 37;
      if (row == 10)
        count = 1;
      send_spectrum(row, count, BINS);
    end
    run_frame("frame 1", 1'b1);

    // a second frame meets the first frame's row 0
    for (int row = 0; row < ROWS; row++) begin
      random_spectrum(65535);
      send_spectrum(row, BINS, BINS);
    end
    run_frame("frame 2", 1'b1);
  endtask

  task automatic test_saturate();
    credit_percent = 100;
    sat_seen = 0;
    sat_expected = 0;
    for (int repeat_index = 0; repeat_index < 330; repeat_index++) begin
      int row = (repeat_index % 5 == 0) ? repeat_index % 127 : 40;
      random_spectrum(1000);
      spectrum[10] = 65535;
      spectrum[21] = 65535;
      spectrum[22] = 65535;
      spectrum[23] = 65535;
      send_spectrum(row, BINS, BINS);
    end
    idle(20);
    $display("saturations: %0d seen, %0d expected", sat_seen, sat_expected);
    check(sat_expected > 0 && sat_seen == sat_expected, "saturate sts_sat pulses");
    run_frame("saturate", 1'b0);
  endtask

  task automatic test_bist();
    credit_percent = 100;
    for (int row = 0; row < 10; row++) begin
      random_spectrum(65535);
      send_spectrum(row, BINS, BINS);
    end
    command("bist");
    idle(3);
    check(!sts_ready, "bist ready low while running");
    wait_ready();
    check(bist_done && bist_fail == 4'b0000, "bist passes on a good memory");
    model_clear();
    for (int row = 0; row < ROWS; row++) begin
      random_spectrum(65535);
      send_spectrum(row, BINS, BINS);
    end
    run_frame("after bist", 1'b0);
    check(bist_done, "bist_done held until the next run");

    // stuck-at-one output bit on bank 2
    command("bist");
    idle(3);
    check(!bist_done, "bist_done falls at a new run");
    force dut.g_bank[2].u_sram.macro_dout[17] = 1'b1;
    wait_ready();
    release dut.g_bank[2].u_sram.macro_dout[17];
    check(bist_done && bist_fail == 4'b0100, "bist finds a stuck bit in bank 2");
  endtask

  // the top clears the frame after every abort, and bist_done and bist_fail must outlive the clear
  task automatic test_bist_clear();
    credit_percent = 100;
    command("bist");
    wait_ready();
    check(bist_done && bist_fail == 4'b0000, "bist_clear bist passes on a good memory");
    for (int round = 0; round < 2; round++) begin
      for (int row = 0; row < 5; row++) begin
        random_spectrum(65535);
        send_spectrum(row, BINS, BINS);
      end
      if (fault == "reset")
        do_reset();
      else
        command("clear");
      wait_ready();
      check(bist_done && bist_fail == 4'b0000, $sformatf("bist_clear result kept across clear %0d", round + 1));
    end
    model_clear();
    for (int row = 0; row < ROWS; row++) begin
      random_spectrum(65535);
      send_spectrum(row, BINS, BINS);
    end
    run_frame("bist_clear frame", 1'b0);
    check(bist_done && bist_fail == 4'b0000, "bist_clear result kept across a frame");
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "frame";
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    build_tables();
    model_clear();
    do_reset();
    wait_ready();
    check(bist_done == 1'b0 && scan_out == 4'b0, "reset state");
    case (test)
      "address": test_address();
      "saturate": test_saturate();
      "bist": test_bist();
      "bist_clear": test_bist_clear();
      default: test_frame();
    endcase
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
