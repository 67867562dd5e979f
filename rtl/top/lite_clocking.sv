// ============================================================================
// lite_clocking.sv : AXI4-Lite clock gate and its phase divider
// ============================================================================
module lite_clocking (
  input  logic clk,
  input  logic lite_rst_n,
  input  logic lite_phase,
  input  logic scan_en,
  output logic lite_clk
);

  logic phase_q;
  logic load_n;
  logic divider;

  // Phase pin
  always_ff @(posedge clk) begin
    phase_q <= lite_phase;
  end

  // Lite reset seen on clk
  sync_2ff u_load_sync (
    .clk (clk),
    .d   (lite_rst_n),
    .q   (load_n)
  );

  // The divider has no reset and loads the registered phase only while the
  // lite reset is seen on clk. It toggles otherwise, because the lite clock
  // must neither stop nor run at full rate on a core reset or a stuck phase.
  // A lite_clk rising edge falls on clk edge k + 2 for every clk edge k that
  // samples lite_phase high during the lite reset. With lite_phase toggling
  // every cycle, these are the clk edges that sample lite_phase high.
  always_ff @(posedge clk) begin
    if (!load_n) begin
      divider <= phase_q;
    end else begin
      divider <= !divider;
    end
  end

  // Gated branch of clk
  clock_gate u_gate (
    .clk         (clk),
    .enable      (divider),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

endmodule
