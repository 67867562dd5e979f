// ============================================================================
// checker_regfile.sv : x1 to x31 in flops, two read ports
// ============================================================================
module checker_regfile (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data,
  input  logic [4:0]  read_index_a,
  output logic [31:0] read_data_a,
  input  logic [4:0]  read_index_b,
  output logic [31:0] read_data_b
);

  logic [31:0] registers [32];

  // Write port
  for (genvar index = 1; index < 32; index++) begin : gen_register
    always_ff @(posedge clk) begin
      if (write_enable && write_index == 5'(index)) begin
        registers[index] <= write_data;
      end
    end
  end

  // x0 has no flops
  assign registers[0] = 32'd0;

  // Read ports
  assign read_data_a = registers[read_index_a];
  assign read_data_b = registers[read_index_b];

endmodule
