module hdm_gate_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_strobe,
  output logic        gate_pulse,
  input  logic        start,
  input  logic        stop,
  input  logic [15:0] periods,
  input  logic [5:0]  width,
  output logic        strobe,
  output logic [6:0]  record_row,
  output logic        record_keep,
  output logic        record_last,
  output logic        active,
  output logic        keeping
);

  logic strobe_in;
  logic strobe_before;
  logic [6:0] sequence_state;
  logic [6:0] row;
  logic [15:0] periods_left;
  logic [5:0] width_held;
  logic [5:0] pulse_left;
  logic period_end;
  logic counted;

  // strobe edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_in <= 1'b0;
      strobe_before <= 1'b0;
    end else begin
      strobe_in <= gate_strobe;
      strobe_before <= strobe_in;
    end
  end

  assign strobe = strobe_in & ~strobe_before;
  assign counted = strobe & active;
  assign period_end = row == 7'd126;

  // record of this strobe
  assign record_row = row;
  assign record_keep = keeping;
  assign record_last = keeping & period_end & (periods_left == 16'd1);

  // strobe numbering
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      keeping <= 1'b0;
      sequence_state <= 7'h7F;
      row <= '0;
      periods_left <= '0;
      width_held <= '0;
    end else if (start) begin
      active <= 1'b1;
      keeping <= 1'b0;
      sequence_state <= 7'h7F;
      row <= '0;
      periods_left <= periods;
      width_held <= width;
    end else if (stop) begin
      active <= 1'b0;
      keeping <= 1'b0;
    end else if (counted) begin
      sequence_state <= {sequence_state[5:0], sequence_state[6] ^ sequence_state[5]};
      if (period_end) begin
        row <= '0;
        keeping <= ~record_last;
        active <= ~record_last;
        periods_left <= periods_left - {15'd0, keeping};
      end else begin
        row <= row + 7'd1;
      end
    end
  end

  // gate pulse, two cycles after the edge that samples the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_left <= '0;
      gate_pulse <= 1'b0;
    end else if (stop) begin
      pulse_left <= '0;
      gate_pulse <= 1'b0;
    end else begin
      gate_pulse <= pulse_left != 6'd0;
      if (counted) begin
        pulse_left <= sequence_state[6] ? width_held : 6'd0;
      end else if (pulse_left != 6'd0) begin
        pulse_left <= pulse_left - 6'd1;
      end
    end
  end

endmodule
