// ============================================================================
// status_channel.sv : channel stage from one tile to the top
// ============================================================================
module status_channel
  import chk_pkg::*;
(
  input  logic                                 clk,
  input  logic [CHECKERS_PER_TILE-1:0]         tile_seg_done,
  input  logic [CHECKERS_PER_TILE-1:0]         tile_seg_fail,
  input  logic [CHECKERS_PER_TILE-1:0][3:0]    tile_seg_cause,
  input  logic [CHECKERS_PER_TILE-1:0]         tile_seg_tag_out,
  input  logic [CHECKERS_PER_TILE-1:0][15:0]   tile_seg_cycles,
  input  logic [CHECKERS_PER_TILE-1:0][15:0]   tile_seg_retired,
  output logic [CHECKERS_PER_TILE-1:0]         seg_done,
  output logic [CHECKERS_PER_TILE-1:0]         seg_fail,
  output logic [CHECKERS_PER_TILE-1:0][3:0]    seg_cause,
  output logic [CHECKERS_PER_TILE-1:0]         seg_tag_out,
  output logic [CHECKERS_PER_TILE-1:0][15:0]   seg_cycles,
  output logic [CHECKERS_PER_TILE-1:0][15:0]   seg_retired
);

  // Levels from the tile's output flops, no reset needed
  always_ff @(posedge clk) begin
    seg_done    <= tile_seg_done;
    seg_fail    <= tile_seg_fail;
    seg_cause   <= tile_seg_cause;
    seg_tag_out <= tile_seg_tag_out;
    seg_cycles  <= tile_seg_cycles;
    seg_retired <= tile_seg_retired;
  end

endmodule
