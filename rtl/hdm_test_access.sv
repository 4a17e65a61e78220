module hdm_test_access (
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       hresetn,
  input  logic       core_sync_n,
  input  logic       fault_n,
  input  logic [3:0] slice_band_rst_n,
  output logic       core_rst_n,
  output logic       host_rst_n,
  output logic       fail_set_n,
  output logic [3:0] slice_rst_n
);

  // in test_mode the tester's rst_n drives every asynchronous reset and set directly
  assign core_rst_n = test_mode ? rst_n : core_sync_n;
  assign host_rst_n = test_mode ? rst_n : hresetn;
  assign fail_set_n = test_mode ? rst_n : fault_n & rst_n;
  assign slice_rst_n = test_mode ? {4{rst_n}} : slice_band_rst_n;

endmodule
