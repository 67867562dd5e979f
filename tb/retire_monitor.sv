// ============================================================================
// retire_monitor.sv : retire events against the expected list
// ============================================================================
module retire_monitor (
  input  logic        clk,
  input  int          cycle,
  input  bit          active,
  input  logic        retire_commit,
  input  logic        retire_rollback,
  input  logic [15:0] retire_segment,

  output int          events_seen,
  output int          commits_seen,
  output int          rollbacks_seen,
  output int          last_rollback_cycle,
  output logic [31:0] last_rollback_entry,
  output int          errors
);

  localparam int          MAX_EVENTS = 16384;
  localparam logic [31:0] LIST_END   = 32'hFFFF_FFFF;

  logic [31:0] expected [0:MAX_EVENTS-1];

  initial begin
    events_seen         = 0;
    commits_seen        = 0;
    rollbacks_seen      = 0;
    last_rollback_cycle = 0;
    last_rollback_entry = '0;
    errors              = 0;
  end

  function automatic string kind_name(input bit rollback);
    return rollback ? "rollback" : "commit";
  endfunction

  task automatic report(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: retire: %s", cycle, message);
  endtask

  // Pins are sampled at the rising edge, and an event is counted in the
  // cycle in which it was high (the value of cycle before the edge).
  always @(posedge clk) begin
    if (active) begin

      // Pulse rules
      if (retire_commit && retire_rollback)
        report($sformatf("commit and rollback high together (segment %0d)", retire_segment));
      if (!retire_commit && !retire_rollback && retire_segment !== 16'd0)
        report($sformatf("retire_segment %h while idle", retire_segment));

      // Event against the list
      if (retire_commit || retire_rollback) begin
        logic [31:0] entry;
        entry = (events_seen < MAX_EVENTS) ? expected[events_seen] : LIST_END;
        if (entry == LIST_END) begin
          report($sformatf("unexpected %s of segment %0d after %0d expected events",
                           kind_name(retire_rollback), retire_segment, events_seen));
        end else if (entry[31] != retire_rollback || entry[15:0] != retire_segment) begin
          report($sformatf("event %0d is %s of segment %0d, expected %s of segment %0d",
                           events_seen, kind_name(retire_rollback), retire_segment,
                           kind_name(entry[31]), entry[15:0]));
        end
        if (retire_rollback) begin
          rollbacks_seen      = rollbacks_seen + 1;
          last_rollback_cycle = cycle;
          last_rollback_entry = entry;
        end else begin
          commits_seen = commits_seen + 1;
        end
        events_seen      = events_seen + 1;
      end
    end
  end

endmodule
