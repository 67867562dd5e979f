// ============================================================================
// record_channel.sv : channel stage from the top to one tile
// ============================================================================
module record_channel
  import chk_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [127:0]                 rec_data,
  input  logic [REC_INDEX_W-1:0]       rec_index,
  input  logic [CHECKERS_PER_TILE-1:0] rec_body_we,
  input  logic [CHECKERS_PER_TILE-1:0] rec_head_we,
  input  logic [CHECKERS_PER_TILE-1:0] rec_tail_we,
  input  logic [CHECKERS_PER_TILE-1:0] seg_start,
  input  logic [CHECKERS_PER_TILE-1:0] seg_tag,
  input  logic [CHECKERS_PER_TILE-1:0] seg_abort,
  input  logic [15:0]                  watchdog,
  input  logic                         l0_invalidate,
  output logic [127:0]                 tile_rec_data,
  output logic [REC_INDEX_W-1:0]       tile_rec_index,
  output logic [CHECKERS_PER_TILE-1:0] tile_rec_body_we,
  output logic [CHECKERS_PER_TILE-1:0] tile_rec_head_we,
  output logic [CHECKERS_PER_TILE-1:0] tile_rec_tail_we,
  output logic [CHECKERS_PER_TILE-1:0] tile_seg_start,
  output logic [CHECKERS_PER_TILE-1:0] tile_seg_tag,
  output logic [CHECKERS_PER_TILE-1:0] tile_seg_abort,
  output logic [15:0]                  tile_watchdog,
  output logic                         tile_l0_invalidate
);

  // Words
  always_ff @(posedge clk) begin
    tile_rec_data  <= rec_data;
    tile_rec_index <= rec_index;
    tile_seg_tag   <= seg_tag;
    tile_watchdog  <= watchdog;
  end

  // Strobes are cleared in reset because the tile's input flops take them
  // with no reset of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rec_body_we   <= '0;
      tile_rec_head_we   <= '0;
      tile_rec_tail_we   <= '0;
      tile_seg_start     <= '0;
      tile_seg_abort     <= '0;
      tile_l0_invalidate <= 1'b0;
    end else begin
      tile_rec_body_we   <= rec_body_we;
      tile_rec_head_we   <= rec_head_we;
      tile_rec_tail_we   <= rec_tail_we;
      tile_seg_start     <= seg_start;
      tile_seg_abort     <= seg_abort;
      tile_l0_invalidate <= l0_invalidate;
    end
  end

endmodule
