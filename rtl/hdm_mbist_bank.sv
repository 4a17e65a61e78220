module hdm_mbist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] capture,
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [9:0]  bist_addr,
  output logic [63:0] bist_din,
  output logic        done,
  output logic        fail
);

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    LEAVE,
    CLOSE,
    TAIL
  } state_t;

  state_t     state;
  logic [2:0] element;
  logic [9:0] count;
  logic       second;
  logic       data;
  logic       check1;
  logic       check2;
  logic       expect1;
  logic       expect2;
  logic       down;
  logic       paired;
  logic       write_op;
  logic       advance;
  logic       element_end;

  assign down = (element == 3'd3) | (element == 3'd4);
  assign paired = (element != 3'd0) & (element != 3'd5);
  assign write_op = paired ? second : (element == 3'd0);
  assign advance = !paired | second;
  assign element_end = advance & (count == 10'h3ff);
  assign bist_din = {64{data}};

  // sequence
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      element <= '0;
      count <= '0;
      second <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            state <= ENTER;
            element <= '0;
            bist_en <= 1'b1;
          end

        ENTER:
          state <= RUN;

        RUN: begin
          bist_men <= 1'b1;
          bist_wen <= write_op;
          bist_ren <= !write_op;
          bist_addr <= down ? ~count : count;
          data <= element[0] ^ !write_op;
          second <= paired & !second;
          count <= count + 10'(advance);
          element <= element + 3'(element_end);
          if (element_end && element == 3'd5)
            state <= LEAVE;
        end

        // the enable falls only after a cycle without access
        LEAVE: begin
          state <= CLOSE;
          bist_men <= 1'b0;
          bist_wen <= 1'b0;
          bist_ren <= 1'b0;
        end

        CLOSE: begin
          state <= TAIL;
          bist_en <= 1'b0;
        end

        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end

  // comparator, two cycles behind the pins
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      check1 <= 1'b0;
      check2 <= 1'b0;
      expect1 <= 1'b0;
      expect2 <= 1'b0;
      fail <= 1'b0;
    end else begin
      check1 <= bist_men & bist_ren;
      check2 <= check1;
      expect1 <= data;
      expect2 <= expect1;
      if (start)
        fail <= 1'b0;
      else
        fail <= fail | (check2 & (capture != {64{expect2}}));
    end

endmodule
