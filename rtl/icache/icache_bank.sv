// ============================================================================
// icache_bank.sv : one shared cache bank, lookup and line fill
// ============================================================================
module icache_bank
  import chk_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // Request from the port flops
  input  logic                   request_valid,
  input  logic [LINE_ADDR_W-1:0] request_address,
  input  logic [FILL_ID_W-1:0]   request_id,

  // Invalidate sequence
  input  logic                   lookup_block,
  input  logic                   clear_start,
  output logic                   clearing,

  // Line fill from the read port
  output logic                   miss_request,
  output logic [LINE_ADDR_W-1:0] miss_address,
  input  logic                   miss_accepted,
  input  logic                   beat_valid,
  input  logic [127:0]           beat_data,
  input  logic                   beat_last,

  // Line beats to the output flops
  output logic                   response_valid,
  output logic [127:0]           response_data,
  output logic                   response_last,
  output logic [FILL_ID_W-1:0]   response_id
);

  localparam int WAYS       = 4;
  localparam int TAG_W      = 19;
  localparam int TAG_WORD_W = TAG_W + 2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_TAG_WAIT,
    STATE_COMPARE,
    STATE_READ,
    STATE_MISS_ADDRESS,
    STATE_MISS_DATA,
    STATE_CLEAR
  } state_t;

  state_t state;
  state_t state_next;

  // ==========================================================================
  // Request hold
  // ==========================================================================
  logic                   pending;
  logic [LINE_ADDR_W-1:0] address;
  logic [FILL_ID_W-1:0]   id;
  logic [5:0]             set_index;
  logic [TAG_W-1:0]       tag;
  logic                   start;
  logic                   clear_request;

  assign set_index = address[6:1];
  assign tag = address[LINE_ADDR_W-1:7];
  assign start = (state == STATE_IDLE) & pending & ~lookup_block;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (request_valid) begin
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      address <= request_address;
      id <= request_id;
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================
  logic       reading;
  logic       filling;
  logic       fill_done;
  logic [1:0] beat_count;
  logic [5:0] clear_set;
  logic       clear_last;
  logic       clear_enter;
  logic [3:0] way;
  logic [3:0] way_select;
  logic       hit;

  assign reading = (state == STATE_READ);
  assign filling = (state == STATE_MISS_DATA) & beat_valid;
  assign fill_done = filling & beat_last;
  assign clear_last = (clear_set == 6'd63);
  assign clear_enter = clear_request & ((state == STATE_IDLE) | ((state == STATE_CLEAR) & clear_last));

  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (clear_request) begin
          state_next = STATE_CLEAR;
        end else if (start) begin
          state_next = STATE_TAG_WAIT;
        end
      end
      STATE_TAG_WAIT: begin
        state_next = STATE_COMPARE;
      end
      STATE_COMPARE: begin
        if (hit) begin
          state_next = STATE_READ;
        end else begin
          state_next = STATE_MISS_ADDRESS;
        end
      end
      STATE_READ: begin
        if (beat_count == 2'd3) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_MISS_ADDRESS: begin
        if (miss_accepted) begin
          state_next = STATE_MISS_DATA;
        end
      end
      STATE_MISS_DATA: begin
        if (fill_done) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_CLEAR: begin
        if (clear_last & ~clear_request) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // A second invalidate during a pass is served by one more full pass
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_request <= 1'b1;
    end else if (clear_start) begin
      clear_request <= 1'b1;
    end else if (clear_enter) begin
      clear_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | (state != STATE_CLEAR)) begin
      clear_set <= '0;
    end else begin
      clear_set <= clear_set + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset | ((state != STATE_READ) & (state != STATE_MISS_DATA))) begin
      beat_count <= '0;
    end else if (reading | filling) begin
      beat_count <= beat_count + 2'd1;
    end
  end

  assign clearing = clear_request | (state == STATE_CLEAR);
  assign miss_request = (state == STATE_MISS_ADDRESS);
  assign miss_address = address;

  // ==========================================================================
  // Tag macros
  // ==========================================================================
  logic [WAYS-1:0][TAG_WORD_W-1:0] tag_word;
  logic [WAYS-1:0][TAG_WORD_W-1:0] tag_read;
  logic [WAYS-1:0]                 tag_enable;
  logic                            tag_write;
  logic [5:0]                      tag_set;
  logic [TAG_WORD_W-1:0]           tag_fill_word;
  logic [TAG_WORD_W-1:0]           tag_write_word;

  // Word layout: valid, tag, even parity over both
  assign tag_fill_word = {1'b1, tag, ^{1'b1, tag}};
  assign tag_write = (state == STATE_CLEAR) | fill_done;
  assign tag_set = (state == STATE_CLEAR) ? clear_set : set_index;
  assign tag_write_word = (state == STATE_CLEAR) ? '0 : tag_fill_word;

  for (genvar way_index = 0; way_index < WAYS; way_index++) begin : g_tag
    assign tag_enable[way_index] = start | (state == STATE_CLEAR) | (fill_done & way[way_index]);

    sram_64x21 u_tag (
      .clk   (clk),
      .ce    (tag_enable[way_index]),
      .we    (tag_write),
      .addr  (tag_set),
      .wdata (tag_write_word),
      .rdata (tag_word[way_index])
    );
  end

  // Macro outputs are registered before the compare
  always_ff @(posedge clk) begin
    tag_read <= tag_word;
  end

  // ==========================================================================
  // Compare and way choice
  // ==========================================================================
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_free;
  logic [WAYS-1:0] lowest_match;
  logic [WAYS-1:0] lowest_free;
  logic [WAYS-1:0] victim_way;
  logic            touch;
  logic [1:0]      touch_way;

  for (genvar way_index = 0; way_index < WAYS; way_index++) begin : g_compare
    logic parity_error;
    logic valid;

    assign parity_error = ^tag_read[way_index];
    assign valid = tag_read[way_index][TAG_WORD_W-1];
    assign way_match[way_index] = valid & ~parity_error & (tag_read[way_index][TAG_W:1] == tag);
    assign way_free[way_index] = ~valid | parity_error;
  end

  // A tag with bad parity never hits and is refilled ahead of the LRU way
  assign lowest_match = way_match & (~way_match + 4'd1);
  assign lowest_free = way_free & (~way_free + 4'd1);
  assign hit = |way_match;

  always_comb begin
    if (hit) begin
      way_select = lowest_match;
    end else if (|way_free) begin
      way_select = lowest_free;
    end else begin
      way_select = victim_way;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_COMPARE) begin
      way <= way_select;
    end
  end

  assign touch = (reading & (beat_count == 2'd0)) | fill_done;
  assign touch_way = {way[3] | way[2], way[3] | way[1]};

  icache_plru u_plru (
    .clk        (clk),
    .reset      (reset),
    .set_index  (set_index),
    .touch      (touch),
    .touch_way  (touch_way),
    .victim_way (victim_way)
  );

  // ==========================================================================
  // Data macros
  // ==========================================================================
  logic [WAYS-1:0][127:0] data_word;
  logic [WAYS-1:0]        data_enable;

  for (genvar way_index = 0; way_index < WAYS; way_index++) begin : g_data
    assign data_enable[way_index] = way[way_index] & (reading | filling);

    sram_256x128 u_data (
      .clk   (clk),
      .ce    (data_enable[way_index]),
      .we    (filling),
      .addr  ({set_index, beat_count}),
      .wdata (beat_data),
      .rdata (data_word[way_index])
    );
  end

  // ==========================================================================
  // Response beat
  // ==========================================================================
  logic         read_issued;
  logic         read_last;
  logic [127:0] line_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_issued <= reading;
      read_last <= reading & (beat_count == 2'd3);
    end
  end

  always_comb begin
    line_beat = '0;
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      line_beat = line_beat | ({128{way[way_index]}} & data_word[way_index]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
      response_last <= 1'b0;
    end else begin
      response_valid <= read_issued | filling;
      response_last <= read_last | fill_done;
    end
  end

  // Fill beats pass on in the cycle they are written
  always_ff @(posedge clk) begin
    if (read_issued) begin
      response_data <= line_beat;
    end else begin
      response_data <= beat_data;
    end
  end

  assign response_id = id;

endmodule
