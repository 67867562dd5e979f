// ============================================================================
// port_monitor.sv : reset windows, lite clock phase and unknowns at the ports
// ============================================================================
module port_monitor (
  input  logic        clk,
  input  int          cycle,
  input  bit          lite_edge,
  input  bit          armed,
  input  bit          phase_check,
  input  bit          unknown_check,

  // Resets
  input  logic        rst_n,
  input  logic        lite_rst_n,

  // Log link and retire
  input  logic        log_valid,
  input  logic        log_ready,
  input  logic        retire_commit,
  input  logic        retire_rollback,
  input  logic [15:0] retire_segment,

  // AXI4 read
  input  logic        axi_arvalid,
  input  logic [31:0] axi_araddr,
  input  logic        axi_arid,
  input  logic        axi_rvalid,
  input  logic        axi_rready,

  // AXI4-Lite
  input  logic        lite_awvalid,
  input  logic        lite_awready,
  input  logic        lite_wready,
  input  logic        lite_bvalid,
  input  logic        lite_bready,
  input  logic [1:0]  lite_bresp,
  input  logic        lite_arvalid,
  input  logic        lite_arready,
  input  logic        lite_rvalid,
  input  logic        lite_rready,
  input  logic [31:0] lite_rdata,
  input  logic [1:0]  lite_rresp,

  output int          errors
);

  // ------------------------------------------------------------------------
  // Reset windows
  // ------------------------------------------------------------------------
  // Both resets pass two synchronizer flops and a port reset flop before the
  // handshake flop, which enters reset one cycle before the logic behind it.
  // A port may therefore still take a transfer at the first ENTRY_EDGES
  // edges at which its reset is seen low, and must be closed from then on.
  // On release it stays closed at least for the EXIT_EDGES edges that the
  // synchronizer needs. axi_rready must be high from RREADY_EDGES edges
  // after the release, a few cycles after the port reset has ended.
  localparam int ENTRY_EDGES  = 4;
  localparam int EXIT_EDGES   = 3;
  localparam int RREADY_EDGES = 8;

  int core_low_edges;
  int core_high_edges;
  int lite_low_edges;
  int lite_high_edges;

  // Outstanding AXI4-Lite transfers
  int writes_open;
  int reads_open;

  // Last sample of the lite outputs
  bit          lite_sampled;
  logic [4:0]  lite_ready_last;
  logic [1:0]  bresp_last;
  logic [31:0] rdata_last;
  logic [1:0]  rresp_last;

  initial begin
    core_low_edges        = 0;
    core_high_edges       = 0;
    lite_low_edges        = 0;
    lite_high_edges       = 0;
    writes_open           = 0;
    reads_open            = 0;
    lite_sampled          = 1'b0;
    lite_ready_last       = '0;
    bresp_last            = '0;
    rdata_last            = '0;
    rresp_last            = '0;
    errors                = 0;
  end

  task automatic report(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: ports: %s", cycle, message);
  endtask

  function automatic bit closed(input int low_edges, input int high_edges);
    return (low_edges > ENTRY_EDGES) || (low_edges == 0 && high_edges <= EXIT_EDGES);
  endfunction

  // ------------------------------------------------------------------------
  // Core domain ports, every edge
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
    end else begin
      core_low_edges  = 0;
      core_high_edges = core_high_edges + 1;
    end

    if (armed && closed(core_low_edges, core_high_edges)) begin
      if (log_ready === 1'b1 && log_valid === 1'b1)
        report("record accepted while the core domain is in reset");
      else if (log_ready === 1'b1)
        report("log_ready high while the core domain is in reset");
      if (axi_arvalid === 1'b1)
        report("axi_arvalid high while the core domain is in reset");
      if (axi_rready === 1'b1 && axi_rvalid === 1'b1)
        report("AXI4 read beat taken while the core domain is in reset");
      else if (axi_rready === 1'b1)
        report("axi_rready high while the core domain is in reset");
    end

    if (rst_n === 1'b1 && core_high_edges > RREADY_EDGES && axi_rready !== 1'b1)
      report("axi_rready low while the core domain is out of reset");

    if (unknown_check) begin
      if ($isunknown({log_ready, retire_commit, retire_rollback, retire_segment}))
        report("unknown value on log_ready or the retire outputs");
      if ($isunknown({axi_arvalid, axi_rready}))
        report("unknown value on axi_arvalid or axi_rready");
      if (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arid}))
        report("unknown AXI4 read address while axi_arvalid is high");
    end
  end

  // ------------------------------------------------------------------------
  // AXI4-Lite port, lite clock edges
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [4:0] lite_ready;
    lite_ready = {lite_awready, lite_wready, lite_bvalid, lite_arready, lite_rvalid};

    // The lite outputs may only move at a lite clock edge. The sample at a
    // lite edge holds what the ordinary edge before it left, so it must
    // equal the sample taken there.
    if (phase_check && lite_sampled && lite_edge) begin
      if (lite_ready !== lite_ready_last)
        report($sformatf("AXI4-Lite handshake outputs changed off the lite clock edge (%b to %b)",
                         lite_ready_last, lite_ready));
      else if ((lite_bvalid === 1'b1 && lite_bresp !== bresp_last) ||
               (lite_rvalid === 1'b1 && (lite_rdata !== rdata_last || lite_rresp !== rresp_last)))
        report("AXI4-Lite response changed off the lite clock edge");
    end
    lite_sampled    = 1'b1;
    lite_ready_last = lite_ready;
    bresp_last      = lite_bresp;
    rdata_last      = lite_rdata;
    rresp_last      = lite_rresp;

    if (lite_edge) begin
      if (lite_rst_n === 1'b0) begin
        lite_low_edges  = lite_low_edges + 1;
        lite_high_edges = 0;
      end else begin
        lite_low_edges  = 0;
        lite_high_edges = lite_high_edges + 1;
      end

      if (closed(lite_low_edges, lite_high_edges)) begin
        if (armed && lite_ready !== 5'd0)
          report($sformatf("AXI4-Lite handshake outputs %b while the lite domain is in reset", lite_ready));
        writes_open = 0;
        reads_open  = 0;
      end else begin
        if (lite_awvalid === 1'b1 && lite_awready === 1'b1)
          writes_open = writes_open + 1;
        if (lite_arvalid === 1'b1 && lite_arready === 1'b1)
          reads_open = reads_open + 1;
        if (lite_bvalid === 1'b1 && lite_bready === 1'b1) begin
          if (writes_open == 0)
            report("write response with no write outstanding");
          else
            writes_open = writes_open - 1;
          if (lite_bresp !== 2'b00)
            report($sformatf("BRESP %0d, expected OKAY", lite_bresp));
        end
        if (lite_rvalid === 1'b1 && lite_rready === 1'b1) begin
          if (reads_open == 0)
            report("read response with no read outstanding");
          else
            reads_open = reads_open - 1;
          if (lite_rresp !== 2'b00)
            report($sformatf("RRESP %0d, expected OKAY", lite_rresp));
        end
      end

      if (unknown_check && lite_high_edges > EXIT_EDGES && $isunknown(lite_ready))
        report("unknown value on an AXI4-Lite handshake output");
    end
  end

endmodule
