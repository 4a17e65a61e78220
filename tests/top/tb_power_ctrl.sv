`timescale 1ns / 1ps

module tb_power_ctrl;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pwr_good = 1'b0;
  logic cmd_power_up = 1'b0;
  logic cmd_power_down = 1'b0;
  logic ready = 1'b0;
  logic fault_n;
  logic fail_set_n;
  logic refused;
  logic clamp;
  logic input_enable;
  logic clock_enable;
  logic slice_reset_n;
  logic slices_on;
  logic slices_off;
  logic off_safe;
  logic power_abort;

  // the clock can be stopped to show that a reset acts without an edge
  bit running = 1'b1;
  always #4.8075 clk = running ? ~clk : 1'b0;

  // the fail flag's set input as the top wires it outside test_mode
  assign fail_set_n = fault_n & rst_n;

  hdm_power_ctrl u_power (
    .clk(clk), .rst_n(rst_n), .pwr_good(pwr_good), .fault_n(fault_n), .fail_set_n(fail_set_n),
    .cmd_power_up(cmd_power_up), .cmd_power_down(cmd_power_down), .ready(ready),
    .refused(refused), .clamp(clamp), .input_enable(input_enable), .clock_enable(clock_enable),
    .slice_reset_n(slice_reset_n), .slices_on(slices_on), .slices_off(slices_off),
    .off_safe(off_safe), .power_abort(power_abort)
  );

  string fault;
  string test;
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

  // off state: clamps raised, inputs held, clocks stopped, resets asserted
  function automatic bit is_off();
    return clamp && !input_enable && !clock_enable && !slice_reset_n && off_safe && !slices_on;
  endfunction

  function automatic bit is_on();
    return !clamp && input_enable && clock_enable && slice_reset_n && !off_safe && slices_on;
  endfunction

  // rules that hold in every cycle
  int held_errors = 0;
  int release_errors = 0;

  always @(posedge clk or negedge clk) begin
    #0.1;
    if (rst_n) begin
      if (off_safe && !(clamp && !input_enable && !clock_enable && !slice_reset_n)) begin
        held_errors++;
      end
      if ((input_enable || !clamp) && !(clock_enable && slice_reset_n)) begin
        release_errors++;
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  bit last_refused;

  task automatic command(input bit up, input bit down);
    @(posedge clk);
    #1;
    cmd_power_up = up;
    cmd_power_down = down;
    #1;
    last_refused = refused;
    @(posedge clk);
    #1;
    cmd_power_up = 1'b0;
    cmd_power_down = 1'b0;
  endtask

  longint cycle = 0;
  int aborts = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (power_abort) begin
      aborts++;
    end
  end

  // clamps from a power failure until the controller is on again after the next POWER_UP,
  // sampled at every change of clamp, since a fall between two edges is as bad as a held one
  bit failure_watch = 1'b0;
  bit power_up_sent = 1'b0;
  int clamp_drops = 0;
  realtime first_drop;

  always @(clamp) begin
    if (failure_watch && !clamp && !(power_up_sent && slices_on && fault != "watch_up")) begin
      if (clamp_drops == 0) begin
        first_drop = $realtime;
      end
      clamp_drops++;
    end
  end

  task automatic power_failure(input real low_ns);
    failure_watch = 1'b1;
    power_up_sent = 1'b0;
    pwr_good = 1'b0;
    #(low_ns);
    pwr_good = 1'b1;
  endtask

  task automatic end_failure_watch(input string what);
    check(clamp_drops == 0, $sformatf("%s: clamps fell %0d times after the power failure, first at %0t", what, clamp_drops, first_drop));
    failure_watch = 1'b0;
    clamp_drops = 0;
  endtask

  task automatic power_up(input string what);
    longint clock_start;
    longint reset_release;
    longint clamp_release;
    int waited;

    // the board may switch the rail while the slices are off, and raises it after the command
    pwr_good = 1'b0;
    power_up_sent = 1'b1;
    command(1'b1, 1'b0);
    check(!last_refused, {what, ": POWER_UP accepted while off"});
    cycles(20);
    check(is_off(), {what, ": off until pwr_good is seen"});
    pwr_good = 1'b1;

    waited = 0;
    while (!clock_enable && waited < 20) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    clock_start = cycle;
    check(clock_enable && !off_safe, {what, ": clocks start once pwr_good is seen"});
    check(!slice_reset_n && clamp && !input_enable, {what, ": resets, clamps and holds kept while the clocks start"});

    while (!slice_reset_n && cycle - clock_start < 40) begin
      @(posedge clk);
      #0.1;
    end
    reset_release = cycle;
    check(reset_release - clock_start == (fault == "hold" ? 15 : 16),
          $sformatf("%s: slice resets held for %0d cycles with the clocks running", what, reset_release - clock_start));
    check(clamp && !input_enable, {what, ": clamps and holds kept at the reset release"});

    while (clamp && cycle - reset_release < 40) begin
      @(posedge clk);
      #0.1;
    end
    clamp_release = cycle;
    check(clamp_release > reset_release, {what, ": clamps open after the reset release"});
    check(is_on(), {what, ": on, with the inputs released together with the clamps"});
  endtask

  task automatic power_down(input string what);
    longint start;
    longint clamp_rise = -1;
    longint hold = -1;
    longint clock_stop = -1;
    longint reset_assert = -1;
    longint safe = -1;

    ready = 1'b1;
    command(1'b0, 1'b1);
    check(!last_refused, {what, ": POWER_DOWN accepted while ready"});
    start = cycle;
    while (safe < 0 && cycle - start < 40) begin
      #0.1;
      if (clamp_rise < 0 && clamp) clamp_rise = cycle;
      if (hold < 0 && !input_enable) hold = cycle;
      if (clock_stop < 0 && !clock_enable) clock_stop = cycle;
      if (reset_assert < 0 && !slice_reset_n) reset_assert = cycle;
      if (safe < 0 && off_safe) safe = cycle;
      @(posedge clk);
    end
    ready = 1'b0;
    check(safe >= 0 && is_off(), {what, ": off after POWER_DOWN"});
    check(clamp_rise <= hold, {what, ": clamps rise no later than the input holds"});
    if (fault == "order") begin
      check(reset_assert < clock_stop, {what, ": resets asserted before the clocks stop"});
    end else begin
      check(hold < clock_stop && clock_stop < reset_assert && reset_assert <= safe,
            $sformatf("%s: holds, clock stop, resets and OFF_SAFE in cycles %0d, %0d, %0d, %0d", what, hold, clock_stop, reset_assert, safe));
    end
  endtask

  // rst_n with the clock stopped, so that only its asynchronous assertion can act
  task automatic reset_stopped(input string what);
    @(negedge clk);
    running = 1'b0;
    #20;
    rst_n = 1'b0;
    #1;
    check(is_off() ^ (fault == "reset_on"), {what, ": off at once when rst_n falls with the clock stopped"});
    check(!power_abort && !refused, {what, ": no abort or refusal in reset"});
    #20;
    running = 1'b1;
    cycles(4);
    check(is_off(), {what, ": off while rst_n is held"});
    #3;
    rst_n = 1'b1;
    cycles(2);
  endtask

  task automatic run_sequence();
    // off: nothing moves without POWER_UP, whatever pwr_good does
    for (int i = 0; i < 50; i++) begin
      pwr_good = $urandom_range(1);
      ready = $urandom_range(1);
      cycles(1);
      check(is_off() && !power_abort, "off held after rst_n");
    end
    ready = 1'b0;

    power_up("first power-up");

    // refusals leave the state alone
    command(1'b1, 1'b0);
    check(last_refused && is_on(), "POWER_UP while on is refused and changes nothing");
    ready = 1'b0;
    command(1'b0, 1'b1);
    check(last_refused, "POWER_DOWN while not ready is refused");
    cycles(20);
    check(is_on(), "POWER_DOWN while not ready changes nothing");

    power_down("power-down");
    cycles(50);
    check(is_off(), "off held after power-down");
    check(aborts == 0, "no abort without a power failure");

    // rst_n while on
    power_up("power-up before rst_n");
    reset_stopped("rst_n while on");
    cycles(50);
    check(is_off(), "off held after rst_n while on");

    // a fall of pwr_good shorter than a clock period, between edges
    power_up("power-up before a pwr_good pulse");
    @(posedge clk);
    #2;
    fork
      power_failure(2);
      begin
        #1;
        check(clamp, "clamps rise at once when pwr_good falls");
      end
    join
    cycles(10);
    check(is_off() && aborts == 1, "off after a short fall of pwr_good, with one abort");
    cycles(100);
    check(is_off(), "off held after a power failure until POWER_UP");
    power_up("power-up after a power failure");
    end_failure_watch("2 ns pulse while on");
    power_down("power-down after a power failure");

    // a fall of pwr_good during the slice reset hold
    command(1'b1, 1'b0);
    pwr_good = 1'b1;
    cycles(8);
    check(clock_enable && !slice_reset_n, "slice resets held at the start of a power-up");
    failure_watch = 1'b1;
    power_up_sent = 1'b0;
    pwr_good = 1'b0;
    cycles(10);
    check(is_off() && aborts == 2, "off after pwr_good falls during a power-up, with one abort");

    reset_stopped("rst_n while off");
    end_failure_watch("fall during the reset hold");
  endtask

  // a pulse shorter than a clock period in each cycle of the reset hold and the release, and
  // early in ON, each followed by a power-up that must find the clamps held throughout
  task automatic run_armed();
    int aborts_before;
    for (int at = 0; at < 23; at++) begin
      string where;
      real offset;
      where = at < 16 ? $sformatf("reset hold cycle %0d", at) :
              at < 20 ? $sformatf("release cycle %0d", at - 16) : $sformatf("on cycle %0d", at - 20);
      offset = 1.0 + (at % 4) * 1.5;
      pwr_good = 1'b1;
      power_up_sent = 1'b1;
      command(1'b1, 1'b0);
      while (!clock_enable) begin
        @(posedge clk);
        #0.1;
      end
      repeat (at) @(posedge clk);
      aborts_before = aborts;
      #(offset);
      power_failure(1.5);
      cycles(30);
      check(is_off() && aborts == aborts_before + 1, $sformatf("1.5 ns pulse in %s: off, with one abort", where));
      cycles(50);
      check(is_off(), $sformatf("1.5 ns pulse in %s: off held until POWER_UP", where));
      power_up($sformatf("power-up after a pulse in %s", where));
      end_failure_watch($sformatf("1.5 ns pulse in %s", where));
      power_down($sformatf("power-down after a pulse in %s", where));
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "sequence";
    end

    // from whatever state the registers start in
    #2;
    rst_n = 1'b0;
    #1;
    check(is_off(), "off at once when rst_n first falls");
    cycles(4);
    #3;
    rst_n = 1'b1;
    cycles(2);

    if (test == "armed") begin
      run_armed();
    end else begin
      run_sequence();
    end
    check(held_errors == 0, $sformatf("off state kept its holds (%0d cycles broke them)", held_errors));
    check(release_errors == 0, $sformatf("holds and clamps released only to running, released slices (%0d cycles broke it)", release_errors));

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
