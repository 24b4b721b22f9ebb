// ============================================================================
// stm_pkg.sv                  Sizes and formats of the matcher
// ============================================================================
package stm_pkg;

  // ---------------------------------------------------------------- size
  localparam int LANES = 3;

  // ---------------------------------------------------------------- image
  localparam int COLUMNS          = 640;
  localparam int MAX_ROWS         = 480;
  localparam int SLICES           = 4;
  localparam int SLICE_COLUMNS    = 160;
  localparam int COARSE_COLUMNS   = 160;
  localparam int COARSE_LANES     = 4;
  localparam int CANDIDATES       = 32;
  localparam int MAX_DISPARITY    = 127;
  localparam int RIGHT_LEAD       = 160;
  localparam int MAP_PER_WORD     = 10;
  localparam int BANK_COLUMNS     = 40;
  localparam int BANK_WORDS       = 480;

  // ---------------------------------------------------------------- formats
  localparam int STACK_BITS       = 64;
  localparam int SUM_BITS         = 11;
  localparam int VARIANCE_BITS    = 20;
  localparam int NORM_BITS        = 20;
  localparam int NUMERATOR_BITS   = 22;
  localparam int SCORE_BITS       = 24;
  localparam int DISPARITY_BITS   = 11;
  localparam int CONFIDENCE_BITS  = 5;
  localparam int RESULT_BITS      = 16;
  localparam int MAP_BITS         = 6;

  // ---------------------------------------------------------------- identity
  localparam logic [31:0] BLOCK_ID = 32'h5354_4D01;
  localparam logic [31:0] IDCODE   = 32'h1F57_D001;

  // ---------------------------------------------------------------- datapath latencies
  // cycles from the input to out_valid, for stm_best from the index-31 candidate
  localparam int NORMALIZER_LATENCY = 10;
  localparam int LANE_LATENCY       = 4;
  localparam int BEST_LATENCY       = 2;
  localparam int SUBPIXEL_LATENCY   = 3;

endpackage
