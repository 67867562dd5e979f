// ============================================================================
// branch_target_buffer.sv : 16-entry direct-mapped taken-branch predictor
// ============================================================================
module branch_target_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:2] lookup_pc,
  output logic        hit,
  output logic        confirmed,
  output logic [31:2] target,
  input  logic        update,
  input  logic [15:2] update_pc,
  input  logic        update_valid,
  input  logic        update_confirmed,
  input  logic [31:2] update_target,
  output logic        pending
);

  localparam int ENTRIES   = 16;
  localparam int INDEX_LSB = 2;
  localparam int INDEX_MSB = 5;
  localparam int TAG_LSB   = 6;
  localparam int TAG_MSB   = 15;

  logic [ENTRIES-1:0]         valid;
  logic [ENTRIES-1:0]         settled;
  logic [TAG_MSB:TAG_LSB]     tags [ENTRIES];
  logic [31:2]                targets [ENTRIES];

  logic                       write;
  logic [INDEX_MSB:INDEX_LSB] write_index;
  logic [TAG_MSB:TAG_LSB]     write_tag;
  logic                       write_valid;
  logic                       write_confirmed;
  logic [31:2]                write_target;

  logic [INDEX_MSB:INDEX_LSB] lookup_index;

  // Lookup in fetch 1
  assign lookup_index = lookup_pc[INDEX_MSB:INDEX_LSB];
  assign hit          = valid[lookup_index] && (tags[lookup_index] == lookup_pc[TAG_MSB:TAG_LSB]);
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
    write_index     <= update_pc[INDEX_MSB:INDEX_LSB];
    write_tag       <= update_pc[TAG_MSB:TAG_LSB];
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
