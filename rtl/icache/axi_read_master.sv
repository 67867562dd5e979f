// ============================================================================
// axi_read_master.sv : AXI4 line bursts for both cache banks
// ============================================================================
module axi_read_master
  import chk_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    reset,

  // Bank side
  input  logic [NUM_BANKS-1:0]                    miss_request,
  input  logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0]   miss_address,
  output logic [NUM_BANKS-1:0]                    miss_accepted,
  output logic [NUM_BANKS-1:0]                    beat_valid,
  output logic [127:0]                            beat_data,
  output logic                                    beat_last,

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
  // Port flops
  // ==========================================================================
  logic         address_ready;
  logic         read_valid;
  logic [127:0] read_data;
  logic         read_last;
  logic         read_id;

  always_ff @(posedge clk) begin
    address_ready <= axi_arready;
    read_valid <= axi_rvalid;
    read_data <= axi_rdata;
    read_last <= axi_rlast;
    read_id <= axi_rid;
  end

  // The response is never checked, so OKAY and errors are used alike
  logic [1:0] unused_response;

  assign unused_response = axi_rresp;

  // Ready leaves reset one cycle after the logic behind it and enters it one cycle before
  always_ff @(posedge clk) begin
    axi_rready <= rst_n & ~reset;
  end

  // ==========================================================================
  // Address channel
  // ==========================================================================
  // ARREADY is seen a cycle late, so ARVALID is raised for single cycles,
  // and only after ARREADY was high with no address sent in the two cycles
  // before. The register slice in front cannot lower ARREADY then.
  logic                   address_sent;
  logic                   send;
  logic                   chosen;
  logic                   turn;
  logic [LINE_ADDR_W-1:0] chosen_address;
  logic [LINE_ADDR_W-1:0] line_address;

  assign send = address_ready & ~axi_arvalid & ~address_sent & (|miss_request);
  assign chosen = miss_request[1] & (turn | ~miss_request[0]);
  assign chosen_address = miss_address[chosen];

  always_ff @(posedge clk) begin
    if (reset) begin
      address_sent <= 1'b0;
      turn <= 1'b0;
    end else begin
      address_sent <= axi_arvalid;
      if (send) begin
        turn <= ~chosen;
      end
    end
  end

  always_ff @(posedge clk) begin
    axi_arvalid <= send & rst_n & ~reset;
  end

  always_ff @(posedge clk) begin
    if (send) begin
      line_address <= chosen_address;
      axi_arid <= chosen;
    end
  end

  assign axi_araddr = {line_address, 6'd0};
  assign axi_arlen = 8'd3;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'd1;

  // An address counts as taken only once ARREADY is seen high in its cycle
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_accept
    assign miss_accepted[bank] = address_sent & address_ready & (axi_arid == 1'(bank));
    assign beat_valid[bank] = read_valid & (read_id == 1'(bank));
  end

  assign beat_data = read_data;
  assign beat_last = read_last;

endmodule
