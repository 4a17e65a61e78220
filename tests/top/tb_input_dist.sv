`timescale 1ns / 1ps

module tb_input_dist;

  localparam int WIDTH = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_strobe = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic start = 1'b0;
  logic stop = 1'b0;
  logic [15:0] periods = 16'd1;
  logic gate_pulse;
  logic strobe;
  logic [6:0] record_row;
  logic record_keep;
  logic record_last;
  logic active;
  logic keeping;
  logic aligned;
  logic framing_error;
  logic sync_lost;
  logic frame_done;
  logic in_valid;
  logic in_first;
  logic [6:0] in_row;
  logic [63:0] in_bins;

  always #4.8075 clk = ~clk;

  hdm_gate_seq u_gate (
    .clk(clk), .rst_n(rst_n), .gate_strobe(gate_strobe), .gate_pulse(gate_pulse),
    .start(start), .stop(stop), .periods(periods), .width(6'(WIDTH)),
    .strobe(strobe), .record_row(record_row), .record_keep(record_keep), .record_last(record_last),
    .active(active), .keeping(keeping)
  );

  hdm_input_dist u_input (
    .clk(clk), .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .strobe(strobe), .record_row(record_row), .record_keep(record_keep), .record_last(record_last),
    .drop_kept(stop), .aligned(aligned), .framing_error(framing_error), .sync_lost(sync_lost),
    .frame_done(frame_done), .in_valid(in_valid), .in_first(in_first), .in_row(in_row), .in_bins(in_bins)
  );

  string fault;
  int latency;
  int latency_asked;
  int errors = 0;
  int checks = 0;
  int cycle = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) begin
        $display("CHECK FAILED at cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic logic [63:0] beat_value(input int id, input int beat);
    for (int i = 0; i < 4; i++) begin
      beat_value[16*i +: 16] = 16'(id * 97 + (4 * beat + i) * 13);
    end
  endfunction

  // spectra waiting to be sent: id, first cycle, beats, beat carrying tlast
  typedef struct {
    int id;
    int at;
    int beats;
    int last_beat;
  } spectrum_t;
  spectrum_t pending[$];

  // bins expected at the slices, in order
  typedef struct {
    logic first;
    logic [6:0] row;
    logic [63:0] data;
  } beat_t;
  beat_t expected[$];
  logic [1000000:0] pulse_expected;
  bit pulse_checking = 1'b0;
  int frames_done = 0;
  int strobe_seen_cycle = -1;
  int latency_seen = -1;

  always @(posedge clk) begin
    if (gate_strobe && strobe_seen_cycle < 0) begin
      strobe_seen_cycle = cycle;
    end
    if (s_axis_tvalid && latency_seen < 0 && strobe_seen_cycle >= 0) begin
      latency_seen = cycle - strobe_seen_cycle;
    end
  end
  int framing_seen = 0;
  logic aligned_after_error = 1'b1;
  logic sample_alignment = 1'b0;
  int sync_lost_seen = 0;

  // stream driver, one spectrum after another
  initial begin
    spectrum_t current;
    int beat;
    bit busy;
    busy = 1'b0;
    forever begin
      @(posedge clk);
      #1.5;
      if (!busy && pending.size() > 0 && pending[0].at <= cycle) begin
        current = pending.pop_front();
        beat = 0;
        busy = 1'b1;
      end
      if (busy) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beat_value(current.id, beat);
        s_axis_tlast = beat == current.last_beat;
        beat++;
        if (beat == current.beats) begin
          busy = 1'b0;
        end
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        s_axis_tdata = '0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // outputs against the expectation
  always @(posedge clk) begin
    #0.5;
    if (rst_n) begin
      check(s_axis_tready ^ (fault == "tready"), "tready low after reset");
      if (in_valid) begin
        if (expected.size() == 0) begin
          check(0, "bin sent to the slices that no kept spectrum holds");
        end else begin
          beat_t want;
          want = expected.pop_front();
          check(in_first == want.first && in_row == want.row && in_bins == want.data,
                $sformatf("beat first %0d row %0d bins %h, expected first %0d row %0d bins %h",
                          in_first, in_row, in_bins, want.first, want.row, want.data));
        end
      end
      if (frame_done) begin
        frames_done++;
        check(expected.size() == 0, "frame_done before the last kept beat");
      end
      if (framing_error) begin
        framing_seen++;
        sample_alignment <= 1'b1;
      end else if (sample_alignment) begin
        aligned_after_error <= aligned;
        sample_alignment <= 1'b0;
      end
      if (sync_lost) begin
        sync_lost_seen++;
      end
      if (pulse_checking) begin
        check(gate_pulse == pulse_expected[cycle], $sformatf("gate_pulse %0d, expected %0d", gate_pulse, pulse_expected[cycle]));
      end
    end
  end

  // a stop like the acquisition control's on a framing or sync error
  always @(posedge clk) begin
    if (framing_error || sync_lost) begin
      #1;
      stop = 1'b1;
      @(posedge clk);
      #1;
      stop = 1'b0;
    end
  end

  function automatic bit chip(input int n);
    logic [6:0] state;
    state = 7'h7F;
    for (int i = 0; i < n % 127; i++) begin
      state = {state[5:0], state[6] ^ state[5]};
    end
    return state[6];
  endfunction

  // one strobe, held for two cycles, with its spectrum after the latency
  task automatic send_strobe(input int id, input int beats, input int last_beat, input int n, input bit kept, input bit pulsed);
    spectrum_t spectrum;
    int strobe_cycle;
    @(posedge clk);
    #1;
    gate_strobe = 1'b1;
    strobe_cycle = cycle;
    spectrum.id = id;
    spectrum.at = cycle + latency;
    spectrum.beats = beats;
    spectrum.last_beat = last_beat;
    pending.push_back(spectrum);
    if (kept) begin
      for (int beat = 0; beat < beats && beat < 64; beat++) begin
        beat_t b;
        b.first = beat == 0;
        b.row = 7'((n + (fault == "row")) % 127);
        b.data = beat_value(id, beat);
        expected.push_back(b);
      end
    end
    if (pulsed && chip(n)) begin
      for (int i = 0; i < WIDTH; i++) begin
        pulse_expected[strobe_cycle + 3 + i + (fault == "late_pulse")] = 1'b1;
      end
    end
    @(posedge clk);
    #1;
    @(posedge clk);
    #1;
    gate_strobe = 1'b0;
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic start_acquisition(input int kept_periods);
    @(posedge clk);
    #1;
    periods = 16'(kept_periods + (fault == "periods"));
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
  endtask

  // one acquisition of whole periods, strobes every 64 to 70 cycles, then three strobes after it
  task automatic acquisition(input int kept_periods, input int id_base, input int bad_n, input int bad_beats, input int bad_last);
    int total;
    total = 127 * (kept_periods + 1);
    start_acquisition(kept_periods);
    gap(20);
    pulse_checking = bad_n < 0;
    for (int n = 0; n < total + 3; n++) begin
      bit kept;
      bit broken;
      broken = bad_n >= 0 && n >= bad_n;
      kept = n >= 127 && n < total && (bad_n < 0 || n <= bad_n);
      if (n == bad_n) begin
        send_strobe(id_base + n, bad_beats, bad_last, n, kept, 1'b0);
      end else begin
        send_strobe(id_base + n, 64, 63, n, kept && !broken, !broken && n < total);
      end
      gap(62 - 2 + (n % 7));
      if (bad_n >= 0 && n > bad_n + 8) begin
        break;
      end
    end
    gap(latency + 200);
    pulse_checking = 1'b0;
  endtask

  initial begin
    string malformed;
    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 100;
    end
    if (!$value$plusargs("malformed=%s", malformed)) begin
      malformed = "";
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    pulse_expected = '0;
    latency_asked = latency;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // strobes and spectra running before the input is aligned
    for (int i = 0; i < 12; i++) begin
      send_strobe(1000 + i, 64, 63, 0, 1'b0, 1'b0);
      gap((fault == "early_align" && i == 5) ? 700 : 62 + (i % 5));
    end
    gap(20);
    check(!aligned, "aligned while strobes ran");
    gap(latency + 64 + 520);
    check(aligned, "not aligned after 512 quiet cycles");

    if (malformed == "short") begin
      acquisition(1, 2000, 130, 40, 39);
      check(framing_seen == 1, "short spectrum not flagged");
      check(!aligned_after_error, "alignment kept after a short spectrum");
      check(expected.size() == 0, "beats of the short spectrum missing");
      gap(600);
      check(aligned, "not aligned again after the short spectrum");
      framing_seen = 0;
    end else if (malformed == "long") begin
      acquisition(1, 2000, 131, 70, 69);
      check(framing_seen == 1, "long spectrum not flagged");
      check(!aligned_after_error, "alignment kept after a long spectrum");
      check(expected.size() == 0, "beats of the long spectrum missing");
      gap(600);
      check(aligned, "not aligned again after the long spectrum");
      framing_seen = 0;
    end

    // a whole clean acquisition
    frames_done = 0;
    acquisition(1, 5000, -1, 0, 0);
    check(expected.size() == 0, $sformatf("%0d kept beats never reached the slices", expected.size()));
    check(frames_done == 1, $sformatf("%0d frame_done pulses", frames_done));
    check(framing_seen == 0 && sync_lost_seen == 0, "error flagged in a clean acquisition");
    check(aligned, "alignment lost in a clean acquisition");
    check(!active, "gate still counting after the last kept strobe");

    // a strobe while eight records wait, and a spectrum with no record
    begin
      latency = 9 * 64 + 20;
      for (int i = 0; i < (fault == "no_overflow" ? 8 : 9); i++) begin
        send_strobe(7000 + i, 64, 63, 0, 1'b0, 1'b0);
        gap(62);
      end
      check(sync_lost_seen == 1, "strobe into a full record FIFO not flagged");
      check(!aligned, "alignment kept after an overflow");
      gap(latency + 600);
      sync_lost_seen = 0;
      latency = 0;
      begin
        spectrum_t orphan;
        orphan.id = 7100;
        orphan.at = cycle;
        orphan.beats = 64;
        orphan.last_beat = 63;
        if (fault == "orphan_strobe") begin
          send_strobe(7100, 64, 63, 0, 1'b0, 1'b0);
        end else begin
          pending.push_back(orphan);
        end
      end
      gap(100);
      check(sync_lost_seen == 1, "spectrum with no record not flagged");
    end

    check(latency_seen == latency_asked, $sformatf("first beat %0d cycles after its strobe, asked %0d", latency_seen, latency_asked));
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule
