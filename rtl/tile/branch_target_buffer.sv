// ============================================================================
// branch_target_buffer.sv : 16-entry direct-mapped taken-branch predictor
// ============================================================================
module branch_target_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] lookup_pc,
  output logic        hit,
  output logic        confirmed,
  output logic [29:0] target,
  input  logic        update,
  input  logic [13:0] update_pc,
  input  logic        update_valid,
  input  logic        update_confirmed,
  input  logic [29:0] update_target,
  output logic        pending
);

  localparam int ENTRIES = 16;
  localparam int INDEX_W = 4;
  localparam int TAG_W   = 10;

  logic [ENTRIES-1:0]         valid;
  logic [ENTRIES-1:0]         settled;
  logic [TAG_W-1:0]           tags [ENTRIES];
  logic [29:0]                targets [ENTRIES];

  logic                       write;
  logic [INDEX_W-1:0]         write_index;
  logic [TAG_W-1:0]           write_tag;
  logic                       write_valid;
  logic                       write_confirmed;
  logic [29:0]                write_target;

  logic [INDEX_W-1:0]         lookup_index;

  // Lookup in fetch 1
  assign lookup_index = lookup_pc[INDEX_W-1:0];
  assign hit          = valid[lookup_index] && (tags[lookup_index] == lookup_pc[INDEX_W +: TAG_W]);
  assign confirmed    = settled[lookup_index];
  assign target       = targets[lookup_index];

  // The update is registered first to keep the execute stage off the entry enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end
    else begin
      write <= update;
    end
  end

  always_ff @(posedge clk) begin
    write_index     <= update_pc[INDEX_W-1:0];
    write_tag       <= update_pc[INDEX_W +: TAG_W];
    write_valid     <= update_valid;
    write_confirmed <= update_confirmed;
    write_target    <= update_target;
  end

  assign pending = write;

  // Entries, with one bit of hysteresis so that a loop exit does not drop its branch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid  <= '0;
      settled <= '0;
    end
    else if (write) begin
      valid[write_index]  <= write_valid;
      settled[write_index] <= write_confirmed;
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (write && write_index == 4'(entry)) begin
        tags[entry]    <= write_tag;
        targets[entry] <= write_target;
      end
    end
  end

endmodule
