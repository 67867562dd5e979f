// ============================================================================
// reset_sequencer.sv : synchronized logic and port resets
// ============================================================================
module reset_sequencer (
  input  logic clk,
  input  logic reset_in_n,
  output logic rst_n,
  output logic port_rst_n
);

  logic synced_n;
  logic first_n;
  logic second_n;
  logic port_n;

  // Assertion and release both pass the synchronizer
  sync_2ff u_sync (
    .clk (clk),
    .d   (reset_in_n),
    .q   (synced_n)
  );

  // The port reset covers the logic reset by one cycle on each side, also
  // for a one-cycle pulse. A port then never handshakes while the logic
  // behind it is in reset.
  always_ff @(posedge clk) begin
    first_n  <= synced_n;
    second_n <= first_n;
    port_n   <= synced_n & first_n & second_n;
  end

  assign rst_n      = second_n;
  assign port_rst_n = port_n;

endmodule
