module hdm_slice_ctrl #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_transform,
  input  logic        cmd_clear,
  input  logic        cmd_bist,
  input  logic        readout_done,
  input  logic        bist_finished,
  output logic        ready,
  output logic        slot,
  output logic        clear,
  output logic [9:0]  clear_addr,
  output logic        pass_valid,
  output logic [2:0]  pass,
  output logic [10:0] step,
  output logic        readout_start,
  output logic        bist_start,
  output logic        bist_done
);

  // one lane takes two cycles a butterfly and counts half steps
  localparam int COUNT_BITS = (LANES == 2) ? 11 : 12;

  // the last accumulate write reaches its macro up to ten cycles after a
  // command, and the bist enable may change only after a quiet cycle
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    DRAIN,
    PASS,
    READOUT,
    BIST
  } state_t;

  state_t                state;
  state_t                target;
  logic [COUNT_BITS-1:0] count;
  logic                  bist_run;
  logic                  drain_end;

  assign drain_end = (state == DRAIN) && (count == COUNT_BITS'(DRAIN_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= CLEAR;
      target <= IDLE;
      count <= '0;
      pass <= '0;
      slot <= 1'b0;
      ready <= 1'b0;
      bist_run <= 1'b0;
      bist_done <= 1'b0;
    end else begin
      slot <= !slot;
      case (state)
        CLEAR: begin
          count <= count + 1'b1;
          if (count[9:0] == 10'h3ff) begin
            state <= IDLE;
            count <= '0;
            ready <= 1'b1;
            // only the clear that ends a BIST run raises bist_done; other clears leave it
            if (bist_run)
              bist_done <= 1'b1;
            bist_run <= 1'b0;
          end
        end

        IDLE:
          if (cmd_transform) begin
            state <= DRAIN;
            target <= PASS;
            pass <= '0;
            ready <= 1'b0;
          end else if (cmd_clear) begin
            state <= DRAIN;
            target <= CLEAR;
            ready <= 1'b0;
          end else if (cmd_bist) begin
            state <= DRAIN;
            target <= BIST;
            ready <= 1'b0;
            bist_run <= 1'b1;
            bist_done <= 1'b0;
          end

        DRAIN: begin
          count <= count + 1'b1;
          if (drain_end) begin
            state <= target;
            count <= '0;
          end
        end

        PASS: begin
          count <= count + 1'b1;
          if (count == '1) begin
            state <= DRAIN;
            target <= (pass == 3'd6) ? READOUT : PASS;
            pass <= pass + 3'd1;
          end
        end

        READOUT:
          if (readout_done) begin
            state <= IDLE;
            ready <= 1'b1;
          end

        default:
          if (bist_finished)
            state <= CLEAR;
      endcase
    end

  assign clear = (state == CLEAR);
  assign clear_addr = count[9:0];
  assign readout_start = drain_end && (target == READOUT);
  assign bist_start = drain_end && (target == BIST);

  if (LANES == 2) begin : g_two_lanes
    assign pass_valid = (state == PASS);
    assign step = count;
  end else begin : g_one_lane
    assign pass_valid = (state == PASS) && !count[0];
    assign step = count[11:1];
  end

endmodule
