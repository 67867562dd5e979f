// ============================================================================
// checker_alu.sv : execute stage arithmetic and result select
// ============================================================================
module checker_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        subtract,
  input  logic        less_unsigned,
  input  logic        shift_right,
  input  logic        shift_arithmetic,
  input  logic        branch_on_less,
  input  logic        branch_inverted,
  input  logic        select_add,
  input  logic        select_less,
  input  logic        select_xor,
  input  logic        select_or,
  input  logic        select_and,
  input  logic        select_shift,
  input  logic        select_pass,
  input  logic [31:0] pass_value,
  output logic [30:0] jump_target,
  output logic        branch_taken,
  output logic [31:0] result
);

  logic [32:0] adder;
  logic [31:0] sum;
  logic [31:0] addend;
  logic        carry;
  logic        below_unsigned;
  logic        below_signed;
  logic        below;
  logic        equal;
  logic [31:0] reversed;
  logic [31:0] shift_input;
  logic        shift_fill;
  logic [31:0] shifted;
  logic [31:0] shift_result;

  // Add and subtract
  assign addend = operand_b ^ {32{subtract}};
  assign adder  = {1'b0, operand_a} + {1'b0, addend} + {32'd0, subtract};
  assign sum    = adder[31:0];
  assign jump_target = sum[31:1];
  assign carry  = adder[32];

  // Compare
  assign below_unsigned = !carry;
  assign below_signed   = (operand_a[31] != operand_b[31]) ? operand_a[31] : adder[31];
  assign below          = less_unsigned ? below_unsigned : below_signed;
  assign equal          = (operand_a == operand_b);
  assign branch_taken   = branch_inverted ^ (branch_on_less ? below : equal);

  // Shift, with left shifts done on the reversed word
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_reverse
    assign reversed[bit_index] = operand_a[31 - bit_index];
  end

  assign shift_input    = shift_right ? operand_a : reversed;
  assign shift_fill     = shift_right && shift_arithmetic && operand_a[31];
  assign shifted        = 32'($signed({shift_fill, shift_input}) >>> operand_b[4:0]);

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : gen_unreverse
    assign shift_result[bit_index] = shift_right ? shifted[bit_index] : shifted[31 - bit_index];
  end

  // Result select
  assign result = ({32{select_add}}    & sum)
                | ({32{select_less}}   & {31'd0, below})
                | ({32{select_xor}}    & (operand_a ^ operand_b))
                | ({32{select_or}}     & (operand_a | operand_b))
                | ({32{select_and}}    & (operand_a & operand_b))
                | ({32{select_shift}}  & shift_result)
                | ({32{select_pass}}   & pass_value);

endmodule
