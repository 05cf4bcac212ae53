// l2corr parameters

package l2corr_pkg;

  // Size driver, 3 to 6 lanes per engine cycle
  localparam int SAMPLES_PER_CYCLE = 3;

  localparam int CHANNELS = (SAMPLES_PER_CYCLE == 3) ? 12 : 16;
  localparam int CHANNEL_BITS = 4;
  localparam int BLOCK_CYCLES = 60;
  localparam int BLOCK_SAMPLES = BLOCK_CYCLES * SAMPLES_PER_CYCLE;

  // Ring window
  localparam int RING_WORDS = 512;
  localparam int RING_GUARD_WORDS = 2;

  // Scan
  localparam int SCAN_CHAINS = 24;

  // Register ring
  localparam logic [7:0] RING_ID = 8'h2C;

endpackage
