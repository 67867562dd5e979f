// ============================================================================
// log_reader.sv : checker log port and body record read-ahead queue
// ============================================================================
module log_reader
  import chk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         abort,
  input  logic [8:0]   tail_base,
  input  logic         fixed_read,
  input  logic         address_clear,
  input  logic         address_tail,
  input  logic         body_enable,
  input  logic         pop,
  output logic         log_re,
  output logic [8:0]   log_raddr,
  input  logic [127:0] log_rdata,
  output logic [127:0] record,
  output logic         decode_exists,
  output logic         decode_ready,
  output logic [31:0]  decode_data,
  output logic [1:0]   execute_kind,
  output logic [1:0]   execute_size,
  output logic [31:0]  execute_address,
  output logic [31:0]  execute_data,
  output logic         leftover
);

  localparam int DEPTH = 4;

  logic [8:0]  tail_position;
  logic [8:0]  address;
  logic        fixed_pending;
  logic        body_pending;
  logic        body_issue;
  logic [8:0]  unread;
  logic [8:0]  unconsumed;
  logic [2:0]  occupancy;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  decode_pointer;

  logic [1:0]  queue_kind [DEPTH];
  logic [1:0]  queue_size [DEPTH];
  logic [31:0] queue_address [DEPTH];
  logic [31:0] queue_data [DEPTH];

  // Read address, always from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= 9'd0;
    end
    else if (start) begin
      address <= tail_base;
    end
    else if (address_tail) begin
      address <= tail_position + 9'd1;
    end
    else if (log_re) begin
      address <= address_clear ? 9'd0 : address + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tail_position <= tail_base;
    end
  end

  assign log_raddr = address;
  assign log_re    = fixed_read || body_issue;

  // Read-ahead, counting the record that execute takes this cycle
  assign body_issue = body_enable
                   && (unread != 9'd0)
                   && ({1'b0, occupancy} + {3'd0, body_pending} < 4'(DEPTH) + {3'd0, pop});

  always_ff @(posedge clk) begin
    if (!rst_n || start || abort) begin
      fixed_pending <= 1'b0;
      body_pending  <= 1'b0;
    end
    else begin
      fixed_pending <= fixed_read;
      body_pending  <= body_issue;
    end
  end

  // Head and tail records
  always_ff @(posedge clk) begin
    if (fixed_pending) begin
      record <= log_rdata;
    end
  end

  // Body queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread        <= 9'd0;
      unconsumed    <= 9'd0;
      occupancy     <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end
    else if (start) begin
      unread        <= tail_base - 9'(BODY_START);
      unconsumed    <= tail_base - 9'(BODY_START);
      occupancy     <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
    end
    else begin
      occupancy <= occupancy + {2'd0, body_pending} - {2'd0, pop};
      if (body_issue) begin
        unread <= unread - 9'd1;
      end
      if (body_pending) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        unconsumed   <= unconsumed - 9'd1;
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (body_pending && write_pointer == 2'(entry)) begin
        queue_kind[entry]    <= log_rdata[127:126];
        queue_size[entry]    <= log_rdata[125:124];
        queue_address[entry] <= log_rdata[63:32];
        queue_data[entry]    <= log_rdata[31:0];
      end
    end
  end

  // Decode sees the record after the one that execute holds
  assign decode_pointer = read_pointer + {1'b0, pop};
  assign decode_ready   = occupancy > {2'd0, pop};
  assign decode_exists  = unconsumed > {8'd0, pop};
  assign decode_data    = queue_data[decode_pointer];

  assign execute_kind    = queue_kind[read_pointer];
  assign execute_size    = queue_size[read_pointer];
  assign execute_address = queue_address[read_pointer];
  assign execute_data    = queue_data[read_pointer];

  assign leftover = (unconsumed != 9'd0);

endmodule
