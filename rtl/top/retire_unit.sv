// ============================================================================
// retire_unit.sv : in-order segment retire, commit and rollback
// ============================================================================
module retire_unit
  import chk_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       push_valid,
  input  logic [3:0]                 push_checker,
  input  logic [15:0]                push_segment,
  input  logic                       push_tag,
  input  logic                       push_overflow,
  input  logic [NUM_CHECKERS-1:0]    seg_done,
  input  logic [NUM_CHECKERS-1:0]    seg_fail,
  input  logic [4*NUM_CHECKERS-1:0]  seg_cause,
  input  logic [NUM_CHECKERS-1:0]    seg_tag_out,
  input  logic [16*NUM_CHECKERS-1:0] seg_cycles,
  input  logic [16*NUM_CHECKERS-1:0] seg_retired,
  output logic [NUM_CHECKERS-1:0]    seg_abort,
  output logic [NUM_CHECKERS-1:0]    release_mask,
  output logic                       rollback,
  output logic                       retire_commit,
  output logic                       retire_rollback,
  output logic [15:0]                retire_segment,
  output logic [3:0]                 last_cause,
  output logic [15:0]                last_segment,
  output logic [31:0]                commit_count,
  output logic [31:0]                rollback_count,
  output logic [15:0]                perf_cycles,
  output logic [15:0]                perf_retired
);

  localparam int N       = NUM_CHECKERS;
  localparam int COUNT_W = $clog2(N + 1);

  // ==========================================================================
  // Order queue
  // ==========================================================================

  // Entry 0 is the oldest segment. Every queued checker is distinct, so N
  // entries never fill.
  logic [CHECKER_ID_W-1:0] entry_checker  [N];
  logic [15:0]             entry_segment  [N];
  logic                    entry_tag      [N];
  logic                    entry_overflow [N];
  logic [COUNT_W-1:0]      entry_count;
  logic [N-1:0]            queued;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [CHECKER_ID_W-1:0] head;
  logic                    head_valid;
  logic                    head_done;
  logic                    head_fail;
  logic                    head_tag;
  logic                    result_ready;
  logic                    failed;
  logic                    commit_now;
  logic                    rollback_now;
  logic                    commit_q;
  logic                    rollback_q;

  assign head       = entry_checker[0];
  assign head_valid = entry_count != '0;
  assign head_done  = seg_done[head];
  assign head_fail  = seg_fail[head];
  assign head_tag   = seg_tag_out[head];

  // A result counts only with the tag of the queued allocation. An
  // overflowed segment fails without a result. The queue moves one cycle
  // after a decision, so no decision is taken in that cycle.
  assign result_ready = head_valid & ~commit_q & ~rollback_q &
                        (entry_overflow[0] | (head_done & (head_tag == entry_tag[0])));
  assign failed       = entry_overflow[0] | head_fail;
  assign commit_now   = result_ready & ~failed;
  assign rollback_now = result_ready & failed;

  // ==========================================================================
  // Decision flops
  // ==========================================================================

  logic [CHECKER_ID_W-1:0] decided_checker;
  logic                    decided_overflow;
  logic [15:0]             event_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q         <= 1'b0;
      rollback_q       <= 1'b0;
      decided_checker  <= '0;
      decided_overflow <= 1'b0;
      event_segment    <= '0;
    end else begin
      commit_q         <= commit_now;
      rollback_q       <= rollback_now;
      decided_checker  <= head;
      decided_overflow <= entry_overflow[0];
      event_segment    <= result_ready ? entry_segment[0] : '0;
    end
  end

  assign rollback = rollback_q;

  // ==========================================================================
  // Queue update
  // ==========================================================================

  // A push in the cycle after a rollback decision was sent before the
  // dispatcher saw the rollback. It is younger, so the flush drops it and
  // its checker is released with the flushed ones.
  logic               accept_push;
  logic [N-1:0]       push_mask;
  logic [N-1:0]       decided_mask;
  logic [COUNT_W-1:0] write_slot;

  assign accept_push  = push_valid;
  assign push_mask    = push_valid ? (N'(1) << push_checker) : '0;
  assign decided_mask = N'(1) << decided_checker;
  assign write_slot   = entry_count - (commit_q ? COUNT_W'(1) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      queued      <= '0;
    end else if (rollback_q) begin
      entry_count <= '0;
      queued      <= '0;
    end else begin
      entry_count <= write_slot + (accept_push ? COUNT_W'(1) : '0);
      queued      <= (queued & ~(commit_q ? decided_mask : '0)) | (accept_push ? push_mask : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (accept_push && write_slot == COUNT_W'(i)) begin
        entry_checker[i]  <= push_checker;
        entry_segment[i]  <= push_segment;
        entry_tag[i]      <= push_tag;
        entry_overflow[i] <= push_overflow;
      end else if (commit_q && i < N - 1) begin
        entry_checker[i]  <= entry_checker[i+1];
        entry_segment[i]  <= entry_segment[i+1];
        entry_tag[i]      <= entry_tag[i+1];
        entry_overflow[i] <= entry_overflow[i+1];
      end
    end
  end

  // ==========================================================================
  // Release and abort
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_mask <= '0;
    end else begin
      release_mask <= ((commit_q | rollback_q) ? decided_mask : '0) |
                      (rollback_q ? (queued | push_mask) : '0);
    end
  end

  // Abort every checker one cycle after the rollback, so that the abort
  // reaches each tile after the last record write. The failing checker is
  // included: an overflowed segment's checker never started and still shows
  // the result of an older allocation with the same tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_abort <= '0;
    end else begin
      seg_abort <= rollback_q ? '1 : '0;
    end
  end

  // ==========================================================================
  // Output flops at the pins
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      retire_commit   <= 1'b0;
      retire_rollback <= 1'b0;
      retire_segment  <= '0;
    end else begin
      retire_commit   <= commit_q;
      retire_rollback <= rollback_q;
      retire_segment  <= event_segment;
    end
  end

  // ==========================================================================
  // Held status
  // ==========================================================================

  // Loaded with the pins. The decided checker's result is still held then,
  // because its start or abort cannot reach it sooner.
  logic [3:0]  decided_cause;
  logic [15:0] decided_cycles;
  logic [15:0] decided_retired;

  assign decided_cause   = seg_cause[4*decided_checker +: 4];
  assign decided_cycles  = seg_cycles[16*decided_checker +: 16];
  assign decided_retired = seg_retired[16*decided_checker +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_cause     <= CAUSE_NONE;
      last_segment   <= '0;
      commit_count   <= '0;
      rollback_count <= '0;
      perf_cycles    <= '0;
      perf_retired   <= '0;
    end else begin
      if (rollback_q) begin
        last_cause     <= decided_overflow ? CAUSE_OVERFLOW : decided_cause;
        last_segment   <= event_segment;
        rollback_count <= rollback_count + 32'd1;
      end
      if (commit_q) begin
        commit_count <= commit_count + 32'd1;
        perf_cycles  <= decided_cycles;
        perf_retired <= decided_retired;
      end
    end
  end

endmodule
