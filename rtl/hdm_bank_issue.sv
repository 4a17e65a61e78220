module hdm_bank_issue #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        acc_valid,
  input  logic [6:0]  acc_row,
  input  logic [4:0]  acc_pair,
  input  logic [31:0] acc_samples,
  input  logic        pass_valid,
  input  logic        pass_zero,
  input  logic [6:0]  pass_row_low,
  input  logic [6:0]  pass_row_high,
  input  logic [4:0]  pass_pair,
  input  logic        out_valid,
  input  logic        out_last,
  input  logic [6:0]  out_row,
  input  logic [4:0]  out_pair,

  output logic        read0_valid,
  output logic [1:0]  read0_bank,
  output logic [9:0]  read0_addr,
  output logic        read1_valid,
  output logic [1:0]  read1_bank,
  output logic [9:0]  read1_addr,

  output logic        gather_valid,
  output logic        gather_zero,
  output logic [1:0]  gather_bank0,
  output logic [1:0]  gather_bank1,

  output logic        word_acc,
  output logic        word_out,
  output logic        word_last,
  output logic [31:0] word_samples,
  output logic        upper_bfly,

  output logic        write0_valid,
  output logic        write0_acc,
  output logic        write0_bfly,
  output logic [1:0]  write0_bank,
  output logic [9:0]  write0_addr,
  output logic        write1_valid,
  output logic [1:0]  write1_bank,
  output logic [9:0]  write1_addr
);

  // stage 0 holds the request ahead of the pin registers, stage 3 meets the
  // capture registers, stage 4 the operands and stage 5 the results. with one
  // lane the upper half of a butterfly is computed in stage 5 and its write
  // leaves from stage 6
  localparam int DEPTH = (LANES == 2) ? 6 : 7;

  typedef struct packed {
    logic       acc;
    logic       bfly;
    logic       out;
    logic       zero;
    logic       last;
    logic [1:0] bank;
    logic [9:0] addr;
  } tag_t;

  typedef struct packed {
    logic       bfly;
    logic [1:0] bank;
    logic [9:0] addr;
  } partner_t;

  tag_t     tag [DEPTH];
  partner_t partner [DEPTH];
  logic [31:0] samples [5];

  logic [6:0] row;
  logic [4:0] pair;
  tag_t       request;
  partner_t   request_partner;

  // request select and bank map
  assign row = ({7{acc_valid}} & acc_row) | ({7{pass_valid}} & pass_row_low) | ({7{out_valid}} & out_row);
  assign pair = ({5{acc_valid}} & acc_pair) | ({5{pass_valid}} & pass_pair) | ({5{out_valid}} & out_pair);

  hdm_bank_map u_map0 (
    .row  (row),
    .pair (pair),
    .bank (request.bank),
    .addr (request.addr)
  );

  hdm_bank_map u_map1 (
    .row  (pass_row_high),
    .pair (pass_pair),
    .bank (request_partner.bank),
    .addr (request_partner.addr)
  );

  assign request.acc = acc_valid;
  assign request.bfly = pass_valid;
  assign request.out = out_valid;
  assign request.zero = pass_valid & pass_zero;
  assign request.last = out_valid & out_last;
  assign request_partner.bfly = pass_valid;

  // tag pipeline
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int stage = 0; stage < DEPTH; stage++) begin
        tag[stage] <= '0;
        partner[stage] <= '0;
      end
      for (int stage = 0; stage < 5; stage++)
        samples[stage] <= '0;
    end else begin
      tag[0] <= request;
      partner[0] <= request_partner;
      samples[0] <= acc_samples;
      for (int stage = 1; stage < DEPTH; stage++) begin
        tag[stage] <= tag[stage-1];
        partner[stage] <= partner[stage-1];
      end
      for (int stage = 1; stage < 5; stage++)
        samples[stage] <= samples[stage-1];
    end

  assign read0_valid = tag[0].acc | tag[0].bfly | tag[0].out;
  assign read0_bank = tag[0].bank;
  assign read0_addr = tag[0].addr;
  assign read1_valid = partner[0].bfly;
  assign read1_bank = partner[0].bank;
  assign read1_addr = partner[0].addr;

  assign gather_valid = tag[3].acc | tag[3].bfly | tag[3].out;
  assign gather_zero = tag[3].zero;
  assign gather_bank0 = tag[3].bank;
  assign gather_bank1 = partner[3].bank;

  assign word_acc = tag[4].acc;
  assign word_out = tag[4].out;
  assign word_last = tag[4].last;
  assign word_samples = samples[4];
  assign upper_bfly = tag[5].bfly;

  // write-back, stage 5 or 6
  assign write0_acc = tag[5].acc;
  assign write0_bfly = tag[DEPTH-1].bfly;
  assign write0_valid = tag[5].acc | tag[5].out | tag[DEPTH-1].bfly;
  assign write1_valid = partner[DEPTH-1].bfly;
  assign write1_bank = partner[DEPTH-1].bank;
  assign write1_addr = partner[DEPTH-1].addr;

  if (LANES == 2) begin : g_two_lanes
    assign write0_bank = tag[5].bank;
    assign write0_addr = tag[5].addr;
  end else begin : g_one_lane
    assign write0_bank = tag[6].bfly ? tag[6].bank : tag[5].bank;
    assign write0_addr = tag[6].bfly ? tag[6].addr : tag[5].addr;
  end

endmodule
