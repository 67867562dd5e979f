// ============================================================================
// l2_read_slave.sv : L2 model behind the AXI4 read port
// ============================================================================
module l2_read_slave (
  input  logic         clk,
  input  logic         rst_n,
  input  int           cycle,

  // AXI4 read port
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arid,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rid,

  // Run settings
  input  int unsigned  seed,
  input  int           latency_min,
  input  int           latency_max,
  input  int           gap_pct,
  input  int           error_pct,
  input  bit           interleave,

  // Memory writes from the stimulus
  input  logic         write_enable,
  input  logic [11:0]  write_index,
  input  logic [127:0] write_data,

  output int           errors,
  output int           bursts
);

  localparam int WORDS = 4096;

  logic [127:0] memory [0:WORDS-1];

  // ------------------------------------------------------------------------
  // Seeded random numbers
  // ------------------------------------------------------------------------
  // Own generator, so that the sequence does not depend on the simulator or
  // on a reseeded $urandom.
  int unsigned random_state;
  bit          seeded;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 0)
      return 0;
    return int'(next_random() % $unsigned(limit));
  endfunction

  // ------------------------------------------------------------------------
  // Bursts in the order of their addresses
  // ------------------------------------------------------------------------
  localparam int QUEUE_DEPTH = 8;

  logic [31:0] burst_addr  [QUEUE_DEPTH];
  bit          burst_id    [QUEUE_DEPTH];
  int          ready_cycle [QUEUE_DEPTH];
  int          beat        [QUEUE_DEPTH];
  int          queued;
  int          outstanding [2];
  int          number      [QUEUE_DEPTH];

  // Every burst in order of acceptance, for the order checks. The cycles
  // are those of the address handshake and of the last beat (-1 until then).
  localparam int LOG_DEPTH = 8192;

  logic [31:0] log_addr   [LOG_DEPTH];
  int          log_accept [LOG_DEPTH];
  int          log_last   [LOG_DEPTH];

  bit          reset_seen;
  bit          ar_fire;
  bit          r_fire;
  bit          beat_held;
  int          beat_slot;
  bit          arvalid_last;
  bit          arready_last;
  logic [31:0] araddr_last;
  logic [7:0]  arlen_last;
  logic [2:0]  arsize_last;
  logic [1:0]  arburst_last;
  logic        arid_last;

  initial begin
    errors         = 0;
    bursts         = 0;
    seeded         = 1'b0;
    random_state   = 32'h1;
    axi_arready    = 1'b0;
    axi_rvalid     = 1'b0;
    axi_rdata      = '0;
    axi_rresp      = 2'b00;
    axi_rlast      = 1'b0;
    axi_rid        = 1'b0;
    ar_fire        = 1'b0;
    r_fire         = 1'b0;
    beat_held      = 1'b0;
    beat_slot      = 0;
    arvalid_last   = 1'b0;
    arready_last   = 1'b0;
    araddr_last    = '0;
    arlen_last     = '0;
    arsize_last    = '0;
    arburst_last   = '0;
    arid_last      = 1'b0;
    reset_seen     = 1'b1;
    queued         = 0;
    outstanding[0] = 0;
    outstanding[1] = 0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      burst_addr[slot]  = '0;
      burst_id[slot]    = 1'b0;
      ready_cycle[slot] = 0;
      beat[slot]        = 0;
      number[slot]      = 0;
    end
  end

  function automatic logic [127:0] read_word(input logic [31:0] addr);
    if (addr >= 32'h0001_0000)
      return '0;
    return memory[addr[15:4]];
  endfunction

  // ------------------------------------------------------------------------
  // Reset and memory writes, taken at the edge
  // ------------------------------------------------------------------------
  always @(posedge clk) begin
    reset_seen <= !rst_n;
    if (write_enable)
      memory[write_index] <= write_data;
  end

  // ------------------------------------------------------------------------
  // Port drive, half a cycle after each edge
  // ------------------------------------------------------------------------
  // Ready and valid are decided at the falling edge from the master's
  // outputs, which only change at the rising edge, so the transfer at the
  // next rising edge is known here. The address payload of that transfer is
  // the one sampled here, because the master may load its next request at
  // the same edge.
  always @(negedge clk) begin
    if (!seeded) begin
      random_state = (seed == 0) ? 32'h1 : seed;
      seeded       = 1'b1;
    end

    if (reset_seen) begin
      queued         = 0;
      outstanding[0] = 0;
      outstanding[1] = 0;
      ar_fire        = 1'b0;
      r_fire         = 1'b0;
      beat_held      = 1'b0;
      arvalid_last   = 1'b0;
      axi_arready    = 1'b0;
      axi_rvalid     = 1'b0;
      axi_rlast      = 1'b0;
      axi_rdata      = '0;
    end else begin

      // Address held until accepted
      if (arvalid_last && !arready_last) begin
        if (!axi_arvalid)
          report("ARVALID dropped before ARREADY");
        else if (axi_araddr !== araddr_last || axi_arlen !== arlen_last ||
                 axi_arsize !== arsize_last || axi_arburst !== arburst_last ||
                 axi_arid !== arid_last)
          report("AR payload changed while ARVALID waited for ARREADY");
      end

      // Address accepted at the last edge
      if (ar_fire)
        accept_address();

      // Beat accepted at the last edge
      if (r_fire) begin
        beat[beat_slot] = beat[beat_slot] + 1;
        if (beat[beat_slot] == 4) begin
          if (number[beat_slot] < LOG_DEPTH)
            log_last[number[beat_slot]] = cycle;
          remove_burst(beat_slot);
        end
        beat_held = 1'b0;
      end

      // Address channel
      arvalid_last = axi_arvalid;
      araddr_last  = axi_araddr;
      arlen_last   = axi_arlen;
      arsize_last  = axi_arsize;
      arburst_last = axi_arburst;
      arid_last    = axi_arid;
      axi_arready  = (queued < QUEUE_DEPTH) && (random_below(4) != 0);
      arready_last = axi_arready;
      ar_fire      = axi_arvalid && axi_arready;

      // Data channel
      if (!beat_held)
        choose_beat();
      r_fire = axi_rvalid && axi_rready;
    end
  end

  task automatic report(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: axi: %s", cycle, message);
  endtask

  task automatic accept_address();
    if (arlen_last !== 8'd3)
      report($sformatf("ARLEN %0d, expected 3", arlen_last));
    if (arsize_last !== 3'd4)
      report($sformatf("ARSIZE %0d, expected 4", arsize_last));
    if (arburst_last !== 2'd1)
      report($sformatf("ARBURST %0d, expected INCR", arburst_last));
    if (araddr_last[5:0] !== 6'd0)
      report($sformatf("ARADDR %h not 64-byte aligned", araddr_last));
    if (outstanding[arid_last] > 0)
      report($sformatf("second burst on ARID %0d while one is outstanding", arid_last));
    burst_addr[queued]     = {araddr_last[31:6], 6'd0};
    burst_id[queued]       = arid_last;
    beat[queued]           = 0;
    ready_cycle[queued]    = cycle + latency_min + random_below(latency_max - latency_min + 1);
    number[queued]         = bursts;
    if (bursts < LOG_DEPTH) begin
      log_addr[bursts]   = {araddr_last[31:6], 6'd0};
      log_accept[bursts] = cycle;
      log_last[bursts]   = -1;
    end
    queued                 = queued + 1;
    outstanding[arid_last] = outstanding[arid_last] + 1;
    bursts                 = bursts + 1;
  endtask

  task automatic remove_burst(input int slot);
    outstanding[burst_id[slot]] = outstanding[burst_id[slot]] - 1;
    for (int next = slot; next < QUEUE_DEPTH - 1; next++) begin
      burst_addr[next]  = burst_addr[next + 1];
      burst_id[next]    = burst_id[next + 1];
      ready_cycle[next] = ready_cycle[next + 1];
      beat[next]        = beat[next + 1];
      number[next]      = number[next + 1];
    end
    queued = queued - 1;
  endtask

  // Bursts are answered in the order of their addresses, or, where the run
  // allows it, the oldest burst of either ID may go next, so that the beats
  // of the two IDs interleave (AXI4 permits that between IDs). A beat may
  // carry SLVERR, whose data the block must still use.
  task automatic choose_beat();
    int candidate;
    candidate = -1;
    if (queued > 0 && cycle >= ready_cycle[0])
      candidate = 0;
    if (interleave && queued > 1 && random_below(2) != 0) begin
      for (int slot = 1; slot < queued; slot++) begin
        if (candidate != slot && burst_id[slot] != burst_id[0] && cycle >= ready_cycle[slot]) begin
          candidate = slot;
          break;
        end
      end
    end

    if (candidate >= 0 && random_below(100) >= gap_pct) begin
      beat_held  = 1'b1;
      beat_slot  = candidate;
      axi_rvalid = 1'b1;
      axi_rid    = burst_id[candidate];
      axi_rdata  = read_word(burst_addr[candidate] + 32'(16 * beat[candidate]));
      axi_rresp  = (random_below(100) < error_pct) ? 2'b10 : 2'b00;
      axi_rlast  = (beat[candidate] == 3);
    end else begin
      axi_rvalid = 1'b0;
      axi_rlast  = 1'b0;
      axi_rdata  = '0;
    end
  endtask

endmodule
