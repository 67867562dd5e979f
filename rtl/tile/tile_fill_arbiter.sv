// ============================================================================
// tile_fill_arbiter.sv : tile fill request arbiter and line buffer
// ============================================================================
module tile_fill_arbiter
  import chk_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic [CHECKERS_PER_TILE-1:0]                  request,
  input  logic [CHECKERS_PER_TILE-1:0][LINE_ADDR_W-1:0] request_line,
  output logic [CHECKERS_PER_TILE-1:0]                  grant,
  output logic                                          fill_req_valid,
  output logic [LINE_ADDR_W-1:0]                        fill_req_addr,
  input  logic                                          beat_valid,
  input  logic [127:0]                                  beat_data,
  input  logic                                          beat_last,
  output logic [CHECKERS_PER_TILE-1:0]                  fill_write,
  output logic [3:0]                                    fill_word,
  output logic [31:0]                                   fill_data,
  output logic                                          fill_last
);

  localparam int C = CHECKERS_PER_TILE;

  logic                  busy;
  logic [LOCAL_ID_W-1:0] owner;
  logic [LOCAL_ID_W-1:0] next_first;
  logic [LOCAL_ID_W-1:0] choice;
  logic                  found;
  logic                  start_fill;

  // Round-robin choice
  // The first pass looks from next_first upwards, the second wraps to 0.
  always_comb begin
    found  = 1'b0;
    choice = '0;
    for (int k = 0; k < C; k++) begin
      if (!found && request[k] && LOCAL_ID_W'(k) >= next_first) begin
        found  = 1'b1;
        choice = LOCAL_ID_W'(k);
      end
    end
    for (int k = 0; k < C; k++) begin
      if (!found && request[k]) begin
        found  = 1'b1;
        choice = LOCAL_ID_W'(k);
      end
    end
  end

  assign start_fill = found & !busy;

  always_comb begin
    for (int k = 0; k < C; k++) begin
      grant[k] = start_fill && choice == LOCAL_ID_W'(k);
    end
  end

  // Request port
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_req_valid <= 1'b0;
      fill_req_addr  <= '0;
    end else begin
      fill_req_valid <= start_fill;
      if (start_fill) begin
        fill_req_addr <= request_line[choice];
      end
    end
  end

  // Beat capture
  // Beats can arrive back to back while words leave at one per cycle, so
  // the whole line is buffered.
  logic [127:0] line_buffer [4];
  logic [1:0]   beat_count;
  logic         line_complete;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      line_buffer[beat_count] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || start_fill) begin
      beat_count    <= '0;
      line_complete <= 1'b0;
    end else if (beat_valid) begin
      beat_count    <= beat_count + 1'b1;
      line_complete <= beat_last;
    end
  end

  // Word writes
  // A word leaves once its beat is in. The fill stays busy until its last
  // word has left, so the next request never overtakes the line buffer.
  logic [3:0] word_count;
  logic       word_ready;

  assign word_ready = busy & (line_complete | (word_count[3:2] < beat_count));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy       <= 1'b0;
      owner      <= '0;
      next_first <= '0;
      word_count <= '0;
    end else if (start_fill) begin
      busy       <= 1'b1;
      owner      <= choice;
      next_first <= (choice == LOCAL_ID_W'(C - 1)) ? '0 : choice + 1'b1;
      word_count <= '0;
    end else if (word_ready) begin
      busy       <= word_count != 4'd15;
      word_count <= word_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_write <= '0;
    end else begin
      for (int k = 0; k < C; k++) begin
        fill_write[k] <= word_ready && owner == LOCAL_ID_W'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_word <= word_count;
    fill_data <= line_buffer[word_count[3:2]][32*word_count[1:0] +: 32];
    fill_last <= word_count == 4'd15;
  end

endmodule
