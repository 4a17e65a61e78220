`timescale 1ns / 1ps

// stand-in for the hardened slice, as in tb_slice_pins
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

module tb_reset_race;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] COMMAND_ADDR = 12'h008;
  localparam logic [11:0] PERIODS_ADDR = 12'h00C;
  localparam logic [11:0] GATE_WIDTH_ADDR = 12'h010;
  localparam logic [11:0] ERROR_ADDR = 12'h018;
  localparam logic [31:0] BLOCK_ID = 32'h4844_4D01;
  localparam logic [31:0] POWER_UP = 32'h0000_0008;
  localparam logic [15:0] OLD_PERIODS = 16'h0001;
  localparam logic [15:0] NEW_PERIODS = 16'h0100;

  // pwr_good stays low, so POWER_UP leaves the controller in WAIT_GOOD and a second one is refused
  localparam logic [2:0] POWER_OFF = 3'd0;
  localparam logic [2:0] POWER_WAIT_GOOD = 3'd1;

  // responses
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  // transfers and resets raced
  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int COMMAND = 2;
  localparam int CORE_SHORT = 0;
  localparam int CORE_LONG = 1;
  localparam int HOST = 2;
  localparam int SLOTS = 5;
  localparam int CYCLES_BEFORE = 8;
  localparam int CYCLES_AFTER = 3;
  localparam real BEFORE_EDGE = 0.15;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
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
  logic [2:0] ahb_size = 3'b010;
  logic [31:0] ahb_wdata = '0;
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

  // hclk may start late so that a second run meets other phases of the two clocks
  real hclk_phase;

  always #4.8075 clk = ~clk;

  initial begin
    if (!$value$plusargs("hclk_phase=%f", hclk_phase)) begin
      hclk_phase = 0.0;
    end
    #(hclk_phase);
    forever #10 hclk = ~hclk;
  end

  hdm_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(1'b1),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write),
    .ahb_size(ahb_size), .ahb_wdata(ahb_wdata), .ahb_ready(ahb_readyout), .ahb_rdata(ahb_rdata),
    .ahb_readyout(ahb_readyout), .ahb_resp(ahb_resp),
    .gate_strobe(gate_strobe), .gate_pulse(gate_pulse), .pwr_good(pwr_good),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  string fault;
  string race_name = "start";
  int errors = 0;
  int checks = 0;
  int checks_of [string];
  int failures_of [string];

  task automatic check(input bit condition, input string kind, input string what);
    checks++;
    checks_of[kind]++;
    if (!condition) begin
      errors++;
      failures_of[kind]++;
      if (errors <= 40) begin
        $display("CHECK FAILED at %t: %s: %s (%s)", $realtime, kind, what, race_name);
      end
    end
  endtask

  // last rising edge and period of each clock, to keep a reset fall clear of both
  realtime clk_rise = 0.0;
  realtime hclk_rise = 0.0;
  real clk_period = 0.0;
  real hclk_period = 0.0;
  int clk_rises = 0;
  int hclk_rises = 0;

  always @(posedge clk) begin
    if (clk_rises > 0) begin
      clk_period = $realtime - clk_rise;
    end
    clk_rise = $realtime;
    clk_rises++;
  end

  always @(posedge hclk) begin
    if (hclk_rises > 0) begin
      hclk_period = $realtime - hclk_rise;
    end
    hclk_rise = $realtime;
    hclk_rises++;
  end

  function automatic real edge_distance(input realtime when, input realtime last, input real period);
    real phase;
    phase = when - last - period * $floor((when - last) / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  function automatic realtime next_clk_edge(input realtime start);
    return clk_rise + clk_period * $ceil((start + 0.001 - clk_rise) / clk_period);
  endfunction

  // the watch samples 2 ps before and 3 ps after the fall, so neither clock may rise within that
  function automatic realtime clear_of_edges(input realtime when);
    while (edge_distance(when, clk_rise, clk_period) < 0.012 ||
           edge_distance(when, hclk_rise, hclk_period) < 0.012) begin
      when += 0.02;
    end
    return when;
  endfunction

  // what the registers of each domain load from the crossing
  logic [32:0] host_loads;
  logic [74:0] core_loads;

  assign host_loads = {dut.u_cmd_sync.done, dut.u_cmd_sync.done_rdata};
  assign core_loads = {dut.u_cmd_sync.access, dut.u_cmd_sync.access_index, dut.u_cmd_sync.access_write,
                       dut.u_cmd_sync.access_wdata, dut.u_cmd_sync.held_index, dut.u_cmd_sync.held_write,
                       dut.u_cmd_sync.held_wdata};

  function automatic string host_change(input logic [32:0] prior, input logic [32:0] later);
    string text = "";
    if (prior[32] != later[32]) text = {text, $sformatf(" done %b->%b", prior[32], later[32])};
    if (prior[31:0] != later[31:0]) text = {text, $sformatf(" done_rdata %h->%h", prior[31:0], later[31:0])};
    return text;
  endfunction

  function automatic string core_change(input logic [74:0] prior, input logic [74:0] later);
    string text = "";
    if (prior[74] != later[74]) text = {text, $sformatf(" access %b->%b", prior[74], later[74])};
    if (prior[73:70] != later[73:70]) text = {text, $sformatf(" access_index %h->%h", prior[73:70], later[73:70])};
    if (prior[69] != later[69]) text = {text, $sformatf(" access_write %b->%b", prior[69], later[69])};
    if (prior[68:37] != later[68:37]) text = {text, $sformatf(" access_wdata %h->%h", prior[68:37], later[68:37])};
    if (prior[36:33] != later[36:33]) text = {text, $sformatf(" held_index %h->%h", prior[36:33], later[36:33])};
    if (prior[32] != later[32]) text = {text, $sformatf(" held_write %b->%b", prior[32], later[32])};
    if (prior[31:0] != later[31:0]) text = {text, $sformatf(" held_wdata %h->%h", prior[31:0], later[31:0])};
    return text;
  endfunction

  // every fall of one reset while the other is high must go through fall_reset
  int core_falls = 0;
  int host_falls = 0;
  int core_watched = 0;
  int host_watched = 0;
  int host_resets = 0;

  always @(negedge rst_n) begin
    if (hresetn) begin
      core_falls++;
    end
  end

  // the master's own reset drops its transfer at once
  always @(negedge hresetn) begin
    host_resets++;
    if (rst_n) begin
      host_falls++;
    end
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
  end

  realtime fall_at;
  logic [31:0] forced_word;
  bit forced = 1'b0;

  // drives one reset low at when and watches what the other domain loads from the crossing
  task automatic fall_reset(input bit host, input realtime when);
    logic [74:0] prior;
    logic [74:0] later;
    int clk_count;
    int hclk_count;
    bit force_now;
    string pin;

    check(when > $realtime + 0.002, "clear of edges", "reset fall planned in the past");
    #(when - 0.002 - $realtime);
    prior = host ? core_loads : 75'(host_loads);
    clk_count = clk_rises;
    hclk_count = hclk_rises;
    #0.002;
    fall_at = $realtime;
    pin = "rst_n";
    if (host) begin
      pin = "hresetn";
    end
    force_now = !forced && fault == {"watch_", pin};
    if (host) begin
      hresetn = 1'b0;
    end else begin
      rst_n = 1'b0;
    end
    if (force_now) begin
      forced = 1'b1;
      if (host) begin
        forced_word = ~dut.u_cmd_sync.held_wdata;
        force dut.u_cmd_sync.held_wdata = forced_word;
      end else begin
        forced_word = ~dut.u_cmd_sync.done_rdata;
        force dut.u_cmd_sync.done_rdata = forced_word;
      end
    end
    #0.003;
    later = host ? core_loads : 75'(host_loads);
    check(clk_rises == clk_count && hclk_rises == hclk_count, "clear of edges",
          $sformatf("a clock rose within the watch of the %s fall", pin));
    if (host) begin
      check(later == prior, "hresetn watch", {"hresetn fall changed", core_change(prior, later)});
      host_watched++;
    end else begin
      check(later[32:0] == prior[32:0], "rst_n watch", {"rst_n fall changed", host_change(prior[32:0], later[32:0])});
      core_watched++;
    end
    if (force_now) begin
      if (host) begin
        release dut.u_cmd_sync.held_wdata;
      end else begin
        release dut.u_cmd_sync.done_rdata;
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
  endtask

  // every access the clk domain performs must be one the bench requested, at most once
  logic permitted = 1'b0;
  logic [3:0] permitted_index;
  logic permitted_write;
  logic [31:0] permitted_wdata;
  bit performed = 1'b0;
  realtime performed_at;
  int accesses = 0;

  always @(posedge clk) begin
    if (dut.u_cmd_sync.access && dut.u_regs.rst_n) begin
      accesses++;
      check(permitted, "access", $sformatf("access to index %0d, write %b performed that the bench never requested, or performed twice",
            dut.u_cmd_sync.access_index, dut.u_cmd_sync.access_write));
      check(dut.u_cmd_sync.access_index == permitted_index && dut.u_cmd_sync.access_write == permitted_write &&
            (!permitted_write || dut.u_cmd_sync.access_wdata == permitted_wdata), "contents",
            $sformatf("access performed as index %0d, write %b, wdata %h, requested as %0d, %b, %h",
            dut.u_cmd_sync.access_index, dut.u_cmd_sync.access_write, dut.u_cmd_sync.access_wdata,
            permitted_index, permitted_write, permitted_wdata));
      permitted = 1'b0;
      performed = 1'b1;
      performed_at = $realtime;
    end
  end

  // ERROR takes two cycles, the first with readyout low
  int monitor_resets = 0;
  bit error_first = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn || host_resets != monitor_resets) begin
      monitor_resets = host_resets;
      error_first = 1'b0;
    end else begin
      if (ahb_readyout && ahb_resp) begin
        check(error_first && fault != "single_error", "shape", "one-cycle ERROR");
      end
      if (error_first) begin
        check(ahb_readyout && ahb_resp, "shape", "first ERROR cycle not followed by the second");
      end
      error_first = ahb_resp && !ahb_readyout;
    end
  end

  // one transfer, from a master that waits out hresetn and drops its transfer when hresetn falls
  bit address_in_reset;

  task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output int resp, output logic [31:0] rdata, output int cycles,
                            output realtime done_at);
    int resets;
    resp = ABANDONED;
    rdata = 'x;
    cycles = 0;
    if (!hresetn) begin
      @(posedge hresetn);
    end
    resets = host_resets;
    permitted = fault != "phantom";
    permitted_index = addr[5:2];
    permitted_write = write;
    permitted_wdata = fault == "contents" ? wdata + 1 : wdata;
    performed = 1'b0;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = 3'b010;
    @(posedge hclk);
    address_in_reset = !rst_n || !dut.u_regs.rst_n;
    #1;
    if (host_resets == resets) begin
      ahb_sel = 1'b0;
      ahb_trans = 2'b00;
      ahb_wdata = wdata;
    end
    while (host_resets == resets) begin
      @(posedge hclk);
      cycles++;
      if (host_resets != resets) begin
        break;
      end
      if (ahb_resp && !ahb_readyout) begin
        @(posedge hclk);
        cycles++;
        if (host_resets != resets) begin
          break;
        end
        check(ahb_resp && (ahb_readyout ^ (fault == "error_shape")), "error shape", "ERROR response not two cycles");
        resp = ERROR;
        break;
      end
      if (ahb_readyout) begin
        resp = ahb_resp ? ERROR : OKAY;
        rdata = ahb_rdata;
        break;
      end
      if (cycles > (fault == "hang" ? 2 : 200)) begin
        check(0, "hang", $sformatf("transfer to %h hangs", addr));
        break;
      end
    end
    done_at = $realtime;

    // outside its data phase the write data is free, so it changes at once
    ahb_wdata = ~wdata;
    #1;
  endtask

  // accesses outside a race, which must complete normally
  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata, input string what);
    int resp;
    logic [31:0] rdata;
    int cycles;
    realtime done_at;
    ahb_access(1'b1, addr, wdata, resp, rdata, cycles, done_at);
    check(resp == OKAY, "port", $sformatf("%s: write of %h to %h ends with response %0d", what, wdata, addr, resp));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] rdata, input string what);
    int resp;
    int cycles;
    realtime done_at;
    ahb_access(1'b0, addr, 32'd0, resp, rdata, cycles, done_at);
    check(resp == OKAY, "port", $sformatf("%s: read of %h ends with response %0d", what, addr, resp));
  endtask

  task automatic pulse_core_reset();
    fall_reset(1'b0, clear_of_edges($realtime + 1.0));
    #40;
    rst_n = 1'b1;
    idle(8);
  endtask

  string transfer_names [3] = '{"PERIODS write", "ID read", "POWER_UP command"};
  string reset_names [3] = '{"rst_n 40 ns", "rst_n 150 ns", "hresetn 40 ns"};
  int races = 0;
  int outcomes [3][3][3];
  int effects [3][3];

  // one reset alone against one transfer, falling in the given hclk cycle counted from the
  // address phase's edge, at the given offset within it
  task automatic race(input int transfer, input int reset_kind, input int cycle, input int slot);
    logic [5:0] gate;
    logic [31:0] rdata;
    logic [31:0] value;
    logic [15:0] expected_periods;
    logic [2:0] expected_power;
    bit core;
    bit took_effect;
    bit was_performed;
    realtime was_performed_at;
    realtime base;
    realtime cycle_start;
    realtime clock_edge;
    realtime when;
    realtime done_at;
    string offset_name;
    int resp;
    int cycles;

    races++;
    core = reset_kind != HOST;
    gate = 6'(9 + races % 50);  // never the reset value 8

    // known state
    race_name = $sformatf("race %0d setup", races);
    if (dut.u_power.state != POWER_OFF) begin
      pulse_core_reset();
    end
    if (fault == "unsampled" && races == 1) begin
      rst_n = 1'b0;
      #40;
      rst_n = 1'b1;
      idle(8);
    end
    write_reg(PERIODS_ADDR, {16'd0, OLD_PERIODS}, "setup");
    write_reg(GATE_WIDTH_ADDR, {26'd0, gate}, "setup");
    read_reg(PERIODS_ADDR, value, "setup");
    check(value == {16'd0, OLD_PERIODS}, "port", $sformatf("setup: PERIODS reads %h", value));
    read_reg(GATE_WIDTH_ADDR, value, "setup");
    check(value == {26'd0, gate}, "port", $sformatf("setup: GATE_WIDTH reads %h", value));
    idle(2);

    // the address phase is sampled at the hclk edge CYCLES_BEFORE + 1 after base
    @(posedge hclk);
    base = $realtime;
    cycle_start = base + (CYCLES_BEFORE + 1 + cycle) * hclk_period;
    case (slot)
      0: begin
        clock_edge = cycle_start + hclk_period;
        when = clear_of_edges(clock_edge - BEFORE_EDGE);
        offset_name = $sformatf("%.3f ns before an hclk edge", clock_edge - when);
      end
      1, 2: begin
        clock_edge = next_clk_edge(cycle_start) + (slot - 1) * clk_period;
        when = clear_of_edges(clock_edge - BEFORE_EDGE);
        if (fault == "on_edge") begin
          when = clock_edge;
        end
        offset_name = $sformatf("%.3f ns before a clk edge", clock_edge - when);
      end
      default: begin
        when = clear_of_edges(cycle_start + (slot == 3 ? 5.0 : 12.5));
        offset_name = $sformatf("%.3f ns after an hclk edge", when - cycle_start);
      end
    endcase
    race_name = $sformatf("race %0d: %s, %s, cycle %0d, %s, fall at %t", races, transfer_names[transfer],
                          reset_names[reset_kind], cycle, offset_name, when);

    fork
      begin
        repeat (CYCLES_BEFORE) @(posedge hclk);
        #1;
        case (transfer)
          WRITE: ahb_access(1'b1, PERIODS_ADDR, {16'hA5A5, NEW_PERIODS}, resp, rdata, cycles, done_at);
          READ: ahb_access(1'b0, ID_ADDR, 32'd0, resp, rdata, cycles, done_at);
          default: ahb_access(1'b1, COMMAND_ADDR, POWER_UP, resp, rdata, cycles, done_at);
        endcase
      end
      begin
        if (core) begin
          fall_reset(1'b0, when);
          #(reset_kind == CORE_SHORT ? 40.0 : 150.0);
          rst_n = 1'b1;
        end else begin
          fall_reset(1'b1, when);
          #40;
          @(posedge hclk);
          #0.1;
          hresetn = 1'b1;
        end
      end
    join
    idle(8);
    was_performed = performed;
    was_performed_at = performed_at;
    took_effect = was_performed && (!core || was_performed_at > fall_at);
    outcomes[transfer][reset_kind][resp]++;
    effects[transfer][reset_kind] += took_effect;

    // response
    if (core) begin
      check(resp != ABANDONED, "response", "transfer abandoned with hresetn high");
      check(resp != ERROR || !took_effect, "response", "ERROR but the access took effect after the rst_n fall");
      check(!address_in_reset || resp == ERROR, "response", "address phase in the clk domain's reset but no ERROR");
      if (fault == "no_error") begin
        check(resp != ERROR, "response", "ERROR");
      end
    end else begin
      check(resp != ERROR, "response", "ERROR with rst_n high");
    end
    if (resp == OKAY) begin
      check(was_performed && was_performed_at < done_at, "response", "OKAY but the access was not performed before it");
    end
    if (transfer == READ && resp == OKAY) begin
      check(rdata == (fault == "id" ? 32'h4844_4D02 : BLOCK_ID), "read", $sformatf("ID reads %h", rdata));
    end

    // registers of the clk domain
    expected_periods = core ? 16'd1 : OLD_PERIODS;
    if (transfer == WRITE && took_effect) begin
      expected_periods = fault == "periods" ? NEW_PERIODS + 16'd1 : NEW_PERIODS;
    end
    read_reg(PERIODS_ADDR, value, "after the race");
    check(value == {16'd0, expected_periods}, "periods",
          $sformatf("PERIODS reads %h, expected %h (response %0d, performed %b)", value, expected_periods, resp, was_performed));
    read_reg(GATE_WIDTH_ADDR, value, "after the race");
    check(value == (core ? 32'd8 : {26'd0, gate}) + (fault == "gate_width"), "gate width",
          $sformatf("GATE_WIDTH reads %h, set to %h", value, gate));
    expected_power = (transfer == COMMAND && took_effect) ^ (fault == "power") ? POWER_WAIT_GOOD : POWER_OFF;
    check(dut.u_power.state == expected_power, "power",
          $sformatf("power state %0d, expected %0d (response %0d, performed %b)", dut.u_power.state, expected_power, resp, was_performed));
    if (fault == "repeat") begin
      write_reg(COMMAND_ADDR, POWER_UP, "repeated command");
      write_reg(COMMAND_ADDR, POWER_UP, "repeated command");
    end
    read_reg(ERROR_ADDR, value, "after the race");
    check(value[2] == 1'b0, "refused", $sformatf("ERROR reads %h", value));

    // the port afterwards
    write_reg(GATE_WIDTH_ADDR, {26'd0, ~gate}, "after the race");
    read_reg(GATE_WIDTH_ADDR, value, "after the race");
    check(value == {26'd0, ~gate} + (fault == "readback"), "port", $sformatf("GATE_WIDTH reads %h after writing %h", value, ~gate));

    check(core_falls == core_watched && host_falls == host_watched, "watched falls",
          $sformatf("%0d of %0d rst_n falls and %0d of %0d hresetn falls watched", core_watched, core_falls,
          host_watched, host_falls));
  endtask

  task automatic conclude();
    $display("%0d races, %0d rst_n and %0d hresetn falls watched, %0d accesses performed", races, core_watched,
             host_watched, accesses);
    for (int transfer = 0; transfer < 3; transfer++) begin
      for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
        $display("%s against %s: %0d OKAY, %0d ERROR, %0d abandoned, %0d took effect", transfer_names[transfer],
                 reset_names[reset_kind], outcomes[transfer][reset_kind][OKAY], outcomes[transfer][reset_kind][ERROR],
                 outcomes[transfer][reset_kind][ABANDONED], effects[transfer][reset_kind]);
      end
    end
    foreach (checks_of[kind]) begin
      $display("check %s: %0d, %0d failed", kind, checks_of[kind], failures_of.exists(kind) ? failures_of[kind] : 0);
    end
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  endtask

  initial begin
    int resp;
    int cycles;
    int span;
    logic [31:0] rdata;
    realtime done_at;

    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end

    // power-up reset; both fall together so that every asynchronous reset sees an edge, which a
    // start at zero would not give
    #1;
    {rst_n, hresetn} = 2'b00;
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    idle(8);

    // length of an undisturbed write and read, in hclk cycles from the address phase's edge
    race_name = "undisturbed transfers";
    ahb_access(1'b1, PERIODS_ADDR, {16'd0, OLD_PERIODS}, resp, rdata, span, done_at);
    check(resp == OKAY, "port", "undisturbed write");
    ahb_access(1'b0, ID_ADDR, 32'd0, resp, rdata, cycles, done_at);
    check(resp == OKAY && rdata == BLOCK_ID, "read", $sformatf("undisturbed ID read %h, response %0d", rdata, resp));
    span = cycles > span ? cycles : span;
    $display("a transfer takes %0d hclk cycles, clk period %.3f ns, hclk period %.3f ns", span, clk_period, hclk_period);
    if (fault != "" && errors > 0) begin
      conclude();
    end

    // a run with a fault stops at the first race with a failed check, to keep the fault runs short
    for (int cycle = -CYCLES_BEFORE; cycle < span + CYCLES_AFTER; cycle++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int reset_kind = 0; reset_kind < 3; reset_kind++) begin
          for (int transfer = 0; transfer < 3; transfer++) begin
            race(transfer, reset_kind, cycle, slot);
            if (fault != "" && errors > 0) begin
              conclude();
            end
          end
        end
      end
    end
    conclude();
  end

  initial begin
    #20_000_000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
