// Lane-wide sizes and constants of Matane-T1.
package matane_pkg;

  // SIZING
  localparam int CODERS_PER_PARTITION = 2;
  localparam int PARTITIONS = 4;
  localparam int CODERS = PARTITIONS * CODERS_PER_PARTITION;
  localparam int CW = (CODERS_PER_PARTITION > 1) ? $clog2(CODERS_PER_PARTITION) : 1;
  localparam int LANE_CW = $clog2(CODERS);

  // BLOCK GEOMETRY
  localparam int BLOCK_COLUMNS = 256;
  localparam int MAG_PLANES = 15;
  localparam int MAX_PASSES = 3 * MAG_PLANES - 2;

  // ESTIMATE STREAM
  localparam int EST_BITS = 56;

  // SCAN
  localparam int CODER_SCAN_CHAINS = 10;
  localparam int RATE_SCAN_CHAINS = 5;
  localparam int TOP_CLK_CHAINS = 7;
  localparam int TOP_REG_CHAINS = 2;
  localparam int SCAN_CHAINS = PARTITIONS * CODER_SCAN_CHAINS + RATE_SCAN_CHAINS + TOP_CLK_CHAINS + TOP_REG_CHAINS;

endpackage
