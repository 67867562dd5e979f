// ============================================================================
// checker_divider.sv : radix-2 restoring divider for DIV and REM
// ============================================================================
module checker_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [1:0]  funct3,
  output logic        busy,
  output logic        finished,
  output logic [31:0] result
);

  logic        is_signed;
  logic        dividend_negative;
  logic        divisor_negative;
  logic [31:0] dividend_magnitude;
  logic [31:0] divisor_magnitude;
  logic [5:0]  count;
  logic [31:0] quotient;
  logic [31:0] remainder;
  logic [31:0] divisor;
  logic        negate_result;
  logic        want_remainder;
  logic [32:0] shifted;
  logic        borrow;
  logic [31:0] difference;
  logic [31:0] selected;

  // Magnitudes at start
  assign is_signed          = !funct3[0];
  assign dividend_negative  = is_signed && operand_a[31];
  assign divisor_negative   = is_signed && operand_b[31];
  assign dividend_magnitude = dividend_negative ? (32'd0 - operand_a) : operand_a;
  assign divisor_magnitude  = divisor_negative ? (32'd0 - operand_b) : operand_b;

  // One quotient bit per cycle
  assign shifted    = {remainder[31:0], quotient[31]};
  // The partial remainder stays below twice the divisor, so bit 32 of the difference is its sign
  assign {borrow, difference} = shifted - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      busy  <= 1'b0;
      count <= 6'd0;
    end
    else if (start) begin
      busy  <= 1'b1;
      count <= 6'd0;
    end
    else if (finished) begin
      busy <= 1'b0;
    end
    else if (busy) begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      quotient       <= dividend_magnitude;
      remainder      <= 32'd0;
      divisor        <= divisor_magnitude;
      want_remainder <= funct3[1];
      negate_result  <= funct3[1] ? dividend_negative : (dividend_negative != divisor_negative) && (operand_b != 32'd0);
    end
    else if (busy && !finished) begin
      quotient  <= {quotient[30:0], !borrow};
      remainder <= borrow ? shifted[31:0] : difference[31:0];
    end
  end

  // Sign fix in the last cycle. Divide by zero and overflow need no special case here.
  assign finished = busy && (count == 6'd32);
  assign selected = want_remainder ? remainder : quotient;
  assign result   = negate_result ? (32'd0 - selected) : selected;

endmodule
