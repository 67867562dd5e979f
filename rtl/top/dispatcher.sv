// ============================================================================
// dispatcher.sv : log link capture, segment allocation and record writes
// ============================================================================
module dispatcher
  import chk_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    log_valid,
  input  logic [127:0]            log_data,
  output logic                    log_ready,
  input  logic [NUM_CHECKERS-1:0] cfg_enable,
  output logic [NUM_CHECKERS-1:0] busy,
  output logic [127:0]            rec_data,
  output logic [3:0]              rec_index,
  output logic [NUM_CHECKERS-1:0] rec_body_we,
  output logic [NUM_CHECKERS-1:0] rec_head_we,
  output logic [NUM_CHECKERS-1:0] rec_tail_we,
  output logic [NUM_CHECKERS-1:0] seg_start,
  output logic [NUM_CHECKERS-1:0] seg_tag,
  output logic                    push_valid,
  output logic [3:0]              push_checker,
  output logic [15:0]             push_segment,
  output logic                    push_tag,
  output logic                    push_overflow,
  input  logic [NUM_CHECKERS-1:0] release_mask,
  input  logic                    rollback
);

  localparam int N             = NUM_CHECKERS;
  localparam int FREE_W        = LOG_ADDR_W + 1;
  localparam int LAST_REGISTER = CHECKPOINT_RECORDS - 1;

  localparam logic [FREE_W-1:0]      HEAD_FREE  = FREE_W'(LOG_RECORDS - CHECKPOINT_RECORDS);
  localparam logic [FREE_W-1:0]      FULL_TAIL  = FREE_W'(CHECKPOINT_RECORDS);
  localparam logic [FREE_W-1:0]      THRESHOLD  = FREE_W'(READY_THRESHOLD);
  localparam logic [REC_INDEX_W-1:0] LAST_INDEX = REC_INDEX_W'(LAST_REGISTER);

  // ==========================================================================
  // Capture flops at the pins
  // ==========================================================================

  logic         capture_valid;
  logic [127:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= log_valid & log_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= log_data;
  end

  // ==========================================================================
  // State
  // ==========================================================================

  logic                      discard;
  logic [REC_INDEX_W-1:0]    register_count;
  logic [FREE_W-1:0]         free_count;
  logic [CHECKER_ID_W-1:0]   current;
  logic [15:0]               segment;
  logic                      opened;
  logic [CHECKER_ID_W-1:0]   closing;
  logic                      closing_valid;
  logic [15:0]               closing_segment;
  logic                      closing_tag;
  logic [REC_INDEX_W-1:0]    tail_room;
  logic                      overflow;
  logic [N-1:0]              tag;
  logic [N-1:0]              enable_delayed;
  logic [CHECKER_ID_W-1:0]   choice;
  logic                      choice_valid;

  // ==========================================================================
  // Record decode
  // ==========================================================================

  logic in_checkpoint;
  logic take_register;
  logic take_header;
  logic take_body;
  logic last_register;
  logic opens;
  logic closes;
  logic write_body;
  logic write_register;
  logic close_now;

  assign in_checkpoint  = register_count != '0;
  assign take_register  = capture_valid & in_checkpoint;
  assign take_header    = capture_valid & ~in_checkpoint & (capture_data[127:126] == KIND_HEADER);
  assign take_body      = capture_valid & ~in_checkpoint & (capture_data[127:126] != KIND_HEADER);
  assign last_register  = register_count == LAST_INDEX;

  // A start header opens a segment only while discarding. Rollback wins
  // over the captured record, which is then only counted.
  assign opens          = take_header & ~rollback & (capture_data[HDR_START_BIT] | ~discard);
  assign closes         = opens & ~discard;
  assign write_body     = take_body & ~discard & ~rollback;
  assign write_register = take_register & ~rollback;
  assign close_now      = write_register & last_register & closing_valid;

  logic [N-1:0] current_mask;
  logic [N-1:0] closing_mask;
  logic [N-1:0] choice_mask;

  assign current_mask = N'(1) << current;
  assign closing_mask = N'(1) << closing;
  assign choice_mask  = N'(1) << choice;

  // ==========================================================================
  // Checkpoint position
  // ==========================================================================

  logic [REC_INDEX_W-1:0] register_count_next;

  always_comb begin
    register_count_next = register_count;
    if (take_header) begin
      register_count_next = REC_INDEX_W'(1);
    end else if (take_register) begin
      if (last_register) begin
        register_count_next = '0;
      end else begin
        register_count_next = register_count + REC_INDEX_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_count <= '0;
    end else begin
      register_count <= register_count_next;
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // The next state uses flops only, so the record at the pins in this cycle
  // is not counted: a high ready leaves READY_THRESHOLD - 1 free records or
  // more for the record after it. The last register record is held only
  // while ready is low, because then it cannot be the record taken now.
  logic any_free;
  logic free_ok;
  logic hold;
  logic ready_next;

  assign any_free = |(~busy & cfg_enable);

  always_comb begin
    if (rollback | discard | opens) begin
      free_ok = 1'b1;
    end else if (write_body) begin
      free_ok = free_count >= THRESHOLD + FREE_W'(1);
    end else begin
      free_ok = free_count >= THRESHOLD;
    end
  end

  always_comb begin
    hold = 1'b0;
    if (register_count_next != '0 && register_count_next != LAST_INDEX) begin
      hold = 1'b1;
    end else if (register_count_next == LAST_INDEX && !log_ready) begin
      hold = 1'b1;
    end
  end

  assign ready_next = hold | (free_ok & any_free & choice_valid);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      log_ready <= 1'b0;
    end else begin
      log_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Lowest free checker
  // ==========================================================================

  // The choice uses the enable mask of the cycle before, the one that the
  // ready flop saw, so a header accepted under a high ready always finds
  // a valid choice.
  logic [CHECKER_ID_W-1:0] choice_next;
  logic                    choice_found;

  lowest_free #(
    .WIDTH   (N),
    .INDEX_W (CHECKER_ID_W)
  ) u_lowest_free (
    .candidates (~busy & enable_delayed),
    .index      (choice_next),
    .found      (choice_found)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_delayed <= '0;
      choice         <= '0;
      choice_valid   <= 1'b0;
    end else begin
      enable_delayed <= cfg_enable;
      choice         <= choice_next;
      choice_valid   <= choice_found;
    end
  end

  // ==========================================================================
  // Busy mask and allocation tags
  // ==========================================================================

  logic [N-1:0] discarded_mask;

  always_comb begin
    discarded_mask = '0;
    if (rollback) begin
      if (!discard) begin
        discarded_mask = discarded_mask | current_mask;
      end
      if (closing_valid) begin
        discarded_mask = discarded_mask | closing_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      tag  <= '0;
    end else begin
      busy <= (busy & ~release_mask & ~discarded_mask) | (opens ? choice_mask : '0);
      tag  <= tag ^ (opens ? choice_mask : '0);
    end
  end

  assign seg_tag = tag;

  // ==========================================================================
  // Segments
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard         <= 1'b1;
      free_count      <= HEAD_FREE;
      current         <= '0;
      segment         <= '0;
      opened          <= 1'b0;
      closing         <= '0;
      closing_valid   <= 1'b0;
      closing_segment <= '0;
      closing_tag     <= 1'b0;
      tail_room       <= '0;
      overflow        <= 1'b0;
    end else if (rollback) begin
      discard       <= 1'b1;
      opened        <= 1'b0;
      closing_valid <= 1'b0;
    end else if (opens) begin
      discard       <= 1'b0;
      free_count    <= HEAD_FREE;
      current       <= choice;
      opened        <= 1'b1;
      closing_valid <= closes;
      if (closes) begin
        segment         <= segment + 16'd1;
        closing         <= current;
        closing_segment <= segment;
        closing_tag     <= |(tag & current_mask);
        overflow        <= free_count < FULL_TAIL;
        if (free_count < FULL_TAIL) begin
          tail_room <= REC_INDEX_W'(free_count);
        end else begin
          tail_room <= REC_INDEX_W'(CHECKPOINT_RECORDS);
        end
      end else begin
        segment <= '0;
      end
    end else if (write_body) begin
      free_count <= free_count - FREE_W'(1);
    end else if (write_register && last_register) begin
      opened        <= 1'b0;
      closing_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Record writes
  // ==========================================================================

  // Header word: closing checker, new checker and closing segment. A start
  // header closes nothing, so its closing fields are zero.
  logic [23:0] header_fields;

  always_comb begin
    if (closes) begin
      header_fields = {current, choice, segment};
    end else begin
      header_fields = {CHECKER_ID_W'(0), choice, 16'd0};
    end
  end

  always_ff @(posedge clk) begin
    rec_data[127:120] <= capture_data[127:120];
    rec_data[95:0]    <= capture_data[95:0];
    if (take_header) begin
      rec_data[119:96] <= header_fields;
    end else begin
      rec_data[119:96] <= capture_data[119:96];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_index   <= '0;
      rec_body_we <= '0;
      rec_head_we <= '0;
      rec_tail_we <= '0;
    end else begin
      rec_index   <= write_register ? register_count : '0;
      rec_body_we <= write_body ? current_mask : '0;
      rec_head_we <= '0;
      rec_tail_we <= '0;
      if (opens) begin
        rec_head_we <= choice_mask;
      end
      if (closes && free_count != '0) begin
        rec_tail_we <= current_mask;
      end
      if (write_register && opened) begin
        rec_head_we <= current_mask;
      end
      if (write_register && closing_valid && register_count < tail_room) begin
        rec_tail_we <= closing_mask;
      end
    end
  end

  // ==========================================================================
  // Segment close
  // ==========================================================================

  // seg_start leaves in the same cycle as the last tail write. An overflowed
  // segment is pushed as failed and never started.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_start     <= '0;
      push_valid    <= 1'b0;
      push_checker  <= '0;
      push_segment  <= '0;
      push_tag      <= 1'b0;
      push_overflow <= 1'b0;
    end else begin
      seg_start     <= (close_now && !overflow) ? closing_mask : '0;
      push_valid    <= close_now;
      push_checker  <= closing;
      push_segment  <= closing_segment;
      push_tag      <= closing_tag;
      push_overflow <= overflow;
    end
  end

endmodule
