// ============================================================================
// checker_slice.sv : one checker with its clock gate, log and L0
// ============================================================================
module checker_slice
  import chk_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   segment_start,
  input  logic                   segment_abort,
  input  logic                   segment_tag,
  input  logic [15:0]            cfg_watchdog,
  input  logic                   body_we,
  input  logic                   head_we,
  input  logic                   tail_we,
  input  logic [REC_INDEX_W-1:0] rec_index,
  input  logic [127:0]           record_wdata,
  input  logic                   invalidate,
  output logic                   request,
  output logic [LINE_ADDR_W-1:0] request_line,
  input  logic                   grant,
  input  logic                   fill_write,
  input  logic [3:0]             fill_word,
  input  logic [31:0]            fill_data,
  input  logic                   fill_last,
  output logic                   done,
  output logic                   fail,
  output logic [3:0]             cause,
  output logic                   tag_out,
  output logic [15:0]            cycles,
  output logic [15:0]            retired
);

  logic                  gated_clk;
  logic                  clock_enable;
  logic                  active;
  logic                  log_write_pending;
  logic                  l0_busy;
  logic [LOG_ADDR_W-1:0] tail_base;
  logic                  log_re;
  logic [LOG_ADDR_W-1:0] log_raddr;
  logic [127:0]          log_rdata;
  logic                  fetch_valid;
  logic [29:0]           fetch_addr;
  logic                  fetch_hit;
  logic [31:0]           fetch_data;
  logic                  low_ce;
  logic                  high_ce;
  logic                  log_we;
  logic [7:0]            log_addr;
  logic [127:0]          low_rdata;
  logic [127:0]          high_rdata;

  // Clock gate
  // The gate's latch samples the enable while clk is low, so every term is
  // high in the cycle whose closing edge must clock the slice. Reset needs
  // the clock too, because every flop behind the gate resets synchronously.
  assign clock_enable = !reset_n
                      | active
                      | segment_start
                      | segment_abort
                      | body_we
                      | head_we
                      | tail_we
                      | log_write_pending
                      | l0_busy
                      | invalidate;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Checker
  checker_core u_checker (
    .clk          (gated_clk),
    .rst_n        (reset_n),
    .start        (segment_start),
    .abort        (segment_abort),
    .tag_in       (segment_tag),
    .tail_base    (tail_base),
    .cfg_watchdog (cfg_watchdog),
    .active       (active),
    .done         (done),
    .fail         (fail),
    .cause        (cause),
    .tag_out      (tag_out),
    .cycles       (cycles),
    .retired      (retired),
    .log_re       (log_re),
    .log_raddr    (log_raddr),
    .log_rdata    (log_rdata),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_hit    (fetch_hit),
    .fetch_data   (fetch_data)
  );

  // Log
  log_writer u_log_writer (
    .clk           (gated_clk),
    .reset_n       (reset_n),
    .body_we       (body_we),
    .head_we       (head_we),
    .tail_we       (tail_we),
    .rec_index     (rec_index),
    .log_re        (log_re),
    .log_raddr     (log_raddr),
    .log_rdata     (log_rdata),
    .tail_base     (tail_base),
    .write_pending (log_write_pending),
    .low_ce        (low_ce),
    .high_ce       (high_ce),
    .macro_we      (log_we),
    .macro_addr    (log_addr),
    .low_rdata     (low_rdata),
    .high_rdata    (high_rdata)
  );

  sram_256x128 u_log_low (
    .clk   (gated_clk),
    .ce    (low_ce),
    .we    (log_we),
    .addr  (log_addr),
    .wdata (record_wdata),
    .rdata (low_rdata)
  );

  sram_256x128 u_log_high (
    .clk   (gated_clk),
    .ce    (high_ce),
    .we    (log_we),
    .addr  (log_addr),
    .wdata (record_wdata),
    .rdata (high_rdata)
  );

  // Instruction cache
  l0_icache u_l0 (
    .clk          (gated_clk),
    .reset_n      (reset_n),
    .fetch_valid  (fetch_valid),
    .fetch_addr   (fetch_addr),
    .fetch_hit    (fetch_hit),
    .fetch_data   (fetch_data),
    .invalidate   (invalidate),
    .request      (request),
    .request_line (request_line),
    .grant        (grant),
    .fill_write   (fill_write),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .fill_last    (fill_last),
    .busy         (l0_busy)
  );

endmodule
