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
  logic divider_q;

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

  // The divider and its delayed copy have no reset. During the lite reset
  // the divider follows the registered phase, but it rises only from low and
  // never stays low for more than two cycles, so a stuck or glitching
  // lite_phase can neither stop the lite clock nor run it at full rate. Once
  // in step, a lite_clk rising edge falls on clk edge k + 2 for every clk
  // edge k that samples lite_phase high; with lite_phase toggling every
  // cycle, these are the clk edges that sample lite_phase high. Outside the
  // lite reset the divider only toggles.
  always_ff @(posedge clk) begin
    divider_q <= divider;
  end

  always_ff @(posedge clk) begin
    if (!load_n) begin
      divider <= (phase_q && !divider) || (!divider && !divider_q);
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
