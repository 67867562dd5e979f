// ============================================================================
// reset_xcheck_tb.sv : no unknown control output after reset
// ============================================================================
`timescale 1ps / 1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES   = 16;
  localparam int RUN_CYCLES     = 400;
  localparam int MIN_LITE_EDGES = RUN_CYCLES / 2 - 2;
  localparam int SCAN_CHAINS    = chk_pkg::SCAN_CHAINS;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   lite_rst_n = 1'b0;
  logic                   lite_phase = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   log_valid = 1'b0;
  logic [127:0]           log_data = '0;
  logic                   log_ready;
  logic                   retire_commit;
  logic                   retire_rollback;
  logic [15:0]            retire_segment;
  logic                   axi_arvalid;
  logic                   axi_arready = 1'b0;
  logic [31:0]            axi_araddr;
  logic [7:0]             axi_arlen;
  logic [2:0]             axi_arsize;
  logic [1:0]             axi_arburst;
  logic                   axi_arid;
  logic                   axi_rvalid = 1'b0;
  logic                   axi_rready;
  logic [127:0]           axi_rdata = '0;
  logic [1:0]             axi_rresp = '0;
  logic                   axi_rlast = 1'b0;
  logic                   axi_rid = 1'b0;
  logic                   lite_awvalid = 1'b0;
  logic                   lite_awready;
  logic [11:0]            lite_awaddr = '0;
  logic                   lite_wvalid = 1'b0;
  logic                   lite_wready;
  logic [31:0]            lite_wdata = '0;
  logic [3:0]             lite_wstrb = '0;
  logic                   lite_bvalid;
  logic                   lite_bready = 1'b0;
  logic [1:0]             lite_bresp;
  logic                   lite_arvalid = 1'b0;
  logic                   lite_arready;
  logic [11:0]            lite_araddr = '0;
  logic                   lite_rvalid;
  logic                   lite_rready = 1'b0;
  logic [31:0]            lite_rdata;
  logic [1:0]             lite_rresp;

  checker_array dut (.*);

  // A flat netlist keeps the gate cell's instance name but not the net
  logic lite_clk;

`ifdef GATE_LEVEL
  assign lite_clk = dut.\u_lite_clocking.u_gate.u_icg .GCLK;
`else
  assign lite_clk = dut.u_lite_clocking.u_gate.u_icg.GCLK;
`endif

  // 851 ps core clock
  always begin
    #425 clk = 1'b1;
    #426 clk = 1'b0;
  end

  // The master's clock rises at every second core edge
  always @(negedge clk) begin
    lite_phase <= !lite_phase;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 10;

  logic [CONTROLS-1:0] reported;
  logic [CONTROLS-1:0] unknown;
  logic                checking = 1'b0;
  int                  samples = 0;
  int                  failures = 0;
  int                  lite_edges = 0;
  string               names [CONTROLS] = '{
    "log_ready", "retire_commit", "retire_rollback", "retire_segment",
    "axi_arvalid", "axi_rready", "lite_awready/lite_wready",
    "lite_arready", "lite_bvalid/lite_rvalid", "scan_out"
  };

  always_comb begin
    unknown[0] = $isunknown(log_ready);
    unknown[1] = $isunknown(retire_commit);
    unknown[2] = $isunknown(retire_rollback);
    unknown[3] = $isunknown(retire_segment);
    unknown[4] = $isunknown(axi_arvalid);
    unknown[5] = $isunknown(axi_rready);
    unknown[6] = $isunknown({lite_awready, lite_wready});
    unknown[7] = $isunknown(lite_arready);
    unknown[8] = $isunknown({lite_bvalid, lite_rvalid});
    unknown[9] = $isunknown(scan_out);
  end

  // Sampled mid-cycle, away from both clocks' edges. Each output is
  // reported once, at its first unknown sample.
  always @(negedge clk) begin
    if (checking) begin
      samples <= samples + 1;
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown[i] && !reported[i]) begin
          $error("xcheck: %s unknown %0d cycles after reset", names[i], samples);
        end
      end
      reported <= reported | unknown;
    end
  end

  // The gated clock is low whenever clk is low, known or not, so it is
  // sampled a quarter period after the rising edge. A rise from 0 to x
  // triggers posedge, so only edges that reach 1 are counted.
  always @(posedge clk) begin
    #212;
    if (checking && $isunknown(lite_clk)) begin
      failures <= failures + 1;
    end
  end

  always @(posedge lite_clk) begin
    if (checking && lite_clk === 1'b1) begin
      lite_edges <= lite_edges + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    reported = '0;

    // The reset reaches log_ready through the synchronizer, so it must
    // still be unknown at the first sample. A run that starts it known is
    // not four-state and proves nothing.
    @(negedge clk);
    if (!$isunknown(log_ready)) begin
      $error("xcheck: log_ready known before the reset reached it");
    end

    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    checking   = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    checking   = 1'b0;

    if (samples < RUN_CYCLES - 1) begin
      $error("xcheck: only %0d samples taken", samples);
    end
    if (failures != 0) begin
      $error("xcheck: lite_clk unknown in %0d samples", failures);
    end
    if (lite_edges < MIN_LITE_EDGES) begin
      $error("xcheck: lite_clk rose %0d times in %0d cycles", lite_edges, RUN_CYCLES);
    end
    $display("xcheck: %0d samples, %0d lite_clk edges, unknown outputs %b",
             samples, lite_edges, reported);
    $finish;
  end

endmodule
