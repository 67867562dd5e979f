// ============================================================================
// checker_core.sv : in-order RV32IM replay pipeline of one checker
// ============================================================================
module checker_core
  import chk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic         tag_in,
  input  logic [8:0]   tail_base,
  input  logic [15:0]  cfg_watchdog,
  output logic         active,
  output logic         done,
  output logic         fail,
  output logic [3:0]   cause,
  output logic         tag_out,
  output logic [15:0]  cycles,
  output logic [15:0]  retired,
  output logic         log_re,
  output logic [8:0]   log_raddr,
  input  logic [127:0] log_rdata,
  output logic         fetch_valid,
  output logic [29:0]  fetch_addr,
  input  logic         fetch_hit,
  input  logic [31:0]  fetch_data
);

  // ==========================================================================
  // Phases
  // ==========================================================================
  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_LOAD   = 2'd1;
  localparam logic [1:0] PHASE_RUN    = 2'd2;
  localparam logic [1:0] PHASE_FINISH = 2'd3;

  // Load steps. The headers are read at steps 0 and 1, and register record r is read at
  // step 4r-2 and written one register a cycle at steps 4r to 4r+3.
  localparam logic [5:0] LOAD_TAIL_HEADER = 6'd2;
  localparam logic [5:0] LOAD_HEAD_HEADER = 6'd3;
  localparam logic [5:0] LOAD_FIRST_WRITE = 6'd4;
  localparam logic [5:0] LOAD_LAST_READ   = 6'd30;
  localparam logic [5:0] LOAD_LAST_STEP   = 6'd35;

  // Finish steps. Tail register record r is read at step 2r-2 and compared two registers
  // a cycle, through the read ports, at steps 2r and 2r+1.
  localparam logic [5:0] FINISH_LAST_READ     = 6'd14;
  localparam logic [5:0] FINISH_FIRST_COMPARE = 6'd2;
  localparam logic [5:0] FINISH_LAST_COMPARE  = 6'd17;
  localparam logic [5:0] FINISH_PC_COMPARE    = 6'd18;

  logic [1:0]  phase;
  logic [5:0]  step;
  logic        in_load;
  logic        in_run;
  logic        in_finish;
  logic        load_read;
  logic        finish_read;
  logic        load_done;
  logic        run_done;
  logic        enter_finish;
  logic        enter_run;
  logic        pipeline_live;

  // Counts and tail values
  logic [31:0] remaining;
  logic        remaining_zero;
  logic [31:0] tail_pc;
  logic [31:0] architectural_pc;

  // Results
  logic        detect;
  logic [3:0]  detect_cause;
  logic        finish_pass;
  logic        leftover_fail;
  logic        register_fail;
  logic        pc_fail;
  logic        watchdog_fail;

  // Retirement statistics
  logic        retire;
  logic        span_started;
  logic [15:0] span;
  logic [15:0] span_next;
  logic [15:0] retired_next;

  // Log reader
  logic [127:0] record;
  logic         decode_exists;
  logic         decode_ready;
  logic [31:0]  decode_data;
  logic [1:0]   record_kind;
  logic [1:0]   record_size;
  logic [31:0]  record_address;
  logic [31:0]  record_data;
  logic         leftover;
  logic         pop;

  // Fetch 1
  logic         f1_valid;
  logic [29:0]  f1_pc;
  logic         f1_move;
  logic [29:0]  sequential_pc;
  logic [29:0]  taken_pc;
  logic [29:0]  fallthrough_pc;
  logic         predict_hit;
  logic         predict_confirmed;
  logic [29:0]  predict_target;
  logic         btb_pending;

  // Fetch 2
  logic         f2_valid;
  logic [29:0]  f2_pc;
  logic         f2_predicted;
  logic         f2_confirmed;
  logic [29:0]  f2_predicted_target;
  logic         f2_held;
  logic [31:0]  f2_skid;
  logic [31:0]  f2_word;
  logic         f2_move;

  // Decode
  logic         d_valid;
  logic [31:0]  d_instruction;
  logic [29:0]  d_pc;
  logic         d_predicted;
  logic         d_confirmed;
  logic [29:0]  d_predicted_target;
  logic         d_accept;
  logic         d_issue;
  logic         d_ready;
  logic         d_memory;
  logic         d_write;
  logic         multiply_stall;
  logic         record_wait;

  logic [4:0]   decoded_rs1;
  logic [4:0]   decoded_rs2;
  logic         decoded_rs1_used;
  logic         decoded_rs2_used;
  logic [4:0]   decoded_rd;
  logic         decoded_rd_write;
  logic [31:0]  decoded_immediate;
  logic         decoded_operand_b_immediate;
  logic         decoded_subtract;
  logic         decoded_less_unsigned;
  logic         decoded_shift_right;
  logic         decoded_shift_arithmetic;
  logic         decoded_select_add;
  logic         decoded_select_less;
  logic         decoded_select_xor;
  logic         decoded_select_or;
  logic         decoded_select_and;
  logic         decoded_select_shift;
  logic         decoded_select_pass;
  logic         decoded_pass_upper;
  logic         decoded_pass_pc_offset;
  logic         decoded_pass_link;
  logic         decoded_branch;
  logic         decoded_jal;
  logic         decoded_jalr;
  logic         decoded_load;
  logic         decoded_store;
  logic         decoded_multiply;
  logic         decoded_divide;
  logic [2:0]   decoded_funct3;
  logic         decoded_illegal;

  logic         rs1_hit_execute;
  logic         rs2_hit_execute;
  logic         rs1_hit_write1;
  logic         rs2_hit_write1;
  logic         rs1_hit_write2;
  logic         rs2_hit_write2;
  logic [31:0]  rs1_value;
  logic [31:0]  rs2_value;
  logic [31:0]  pc_offset;
  logic [29:0]  d_link;
  logic [31:0]  load_value;
  logic [31:0]  pass_value;

  // Register file ports
  logic [4:0]   read_index_a;
  logic [4:0]   read_index_b;
  logic [31:0]  read_data_a;
  logic [31:0]  read_data_b;
  logic         write_enable;
  logic [4:0]   write_index;
  logic [31:0]  write_data;
  logic [4:0]   load_index;
  logic [31:0]  load_lane;
  logic [3:0]   finish_pair;
  logic [31:0]  finish_lane_a;
  logic [31:0]  finish_lane_b;

  // Execute
  logic         ex_valid;
  logic [31:0]  ex_operand_a;
  logic [31:0]  ex_operand_b;
  logic [31:0]  ex_immediate;
  logic [31:0]  ex_pass;
  logic [30:0]  ex_target;
  logic [29:0]  ex_link;
  logic         ex_predicted;
  logic         ex_confirmed;
  logic [29:0]  ex_predicted_target;
  logic [13:0]  ex_pc;
  logic [4:0]   ex_rd;
  logic         ex_write;
  logic         ex_subtract;
  logic         ex_less_unsigned;
  logic         ex_shift_right;
  logic         ex_shift_arithmetic;
  logic         ex_select_add;
  logic         ex_select_less;
  logic         ex_select_xor;
  logic         ex_select_or;
  logic         ex_select_and;
  logic         ex_select_shift;
  logic         ex_select_pass;
  logic         ex_branch;
  logic         ex_jal;
  logic         ex_jalr;
  logic         ex_load;
  logic         ex_store;
  logic         ex_multiply;
  logic         ex_divide;
  logic [2:0]   ex_funct3;
  logic         ex_illegal;
  logic         ex_underflow;
  logic         ex_a_from_write1;
  logic         ex_a_from_write2;
  logic         ex_b_from_write1;
  logic         ex_b_from_write2;

  logic         ex_accept;
  logic         ex_complete;
  logic         ex_attempt;
  logic         ex_mismatch;
  logic [3:0]   ex_cause;
  logic         ex_fail;
  logic [31:0]  operand_a;
  logic [31:0]  operand_b;
  logic [30:0]  jump_target;
  logic         branch_taken;
  logic [31:0]  alu_result;
  logic         taken_transfer;
  logic         target_misaligned;
  logic         target_differs;
  logic         mispredict;
  logic         taken_redirects;
  logic         redirect;
  logic         predict_correct;
  logic         btb_update;
  logic         btb_valid;
  logic [29:0]  next_pc;
  logic [30:0]  address_generate;
  logic         address_match;
  logic         size_match;
  logic [31:0]  store_mask;
  logic         data_match;

  logic         divider_start;
  logic         divider_busy;
  logic         divider_finished;
  logic [31:0]  divider_result;
  logic [31:0]  multiplier_product;

  // Write-back
  logic         wb1_write;
  logic [4:0]   wb1_rd;
  logic         wb1_multiply;
  logic [31:0]  wb1_result;
  logic         wb2_write;
  logic [4:0]   wb2_rd;
  logic [31:0]  wb2_result;

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  assign in_load   = (phase == PHASE_LOAD);
  assign in_run    = (phase == PHASE_RUN);
  assign in_finish = (phase == PHASE_FINISH);

  assign load_read   = in_load && ((step <= 6'd1) || (step[1:0] == 2'b10 && step <= LOAD_LAST_READ));
  assign finish_read = in_finish && !step[0] && (step <= FINISH_LAST_READ);
  assign load_done   = in_load && (step == LOAD_LAST_STEP);
  assign run_done    = in_run && remaining_zero && (!ex_valid || ex_complete);

  assign enter_run    = load_done && !remaining_zero;
  assign enter_finish = (load_done && remaining_zero) || run_done;

  // The pipeline empties on any stop, and on the cycle that replay ends
  assign pipeline_live = in_run && !start && !abort && !ex_fail && !watchdog_fail && !run_done;

  always_ff @(posedge clk) begin
    if (!rst_n || abort) begin
      phase <= PHASE_IDLE;
      step  <= 6'd0;
    end
    else if (start) begin
      phase <= PHASE_LOAD;
      step  <= 6'd0;
    end
    else if (detect || finish_pass) begin
      phase <= PHASE_IDLE;
      step  <= 6'd0;
    end
    else if (enter_run) begin
      phase <= PHASE_RUN;
      step  <= 6'd0;
    end
    else if (enter_finish) begin
      phase <= PHASE_FINISH;
      step  <= 6'd0;
    end
    else if (in_load || in_finish) begin
      step <= step + 6'd1;
    end
  end

  // Tail header and head PC
  always_ff @(posedge clk) begin
    if (in_load && step == LOAD_TAIL_HEADER) begin
      remaining      <= record[HDR_COUNT_LSB +: 32];
      remaining_zero <= (record[HDR_COUNT_LSB +: 32] == 32'd0);
      tail_pc        <= record[HDR_PC_LSB +: 32];
    end
    else if (d_issue && !redirect) begin
      remaining      <= remaining - 32'd1;
      remaining_zero <= (remaining == 32'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (in_load && step == LOAD_HEAD_HEADER) begin
      architectural_pc <= record[HDR_PC_LSB +: 32];
    end
    else if (ex_attempt) begin
      architectural_pc <= {next_pc, 2'b00};
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  assign leftover_fail = in_finish && (step == 6'd0) && leftover;
  assign register_fail = in_finish
                      && (step >= FINISH_FIRST_COMPARE)
                      && (step <= FINISH_LAST_COMPARE)
                      && ((read_index_a != 5'd0 && read_data_a != finish_lane_a) || (read_data_b != finish_lane_b));
  assign pc_fail       = in_finish && (step == FINISH_PC_COMPARE) && (architectural_pc != tail_pc);
  assign finish_pass   = in_finish && (step == FINISH_PC_COMPARE) && (architectural_pc == tail_pc);

  assign detect = ex_fail || watchdog_fail || leftover_fail || register_fail || pc_fail;

  always_comb begin
    detect_cause = ex_cause;
    if (watchdog_fail) begin
      detect_cause = CAUSE_TIMEOUT;
    end
    if (leftover_fail) begin
      detect_cause = CAUSE_LEFTOVER;
    end
    if (register_fail) begin
      detect_cause = CAUSE_TAIL_REG;
    end
    if (pc_fail) begin
      detect_cause = CAUSE_TAIL_PC;
    end
  end

  // Fail is loaded straight from the comparators
  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      done  <= 1'b0;
      fail  <= 1'b0;
      cause <= CAUSE_NONE;
    end
    else if (detect) begin
      done  <= 1'b1;
      fail  <= 1'b1;
      cause <= detect_cause;
    end
    else if (finish_pass) begin
      done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_out <= 1'b0;
    end
    else if (start && !abort) begin
      tag_out <= tag_in;
    end
  end

  assign active = (phase != PHASE_IDLE) || btb_pending;

  // Retired count and the span from the first to the last retirement, both saturating
  assign retire       = ex_attempt && !ex_mismatch;
  assign span_next    = (span == 16'hFFFF) ? span : span + 16'd1;
  assign retired_next = (retired == 16'hFFFF) ? retired : retired + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      span_started <= 1'b0;
      span         <= 16'd0;
      cycles       <= 16'd0;
      retired      <= 16'd0;
    end
    else begin
      if (span_started) begin
        span <= span_next;
      end
      if (retire) begin
        span_started <= 1'b1;
        cycles       <= span_started ? span_next : 16'd1;
        retired      <= retired_next;
      end
      if (retire && !span_started) begin
        span <= 16'd1;
      end
    end
  end

  checker_watchdog u_watchdog (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (in_run && !start && !abort),
    .reload  (ex_attempt),
    .limit   (cfg_watchdog),
    .expired (watchdog_fail)
  );

  // ==========================================================================
  // Log port
  // ==========================================================================
  assign pop = ex_valid && (ex_load || ex_store) && !ex_underflow;

  log_reader u_log_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .abort           (abort),
    .tail_base       (tail_base),
    .fixed_read      ((load_read || finish_read) && !start && !abort),
    .address_clear   (in_load && step == 6'd0),
    .address_tail    (enter_finish),
    .body_enable     (in_run && !start && !abort),
    .pop             (pop),
    .log_re          (log_re),
    .log_raddr       (log_raddr),
    .log_rdata       (log_rdata),
    .record          (record),
    .decode_exists   (decode_exists),
    .decode_ready    (decode_ready),
    .decode_data     (decode_data),
    .execute_kind    (record_kind),
    .execute_size    (record_size),
    .execute_address (record_address),
    .execute_data    (record_data),
    .leftover        (leftover)
  );

  // ==========================================================================
  // Fetch 1
  // ==========================================================================
  assign fetch_valid = f1_valid;
  assign fetch_addr  = f1_pc;
  assign f1_move     = f1_valid && fetch_hit && (!f2_valid || d_accept);

  branch_target_buffer u_branch_target_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_pc     (f1_pc[13:0]),
    .hit              (predict_hit),
    .confirmed        (predict_confirmed),
    .target           (predict_target),
    .update           (btb_update),
    .update_pc        (ex_pc),
    .update_valid     (btb_valid),
    .update_confirmed (predict_correct),
    .update_target    (taken_transfer ? ex_target[30:1] : ex_predicted_target),
    .pending          (btb_pending)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end
    else begin
      f1_valid <= (enter_run && !abort && !start) || (pipeline_live && f1_valid);
    end
  end

  // Both outcomes of a branch in execute are prepared from flops, so the compare only drives the last select
  always_comb begin
    sequential_pc = f1_pc;
    if (in_load && step == LOAD_HEAD_HEADER) begin
      sequential_pc = record[31:2];
    end
    else if (f1_move) begin
      sequential_pc = predict_hit ? predict_target : f1_pc + 30'd1;
    end
  end

  assign taken_pc       = (ex_attempt && taken_redirects) ? ex_target[30:1] : sequential_pc;
  assign fallthrough_pc = (ex_attempt && ex_predicted) ? ex_link : sequential_pc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_pc <= '0;
    end
    else if (ex_attempt && ex_jalr) begin
      f1_pc <= jump_target[30:1];
    end
    else begin
      f1_pc <= taken_transfer ? taken_pc : fallthrough_pc;
    end
  end

  // ==========================================================================
  // Fetch 2
  // ==========================================================================
  // The L0 data is held in a skid register while decode is full
  assign f2_move = f2_valid && d_accept;
  assign f2_word = f2_held ? f2_skid : fetch_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      f2_held  <= 1'b0;
    end
    else begin
      f2_valid <= pipeline_live && !redirect && (f1_move || (f2_valid && !d_accept));
      f2_held  <= pipeline_live && !redirect && f2_valid && !d_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_move) begin
      f2_pc               <= f1_pc;
      f2_predicted        <= predict_hit;
      f2_confirmed        <= predict_confirmed;
      f2_predicted_target <= predict_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!f2_held) begin
      f2_skid <= fetch_data;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================
  checker_decoder u_decoder (
    .instruction         (d_instruction),
    .rs1_index           (decoded_rs1),
    .rs2_index           (decoded_rs2),
    .rs1_used            (decoded_rs1_used),
    .rs2_used            (decoded_rs2_used),
    .rd_index            (decoded_rd),
    .rd_write            (decoded_rd_write),
    .immediate           (decoded_immediate),
    .operand_b_immediate (decoded_operand_b_immediate),
    .subtract            (decoded_subtract),
    .less_unsigned       (decoded_less_unsigned),
    .shift_right         (decoded_shift_right),
    .shift_arithmetic    (decoded_shift_arithmetic),
    .select_add          (decoded_select_add),
    .select_less         (decoded_select_less),
    .select_xor          (decoded_select_xor),
    .select_or           (decoded_select_or),
    .select_and          (decoded_select_and),
    .select_shift        (decoded_select_shift),
    .select_pass         (decoded_select_pass),
    .pass_upper          (decoded_pass_upper),
    .pass_pc_offset      (decoded_pass_pc_offset),
    .pass_link           (decoded_pass_link),
    .is_branch           (decoded_branch),
    .is_jal              (decoded_jal),
    .is_jalr             (decoded_jalr),
    .is_load             (decoded_load),
    .is_store            (decoded_store),
    .is_multiply         (decoded_multiply),
    .is_divide           (decoded_divide),
    .funct3              (decoded_funct3),
    .illegal             (decoded_illegal)
  );

  assign d_memory = decoded_load || decoded_store;
  assign d_write  = decoded_rd_write && (decoded_rd != 5'd0);

  // Hazards against the three older instructions
  assign rs1_hit_execute = decoded_rs1_used && ex_valid && ex_write && (ex_rd == decoded_rs1);
  assign rs2_hit_execute = decoded_rs2_used && ex_valid && ex_write && (ex_rd == decoded_rs2);
  assign rs1_hit_write1  = decoded_rs1_used && wb1_write && (wb1_rd == decoded_rs1);
  assign rs2_hit_write1  = decoded_rs2_used && wb1_write && (wb1_rd == decoded_rs2);
  assign rs1_hit_write2  = decoded_rs1_used && wb2_write && (wb2_rd == decoded_rs1);
  assign rs2_hit_write2  = decoded_rs2_used && wb2_write && (wb2_rd == decoded_rs2);

  // A product is ready only for the second instruction after the multiply
  assign multiply_stall = ex_multiply && (rs1_hit_execute || rs2_hit_execute);

  // Wait for a record that exists but has not arrived. A missing one goes on and fails as underflow.
  assign record_wait = d_memory && decode_exists && !decode_ready;

  assign d_ready   = !multiply_stall && !record_wait;
  assign ex_accept = !ex_valid || ex_complete;
  assign d_issue   = d_valid && d_ready && ex_accept && !remaining_zero;
  assign d_accept  = !d_valid || d_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end
    else begin
      d_valid <= pipeline_live && !redirect && (f2_move || (d_valid && !d_issue));
    end
  end

  always_ff @(posedge clk) begin
    if (f2_move) begin
      d_instruction      <= f2_word;
      d_pc               <= f2_pc;
      d_predicted        <= f2_predicted;
      d_confirmed        <= f2_confirmed;
      d_predicted_target <= f2_predicted_target;
    end
  end

  // Register values not covered by the execute bypass
  always_comb begin
    rs1_value = read_data_a;
    if (rs1_hit_write2) begin
      rs1_value = wb2_result;
    end
    if (rs1_hit_write1 && !wb1_multiply) begin
      rs1_value = wb1_result;
    end
  end

  always_comb begin
    rs2_value = read_data_b;
    if (rs2_hit_write2) begin
      rs2_value = wb2_result;
    end
    if (rs2_hit_write1 && !wb1_multiply) begin
      rs2_value = wb1_result;
    end
  end

  // Values known in decode
  assign pc_offset = {d_pc, 2'b00} + decoded_immediate;
  assign d_link    = d_pc + 30'd1;

  always_comb begin
    unique case (decoded_funct3)
      3'b000: load_value = {{24{decode_data[7]}}, decode_data[7:0]};
      3'b001: load_value = {{16{decode_data[15]}}, decode_data[15:0]};
      3'b100: load_value = {24'd0, decode_data[7:0]};
      3'b101: load_value = {16'd0, decode_data[15:0]};
      default: load_value = decode_data;
    endcase
  end

  assign pass_value = ({32{decoded_pass_upper}}     & decoded_immediate)
                    | ({32{decoded_pass_pc_offset}} & pc_offset)
                    | ({32{decoded_pass_link}}      & {d_link, 2'b00})
                    | ({32{decoded_load}}           & load_value);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
    end
    else begin
      ex_valid <= pipeline_live && ((d_issue && !redirect) || (ex_valid && !ex_complete));
    end
  end

  always_ff @(posedge clk) begin
    if (ex_accept) begin
      ex_operand_a        <= rs1_value;
      ex_operand_b        <= decoded_operand_b_immediate ? decoded_immediate : rs2_value;
      ex_immediate        <= decoded_immediate;
      ex_pass             <= pass_value;
      ex_target           <= pc_offset[31:1];
      ex_link             <= d_link;
      ex_predicted        <= d_predicted;
      ex_confirmed        <= d_confirmed;
      ex_predicted_target <= d_predicted_target;
      ex_pc               <= d_pc[13:0];
      ex_rd               <= decoded_rd;
      ex_write            <= d_write;
      ex_subtract         <= decoded_subtract;
      ex_less_unsigned    <= decoded_less_unsigned;
      ex_shift_right      <= decoded_shift_right;
      ex_shift_arithmetic <= decoded_shift_arithmetic;
      ex_select_add       <= decoded_select_add;
      ex_select_less      <= decoded_select_less;
      ex_select_xor       <= decoded_select_xor;
      ex_select_or        <= decoded_select_or;
      ex_select_and       <= decoded_select_and;
      ex_select_shift     <= decoded_select_shift;
      ex_select_pass      <= decoded_select_pass;
      ex_branch           <= decoded_branch;
      ex_jal              <= decoded_jal;
      ex_jalr             <= decoded_jalr;
      ex_load             <= decoded_load;
      ex_store            <= decoded_store;
      ex_multiply         <= decoded_multiply;
      ex_divide           <= decoded_divide;
      ex_funct3           <= decoded_funct3;
      ex_illegal          <= decoded_illegal;
      ex_underflow        <= d_memory && !decode_exists;
      ex_a_from_write1    <= rs1_hit_execute;
      ex_a_from_write2    <= !rs1_hit_execute && rs1_hit_write1 && wb1_multiply;
      ex_b_from_write1    <= rs2_hit_execute;
      ex_b_from_write2    <= !rs2_hit_execute && rs2_hit_write1 && wb1_multiply;
    end
  end

  // ==========================================================================
  // Register file
  // ==========================================================================
  assign finish_pair   = 4'(step - FINISH_FIRST_COMPARE);
  assign read_index_a  = in_finish ? {finish_pair, 1'b0} : decoded_rs1;
  assign read_index_b  = in_finish ? {finish_pair, 1'b1} : decoded_rs2;
  assign finish_lane_a = step[0] ? record[95:64] : record[31:0];
  assign finish_lane_b = step[0] ? record[127:96] : record[63:32];

  assign load_index = 5'(step - LOAD_FIRST_WRITE);
  assign load_lane  = record[32 * step[1:0] +: 32];

  assign write_enable = in_load ? (step >= LOAD_FIRST_WRITE) : wb2_write;
  assign write_index  = in_load ? load_index : wb2_rd;
  assign write_data   = in_load ? load_lane : wb2_result;

  checker_regfile u_regfile (
    .clk          (clk),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data),
    .read_index_a (read_index_a),
    .read_data_a  (read_data_a),
    .read_index_b (read_index_b),
    .read_data_b  (read_data_b)
  );

  // ==========================================================================
  // Execute
  // ==========================================================================
  assign operand_a = ex_a_from_write1 ? wb1_result : (ex_a_from_write2 ? wb2_result : ex_operand_a);
  assign operand_b = ex_b_from_write1 ? wb1_result : (ex_b_from_write2 ? wb2_result : ex_operand_b);

  checker_alu u_alu (
    .operand_a        (operand_a),
    .operand_b        (operand_b),
    .subtract         (ex_subtract),
    .less_unsigned    (ex_less_unsigned),
    .shift_right      (ex_shift_right),
    .shift_arithmetic (ex_shift_arithmetic),
    .branch_on_less   (ex_funct3[2]),
    .branch_inverted  (ex_funct3[0]),
    .select_add       (ex_select_add),
    .select_less      (ex_select_less),
    .select_xor       (ex_select_xor),
    .select_or        (ex_select_or),
    .select_and       (ex_select_and),
    .select_shift     (ex_select_shift),
    .select_pass      (ex_select_pass),
    .pass_value       (ex_pass),
    .jump_target      (jump_target),
    .branch_taken     (branch_taken),
    .result           (alu_result)
  );

  checker_multiplier u_multiplier (
    .clk       (clk),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .funct3    (ex_funct3[1:0]),
    .product   (multiplier_product)
  );

  assign divider_start = ex_valid && ex_divide && !divider_busy;

  checker_divider u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (!pipeline_live),
    .start     (divider_start),
    .operand_a (operand_a),
    .operand_b (operand_b),
    .funct3    (ex_funct3[1:0]),
    .busy      (divider_busy),
    .finished  (divider_finished),
    .result    (divider_result)
  );

  assign ex_complete = !ex_divide || divider_finished;
  assign ex_attempt  = ex_valid && ex_complete;

  // Next PC and prediction check
  assign taken_transfer    = (ex_branch && branch_taken) || ex_jal;
  assign next_pc           = ex_jalr ? jump_target[30:1] : (taken_transfer ? ex_target[30:1] : ex_link);
  assign target_differs    = (ex_predicted_target != ex_target[30:1]);
  assign taken_redirects   = !ex_predicted || target_differs;
  assign mispredict        = ex_jalr || (taken_transfer ? taken_redirects : ex_predicted);
  assign redirect          = ex_attempt && mispredict;

  // A taken transfer is entered and then confirmed once it is predicted. A confirmed branch
  // that falls through is only weakened, so a loop exit keeps its entry for the next segment.
  assign predict_correct = taken_transfer && ex_predicted && !target_differs;
  assign btb_valid       = taken_transfer || (ex_branch && ex_predicted && ex_confirmed);
  assign btb_update      = ex_attempt && (taken_transfer || ex_predicted) && !(predict_correct && ex_confirmed) && !abort && !start;
  assign target_misaligned = (taken_transfer && ex_target[0]) || (ex_jalr && jump_target[0]);

  // Address check without a carry chain: a + b equals c exactly when every sum bit agrees with the carry it implies
  assign address_generate = (operand_a[30:0] & ex_immediate[30:0]) | ((operand_a[30:0] ^ ex_immediate[30:0]) & ~record_address[30:0]);
  assign address_match    = (((operand_a ^ ex_immediate ^ record_address) ^ {address_generate, 1'b0}) == 32'd0);
  assign size_match       = (record_size == ex_funct3[1:0]);
  assign store_mask       = ex_funct3[1] ? 32'hFFFF_FFFF : (ex_funct3[0] ? 32'h0000_FFFF : 32'h0000_00FF);
  assign data_match       = (((operand_b ^ record_data) & store_mask) == 32'd0);

  // Causes in the order of the checking rules
  always_comb begin
    ex_mismatch = 1'b0;
    ex_cause    = CAUSE_NONE;
    if (ex_illegal || target_misaligned) begin
      ex_mismatch = 1'b1;
      ex_cause    = CAUSE_ILLEGAL;
    end
    else if (ex_underflow) begin
      ex_mismatch = 1'b1;
      ex_cause    = CAUSE_UNDERFLOW;
    end
    else if (ex_load) begin
      if (!address_match) begin
        ex_mismatch = 1'b1;
        ex_cause    = CAUSE_LOAD_ADDR;
      end
      else if (!size_match) begin
        ex_mismatch = 1'b1;
        ex_cause    = CAUSE_LOAD_SIZE;
      end
      else if (record_kind != KIND_LOAD) begin
        ex_mismatch = 1'b1;
        ex_cause    = CAUSE_LOAD_KIND;
      end
    end
    else if (ex_store) begin
      if (record_kind != KIND_STORE) begin
        ex_mismatch = 1'b1;
        ex_cause    = CAUSE_STORE_KIND;
      end
      else if (!size_match) begin
        ex_mismatch = 1'b1;
        ex_cause    = CAUSE_STORE_SIZE;
      end
      else if (!address_match) begin
        ex_mismatch = 1'b1;
        ex_cause    = CAUSE_STORE_ADDR;
      end
      else if (!data_match) begin
        ex_mismatch = 1'b1;
        ex_cause    = CAUSE_STORE_DATA;
      end
    end
  end

  assign ex_fail = ex_attempt && ex_mismatch;

  // ==========================================================================
  // Write-back
  // ==========================================================================
  // Two stages, so that products and other results share one write port
  always_ff @(posedge clk) begin
    if (!rst_n || start || abort || detect) begin
      wb1_write <= 1'b0;
      wb2_write <= 1'b0;
    end
    else begin
      wb1_write <= ex_attempt && ex_write;
      wb2_write <= wb1_write;
    end
  end

  always_ff @(posedge clk) begin
    wb1_rd       <= ex_rd;
    wb1_multiply <= ex_multiply;
    wb1_result   <= ex_divide ? divider_result : alu_result;
    wb2_rd       <= wb1_rd;
    wb2_result   <= wb1_multiply ? multiplier_product : wb1_result;
  end

endmodule
