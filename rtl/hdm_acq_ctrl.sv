module hdm_acq_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic        cmd_bist,
  input  logic [15:0] periods,
  input  logic        slices_on,
  input  logic        slices_ready,
  input  logic        merge_idle,
  input  logic        aligned,
  input  logic        power_abort,
  input  logic        gate_active,
  input  logic        gate_keeping,
  input  logic        frame_done,
  input  logic        frame_sent,
  output logic        gate_start,
  output logic        gate_stop,
  output logic        drop_kept,
  output logic        ctl_transform,
  output logic        ctl_clear,
  output logic        ctl_bist,
  output logic        ready,
  output logic        refused,
  output logic        priming,
  output logic        acquiring,
  output logic        transforming,
  output logic        bist_running,
  output logic        frame_counted
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    LAST,
    TRANSFORM,
    CLEAR
  } state_t;

  state_t state;
  logic [3:0] settle;
  logic running;
  logic abandon;
  logic start_ok;
  logic bist_ok;
  logic issue_clear;
  logic issue_transform;
  logic bist_accept;

  // slices report busy a few cycles after a command or a power-up, so ready waits for that round trip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '1;
    end else if (!slices_on || abandon || bist_accept || issue_transform || issue_clear) begin
      settle <= '1;
    end else if (settle != 4'd0) begin
      settle <= settle - 4'd1;
    end
  end

  assign ready = slices_on & slices_ready & merge_idle & (state == IDLE) & ~bist_running & (settle == 4'd0);
  assign running = (state == RUN) | (state == LAST);
  assign abandon = running & (cmd_abort | ~aligned);
  assign start_ok = ready & aligned & (periods != 16'd0);
  assign bist_ok = ready;
  assign issue_clear = (state == CLEAR) & (settle == 4'd0) & slices_ready;
  assign issue_transform = (state == LAST) & ~abandon & frame_done;
  assign bist_accept = cmd_bist & bist_ok;

  assign gate_start = cmd_start & start_ok;
  assign gate_stop = running & (power_abort | abandon);
  assign drop_kept = gate_stop;
  assign refused = (cmd_start & ~start_ok) | (cmd_bist & ~bist_ok) | (cmd_abort & ~running);

  // the gate sequencer ends its run at the last kept strobe, one edge before RUN gives way to
  // LAST, so priming needs the run still active and that cycle counts as acquiring
  assign priming = (state == RUN) & gate_active & ~gate_keeping;
  assign acquiring = running & ~priming;
  assign transforming = state == TRANSFORM;
  assign frame_counted = (state == TRANSFORM) & frame_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ctl_transform <= 1'b0;
      ctl_clear <= 1'b0;
      ctl_bist <= 1'b0;
      bist_running <= 1'b0;
    end else begin
      ctl_transform <= 1'b0;
      ctl_clear <= 1'b0;
      ctl_bist <= bist_accept;
      if (bist_accept) begin
        bist_running <= 1'b1;
      end else if (power_abort || (settle == 4'd0 && slices_ready)) begin
        bist_running <= 1'b0;
      end
      if (power_abort) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (gate_start) begin
              state <= RUN;
            end
          end
          RUN: begin
            if (abandon) begin
              state <= CLEAR;
            end else if (!gate_active) begin
              state <= LAST;
            end
          end
          LAST: begin
            if (abandon) begin
              state <= CLEAR;
            end else if (issue_transform) begin
              state <= TRANSFORM;
              ctl_transform <= 1'b1;
            end
          end
          TRANSFORM: begin
            if (frame_sent) begin
              state <= IDLE;
            end
          end
          default: begin
            // the clear waits for the last bins of the abandoned spectrum to leave the accumulate pipeline
            if (issue_clear) begin
              state <= IDLE;
              ctl_clear <= 1'b1;
            end
          end
        endcase
      end
    end
  end

endmodule
