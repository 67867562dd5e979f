// ============================================================================
// invalidate_sequencer.sv : shared cache then L0 invalidate sequence
// ============================================================================
module invalidate_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic done,
  output logic hold,
  output logic cache_invalidate,
  input  logic cache_busy,
  output logic l0_invalidate
);

  typedef enum logic [2:0] {
    SETTLE,
    START,
    WAIT_BUSY,
    WAIT_IDLE,
    CLEAR_L0,
    DRAIN,
    IDLE
  } state_t;

  localparam logic [3:0] SETTLE_CYCLES = 4'd15;
  localparam logic [3:0] BUSY_CYCLES   = 4'd15;
  localparam logic [3:0] DRAIN_CYCLES  = 4'd3;

  state_t     state;
  logic [3:0] count;
  logic       busy_q;
  logic       serving;

  // Cache pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= cache_busy;
    end
  end

  // The sequence also runs at the end of every core reset. SETTLE waits out
  // the cache's own reset and busy flag, to avoid a pulse that the cache
  // takes while still in reset. WAIT_BUSY gives up after BUSY_CYCLES in case
  // the flag never reaches this side. DRAIN holds the acknowledgement until
  // the L0 pulse has passed the channel stage and the tile's input flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state            <= SETTLE;
      count            <= '0;
      serving          <= 1'b0;
      done             <= 1'b0;
      cache_invalidate <= 1'b0;
      l0_invalidate    <= 1'b0;
    end else begin
      cache_invalidate <= 1'b0;
      l0_invalidate    <= 1'b0;
      if (!request) begin
        done <= 1'b0;
      end

      case (state)
        SETTLE: begin
          if (count != SETTLE_CYCLES) begin
            count <= count + 4'd1;
          end else if (!busy_q) begin
            state <= START;
          end
        end

        START: begin
          cache_invalidate <= 1'b1;
          serving          <= request;
          count            <= '0;
          state            <= WAIT_BUSY;
        end

        WAIT_BUSY: begin
          count <= count + 4'd1;
          if (busy_q || count == BUSY_CYCLES) begin
            state <= WAIT_IDLE;
          end
        end

        WAIT_IDLE: begin
          if (!busy_q) begin
            state <= CLEAR_L0;
          end
        end

        CLEAR_L0: begin
          l0_invalidate <= 1'b1;
          count         <= '0;
          state         <= DRAIN;
        end

        DRAIN: begin
          count <= count + 4'd1;
          if (count == DRAIN_CYCLES) begin
            done  <= serving & request;
            state <= IDLE;
          end
        end

        default: begin
          if (request && !done) begin
            count <= '0;
            state <= SETTLE;
          end
        end
      endcase
    end
  end

  // New fills wait while the sequence runs
  assign hold = (state != IDLE);

endmodule
