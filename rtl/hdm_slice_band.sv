module hdm_slice_band (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        input_enable,
  input  logic        reset_release,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_bin,
  input  logic [6:0]  in_row,
  input  logic        ctl_transform,
  input  logic        ctl_clear,
  input  logic        ctl_bist,
  input  logic        res_credit,
  output logic        slice_rst_n,
  output logic        slice_in_valid,
  output logic        slice_in_first,
  output logic [15:0] slice_in_bin,
  output logic [6:0]  slice_in_row,
  output logic        slice_ctl_transform,
  output logic        slice_ctl_clear,
  output logic        slice_ctl_bist,
  output logic        slice_res_credit,
  input  logic        slice_res_valid,
  input  logic [31:0] slice_res_data,
  input  logic        slice_res_last,
  input  logic        slice_sts_ready,
  input  logic        slice_sts_sat,
  input  logic        slice_bist_done,
  input  logic [3:0]  slice_bist_fail,
  output logic        res_valid,
  output logic [31:0] res_data,
  output logic        res_last,
  output logic        sts_ready,
  output logic        sts_sat,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  // toward the slice, held low while its inputs are held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_rst_n <= 1'b0;
      slice_in_valid <= 1'b0;
      slice_in_first <= 1'b0;
      slice_in_bin <= '0;
      slice_in_row <= '0;
      slice_ctl_transform <= 1'b0;
      slice_ctl_clear <= 1'b0;
      slice_ctl_bist <= 1'b0;
      slice_res_credit <= 1'b0;
    end else begin
      slice_rst_n <= reset_release;
      slice_in_valid <= in_valid & input_enable;
      slice_in_first <= in_first & input_enable;
      slice_in_bin <= in_bin & {16{input_enable}};
      slice_in_row <= in_row & {7{input_enable}};
      slice_ctl_transform <= ctl_transform & input_enable;
      slice_ctl_clear <= ctl_clear & input_enable;
      slice_ctl_bist <= ctl_bist & input_enable;
      slice_res_credit <= res_credit & input_enable;
    end
  end

  // from the slice, behind the clamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_last <= 1'b0;
      sts_ready <= 1'b0;
      sts_sat <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      res_valid <= slice_res_valid;
      res_data <= slice_res_data;
      res_last <= slice_res_last;
      sts_ready <= slice_sts_ready;
      sts_sat <= slice_sts_sat;
      bist_done <= slice_bist_done;
      bist_fail <= slice_bist_fail;
    end
  end

endmodule
