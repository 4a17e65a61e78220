module hdm_record_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic       drop_kept,
  input  logic       push,
  input  logic [6:0] push_row,
  input  logic       push_keep,
  input  logic       push_last,
  input  logic       pop,
  output logic [6:0] head_row,
  output logic       head_keep,
  output logic       head_last,
  output logic       empty,
  output logic       full
);

  localparam int DEPTH = hdm_pkg::RECORD_DEPTH;

  logic [6:0] rows [DEPTH];
  logic [DEPTH-1:0] keeps;
  logic [DEPTH-1:0] lasts;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] count;

  assign empty = count == 4'd0;
  assign full = count == 4'(DEPTH);
  assign head_row = rows[read_ptr];
  assign head_keep = keeps[read_ptr];
  assign head_last = lasts[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else if (flush) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        rows[i] <= '0;
      end
      lasts <= '0;
    end else if (push) begin
      rows[write_ptr] <= push_row;
      lasts[write_ptr] <= push_last;
    end
  end

  // an abort turns every waiting record into one whose spectrum is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      keeps <= '0;
    end else if (drop_kept) begin
      keeps <= '0;
    end else if (push) begin
      keeps[write_ptr] <= push_keep;
    end
  end

endmodule
