package hdm_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int SLICES = 4;
  localparam int RESULT_CREDITS = 16;
  localparam int RECORD_DEPTH = 8;

  // frame and number formats
  localparam int ROWS = 127;
  localparam int SLICE_BINS = 64;
  localparam int BIN_WIDTH = 16;
  localparam int ACC_WIDTH = 32;
  localparam logic [ACC_WIDTH-1:0] ACC_CEILING = 32'h0100_0000;

  // top scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_HCLK_CHAINS;

endpackage
