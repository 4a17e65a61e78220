  // registers and fields
  localparam logic [11:0] COMMAND = 12'h008;
  localparam logic [11:0] PERIODS = 12'h00C;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] ERROR = 12'h018;
  localparam logic [11:0] BIST_RESULT = 12'h01C;
  localparam logic [11:0] FRAMES = 12'h020;
  localparam logic [31:0] START = 32'h01;
  localparam logic [31:0] ABORT = 32'h02;
  localparam logic [31:0] BIST = 32'h04;
  localparam logic [31:0] POWER_UP = 32'h08;
  localparam logic [31:0] POWER_DOWN = 32'h10;
  localparam int SLICES_ON = 0;
  localparam int OFF_SAFE = 1;
  localparam int SYNC = 2;
  localparam int PRIMING = 3;
  localparam int ACQUIRING = 4;
  localparam int TRANSFORM = 5;
  localparam int BIST_BUSY = 6;
  localparam int READY = 7;
  localparam int REFUSED = 2;
  localparam int POWER_FAIL = 3;

  // outcome
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t: ERROR %s", $time, message);
    if (errors >= 20) begin
      $display("too many errors");
      finish_run();
    end
  endtask

  task automatic finish_run();
    $display("%0t: %0d checks, %0d errors", $time, checks, errors);
    if (errors == 0)
      $display("RUN PASS");
    else
      $display("RUN FAIL");
    $finish;
  endtask

  // host port
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic response);
    @(posedge hclk);
    #1;
    ahb_sel = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_addr = address;
    ahb_size = 3'b010;
    do @(posedge hclk); while (ahb_readyout !== 1'b1);
    #1;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    do @(posedge hclk); while (ahb_readyout !== 1'b1);
    read_data = ahb_rdata;
    response = ahb_resp;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    ahb_access(1'b1, address, data, ignored, response);
    checks++;
    if (response !== 1'b0)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic response;
    ahb_access(1'b0, address, 32'h0, data, response);
    checks++;
    if (response !== 1'b0)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit_us, input string what);
    logic [31:0] status;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    do begin
      reg_read(STATUS, status);
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS %h after %0d us", what, status, limit_us));
        return;
      end
    end while (status[bit_index] !== value);
  endtask

  task automatic expect_error_bits(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] error_bits;
    reg_read(ERROR, error_bits);
    checks++;
    if ((error_bits & mask) !== value)
      fail($sformatf("%s: ERROR reads %h", what, error_bits));
    reg_write(ERROR, error_bits);
  endtask
