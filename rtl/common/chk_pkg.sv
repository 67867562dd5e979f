// ============================================================================
// chk_pkg.sv : checker array sizes, record fields and codes
// ============================================================================
package chk_pkg;

  // Array sizing
  localparam int NUM_TILES          = 4;
  localparam int CHECKERS_PER_TILE  = 4;
  localparam int NUM_CHECKERS       = NUM_TILES * CHECKERS_PER_TILE;
  localparam int CHECKER_ID_W       = 4;
  localparam int LOCAL_ID_W         = 2;

  // Log geometry
  localparam int LOG_RECORDS        = 512;
  localparam int LOG_ADDR_W         = 9;
  localparam int CHECKPOINT_RECORDS = 9;
  localparam int BODY_START         = 9;
  localparam int REC_INDEX_W        = 4;

  // Link flow control (revision A)
  localparam int READY_THRESHOLD    = 2;

  // Scan chains per level
  localparam int TILE_SCAN_CHAINS   = 2;
  localparam int CACHE_SCAN_CHAINS  = 2;
  localparam int TOP_SCAN_CHAINS    = 2;
  localparam int SCAN_CHAINS        = NUM_TILES * TILE_SCAN_CHAINS + CACHE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Instruction caches
  localparam int LINE_ADDR_W        = 26;
  localparam int FILL_ID_W          = 2;
  localparam int NUM_BANKS          = 2;

  // Record kinds, bits 127:126
  localparam logic [1:0] KIND_LOAD   = 2'b00;
  localparam logic [1:0] KIND_STORE  = 2'b01;
  localparam logic [1:0] KIND_HEADER = 2'b10;
  localparam logic [1:0] KIND_RSVD   = 2'b11;

  // Access sizes, bits 125:124 of a body record
  localparam logic [1:0] SIZE_BYTE   = 2'd0;
  localparam logic [1:0] SIZE_HALF   = 2'd1;
  localparam logic [1:0] SIZE_WORD   = 2'd2;

  // Header fields
  localparam int HDR_START_BIT      = 125;
  localparam int HDR_OLD_ID_LSB     = 116;
  localparam int HDR_NEW_ID_LSB     = 112;
  localparam int HDR_SEGMENT_LSB    = 96;
  localparam int HDR_COUNT_LSB      = 32;
  localparam int HDR_PC_LSB         = 0;

  // Failure causes
  localparam logic [3:0] CAUSE_NONE         = 4'd0;
  localparam logic [3:0] CAUSE_LOAD_ADDR    = 4'd1;
  localparam logic [3:0] CAUSE_LOAD_SIZE    = 4'd2;
  localparam logic [3:0] CAUSE_LOAD_KIND    = 4'd3;
  localparam logic [3:0] CAUSE_STORE_ADDR   = 4'd4;
  localparam logic [3:0] CAUSE_STORE_DATA   = 4'd5;
  localparam logic [3:0] CAUSE_STORE_SIZE   = 4'd6;
  localparam logic [3:0] CAUSE_STORE_KIND   = 4'd7;
  localparam logic [3:0] CAUSE_UNDERFLOW    = 4'd8;
  localparam logic [3:0] CAUSE_LEFTOVER     = 4'd9;
  localparam logic [3:0] CAUSE_TAIL_REG     = 4'd10;
  localparam logic [3:0] CAUSE_TAIL_PC      = 4'd11;
  localparam logic [3:0] CAUSE_ILLEGAL      = 4'd12;
  localparam logic [3:0] CAUSE_TIMEOUT      = 4'd13;
  localparam logic [3:0] CAUSE_OVERFLOW     = 4'd14;

endpackage
