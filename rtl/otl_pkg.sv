// Sizes and constants shared by the lane, crossbar and top levels.
package otl_pkg;

  // LINE STRUCTURE
  localparam int PHY_LANES       = 4;
  localparam int STREAMS_PER_PHY = 5;
  localparam int LOGICAL_LANES   = PHY_LANES * STREAMS_PER_PHY;
  localparam int PHY_WORD_BITS   = 40;
  localparam int LANE_ID_BITS    = 5;

  // DESKEW BUFFER
  localparam int BUF_WORD_BITS   = 64;
  localparam int BUF_ADDR_BITS   = 6;
  localparam int BUF_USED_WORDS  = 60;     // 2040 = 34 x 60, so P mod 60 never jumps
  localparam int FRAME_WORDS     = 102;    // buffer words of one lane in one OTU4 frame
  localparam int POS_MODULUS     = 2040;   // 20 frames x 102 words
  localparam int POS_BITS        = 11;
  localparam int AVAIL_MIN_WORDS = 2;
  localparam int OVERRUN_WORDS   = 58;

  // FRAMING
  localparam logic [7:0]  OA1        = 8'hF6;
  localparam logic [7:0]  OA2        = 8'h28;
  localparam logic [31:0] FAS_SEARCH = {OA1, OA1, OA2, OA2};   // FAS bytes 2 to 5
  localparam int LANE_FRAME_BYTES    = 16320;
  localparam int LLM_MODULUS         = 240;
  localparam int IF_CONFIRM_FRAMES   = 2;
  localparam int OOF_MISS_FRAMES     = 5;
  localparam int NO_WORD_CYCLES      = 64;

  // CROSSBAR
  localparam int SLICE_WIDTH  = 32;
  localparam int BLOCK_BITS   = 128;
  localparam int SLICES       = (BLOCK_BITS + SLICE_WIDTH - 1) / SLICE_WIDTH;
  localparam int ROW_SPACING  = LOGICAL_LANES + SLICES - 1;

  // SCAN
  localparam int LANE_SCAN_CHAINS = 12;
  localparam int XBAR_SCAN_CHAINS = 18;
  localparam int TOP_SCAN_CHAINS  = 12;
  localparam int SCAN_CHAINS      = TOP_SCAN_CHAINS + PHY_LANES * LANE_SCAN_CHAINS + XBAR_SCAN_CHAINS;

endpackage
