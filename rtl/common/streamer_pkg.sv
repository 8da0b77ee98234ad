// Coupling streamer constants

package streamer_pkg;

  // Levels and sizes
  localparam int SLICES       = 4;
  localparam int SLICE_FIELDS = 128;
  localparam int LANES        = 16;
  localparam int FIELD_BITS   = 20;
  localparam int TERM_BITS    = 17;
  localparam int WORD_BITS    = 128;
  localparam int WORD_ADDR_BITS = 11;
  localparam int BYTE_ADDR_BITS = 15;
  localparam int ROW_BITS     = 9;

  // Scan chains
  localparam int SLICE_CHAINS       = 6;
  localparam int TOP_CORE_CHAINS    = 3;
  localparam int TOP_FABRIC_CHAINS  = 1;
  localparam int TOP_CHAINS = SLICES * SLICE_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // Load packet header
  localparam logic [15:0] LOAD_MARKER    = 16'hC0DE;
  localparam logic [2:0]  TARGET_ALL     = 3'd4;
  localparam logic [2:0]  TARGET_POINTER = 3'd5;

  // Core reset stretch after the synchroniser releases
  localparam int RESET_STRETCH = 4;

  // AHB register offsets
  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_FLIP_COUNT = 12'h008;
  localparam logic [11:0] ADDR_LOAD_COUNT = 12'h00C;

endpackage
