// ============================================================================
// shared_icache.sv : shared instruction cache partition, two banks
// ============================================================================
module shared_icache
  import chk_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [CACHE_SCAN_CHAINS-1:0]            scan_in,
  output logic [CACHE_SCAN_CHAINS-1:0]            scan_out,

  // Fill requests and line beats, one set per bank
  input  logic [NUM_BANKS-1:0]                    fill_req_valid,
  input  logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0]   fill_req_addr,
  input  logic [NUM_BANKS-1:0][FILL_ID_W-1:0]     fill_req_id,
  output logic [NUM_BANKS-1:0]                    fill_rsp_valid,
  output logic [NUM_BANKS-1:0][127:0]             fill_rsp_data,
  output logic [NUM_BANKS-1:0]                    fill_rsp_last,
  output logic [NUM_BANKS-1:0][FILL_ID_W-1:0]     fill_rsp_id,

  // Configuration
  input  logic                                    cfg_invalidate,
  output logic                                    cfg_inval_busy,

  // AXI4 read master
  output logic                                    axi_arvalid,
  input  logic                                    axi_arready,
  output logic [31:0]                             axi_araddr,
  output logic [7:0]                              axi_arlen,
  output logic [2:0]                              axi_arsize,
  output logic [1:0]                              axi_arburst,
  output logic                                    axi_arid,
  input  logic                                    axi_rvalid,
  output logic                                    axi_rready,
  input  logic [127:0]                            axi_rdata,
  input  logic [1:0]                              axi_rresp,
  input  logic                                    axi_rlast,
  input  logic                                    axi_rid
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================
  logic rst_n_q;
  logic reset;
  logic unused_scan;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // Chains are stitched after synthesis
  assign scan_out = '0;
  assign unused_scan = scan_en | (|scan_in);

  // ==========================================================================
  // Port flops
  // ==========================================================================
  logic [NUM_BANKS-1:0]                  request_valid;
  logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0] request_address;
  logic [NUM_BANKS-1:0][FILL_ID_W-1:0]   request_id;
  logic                                  invalidate;

  always_ff @(posedge clk) begin
    request_valid <= fill_req_valid;
    request_address <= fill_req_addr;
    request_id <= fill_req_id;
    invalidate <= cfg_invalidate;
  end

  // ==========================================================================
  // Invalidate sequence
  // ==========================================================================
  logic [NUM_BANKS-1:0] bank_clearing;
  logic                 lookup_block;

  // Busy from reset and from the invalidate pulse until both banks are clear
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_inval_busy <= 1'b1;
    end else if (invalidate) begin
      cfg_inval_busy <= 1'b1;
    end else if (~|bank_clearing) begin
      cfg_inval_busy <= 1'b0;
    end
  end

  assign lookup_block = cfg_inval_busy | invalidate;

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [NUM_BANKS-1:0]                  miss_request;
  logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0] miss_address;
  logic [NUM_BANKS-1:0]                  miss_accepted;
  logic [NUM_BANKS-1:0]                  beat_valid;
  logic [127:0]                          beat_data;
  logic                                  beat_last;
  logic [NUM_BANKS-1:0]                  response_valid;
  logic [NUM_BANKS-1:0][127:0]           response_data;
  logic [NUM_BANKS-1:0]                  response_last;
  logic [NUM_BANKS-1:0][FILL_ID_W-1:0]   response_id;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    icache_bank u_bank (
      .clk             (clk),
      .reset           (reset),
      .request_valid   (request_valid[bank]),
      .request_address (request_address[bank]),
      .request_id      (request_id[bank]),
      .lookup_block    (lookup_block),
      .clear_start     (invalidate),
      .clearing        (bank_clearing[bank]),
      .miss_request    (miss_request[bank]),
      .miss_address    (miss_address[bank]),
      .miss_accepted   (miss_accepted[bank]),
      .beat_valid      (beat_valid[bank]),
      .beat_data       (beat_data),
      .beat_last       (beat_last),
      .response_valid  (response_valid[bank]),
      .response_data   (response_data[bank]),
      .response_last   (response_last[bank]),
      .response_id     (response_id[bank])
    );
  end

  // ==========================================================================
  // Output flops
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_rsp_valid <= '0;
      fill_rsp_last <= '0;
    end else begin
      fill_rsp_valid <= response_valid;
      fill_rsp_last <= response_last;
    end
  end

  always_ff @(posedge clk) begin
    fill_rsp_data <= response_data;
    fill_rsp_id <= response_id;
  end

  // ==========================================================================
  // Read port
  // ==========================================================================
  axi_read_master u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .miss_request  (miss_request),
    .miss_address  (miss_address),
    .miss_accepted (miss_accepted),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arid      (axi_arid),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rid       (axi_rid)
  );

endmodule
