// ============================================================================
// l0_icache.sv : 1 KiB direct-mapped checker instruction cache
// ============================================================================
module l0_icache
  import chk_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   fetch_valid,
  input  logic [29:0]            fetch_addr,
  output logic                   fetch_hit,
  output logic [31:0]            fetch_data,
  input  logic                   invalidate,
  output logic                   request,
  output logic [LINE_ADDR_W-1:0] request_line,
  input  logic                   grant,
  input  logic                   fill_write,
  input  logic [3:0]             fill_word,
  input  logic [31:0]            fill_data,
  input  logic                   fill_last,
  output logic                   busy
);

  localparam int LINES = 16;
  localparam int TAG_W = 22;

  logic [TAG_W-1:0]       line_tag [LINES];
  logic [LINES-1:0]       line_valid;
  logic [3:0]             fetch_index;
  logic [TAG_W-1:0]       fetch_tag;
  logic                   miss;
  logic                   miss_seen;
  logic                   miss_pending;
  logic                   issued;
  logic                   poisoned;
  logic [LINE_ADDR_W-1:0] miss_line;
  logic [3:0]             miss_index;

  // Lookup
  // A fill write owns the macro port, so no fetch hits in that cycle.
  assign fetch_index = fetch_addr[7:4];
  assign fetch_tag   = fetch_addr[29:8];
  assign fetch_hit   = line_valid[fetch_index] & (line_tag[fetch_index] == fetch_tag) & !fill_write;
  assign miss        = fetch_valid & !fetch_hit & !miss_pending & !miss_seen;

  // Miss capture
  // The lookup only sets miss_seen. The line address is taken every cycle
  // while no miss is held, so the compare drives a single flop, and the tag
  // and valid updates follow one cycle later from registered values.
  always_ff @(posedge clk) begin
    if (!miss_pending && !miss_seen) begin
      miss_line <= fetch_addr[29:4];
    end
  end

  assign miss_index = miss_line[3:0];

  // Tags
  // The tag is written at the miss and the line stays invalid until its
  // last word is in, so the old line at that index is never read half
  // overwritten.
  always_ff @(posedge clk) begin
    if (miss_seen) begin
      line_tag[miss_index] <= miss_line[LINE_ADDR_W-1:4];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || invalidate) begin
      line_valid <= '0;
    end else if (miss_seen) begin
      line_valid[miss_index] <= 1'b0;
    end else if (fill_write && fill_last && !poisoned) begin
      line_valid[miss_index] <= 1'b1;
    end
  end

  // Miss state
  // A pending miss is held through aborts and new segments until its whole
  // line is written. An invalidate that meets it lets the writes finish and
  // leaves the line invalid.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      miss_seen    <= 1'b0;
      miss_pending <= 1'b0;
      issued       <= 1'b0;
      poisoned     <= 1'b0;
    end else if (miss_seen) begin
      miss_seen    <= 1'b0;
      miss_pending <= 1'b1;
      issued       <= 1'b0;
      poisoned     <= 1'b0;
    end else begin
      miss_seen <= miss;
      if (grant) begin
        issued <= 1'b1;
      end
      if (invalidate) begin
        poisoned <= 1'b1;
      end
      if (fill_write && fill_last) begin
        miss_pending <= 1'b0;
      end
    end
  end

  assign busy = miss_seen | miss_pending;

  assign request      = miss_pending & !issued;
  assign request_line = miss_line;

  // Data macro
  logic       macro_ce;
  logic [7:0] macro_addr;

  assign macro_ce   = fetch_valid | fill_write;
  assign macro_addr = fill_write ? {miss_index, fill_word} : fetch_addr[7:0];

  sram_256x32 u_data (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (fill_write),
    .addr  (macro_addr),
    .wdata (fill_data),
    .rdata (fetch_data)
  );

endmodule
