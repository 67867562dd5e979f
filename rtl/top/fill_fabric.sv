// ============================================================================
// fill_fabric.sv : tile line fills to the shared cache banks
// ============================================================================
module fill_fabric
  import chk_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      hold,
  input  logic [NUM_TILES-1:0]                      tile_req_valid,
  input  logic [NUM_TILES-1:0][LINE_ADDR_W-1:0]     tile_req_addr,
  output logic [NUM_TILES-1:0]                      tile_rsp_valid,
  output logic [NUM_TILES-1:0][127:0]               tile_rsp_data,
  output logic [NUM_TILES-1:0]                      tile_rsp_last,
  output logic [NUM_BANKS-1:0]                      bank_req_valid,
  output logic [NUM_BANKS-1:0][LINE_ADDR_W-1:0]     bank_req_addr,
  output logic [NUM_BANKS-1:0][FILL_ID_W-1:0]       bank_req_id,
  input  logic [NUM_BANKS-1:0]                      bank_rsp_valid,
  input  logic [NUM_BANKS-1:0][127:0]               bank_rsp_data,
  input  logic [NUM_BANKS-1:0]                      bank_rsp_last,
  input  logic [NUM_BANKS-1:0][FILL_ID_W-1:0]       bank_rsp_id
);

  // ---------------------------------------------------------------------------
  // Tile requests
  // ---------------------------------------------------------------------------

  logic [NUM_TILES-1:0]                  request_valid_q;
  logic [NUM_TILES-1:0][LINE_ADDR_W-1:0] request_addr_q;
  logic [NUM_TILES-1:0]                  pending;
  logic [NUM_TILES-1:0][LINE_ADDR_W-1:0] pending_addr;
  logic [NUM_TILES-1:0]                  granted;

  // Tile pins
  always_ff @(posedge clk) begin
    request_valid_q <= tile_req_valid;
    request_addr_q  <= tile_req_addr;
  end

  // Pending request per tile (one outstanding at most)
  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (!rst_n) begin
        pending[t] <= 1'b0;
      end else if (request_valid_q[t]) begin
        pending[t] <= 1'b1;
      end else if (granted[t]) begin
        pending[t] <= 1'b0;
      end
      if (request_valid_q[t]) begin
        pending_addr[t] <= request_addr_q[t];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                  bank_busy;
  logic [NUM_BANKS-1:0][FILL_ID_W-1:0]   last_grant;
  logic [NUM_BANKS-1:0]                  found;
  logic [NUM_BANKS-1:0][FILL_ID_W-1:0]   choice;
  logic [NUM_BANKS-1:0]                  grant;
  logic [NUM_BANKS-1:0]                  rsp_valid_q;
  logic [NUM_BANKS-1:0][127:0]           rsp_data_q;
  logic [NUM_BANKS-1:0]                  rsp_last_q;
  logic [NUM_BANKS-1:0][FILL_ID_W-1:0]   rsp_id_q;
  logic [FILL_ID_W-1:0]                  candidate;

  // Round robin from the tile after the last one served. Address bit 6 is
  // bit 0 of the line address and selects the bank.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      found[b]  = 1'b0;
      choice[b] = '0;
      for (int step = 1; step <= NUM_TILES; step++) begin
        candidate = last_grant[b] + FILL_ID_W'(step);
        if (!found[b] && pending[candidate] && (pending_addr[candidate][0] == b[0])) begin
          found[b]  = 1'b1;
          choice[b] = candidate;
        end
      end
      grant[b] = found[b] & !bank_busy[b] & !hold;
    end
  end

  always_comb begin
    granted = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (grant[b]) begin
        granted[choice[b]] = 1'b1;
      end
    end
  end

  // One request per bank until its last beat is back
  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!rst_n) begin
        bank_busy[b]      <= 1'b0;
        last_grant[b]     <= FILL_ID_W'(NUM_TILES - 1);
        bank_req_valid[b] <= 1'b0;
      end else begin
        if (grant[b]) begin
          bank_busy[b]  <= 1'b1;
          last_grant[b] <= choice[b];
        end else if (rsp_valid_q[b] && rsp_last_q[b]) begin
          bank_busy[b] <= 1'b0;
        end
        bank_req_valid[b] <= grant[b];
      end
      if (grant[b]) begin
        bank_req_addr[b] <= pending_addr[choice[b]];
        bank_req_id[b]   <= choice[b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fill beats
  // ---------------------------------------------------------------------------

  // Cache pins
  always_ff @(posedge clk) begin
    rsp_data_q <= bank_rsp_data;
    rsp_last_q <= bank_rsp_last;
    rsp_id_q   <= bank_rsp_id;
    if (!rst_n) begin
      rsp_valid_q <= '0;
    end else begin
      rsp_valid_q <= bank_rsp_valid;
    end
  end

  logic [NUM_TILES-1:0] from_bank0;
  logic [NUM_TILES-1:0] from_bank1;

  // Beats to the requesting tile
  always_comb begin
    for (int t = 0; t < NUM_TILES; t++) begin
      from_bank0[t] = rsp_valid_q[0] && (rsp_id_q[0] == FILL_ID_W'(t));
      from_bank1[t] = rsp_valid_q[1] && (rsp_id_q[1] == FILL_ID_W'(t));
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < NUM_TILES; t++) begin
      if (!rst_n) begin
        tile_rsp_valid[t] <= 1'b0;
      end else begin
        tile_rsp_valid[t] <= from_bank0[t] | from_bank1[t];
      end
      if (from_bank1[t]) begin
        tile_rsp_data[t] <= rsp_data_q[1];
        tile_rsp_last[t] <= rsp_last_q[1];
      end else if (from_bank0[t]) begin
        tile_rsp_data[t] <= rsp_data_q[0];
        tile_rsp_last[t] <= rsp_last_q[0];
      end
    end
  end

endmodule
