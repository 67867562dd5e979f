// ============================================================================
// checker_multiplier.sv : two-stage Booth multiplier for MUL and MULH*
// ============================================================================
module checker_multiplier (
  input  logic        clk,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [1:0]  funct3,
  output logic [31:0] product
);

  localparam int DIGITS = 17;
  localparam int ROWS   = DIGITS + 1;

  // Sum of the -2^(33+2j) terms that replace the sign extension of each row
  localparam logic [63:0] SIGN_CORRECTION = 64'h5555_5556_0000_0000;

  logic        signed_a;
  logic        signed_b;
  logic [32:0] multiplicand;
  logic [34:0] multiplier;
  logic [63:0] rows [ROWS];
  logic        negative [DIGITS];
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];
  logic [63:0] stage_rows [4];
  logic        stage_high;
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];
  logic [63:0] full_product;

  // Operand extension (MULH signed x signed, MULHSU signed x unsigned)
  assign signed_a     = (funct3 == 2'b01) || (funct3 == 2'b10);
  assign signed_b     = (funct3 == 2'b01);
  assign multiplicand = {signed_a && operand_a[31], operand_a};
  assign multiplier   = {{2{signed_b && operand_b[31]}}, operand_b, 1'b0};

  // Radix-4 Booth rows, each with its sign bit inverted
  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0]  triple;
    logic        single;
    logic        double;
    logic [33:0] magnitude;
    logic [33:0] partial;
    logic [63:0] placed;

    assign triple          = multiplier[2 * digit + 2 : 2 * digit];
    assign single          = triple[1] ^ triple[0];
    assign double          = (triple == 3'b011) || (triple == 3'b100);
    assign negative[digit] = triple[2] && !(triple[1] && triple[0]);
    assign magnitude       = ({34{single}} & {multiplicand[32], multiplicand})
                           | ({34{double}} & {multiplicand, 1'b0});
    assign partial         = magnitude ^ {34{negative[digit]}};
    assign placed          = 64'({!partial[33], partial[32:0]}) << (2 * digit);

    // The previous row's increment sits in the two free bits below this row
    if (digit == 0) begin : gen_first
      assign rows[digit] = placed;
    end
    else begin : gen_next
      assign rows[digit] = placed | (64'(negative[digit - 1]) << (2 * digit - 2));
    end
  end

  assign rows[ROWS - 1] = SIGN_CORRECTION | (64'(negative[DIGITS - 1]) << (2 * DIGITS - 2));

  // Carry-save reduction, 18 to 4 rows in the execute stage
  for (genvar group = 0; group < 6; group++) begin : gen_level1
    assign level1[2 * group]     = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
    assign level1[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1])
                                 | (rows[3 * group] & rows[3 * group + 2])
                                 | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
  end

  for (genvar group = 0; group < 4; group++) begin : gen_level2
    assign level2[2 * group]     = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
    assign level2[2 * group + 1] = ((level1[3 * group] & level1[3 * group + 1])
                                 | (level1[3 * group] & level1[3 * group + 2])
                                 | (level1[3 * group + 1] & level1[3 * group + 2])) << 1;
  end

  for (genvar group = 0; group < 2; group++) begin : gen_level3
    assign level3[2 * group]     = level2[3 * group] ^ level2[3 * group + 1] ^ level2[3 * group + 2];
    assign level3[2 * group + 1] = ((level2[3 * group] & level2[3 * group + 1])
                                 | (level2[3 * group] & level2[3 * group + 2])
                                 | (level2[3 * group + 1] & level2[3 * group + 2])) << 1;
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  for (genvar group = 0; group < 2; group++) begin : gen_level4
    assign level4[2 * group]     = level3[3 * group] ^ level3[3 * group + 1] ^ level3[3 * group + 2];
    assign level4[2 * group + 1] = ((level3[3 * group] & level3[3 * group + 1])
                                 | (level3[3 * group] & level3[3 * group + 2])
                                 | (level3[3 * group + 1] & level3[3 * group + 2])) << 1;
  end

  // Stage register, loaded every cycle because a product is used only one cycle later
  always_ff @(posedge clk) begin
    stage_rows <= level4;
    stage_high <= (funct3 != 2'b00);
  end

  // Second stage: 4 to 2 rows and the final add
  assign level5[0] = stage_rows[0] ^ stage_rows[1] ^ stage_rows[2];
  assign level5[1] = ((stage_rows[0] & stage_rows[1])
                   | (stage_rows[0] & stage_rows[2])
                   | (stage_rows[1] & stage_rows[2])) << 1;
  assign level5[2] = stage_rows[3];

  assign level6[0] = level5[0] ^ level5[1] ^ level5[2];
  assign level6[1] = ((level5[0] & level5[1])
                   | (level5[0] & level5[2])
                   | (level5[1] & level5[2])) << 1;

  assign full_product = level6[0] + level6[1];
  assign product      = stage_high ? full_product[63:32] : full_product[31:0];

endmodule
