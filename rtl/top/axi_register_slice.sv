// ============================================================================
// axi_register_slice.sv : full-throughput valid/ready register slice
// ============================================================================
module axi_register_slice #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take_in;
  logic             main_free;
  logic             spare_next;

  assign take_in    = in_valid & in_ready;
  assign main_free  = !out_valid | out_ready;
  assign spare_next = !main_free & (spare_valid | take_in);

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= spare_valid | take_in;
      end
      spare_valid <= spare_next;
      in_ready    <= !spare_next;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else begin
        out_data <= in_data;
      end
    end
  end

  // Spare register, loaded while empty
  always_ff @(posedge clk) begin
    if (in_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
