module hdm_slice #(
  parameter int LANES = hdm_pkg::LANES
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  scan_en,
  input  logic [hdm_pkg::SLICE_CHAINS-1:0]      scan_in,
  output logic [hdm_pkg::SLICE_CHAINS-1:0]      scan_out,
  input  logic                                  in_valid,
  input  logic                                  in_first,
  input  logic [hdm_pkg::BIN_WIDTH-1:0]         in_bin,
  input  logic [6:0]                            in_row,
  input  logic                                  ctl_transform,
  input  logic                                  ctl_clear,
  input  logic                                  ctl_bist,
  input  logic                                  res_credit,
  output logic                                  res_valid,
  output logic [hdm_pkg::ACC_WIDTH-1:0]         res_data,
  output logic                                  res_last,
  output logic                                  sts_ready,
  output logic                                  sts_sat,
  output logic                                  bist_done,
  output logic [3:0]                            bist_fail
);

  logic        in_valid_q;
  logic        in_first_q;
  logic [15:0] in_bin_q;
  logic [6:0]  in_row_q;
  logic        transform_q;
  logic        clear_q;
  logic        bist_q;
  logic        credit_q;

  logic        slot;
  logic        clear;
  logic [9:0]  clear_addr;
  logic        pass_valid;
  logic [2:0]  pass;
  logic [10:0] step;
  logic        readout_start;
  logic        readout_done;
  logic        bist_start;
  logic [3:0]  bist_end;

  logic        acc_valid;
  logic [6:0]  acc_row;
  logic [4:0]  acc_pair;
  logic [31:0] acc_samples;
  logic [6:0]  pass_row_low;
  logic [6:0]  pass_row_high;
  logic [4:0]  pass_pair;
  logic        pass_zero;
  logic        out_valid;
  logic [6:0]  out_row;
  logic [4:0]  out_pair;
  logic        out_last;

  logic        read0_valid;
  logic [1:0]  read0_bank;
  logic [9:0]  read0_addr;
  logic        read1_valid;
  logic [1:0]  read1_bank;
  logic [9:0]  read1_addr;
  logic        gather_valid;
  logic        gather_zero;
  logic [1:0]  gather_bank0;
  logic [1:0]  gather_bank1;
  logic        word_acc;
  logic        word_out;
  logic        word_last;
  logic [31:0] word_samples;
  logic        upper_bfly;
  logic        write0_valid;
  logic        write0_acc;
  logic        write0_bfly;
  logic [1:0]  write0_bank;
  logic [9:0]  write0_addr;
  logic [63:0] write0_data;
  logic        write1_valid;
  logic [1:0]  write1_bank;
  logic [9:0]  write1_addr;

  logic [3:0]       men;
  logic [3:0]       wen;
  logic [3:0]       ren;
  logic [3:0][9:0]  addr;
  logic [3:0][63:0] din;
  logic [3:0][63:0] capture;
  logic [63:0]      word0;
  logic [63:0]      word1;
  logic [63:0]      acc_sum;
  logic [63:0]      bfly_sum;
  logic [63:0]      bfly_difference;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // input registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      in_bin_q <= '0;
      in_row_q <= '0;
      transform_q <= 1'b0;
      clear_q <= 1'b0;
      bist_q <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_first_q <= in_first;
      in_bin_q <= in_bin;
      in_row_q <= in_row;
      transform_q <= ctl_transform;
      clear_q <= ctl_clear;
      bist_q <= ctl_bist;
      credit_q <= res_credit;
    end

  hdm_slice_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_transform (transform_q),
    .cmd_clear     (clear_q),
    .cmd_bist      (bist_q),
    .readout_done  (readout_done),
    .bist_finished (&bist_end),
    .ready         (sts_ready),
    .slot          (slot),
    .clear         (clear),
    .clear_addr    (clear_addr),
    .pass_valid    (pass_valid),
    .pass          (pass),
    .step          (step),
    .readout_start (readout_start),
    .bist_start    (bist_start),
    .bist_done     (bist_done)
  );

  // accumulate
  hdm_accum_pair u_pair (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (sts_ready),
    .slot     (slot),
    .in_valid (in_valid_q),
    .in_first (in_first_q),
    .in_bin   (in_bin_q),
    .in_row   (in_row_q),
    .issue    (acc_valid),
    .index    (acc_row),
    .pair     (acc_pair),
    .samples  (acc_samples)
  );

  hdm_accum_sat u_sat (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid     (word_acc),
    .word      (word0),
    .samples   (word_samples),
    .sum       (acc_sum),
    .saturated (sts_sat)
  );

  // transform
  hdm_perm_pass u_pass (
    .pass     (pass),
    .step     (step),
    .row_low  (pass_row_low),
    .row_high (pass_row_high),
    .pair     (pass_pair),
    .zero     (pass_zero)
  );

  hdm_butterfly #(
    .LANES (LANES)
  ) u_butterfly (
    .clk        (clk),
    .rst_n      (rst_n),
    .upper      (upper_bfly),
    .word0      (word0),
    .word1      (word1),
    .sum        (bfly_sum),
    .difference (bfly_difference)
  );

  // readout
  hdm_slice_readout #(
    .CREDITS (hdm_pkg::RESULT_CREDITS)
  ) u_readout (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (readout_start),
    .slot      (slot),
    .issue     (out_valid),
    .index     (out_row),
    .pair      (out_pair),
    .last      (out_last),
    .push      (word_out),
    .push_last (word_last),
    .push_word (word0),
    .credit    (credit_q),
    .done      (readout_done),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_last  (res_last)
  );

  // bank steering
  hdm_bank_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .acc_valid     (acc_valid),
    .acc_row       (acc_row),
    .acc_pair      (acc_pair),
    .acc_samples   (acc_samples),
    .pass_valid    (pass_valid),
    .pass_zero     (pass_zero),
    .pass_row_low  (pass_row_low),
    .pass_row_high (pass_row_high),
    .pass_pair     (pass_pair),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_row       (out_row),
    .out_pair      (out_pair),
    .read0_valid   (read0_valid),
    .read0_bank    (read0_bank),
    .read0_addr    (read0_addr),
    .read1_valid   (read1_valid),
    .read1_bank    (read1_bank),
    .read1_addr    (read1_addr),
    .gather_valid  (gather_valid),
    .gather_zero   (gather_zero),
    .gather_bank0  (gather_bank0),
    .gather_bank1  (gather_bank1),
    .word_acc      (word_acc),
    .word_out      (word_out),
    .word_last     (word_last),
    .word_samples  (word_samples),
    .upper_bfly    (upper_bfly),
    .write0_valid  (write0_valid),
    .write0_acc    (write0_acc),
    .write0_bfly   (write0_bfly),
    .write0_bank   (write0_bank),
    .write0_addr   (write0_addr),
    .write1_valid  (write1_valid),
    .write1_bank   (write1_bank),
    .write1_addr   (write1_addr)
  );

  // a readout write-back clears its word
  assign write0_data = ({64{write0_acc}} & acc_sum) | ({64{write0_bfly}} & bfly_sum);

  hdm_bank_steer u_steer (
    .clk          (clk),
    .rst_n        (rst_n),
    .read0_valid  (read0_valid),
    .read0_bank   (read0_bank),
    .read0_addr   (read0_addr),
    .read1_valid  (read1_valid),
    .read1_bank   (read1_bank),
    .read1_addr   (read1_addr),
    .write0_valid (write0_valid),
    .write0_bank  (write0_bank),
    .write0_addr  (write0_addr),
    .write0_data  (write0_data),
    .write1_valid (write1_valid),
    .write1_bank  (write1_bank),
    .write1_addr  (write1_addr),
    .write1_data  (bfly_difference),
    .clear        (clear),
    .clear_addr   (clear_addr),
    .men          (men),
    .wen          (wen),
    .ren          (ren),
    .addr         (addr),
    .din          (din)
  );

  hdm_bank_gather u_gather (
    .clk     (clk),
    .rst_n   (rst_n),
    .valid   (gather_valid),
    .zero    (gather_zero),
    .bank0   (gather_bank0),
    .bank1   (gather_bank1),
    .capture (capture),
    .word0   (word0),
    .word1   (word1)
  );

  // banks and their bist
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [9:0]  bist_addr;
    logic [63:0] bist_din;

    hdm_sram_bank u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (men[bank]),
      .wen       (wen[bank]),
      .ren       (ren[bank]),
      .addr      (addr[bank]),
      .din       (din[bank]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .dout      (capture[bank])
    );

    hdm_mbist_bank u_mbist (
      .clk       (clk),
      .rst_n     (rst_n),
      .start     (bist_start),
      .capture   (capture[bank]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din),
      .done      (bist_end[bank]),
      .fail      (bist_fail[bank])
    );
  end

endmodule
