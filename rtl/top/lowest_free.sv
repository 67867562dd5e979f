// ============================================================================
// lowest_free.sv : index of the lowest set bit of a mask
// ============================================================================
module lowest_free #(
  parameter int WIDTH   = 16,
  parameter int INDEX_W = 4
) (
  input  logic [WIDTH-1:0]   candidates,
  output logic [INDEX_W-1:0] index,
  output logic               found
);

  always_comb begin
    index = '0;
    found = 1'b0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (candidates[i]) begin
        index = INDEX_W'(i);
        found = 1'b1;
      end
    end
  end

endmodule
