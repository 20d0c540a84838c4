// Sizes shared by the engine and its slices
package rto_pkg;

  // Sizing
  localparam int SLICES = 8;
  localparam int PATHS_PER_SLICE = 32;
  localparam int LOCAL_PATH_BITS = 5;
  localparam int SLOTS = 32;

  // Record fields
  localparam int RECORD_BITS = 48;
  localparam int TIME_BITS = 24;
  localparam int TSN_BITS = 12;
  localparam int EPOCH_BITS = 7;
  localparam int TIMEOUT_BITS = 23;
  localparam int BUCKET_BITS = 16;

  // Queues and credits
  localparam int INPUT_QUEUE_DEPTH = 8;
  localparam int EXPIRY_QUEUE_DEPTH = 4;
  localparam int MERGE_QUEUE_DEPTH = 4;

  // Scan: each slice has SCAN_SEGMENTS segments; chain k < 4 * SCAN_SEGMENTS runs through a bottom-row slice and
  // the top-row slice that faces it, and the top's own clk and pclk flops take the last chains
  localparam int SCAN_SEGMENTS = 12;
  localparam int TOP_CLK_CHAINS = 3;
  localparam int TOP_PCLK_CHAINS = 1;
  localparam int SCAN_CHAINS = 4 * SCAN_SEGMENTS + TOP_CLK_CHAINS + TOP_PCLK_CHAINS;

  // Macros per slice
  localparam int RING_BANKS = 4;
  localparam int HIST_BANKS = 4;
  localparam int MACROS_PER_SLICE = RING_BANKS + HIST_BANKS;

endpackage
