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
  logic phase_d;
  logic phase_changed;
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

  // The divider has no reset. During the lite reset, in a cycle in which the
  // registered phase has just changed, it takes that phase, but it rises
  // only from low; in any other cycle it toggles. A toggling lite_phase
  // therefore brings it in step within two cycles, and a stuck or glitching
  // one can neither stop the lite clock nor run it at full rate. Once in
  // step, a lite_clk rising edge falls on clk edge k + 2 for every clk edge
  // k that samples lite_phase high; with lite_phase toggling every cycle,
  // these are the clk edges that sample lite_phase high.
  always_ff @(posedge clk) begin
    phase_d <= phase_q;
  end

  assign phase_changed = (phase_q != phase_d);

  always_ff @(posedge clk) begin
    if (!load_n && phase_changed) begin
      divider <= phase_q && !divider;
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
