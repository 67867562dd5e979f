// ============================================================================
// log_writer.sv : log write addressing and macro port sharing
// ============================================================================
module log_writer
  import chk_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   body_we,
  input  logic                   head_we,
  input  logic                   tail_we,
  input  logic [REC_INDEX_W-1:0] rec_index,
  input  logic                   log_re,
  input  logic [LOG_ADDR_W-1:0]  log_raddr,
  output logic [127:0]           log_rdata,
  output logic [LOG_ADDR_W-1:0]  tail_base,
  output logic                   write_pending,
  output logic                   low_ce,
  output logic                   high_ce,
  output logic                   macro_we,
  output logic [7:0]             macro_addr,
  input  logic [127:0]           low_rdata,
  input  logic [127:0]           high_rdata
);

  // Write position
  // The pointer carries one bit above the log size. A position with that
  // bit set lies beyond record 511 and is dropped, so an overfull log can
  // never wrap onto its own head.
  logic [LOG_ADDR_W:0] write_pointer;
  logic [LOG_ADDR_W:0] tail_position;
  logic [LOG_ADDR_W:0] position;
  logic                position_valid;

  assign tail_position = write_pointer + (LOG_ADDR_W + 1)'(rec_index);

  always_comb begin
    position = write_pointer;
    if (head_we) begin
      position = (LOG_ADDR_W + 1)'(rec_index);
    end else if (tail_we) begin
      position = tail_position;
    end
  end

  assign position_valid = (body_we | head_we | tail_we) & !position[LOG_ADDR_W];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= (LOG_ADDR_W + 1)'(BODY_START);
    end else if (head_we && rec_index == '0) begin
      write_pointer <= (LOG_ADDR_W + 1)'(BODY_START);
    end else if (body_we && !write_pointer[LOG_ADDR_W]) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  assign tail_base = write_pointer[LOG_ADDR_W-1:0];

  // Write stage
  logic                  write_valid;
  logic [LOG_ADDR_W-1:0] write_position;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= position_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_position <= position[LOG_ADDR_W-1:0];
  end

  assign write_pending = write_valid;

  // Macro port
  // A write takes the port even from a running checker's read. That only
  // happens just before an abort reaches the checker, so the lost read
  // does not matter.
  assign macro_we   = write_valid;
  assign macro_addr = write_valid ? write_position[7:0] : log_raddr[7:0];
  assign low_ce     = write_valid ? !write_position[8] : log_re & !log_raddr[8];
  assign high_ce    = write_valid ? write_position[8] : log_re & log_raddr[8];

  // Read data select
  logic read_high;

  always_ff @(posedge clk) begin
    if (log_re) begin
      read_high <= log_raddr[8];
    end
  end

  assign log_rdata = read_high ? high_rdata : low_rdata;

endmodule
