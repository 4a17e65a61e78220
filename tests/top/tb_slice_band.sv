`timescale 1ns / 1ps

module tb_slice_band;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // top side
  logic input_enable = 1'b0;
  logic reset_release = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [15:0] in_bin = '0;
  logic [6:0] in_row = '0;
  logic ctl_transform = 1'b0;
  logic ctl_clear = 1'b0;
  logic ctl_bist = 1'b0;
  logic res_credit = 1'b0;
  logic res_valid;
  logic [31:0] res_data;
  logic res_last;
  logic sts_ready;
  logic sts_sat;
  logic bist_done;
  logic [3:0] bist_fail;

  // slice side
  logic slice_rst_n;
  logic slice_in_valid;
  logic slice_in_first;
  logic [15:0] slice_in_bin;
  logic [6:0] slice_in_row;
  logic slice_ctl_transform;
  logic slice_ctl_clear;
  logic slice_ctl_bist;
  logic slice_res_credit;
  logic slice_res_valid = 1'b0;
  logic [31:0] slice_res_data = '0;
  logic slice_res_last = 1'b0;
  logic slice_sts_ready = 1'b0;
  logic slice_sts_sat = 1'b0;
  logic slice_bist_done = 1'b0;
  logic [3:0] slice_bist_fail = '0;

  bit running = 1'b1;
  always #4.8075 clk = running ? ~clk : 1'b0;

  hdm_slice_band u_band (
    .clk(clk), .rst_n(rst_n), .input_enable(input_enable), .reset_release(reset_release),
    .in_valid(in_valid), .in_first(in_first), .in_bin(in_bin), .in_row(in_row),
    .ctl_transform(ctl_transform), .ctl_clear(ctl_clear), .ctl_bist(ctl_bist), .res_credit(res_credit),
    .slice_rst_n(slice_rst_n), .slice_in_valid(slice_in_valid), .slice_in_first(slice_in_first),
    .slice_in_bin(slice_in_bin), .slice_in_row(slice_in_row), .slice_ctl_transform(slice_ctl_transform),
    .slice_ctl_clear(slice_ctl_clear), .slice_ctl_bist(slice_ctl_bist), .slice_res_credit(slice_res_credit),
    .slice_res_valid(slice_res_valid), .slice_res_data(slice_res_data), .slice_res_last(slice_res_last),
    .slice_sts_ready(slice_sts_ready), .slice_sts_sat(slice_sts_sat), .slice_bist_done(slice_bist_done),
    .slice_bist_fail(slice_bist_fail),
    .res_valid(res_valid), .res_data(res_data), .res_last(res_last), .sts_ready(sts_ready),
    .sts_sat(sts_sat), .bist_done(bist_done), .bist_fail(bist_fail)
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

  // every signal of each direction as one vector, slice_rst_n first
  function automatic logic [29:0] toward_slice();
    return {slice_rst_n, slice_in_valid, slice_in_first, slice_in_bin, slice_in_row,
            slice_ctl_transform, slice_ctl_clear, slice_ctl_bist, slice_res_credit};
  endfunction

  function automatic logic [29:0] from_top();
    return {reset_release, in_valid, in_first, in_bin, in_row, ctl_transform, ctl_clear, ctl_bist, res_credit};
  endfunction

  function automatic logic [40:0] toward_top();
    return {res_valid, res_data, res_last, sts_ready, sts_sat, bist_done, bist_fail};
  endfunction

  function automatic logic [40:0] from_slice();
    return {slice_res_valid, slice_res_data, slice_res_last, slice_sts_ready, slice_sts_sat,
            slice_bist_done, slice_bist_fail};
  endfunction

  function automatic bit outputs_low();
    return toward_slice() == '0 && toward_top() == '0;
  endfunction

  task automatic drive_all(input bit value);
    {reset_release, in_valid, in_first, in_bin, in_row, ctl_transform, ctl_clear, ctl_bist, res_credit} = {30{value}};
    {slice_res_valid, slice_res_data, slice_res_last, slice_sts_ready, slice_sts_sat, slice_bist_done, slice_bist_fail} = {41{value}};
  endtask

  task automatic drive_random();
    {reset_release, in_valid, in_first, ctl_transform, ctl_clear, ctl_bist, res_credit} = 7'($urandom);
    in_bin = 16'($urandom);
    in_row = 7'($urandom);
    {slice_res_valid, slice_res_last, slice_sts_ready, slice_sts_sat, slice_bist_done} = 5'($urandom);
    slice_res_data = $urandom;
    slice_bist_fail = 4'($urandom);
  endtask

  // one pipeline register each way; the input holds act on every slice input but rst_n
  localparam logic [29:0] HELD = {1'b0, {29{1'b1}}};
  int latency = 1;

  task automatic run_pipeline(input int count, input string what);
    logic [29:0] sent_top [$];
    logic [40:0] sent_slice [$];
    int mismatches_slice = 0;
    int mismatches_top = 0;
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      #1;
      if (sent_top.size() == latency) begin
        if (toward_slice() != sent_top.pop_front()) begin
          mismatches_slice++;
        end
        if (toward_top() != sent_slice.pop_front()) begin
          mismatches_top++;
        end
      end
      drive_random();
      sent_top.push_back(input_enable ? from_top() : from_top() & ~HELD);
      sent_slice.push_back(from_slice());
    end
    check(mismatches_slice == 0, $sformatf("%s: toward the slice, %0d cycles differ", what, mismatches_slice));
    check(mismatches_top == 0, $sformatf("%s: toward the top, %0d cycles differ", what, mismatches_top));
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (fault == "latency") begin
      latency = 2;
    end

    // from whatever state the registers start in, before any clock edge
    #2;
    rst_n = 1'b0;
    #1;
    check(outputs_low(), "every output low at once when rst_n first falls");

    // inputs high through reset with the clock running
    drive_all(1'b1);
    input_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check(outputs_low(), "every output low while rst_n is held");
    #2;
    rst_n = 1'b1;

    // slices off: inputs held, outputs still carried toward the top
    input_enable = 1'b0;
    run_pipeline(200, "input holds");

    input_enable = 1'b1;
    run_pipeline(200, "inputs released");

    // every register high, then rst_n with the clock stopped
    drive_all(1'b1);
    repeat (3) @(posedge clk);
    #1;
    check(toward_slice() == '1 && toward_top() == '1, "every output high before rst_n");
    @(negedge clk);
    running = 1'b0;
    #20;
    rst_n = 1'b0;
    #1;
    check(outputs_low() ^ (fault == "reset_kept"), "every output low at once when rst_n falls with the clock stopped");
    #20;
    running = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check(outputs_low(), "every output low while rst_n is held, clock running");
    #2;
    rst_n = 1'b1;
    run_pipeline(100, "after rst_n");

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
