// ============================================================================
// checker_tile.sv : checker partition with logs, L0 caches and fills
// ============================================================================
module checker_tile
  import chk_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]            scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]            scan_out,
  input  logic [127:0]                           rec_data,
  input  logic [REC_INDEX_W-1:0]                 rec_index,
  input  logic [CHECKERS_PER_TILE-1:0]           rec_body_we,
  input  logic [CHECKERS_PER_TILE-1:0]           rec_head_we,
  input  logic [CHECKERS_PER_TILE-1:0]           rec_tail_we,
  input  logic [CHECKERS_PER_TILE-1:0]           seg_start,
  input  logic [CHECKERS_PER_TILE-1:0]           seg_tag,
  input  logic [CHECKERS_PER_TILE-1:0]           seg_abort,
  output logic [CHECKERS_PER_TILE-1:0]           seg_done,
  output logic [CHECKERS_PER_TILE-1:0]           seg_fail,
  output logic [4*CHECKERS_PER_TILE-1:0]         seg_cause,
  output logic [CHECKERS_PER_TILE-1:0]           seg_tag_out,
  output logic [16*CHECKERS_PER_TILE-1:0]        seg_cycles,
  output logic [16*CHECKERS_PER_TILE-1:0]        seg_retired,
  input  logic [15:0]                            cfg_watchdog,
  input  logic                                   cfg_l0_invalidate,
  output logic                                   fill_req_valid,
  output logic [LINE_ADDR_W-1:0]                 fill_req_addr,
  input  logic                                   fill_rsp_valid,
  input  logic [127:0]                           fill_rsp_data,
  input  logic                                   fill_rsp_last
);

  localparam int C = CHECKERS_PER_TILE;

  // ---------------------------------------------------------------------------
  // Reset and port flops
  // ---------------------------------------------------------------------------

  logic                   reset_n;
  logic [127:0]           rec_data_q;
  logic [REC_INDEX_W-1:0] rec_index_q;
  logic [C-1:0]           rec_body_we_q;
  logic [C-1:0]           rec_head_we_q;
  logic [C-1:0]           rec_tail_we_q;
  logic [C-1:0]           seg_start_q;
  logic [C-1:0]           seg_tag_q;
  logic [C-1:0]           seg_abort_q;
  logic [15:0]            cfg_watchdog_q;
  logic                   cfg_l0_invalidate_q;
  logic                   fill_rsp_valid_q;
  logic [127:0]           fill_rsp_data_q;
  logic                   fill_rsp_last_q;

  // Input flops take the pins with no reset, so nothing sits before them.
  // Every control flop behind them is reset from reset_n instead.
  always_ff @(posedge clk) begin
    reset_n             <= rst_n;
    rec_data_q          <= rec_data;
    rec_index_q         <= rec_index;
    rec_body_we_q       <= rec_body_we;
    rec_head_we_q       <= rec_head_we;
    rec_tail_we_q       <= rec_tail_we;
    seg_start_q         <= seg_start;
    seg_tag_q           <= seg_tag;
    seg_abort_q         <= seg_abort;
    cfg_watchdog_q      <= cfg_watchdog;
    cfg_l0_invalidate_q <= cfg_l0_invalidate;
    fill_rsp_valid_q    <= fill_rsp_valid;
    fill_rsp_data_q     <= fill_rsp_data;
    fill_rsp_last_q     <= fill_rsp_last;
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Record and segment stage
  // ---------------------------------------------------------------------------

  // Start, tag and abort take one more stage so that they reach the checker
  // in the same cycle as a record sent with them reaches the log macros.
  // A start sent after the last tail record then never meets its write.
  logic [127:0] record_wdata;
  logic [C-1:0] start_stage;
  logic [C-1:0] tag_stage;
  logic [C-1:0] abort_stage;

  always_ff @(posedge clk) begin
    record_wdata <= rec_data_q;
    tag_stage    <= seg_tag_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_stage <= '0;
      abort_stage <= '0;
    end else begin
      start_stage <= seg_start_q;
      abort_stage <= seg_abort_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Checker slices
  // ---------------------------------------------------------------------------

  logic [C-1:0]                  done;
  logic [C-1:0]                  fail;
  logic [4*C-1:0]                cause;
  logic [C-1:0]                  tag_out;
  logic [16*C-1:0]               cycles;
  logic [16*C-1:0]               retired;
  logic [C-1:0]                  request;
  logic [C-1:0][LINE_ADDR_W-1:0] request_line;
  logic [C-1:0]                  grant;
  logic [C-1:0]                  fill_write;
  logic [3:0]                    fill_word;
  logic [31:0]                   fill_data;
  logic                          fill_last;

  for (genvar k = 0; k < C; k++) begin : g_slice
    checker_slice u_slice (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .segment_start (start_stage[k]),
      .segment_abort (abort_stage[k]),
      .segment_tag   (tag_stage[k]),
      .cfg_watchdog  (cfg_watchdog_q),
      .body_we       (rec_body_we_q[k]),
      .head_we       (rec_head_we_q[k]),
      .tail_we       (rec_tail_we_q[k]),
      .rec_index     (rec_index_q),
      .record_wdata  (record_wdata),
      .invalidate    (cfg_l0_invalidate_q),
      .request       (request[k]),
      .request_line  (request_line[k]),
      .grant         (grant[k]),
      .fill_write    (fill_write[k]),
      .fill_word     (fill_word),
      .fill_data     (fill_data),
      .fill_last     (fill_last),
      .done          (done[k]),
      .fail          (fail[k]),
      .cause         (cause[4*k +: 4]),
      .tag_out       (tag_out[k]),
      .cycles        (cycles[16*k +: 16]),
      .retired       (retired[16*k +: 16])
    );
  end

  // ---------------------------------------------------------------------------
  // Fill requests and beats
  // ---------------------------------------------------------------------------

  tile_fill_arbiter u_fill (
    .clk            (clk),
    .reset_n        (reset_n),
    .request        (request),
    .request_line   (request_line),
    .grant          (grant),
    .fill_req_valid (fill_req_valid),
    .fill_req_addr  (fill_req_addr),
    .beat_valid     (fill_rsp_valid_q),
    .beat_data      (fill_rsp_data_q),
    .beat_last      (fill_rsp_last_q),
    .fill_write     (fill_write),
    .fill_word      (fill_word),
    .fill_data      (fill_data),
    .fill_last      (fill_last)
  );

  // ---------------------------------------------------------------------------
  // Status output flops
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seg_done <= '0;
      seg_fail <= '0;
    end else begin
      seg_done <= done;
      seg_fail <= fail;
    end
  end

  always_ff @(posedge clk) begin
    seg_cause   <= cause;
    seg_tag_out <= tag_out;
    seg_cycles  <= cycles;
    seg_retired <= retired;
  end

  // Scan inputs reach the chains only after stitching
  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
