// ============================================================================
// checker_watchdog.sv : retirement timeout counter
// ============================================================================
module checker_watchdog (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        reload,
  input  logic [15:0] limit,
  output logic        expired
);

  logic [15:0] remaining;

  // Loaded on entry to replay and on every retirement, so the limit-th empty cycle expires
  always_ff @(posedge clk) begin
    if (!rst_n || !enable || reload) begin
      remaining <= limit;
    end
    else if (remaining != 16'd0) begin
      remaining <= remaining - 16'd1;
    end
  end

  assign expired = enable && !reload && (remaining <= 16'd1);

endmodule
