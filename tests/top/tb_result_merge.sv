`timescale 1ns / 1ps

module tb_result_merge;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] res_valid = '0;
  logic [3:0][31:0] res_data = '0;
  logic [3:0] res_last = '0;
  logic res_credit;
  logic power_abort = 1'b0;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic idle;
  logic frame_sent;

  always #4.8075 clk = ~clk;

  hdm_result_merge u_merge (
    .clk(clk), .rst_n(rst_n),
    .res_valid(res_valid), .res_data(res_data), .res_last(res_last), .res_credit(res_credit),
    .power_abort(power_abort),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready), .idle(idle), .frame_sent(frame_sent)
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

  function automatic logic [31:0] result(input int slice, input int frame, input int beat);
    return {8'(slice), 8'(frame), 16'(beat)};
  endfunction

  // slice models: one result a cycle at most, only while a credit is held; credits come back two cycles late
  int frame_beats = 300;
  int frame = 0;
  int sent [4];
  int credits [4];
  int credit_delay [4][$];
  bit sending = 1'b0;
  int send_chance = 70;

  always @(posedge clk) begin
    #1;
    for (int s = 0; s < 4; s++) begin
      while (credit_delay[s].size() > 0 && credit_delay[s][0] <= $time) begin
        void'(credit_delay[s].pop_front());
        credits[s]++;
        check(credits[s] <= 16, "more credits returned than results sent");
      end
      if (sending && sent[s] < frame_beats && credits[s] > 0 && $urandom_range(99) < send_chance) begin
        res_valid[s] = 1'b1;
        res_data[s] = result(s, frame, sent[s]);
        res_last[s] = sent[s] == frame_beats - 1;
        sent[s]++;
        credits[s]--;
      end else begin
        res_valid[s] = 1'b0;
        res_data[s] = 'x;
        res_last[s] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (res_credit) begin
      for (int s = 0; s < 4; s++) begin
        credit_delay[s].push_back(int'($time) + 20);
      end
    end
  end

  // stream monitor: order, contents, tlast and the rule that an offered beat stays until taken
  int received = 0;
  int aborts_seen = 0;
  int tready_chance = 60;
  bit expect_abort_beat = 1'b0;
  bit stream_closed = 1'b0;
  logic held_valid = 1'b0;
  logic [127:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid) begin
        check(m_axis_tvalid && m_axis_tdata == held_data && m_axis_tlast == held_last, "offered beat changed before it was taken");
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tdata == '1 && m_axis_tlast && expect_abort_beat) begin
          aborts_seen++;
          stream_closed = 1'b1;
        end else begin
          check(!stream_closed, "beat after the stream was closed");
          for (int s = 0; s < 4; s++) begin
            check(m_axis_tdata[32*s +: 32] == result(s, frame, received + (fault == "order")),
                  $sformatf("beat %0d slice %0d holds %h", received, s, m_axis_tdata[32*s +: 32]));
          end
          check(m_axis_tlast == (received == frame_beats - 1), $sformatf("tlast %0d on beat %0d", m_axis_tlast, received));
          received++;
        end
      end
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_data <= (fault == "hold") ? ~m_axis_tdata : m_axis_tdata;
      held_last <= m_axis_tlast;
    end
  end

  always @(posedge clk) begin
    #2;
    m_axis_tready = $urandom_range(99) < tready_chance;
  end

  task automatic reset_all();
    rst_n = 1'b0;
    sending = 1'b0;
    for (int s = 0; s < 4; s++) begin
      sent[s] = 0;
      credits[s] = 16;
      credit_delay[s].delete();
    end
    received = 0;
    expect_abort_beat = 1'b0;
    stream_closed = 1'b0;
    repeat (3) @(posedge clk);
    #3;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic run_frame(input int beats);
    frame++;
    frame_beats = beats;
    received = 0;
    for (int s = 0; s < 4; s++) begin
      sent[s] = 0;
    end
    sending = 1'b1;
    fork
      begin
        int waited = 0;
        while (received < beats && waited < 100000) begin
          @(posedge clk);
          waited++;
        end
        check(received == beats, $sformatf("%0d of %0d beats received", received, beats));
      end
    join
    sending = 1'b0;
    repeat (10) @(posedge clk);
    check(idle, "merge not idle after a whole frame");
  endtask

  // power failure after some beats, with the stream in a given state
  task automatic abort_at(input int after_beats, input bit hold_offer, input string what);
    int waited;
    reset_all();
    frame++;
    frame_beats = 100;
    received = 0;
    sending = 1'b1;
    waited = 0;
    while (received < after_beats && waited < 10000) begin
      @(posedge clk);
      waited++;
    end
    if (hold_offer) begin
      tready_chance = 0;
      repeat (30) @(posedge clk);
    end else begin
      sending = 1'b0;
      repeat (40) @(posedge clk);
      tready_chance = 100;
      repeat (40) @(posedge clk);
      tready_chance = 0;
    end
    #1;
    sending = 1'b0;
    expect_abort_beat = (fault == "no_abort") ? 1'b0 : (received > 0 || m_axis_tvalid) && !(m_axis_tvalid && m_axis_tlast);
    power_abort = 1'b1;
    @(posedge clk);
    #1;
    power_abort = 1'b0;
    res_valid = '0;
    repeat (5) @(posedge clk);
    tready_chance = 50;
    repeat (200) @(posedge clk);
    check(aborts_seen == (expect_abort_beat ? 1 : 0), $sformatf("%s: %0d abort beats", what, aborts_seen));
    check(idle, $sformatf("%s: merge not idle after the abort", what));
    aborts_seen = 0;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    reset_all();

    // random backpressure and gaps
    run_frame(300);
    run_frame(64);

    // a whole frame stalled at the output: sixteen results in each FIFO and one on offer
    tready_chance = 0;
    frame++;
    frame_beats = 200;
    received = 0;
    for (int s = 0; s < 4; s++) begin
      sent[s] = 0;
    end
    sending = 1'b1;
    repeat (400) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      check(sent[s] == (fault == "credits" ? 18 : 17), $sformatf("slice %0d sent %0d results into a stalled merge", s, sent[s]));
    end
    tready_chance = 100;
    repeat (400) @(posedge clk);
    check(received == 200, "stalled frame not drained");
    sending = 1'b0;
    tready_chance = 60;

    // power failures
    abort_at(10, 1'b1, "beat on offer");
    abort_at(10, 1'b0, "nothing on offer");
    abort_at(0, 1'b1, "first beat on offer");
    abort_at(99, 1'b1, "last beat on offer");
    reset_all();
    power_abort = 1'b1;
    @(posedge clk);
    #1;
    power_abort = 1'b0;
    repeat (20) @(posedge clk);
    check(aborts_seen == 0 && !m_axis_tvalid, "abort beat with no packet");

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #5_000_000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
