module hdm_power_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_good,
  output logic fault_n,
  input  logic fail_set_n,
  input  logic cmd_power_up,
  input  logic cmd_power_down,
  input  logic ready,
  output logic refused,
  output logic clamp,
  output logic input_enable,
  output logic clock_enable,
  output logic slice_reset_n,
  output logic slices_on,
  output logic slices_off,
  output logic off_safe,
  output logic power_abort
);

  typedef enum logic [2:0] {
    OFF,
    WAIT_GOOD,
    RESET,
    RELEASE,
    ON,
    HOLD,
    STOP,
    ASSERT
  } state_t;

  state_t state;
  logic [3:0] count;
  logic armed;
  logic clamp_held;
  logic good;
  logic fail_n;
  logic failed;
  logic armed_state;

  hdm_sync u_good_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(pwr_good),
    .q(good)
  );

  // a fall of pwr_good while armed sets the flag at once, and its release is synchronized
  assign fault_n = pwr_good | ~armed;

  hdm_fail_flag u_fail_flag (
    .clk(clk),
    .set_n(fail_set_n),
    .flag_n(fail_n)
  );

  hdm_sync u_fail_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(~fail_n),
    .q(failed)
  );

  // the flag raises the clamps without waiting for a clock edge, and its release comes after
  // the abort has set clamp_held, so the enable never falls between a failure and the
  // controller's hold, even where RELEASE goes on to ON meanwhile
  assign clamp = clamp_held | ~fail_n;

  assign armed_state = (state == RESET) | (state == RELEASE) | (state == ON);
  assign power_abort = armed_state & failed;
  assign refused = (cmd_power_up & (state != OFF)) | (cmd_power_down & ~ready);
  assign slices_on = state == ON;
  assign slices_off = (state == OFF) | (state == WAIT_GOOD);
  assign off_safe = slices_off;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      count <= '0;
      armed <= 1'b0;
      clamp_held <= 1'b1;
      input_enable <= 1'b0;
      clock_enable <= 1'b0;
      slice_reset_n <= 1'b0;
    end else if (power_abort) begin
      state <= HOLD;
      armed <= 1'b0;
      clamp_held <= 1'b1;
      input_enable <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          if (cmd_power_up) begin
            state <= WAIT_GOOD;
          end
        end
        WAIT_GOOD: begin
          if (good) begin
            state <= RESET;
            armed <= 1'b1;
            clock_enable <= 1'b1;
            count <= '0;
          end
        end
        RESET: begin
          count <= count + 4'd1;
          if (count == 4'd15) begin
            state <= RELEASE;
            slice_reset_n <= 1'b1;
          end
        end
        RELEASE: begin
          count <= count + 4'd1;
          if (count == 4'd3) begin
            state <= ON;
            clamp_held <= 1'b0;
            input_enable <= 1'b1;
          end
        end
        ON: begin
          if (cmd_power_down && ready) begin
            state <= HOLD;
            armed <= 1'b0;
            clamp_held <= 1'b1;
            input_enable <= 1'b0;
          end
        end
        HOLD: begin
          state <= STOP;
          clock_enable <= 1'b0;
        end
        STOP: begin
          state <= ASSERT;
          slice_reset_n <= 1'b0;
        end
        ASSERT: begin
          state <= OFF;
        end
      endcase
    end
  end

endmodule
