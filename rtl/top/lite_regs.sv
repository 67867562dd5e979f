// ============================================================================
// lite_regs.sv : AXI4-Lite slave and array registers
// ============================================================================
module lite_regs
  import chk_pkg::*;
(
  input  logic                    lite_clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    lite_awvalid,
  output logic                    lite_awready,
  input  logic [9:0]              lite_awaddr,
  input  logic                    lite_wvalid,
  output logic                    lite_wready,
  input  logic [15:0]             lite_wdata,
  output logic                    lite_bvalid,
  input  logic                    lite_bready,
  output logic [1:0]              lite_bresp,
  input  logic                    lite_arvalid,
  output logic                    lite_arready,
  input  logic [9:0]              lite_araddr,
  output logic                    lite_rvalid,
  input  logic                    lite_rready,
  output logic [31:0]             lite_rdata,
  output logic [1:0]              lite_rresp,
  input  logic [NUM_CHECKERS-1:0] busy,
  input  logic [3:0]              last_cause,
  input  logic [15:0]             last_segment,
  input  logic [31:0]             commit_count,
  input  logic [31:0]             rollback_count,
  input  logic [15:0]             perf_cycles,
  input  logic [15:0]             perf_retired,
  output logic [NUM_CHECKERS-1:0] enable,
  output logic [15:0]             watchdog,
  output logic                    inval_request,
  input  logic                    inval_done
);

  // Word offsets
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CONFIG     = 10'h001;
  localparam logic [9:0] ADDR_ENABLE     = 10'h002;
  localparam logic [9:0] ADDR_WATCHDOG   = 10'h003;
  localparam logic [9:0] ADDR_INVALIDATE = 10'h004;
  localparam logic [9:0] ADDR_BUSY       = 10'h005;
  localparam logic [9:0] ADDR_ROLLBACK   = 10'h006;
  localparam logic [9:0] ADDR_COMMITS    = 10'h007;
  localparam logic [9:0] ADDR_ROLLBACKS  = 10'h008;
  localparam logic [9:0] ADDR_PERF       = 10'h009;

  // Constants and reset values
  localparam logic [31:0]             ID_VALUE       = 32'h4348_4B10;
  localparam logic [31:0]             CONFIG_VALUE   = {16'd0, 8'(CHECKERS_PER_TILE), 8'(NUM_CHECKERS)};
  localparam logic [NUM_CHECKERS-1:0] ENABLE_RESET   = '1;
  localparam logic [15:0]             WATCHDOG_RESET = 16'h0800;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic write_ready;
  logic write_take;
  logic select_enable;
  logic select_watchdog;
  logic select_invalidate;
  logic invalidate_write;

  // Address and data are taken together, one cycle after both are valid.
  // The address is decoded at the edge that raises ready, because the input
  // delay leaves no time for a decoder in front of the register enables. The
  // master holds the address stable from valid to the handshake.
  assign write_take       = lite_awvalid & lite_wvalid & write_ready;
  assign invalidate_write = select_invalidate & lite_wdata[0];

  always_ff @(posedge lite_clk) begin
    select_enable     <= (lite_awaddr == ADDR_ENABLE);
    select_watchdog   <= (lite_awaddr == ADDR_WATCHDOG);
    select_invalidate <= (lite_awaddr == ADDR_INVALIDATE);
  end

  // An invalidate holds its response until the sequence on clk has ended
  always_ff @(posedge lite_clk) begin
    if (!port_rst_n) begin
      write_ready <= 1'b0;
      lite_bvalid <= 1'b0;
    end else begin
      write_ready <= lite_awvalid & lite_wvalid & !write_ready & !lite_bvalid & !inval_request;
      if (write_take && !invalidate_write) begin
        lite_bvalid <= 1'b1;
      end else if (inval_request && inval_done) begin
        lite_bvalid <= 1'b1;
      end else if (lite_bready) begin
        lite_bvalid <= 1'b0;
      end
    end
  end

  assign lite_awready = write_ready;
  assign lite_wready  = write_ready;
  assign lite_bresp   = 2'b00;

  // Configuration registers
  always_ff @(posedge lite_clk) begin
    if (!rst_n) begin
      enable        <= ENABLE_RESET;
      watchdog      <= WATCHDOG_RESET;
      inval_request <= 1'b0;
    end else begin
      if (write_take && select_enable) begin
        enable <= lite_wdata[NUM_CHECKERS-1:0];
      end
      if (write_take && select_watchdog) begin
        watchdog <= lite_wdata[15:0];
      end
      if (write_take && invalidate_write) begin
        inval_request <= 1'b1;
      end else if (inval_done) begin
        inval_request <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  logic [8:0]  read_select;
  logic [31:0] read_value;

  // Decoded at the edge that raises ready, as for writes
  always_ff @(posedge lite_clk) begin
    read_select[0] <= (lite_araddr == ADDR_ID);
    read_select[1] <= (lite_araddr == ADDR_CONFIG);
    read_select[2] <= (lite_araddr == ADDR_ENABLE);
    read_select[3] <= (lite_araddr == ADDR_WATCHDOG);
    read_select[4] <= (lite_araddr == ADDR_BUSY);
    read_select[5] <= (lite_araddr == ADDR_ROLLBACK);
    read_select[6] <= (lite_araddr == ADDR_COMMITS);
    read_select[7] <= (lite_araddr == ADDR_ROLLBACKS);
    read_select[8] <= (lite_araddr == ADDR_PERF);
  end

  // Core-domain values are clk flops sampled as levels at the accepting edge
  always_comb begin
    read_value = 32'd0;
    if (read_select[0]) begin
      read_value = read_value | ID_VALUE;
    end
    if (read_select[1]) begin
      read_value = read_value | CONFIG_VALUE;
    end
    if (read_select[2]) begin
      read_value = read_value | 32'(enable);
    end
    if (read_select[3]) begin
      read_value = read_value | {16'd0, watchdog};
    end
    if (read_select[4]) begin
      read_value = read_value | 32'(busy);
    end
    if (read_select[5]) begin
      read_value = read_value | {last_segment, 12'd0, last_cause};
    end
    if (read_select[6]) begin
      read_value = read_value | commit_count;
    end
    if (read_select[7]) begin
      read_value = read_value | rollback_count;
    end
    if (read_select[8]) begin
      read_value = read_value | {perf_retired, perf_cycles};
    end
  end

  always_ff @(posedge lite_clk) begin
    if (!port_rst_n) begin
      lite_arready <= 1'b0;
      lite_rvalid  <= 1'b0;
    end else begin
      lite_arready <= lite_arvalid & !lite_arready & !lite_rvalid;
      if (lite_arvalid && lite_arready) begin
        lite_rvalid <= 1'b1;
      end else if (lite_rready) begin
        lite_rvalid <= 1'b0;
      end
    end
  end

  // Ready is only high while the master holds a valid address. The data
  // register loads on ready alone to keep the pins out of its enable.
  always_ff @(posedge lite_clk) begin
    if (lite_arready) begin
      lite_rdata <= read_value;
    end
  end

  assign lite_rresp = 2'b00;

endmodule
