// ============================================================================
// checker_array.sv : parallel checker array top level
// ============================================================================
module checker_array
  import chk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   lite_rst_n,
  input  logic                   lite_phase,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   log_valid,
  input  logic [127:0]           log_data,
  output logic                   log_ready,
  output logic                   retire_commit,
  output logic                   retire_rollback,
  output logic [15:0]            retire_segment,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic                   axi_arid,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [127:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,
  input  logic                   axi_rid,
  input  logic                   lite_awvalid,
  output logic                   lite_awready,
  input  logic [11:0]            lite_awaddr,
  input  logic                   lite_wvalid,
  output logic                   lite_wready,
  input  logic [31:0]            lite_wdata,
  input  logic [3:0]             lite_wstrb,
  output logic                   lite_bvalid,
  input  logic                   lite_bready,
  output logic [1:0]             lite_bresp,
  input  logic                   lite_arvalid,
  output logic                   lite_arready,
  input  logic [11:0]            lite_araddr,
  output logic                   lite_rvalid,
  input  logic                   lite_rready,
  output logic [31:0]            lite_rdata,
  output logic [1:0]             lite_rresp
);

  localparam int N = NUM_CHECKERS;
  localparam int C = CHECKERS_PER_TILE;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic lite_clk;
  logic core_rst_n;
  logic core_port_rst_n;
  logic lite_logic_rst_n;
  logic lite_port_rst_n;
  logic partition_rst_n;

  lite_clocking u_lite_clocking (
    .clk        (clk),
    .lite_rst_n (lite_rst_n),
    .lite_phase (lite_phase),
    .scan_en    (scan_en),
    .lite_clk   (lite_clk)
  );

  reset_sequencer u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .rst_n      (core_rst_n),
    .port_rst_n (core_port_rst_n)
  );

  reset_sequencer u_lite_reset (
    .clk        (lite_clk),
    .reset_in_n (lite_rst_n),
    .rst_n      (lite_logic_rst_n),
    .port_rst_n (lite_port_rst_n)
  );

  // Partitions take the logic reset through one more flop
  always_ff @(posedge clk) begin
    partition_rst_n <= core_rst_n;
  end

  // ---------------------------------------------------------------------------
  // Dispatch and retire
  // ---------------------------------------------------------------------------

  logic [N-1:0]         enable_lite;
  logic [N-1:0]         enable_core;
  logic [15:0]          watchdog_lite;
  logic [N-1:0]         busy;
  logic [127:0]         rec_data;
  logic [3:0]           rec_index;
  logic [N-1:0]         rec_body_we;
  logic [N-1:0]         rec_head_we;
  logic [N-1:0]         rec_tail_we;
  logic [N-1:0]         seg_start;
  logic [N-1:0]         seg_tag;
  logic [N-1:0]         seg_abort;
  logic                 push_valid;
  logic [3:0]           push_checker;
  logic [15:0]          push_segment;
  logic                 push_tag;
  logic                 push_overflow;
  logic [N-1:0]         release_mask;
  logic                 rollback;
  logic [N-1:0]         status_done;
  logic [N-1:0]         status_fail;
  logic [N-1:0][3:0]    status_cause;
  logic [N-1:0]         status_tag;
  logic [N-1:0][15:0]   status_cycles;
  logic [N-1:0][15:0]   status_retired;
  logic [3:0]           last_cause;
  logic [15:0]          last_segment;
  logic [31:0]          commit_count;
  logic [31:0]          rollback_count;
  logic [15:0]          perf_cycles;
  logic [15:0]          perf_retired;

  // Checker enables on clk
  always_ff @(posedge clk) begin
    enable_core <= enable_lite;
  end

  dispatcher u_dispatcher (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .log_valid     (log_valid),
    .log_data      (log_data),
    .log_ready     (log_ready),
    .cfg_enable    (enable_core),
    .busy          (busy),
    .rec_data      (rec_data),
    .rec_index     (rec_index),
    .rec_body_we   (rec_body_we),
    .rec_head_we   (rec_head_we),
    .rec_tail_we   (rec_tail_we),
    .seg_start     (seg_start),
    .seg_tag       (seg_tag),
    .push_valid    (push_valid),
    .push_checker  (push_checker),
    .push_segment  (push_segment),
    .push_tag      (push_tag),
    .push_overflow (push_overflow),
    .release_mask  (release_mask),
    .rollback      (rollback)
  );

  retire_unit u_retire_unit (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (core_port_rst_n),
    .push_valid      (push_valid),
    .push_checker    (push_checker),
    .push_segment    (push_segment),
    .push_tag        (push_tag),
    .push_overflow   (push_overflow),
    .seg_done        (status_done),
    .seg_fail        (status_fail),
    .seg_cause       (status_cause),
    .seg_tag_out     (status_tag),
    .seg_cycles      (status_cycles),
    .seg_retired     (status_retired),
    .seg_abort       (seg_abort),
    .release_mask    (release_mask),
    .rollback        (rollback),
    .retire_commit   (retire_commit),
    .retire_rollback (retire_rollback),
    .retire_segment  (retire_segment),
    .last_cause      (last_cause),
    .last_segment    (last_segment),
    .commit_count    (commit_count),
    .rollback_count  (rollback_count),
    .perf_cycles     (perf_cycles),
    .perf_retired    (perf_retired)
  );

  // ---------------------------------------------------------------------------
  // Tile channels
  // ---------------------------------------------------------------------------

  logic [NUM_TILES-1:0][127:0]             tile_rec_data;
  logic [NUM_TILES-1:0][REC_INDEX_W-1:0]   tile_rec_index;
  logic [NUM_TILES-1:0][C-1:0]             tile_rec_body_we;
  logic [NUM_TILES-1:0][C-1:0]             tile_rec_head_we;
  logic [NUM_TILES-1:0][C-1:0]             tile_rec_tail_we;
  logic [NUM_TILES-1:0][C-1:0]             tile_seg_start;
  logic [NUM_TILES-1:0][C-1:0]             tile_seg_tag;
  logic [NUM_TILES-1:0][C-1:0]             tile_seg_abort;
  logic [NUM_TILES-1:0][15:0]              tile_watchdog;
  logic [NUM_TILES-1:0]                    tile_l0_invalidate;
  logic [NUM_TILES-1:0][C-1:0]             tile_seg_done;
  logic [NUM_TILES-1:0][C-1:0]             tile_seg_fail;
  logic [NUM_TILES-1:0][C-1:0][3:0]        tile_seg_cause;
  logic [NUM_TILES-1:0][C-1:0]             tile_seg_tag_out;
  logic [NUM_TILES-1:0][C-1:0][15:0]       tile_seg_cycles;
  logic [NUM_TILES-1:0][C-1:0][15:0]       tile_seg_retired;
  logic                                    l0_invalidate;

  // One stage per tile, placed in the channel beside it
  for (genvar t = 0; t < NUM_TILES; t++) begin : gen_channel
    record_channel u_record_channel (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .rec_data           (rec_data),
      .rec_index          (rec_index),
      .rec_body_we        (rec_body_we[t*C +: C]),
      .rec_head_we        (rec_head_we[t*C +: C]),
      .rec_tail_we        (rec_tail_we[t*C +: C]),
      .seg_start          (seg_start[t*C +: C]),
      .seg_tag            (seg_tag[t*C +: C]),
      .seg_abort          (seg_abort[t*C +: C]),
      .watchdog           (watchdog_lite),
      .l0_invalidate      (l0_invalidate),
      .tile_rec_data      (tile_rec_data[t]),
      .tile_rec_index     (tile_rec_index[t]),
      .tile_rec_body_we   (tile_rec_body_we[t]),
      .tile_rec_head_we   (tile_rec_head_we[t]),
      .tile_rec_tail_we   (tile_rec_tail_we[t]),
      .tile_seg_start     (tile_seg_start[t]),
      .tile_seg_tag       (tile_seg_tag[t]),
      .tile_seg_abort     (tile_seg_abort[t]),
      .tile_watchdog      (tile_watchdog[t]),
      .tile_l0_invalidate (tile_l0_invalidate[t])
    );

    status_channel u_status_channel (
      .clk              (clk),
      .tile_seg_done    (tile_seg_done[t]),
      .tile_seg_fail    (tile_seg_fail[t]),
      .tile_seg_cause   (tile_seg_cause[t]),
      .tile_seg_tag_out (tile_seg_tag_out[t]),
      .tile_seg_cycles  (tile_seg_cycles[t]),
      .tile_seg_retired (tile_seg_retired[t]),
      .seg_done         (status_done[t*C +: C]),
      .seg_fail         (status_fail[t*C +: C]),
      .seg_cause        (status_cause[t*C +: C]),
      .seg_tag_out      (status_tag[t*C +: C]),
      .seg_cycles       (status_cycles[t*C +: C]),
      .seg_retired      (status_retired[t*C +: C])
    );
  end

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  logic [NUM_TILES-1:0]                    tile_fill_req_valid;
  logic [NUM_TILES-1:0][LINE_ADDR_W-1:0]   tile_fill_req_addr;
  logic [NUM_TILES-1:0]                    tile_fill_rsp_valid;
  logic [NUM_TILES-1:0][127:0]             tile_fill_rsp_data;
  logic [NUM_TILES-1:0]                    tile_fill_rsp_last;

  checker_tile u_tile0 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .rec_data          (tile_rec_data[0]),
    .rec_index         (tile_rec_index[0]),
    .rec_body_we       (tile_rec_body_we[0]),
    .rec_head_we       (tile_rec_head_we[0]),
    .rec_tail_we       (tile_rec_tail_we[0]),
    .seg_start         (tile_seg_start[0]),
    .seg_tag           (tile_seg_tag[0]),
    .seg_abort         (tile_seg_abort[0]),
    .seg_done          (tile_seg_done[0]),
    .seg_fail          (tile_seg_fail[0]),
    .seg_cause         (tile_seg_cause[0]),
    .seg_tag_out       (tile_seg_tag_out[0]),
    .seg_cycles        (tile_seg_cycles[0]),
    .seg_retired       (tile_seg_retired[0]),
    .cfg_watchdog      (tile_watchdog[0]),
    .cfg_l0_invalidate (tile_l0_invalidate[0]),
    .fill_req_valid    (tile_fill_req_valid[0]),
    .fill_req_addr     (tile_fill_req_addr[0]),
    .fill_rsp_valid    (tile_fill_rsp_valid[0]),
    .fill_rsp_data     (tile_fill_rsp_data[0]),
    .fill_rsp_last     (tile_fill_rsp_last[0])
  );

  checker_tile u_tile1 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .rec_data          (tile_rec_data[1]),
    .rec_index         (tile_rec_index[1]),
    .rec_body_we       (tile_rec_body_we[1]),
    .rec_head_we       (tile_rec_head_we[1]),
    .rec_tail_we       (tile_rec_tail_we[1]),
    .seg_start         (tile_seg_start[1]),
    .seg_tag           (tile_seg_tag[1]),
    .seg_abort         (tile_seg_abort[1]),
    .seg_done          (tile_seg_done[1]),
    .seg_fail          (tile_seg_fail[1]),
    .seg_cause         (tile_seg_cause[1]),
    .seg_tag_out       (tile_seg_tag_out[1]),
    .seg_cycles        (tile_seg_cycles[1]),
    .seg_retired       (tile_seg_retired[1]),
    .cfg_watchdog      (tile_watchdog[1]),
    .cfg_l0_invalidate (tile_l0_invalidate[1]),
    .fill_req_valid    (tile_fill_req_valid[1]),
    .fill_req_addr     (tile_fill_req_addr[1]),
    .fill_rsp_valid    (tile_fill_rsp_valid[1]),
    .fill_rsp_data     (tile_fill_rsp_data[1]),
    .fill_rsp_last     (tile_fill_rsp_last[1])
  );

  checker_tile u_tile2 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .rec_data          (tile_rec_data[2]),
    .rec_index         (tile_rec_index[2]),
    .rec_body_we       (tile_rec_body_we[2]),
    .rec_head_we       (tile_rec_head_we[2]),
    .rec_tail_we       (tile_rec_tail_we[2]),
    .seg_start         (tile_seg_start[2]),
    .seg_tag           (tile_seg_tag[2]),
    .seg_abort         (tile_seg_abort[2]),
    .seg_done          (tile_seg_done[2]),
    .seg_fail          (tile_seg_fail[2]),
    .seg_cause         (tile_seg_cause[2]),
    .seg_tag_out       (tile_seg_tag_out[2]),
    .seg_cycles        (tile_seg_cycles[2]),
    .seg_retired       (tile_seg_retired[2]),
    .cfg_watchdog      (tile_watchdog[2]),
    .cfg_l0_invalidate (tile_l0_invalidate[2]),
    .fill_req_valid    (tile_fill_req_valid[2]),
    .fill_req_addr     (tile_fill_req_addr[2]),
    .fill_rsp_valid    (tile_fill_rsp_valid[2]),
    .fill_rsp_data     (tile_fill_rsp_data[2]),
    .fill_rsp_last     (tile_fill_rsp_last[2])
  );

  checker_tile u_tile3 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .rec_data          (tile_rec_data[3]),
    .rec_index         (tile_rec_index[3]),
    .rec_body_we       (tile_rec_body_we[3]),
    .rec_head_we       (tile_rec_head_we[3]),
    .rec_tail_we       (tile_rec_tail_we[3]),
    .seg_start         (tile_seg_start[3]),
    .seg_tag           (tile_seg_tag[3]),
    .seg_abort         (tile_seg_abort[3]),
    .seg_done          (tile_seg_done[3]),
    .seg_fail          (tile_seg_fail[3]),
    .seg_cause         (tile_seg_cause[3]),
    .seg_tag_out       (tile_seg_tag_out[3]),
    .seg_cycles        (tile_seg_cycles[3]),
    .seg_retired       (tile_seg_retired[3]),
    .cfg_watchdog      (tile_watchdog[3]),
    .cfg_l0_invalidate (tile_l0_invalidate[3]),
    .fill_req_valid    (tile_fill_req_valid[3]),
    .fill_req_addr     (tile_fill_req_addr[3]),
    .fill_rsp_valid    (tile_fill_rsp_valid[3]),
    .fill_rsp_data     (tile_fill_rsp_data[3]),
    .fill_rsp_last     (tile_fill_rsp_last[3])
  );

  // ---------------------------------------------------------------------------
  // Fills and invalidation
  // ---------------------------------------------------------------------------

  logic                                    inval_request;
  logic                                    inval_done;
  logic                                    fill_hold;
  logic                                    cache_invalidate;
  logic                                    cache_inval_busy;
  logic [NUM_BANKS-1:0]                    bank_req_valid;
  logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0]   bank_req_addr;
  logic [NUM_BANKS-1:0][FILL_ID_W-1:0]     bank_req_id;
  logic [NUM_BANKS-1:0]                    bank_rsp_valid;
  logic [NUM_BANKS-1:0][127:0]             bank_rsp_data;
  logic [NUM_BANKS-1:0]                    bank_rsp_last;
  logic [NUM_BANKS-1:0][FILL_ID_W-1:0]     bank_rsp_id;

  invalidate_sequencer u_invalidate_sequencer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .request          (inval_request),
    .done             (inval_done),
    .hold             (fill_hold),
    .cache_invalidate (cache_invalidate),
    .cache_busy       (cache_inval_busy),
    .l0_invalidate    (l0_invalidate)
  );

  fill_fabric u_fill_fabric (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (fill_hold),
    .tile_req_valid (tile_fill_req_valid),
    .tile_req_addr  (tile_fill_req_addr),
    .tile_rsp_valid (tile_fill_rsp_valid),
    .tile_rsp_data  (tile_fill_rsp_data),
    .tile_rsp_last  (tile_fill_rsp_last),
    .bank_req_valid (bank_req_valid),
    .bank_req_addr  (bank_req_addr),
    .bank_req_id    (bank_req_id),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_last  (bank_rsp_last),
    .bank_rsp_id    (bank_rsp_id)
  );

  // ---------------------------------------------------------------------------
  // Shared cache and AXI4 read port
  // ---------------------------------------------------------------------------

  logic                                    cache_arvalid;
  logic                                    cache_arready;
  logic [31:0]                             cache_araddr;
  logic [7:0]                              cache_arlen;
  logic [2:0]                              cache_arsize;
  logic [1:0]                              cache_arburst;
  logic                                    cache_arid;
  logic                                    cache_rvalid;
  logic                                    cache_rready;
  logic                                    cache_rready_q;
  logic [127:0]                            cache_rdata;
  logic [1:0]                              cache_rresp;
  logic                                    cache_rlast;
  logic                                    cache_rid;

  shared_icache u_icache (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .fill_req_valid (bank_req_valid),
    .fill_req_addr  (bank_req_addr),
    .fill_req_id    (bank_req_id),
    .fill_rsp_valid (bank_rsp_valid),
    .fill_rsp_data  (bank_rsp_data),
    .fill_rsp_last  (bank_rsp_last),
    .fill_rsp_id    (bank_rsp_id),
    .cfg_invalidate (cache_invalidate),
    .cfg_inval_busy (cache_inval_busy),
    .axi_arvalid    (cache_arvalid),
    .axi_arready    (cache_arready),
    .axi_araddr     (cache_araddr),
    .axi_arlen      (cache_arlen),
    .axi_arsize     (cache_arsize),
    .axi_arburst    (cache_arburst),
    .axi_arid       (cache_arid),
    .axi_rvalid     (cache_rvalid),
    .axi_rready     (cache_rready),
    .axi_rdata      (cache_rdata),
    .axi_rresp      (cache_rresp),
    .axi_rlast      (cache_rlast),
    .axi_rid        (cache_rid)
  );

  axi_register_slice #(
    .WIDTH (46)
  ) u_ar_slice (
    .clk       (clk),
    .rst_n     (core_port_rst_n),
    .in_valid  (cache_arvalid),
    .in_ready  (cache_arready),
    .in_data   ({cache_araddr, cache_arlen, cache_arsize, cache_arburst, cache_arid}),
    .out_valid (axi_arvalid),
    .out_ready (axi_arready),
    .out_data  ({axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid})
  );

  // The slice takes a registered copy of the cache's ready, which stays high
  // out of reset, to keep every cache output behind a top flop.
  always_ff @(posedge clk) begin
    if (!core_port_rst_n) begin
      cache_rready_q <= 1'b0;
    end else begin
      cache_rready_q <= cache_rready;
    end
  end

  axi_register_slice #(
    .WIDTH (132)
  ) u_r_slice (
    .clk       (clk),
    .rst_n     (core_port_rst_n),
    .in_valid  (axi_rvalid),
    .in_ready  (axi_rready),
    .in_data   ({axi_rdata, axi_rresp, axi_rlast, axi_rid}),
    .out_valid (cache_rvalid),
    .out_ready (cache_rready_q),
    .out_data  ({cache_rdata, cache_rresp, cache_rlast, cache_rid})
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite registers
  // ---------------------------------------------------------------------------

  lite_regs u_lite_regs (
    .lite_clk       (lite_clk),
    .rst_n          (lite_logic_rst_n),
    .port_rst_n     (lite_port_rst_n),
    .lite_awvalid   (lite_awvalid),
    .lite_awready   (lite_awready),
    .lite_awaddr    (lite_awaddr[11:2]),
    .lite_wvalid    (lite_wvalid),
    .lite_wready    (lite_wready),
    .lite_wdata     (lite_wdata[15:0]),
    .lite_bvalid    (lite_bvalid),
    .lite_bready    (lite_bready),
    .lite_bresp     (lite_bresp),
    .lite_arvalid   (lite_arvalid),
    .lite_arready   (lite_arready),
    .lite_araddr    (lite_araddr[11:2]),
    .lite_rvalid    (lite_rvalid),
    .lite_rready    (lite_rready),
    .lite_rdata     (lite_rdata),
    .lite_rresp     (lite_rresp),
    .busy           (busy),
    .last_cause     (last_cause),
    .last_segment   (last_segment),
    .commit_count   (commit_count),
    .rollback_count (rollback_count),
    .perf_cycles    (perf_cycles),
    .perf_retired   (perf_retired),
    .enable         (enable_lite),
    .watchdog       (watchdog_lite),
    .inval_request  (inval_request),
    .inval_done     (inval_done)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // The top's own chains are stitched in the layout
  assign scan_out[11:10] = 2'b00;

  // Pins that no logic reads: the top's own scan inputs, the ignored write
  // strobes, the byte offset of AXI4-Lite addresses and the write data bits
  // that no register holds
  logic unused_pins;

  assign unused_pins = &{1'b0, scan_in[11:10], lite_wstrb, lite_awaddr[1:0], lite_araddr[1:0], lite_wdata[31:16]};

endmodule
