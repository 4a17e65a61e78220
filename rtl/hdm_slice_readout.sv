module hdm_slice_readout #(
  parameter int CREDITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        slot,
  output logic        issue,
  output logic [6:0]  index,
  output logic [4:0]  pair,
  output logic        last,
  input  logic        push,
  input  logic        push_last,
  input  logic [63:0] push_word,
  input  logic        credit,
  output logic        done,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   active;
  logic [6:0]             row;
  logic [2:0]             reserved;
  logic [64:0]            buffer [4];
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [2:0]             filled;
  logic                   half;
  logic [CREDIT_BITS-1:0] credits;
  logic                   beat;
  logic                   pop;
  logic [64:0]            head;

  hdm_perm_hout u_hout (
    .row   (row),
    .index (index)
  );

  // each read holds a buffer entry until its second beat leaves, which keeps
  // the words in flight within the four entries
  assign issue = active & slot & !reserved[2];
  assign last = (row == 7'd126) & (pair == 5'd31);
  assign head = buffer[read_ptr];
  assign beat = (filled != 3'd0) & (credits != '0);
  assign pop = beat & half;
  assign done = !active & (reserved == 3'd0);

  // read issue
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active <= 1'b0;
      row <= '0;
      pair <= '0;
      reserved <= '0;
    end else begin
      if (start)
        active <= 1'b1;
      else if (issue & last)
        active <= 1'b0;

      if (issue) begin
        pair <= pair + 5'd1;
        row <= last ? 7'd0 : row + 7'(pair == 5'd31);
      end

      reserved <= reserved + 3'(issue) - 3'(pop);
    end

  // word buffer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++)
        buffer[entry] <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      filled <= '0;
    end else begin
      if (push) begin
        buffer[write_ptr] <= {push_last, push_word};
        write_ptr <= write_ptr + 2'd1;
      end
      read_ptr <= read_ptr + 2'(pop);
      filled <= filled + 3'(push) - 3'(pop);
    end

  // result beats
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
      res_valid <= 1'b0;
      res_data <= '0;
      res_last <= 1'b0;
    end else begin
      half <= half ^ beat;
      credits <= credits - CREDIT_BITS'(beat) + CREDIT_BITS'(credit);
      res_valid <= beat;
      res_last <= pop & head[64];
      if (beat)
        res_data <= half ? head[63:32] : head[31:0];
    end

endmodule
