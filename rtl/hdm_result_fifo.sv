module hdm_result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        write_last,
  input  logic        read,
  output logic [31:0] read_data,
  output logic        read_last,
  output logic        empty
);

  localparam int DEPTH = hdm_pkg::RESULT_CREDITS;

  logic [31:0] data [DEPTH];
  logic [DEPTH-1:0] lasts;
  logic [3:0] write_ptr;
  logic [3:0] read_ptr;
  logic [4:0] count;

  assign empty = count == 5'd0;
  assign read_data = data[read_ptr];
  assign read_last = lasts[read_ptr];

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
      if (write) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (read) begin
        read_ptr <= read_ptr + 4'd1;
      end
      count <= count + {4'd0, write} - {4'd0, read};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        data[i] <= '0;
      end
      lasts <= '0;
    end else if (write) begin
      data[write_ptr] <= write_data;
      lasts[write_ptr] <= write_last;
    end
  end

endmodule
