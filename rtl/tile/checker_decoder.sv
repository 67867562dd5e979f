// ============================================================================
// checker_decoder.sv : RV32IM instruction decode
// ============================================================================
module checker_decoder (
  input  logic [31:0] instruction,
  output logic [4:0]  rs1_index,
  output logic [4:0]  rs2_index,
  output logic        rs1_used,
  output logic        rs2_used,
  output logic [4:0]  rd_index,
  output logic        rd_write,
  output logic [31:0] immediate,
  output logic        operand_b_immediate,
  output logic        subtract,
  output logic        less_unsigned,
  output logic        shift_right,
  output logic        shift_arithmetic,
  output logic        select_add,
  output logic        select_less,
  output logic        select_xor,
  output logic        select_or,
  output logic        select_and,
  output logic        select_shift,
  output logic        select_pass,
  output logic        pass_upper,
  output logic        pass_pc_offset,
  output logic        pass_link,
  output logic        is_branch,
  output logic        is_jal,
  output logic        is_jalr,
  output logic        is_load,
  output logic        is_store,
  output logic        is_multiply,
  output logic        is_divide,
  output logic [2:0]  funct3,
  output logic        illegal
);

  // Major opcodes
  localparam logic [6:0] OPCODE_LOAD     = 7'b0000011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_OP_IMM   = 7'b0010011;
  localparam logic [6:0] OPCODE_AUIPC    = 7'b0010111;
  localparam logic [6:0] OPCODE_STORE    = 7'b0100011;
  localparam logic [6:0] OPCODE_OP       = 7'b0110011;
  localparam logic [6:0] OPCODE_LUI      = 7'b0110111;
  localparam logic [6:0] OPCODE_BRANCH   = 7'b1100011;
  localparam logic [6:0] OPCODE_JALR     = 7'b1100111;
  localparam logic [6:0] OPCODE_JAL      = 7'b1101111;

  logic [6:0]  opcode;
  logic [6:0]  funct7;
  logic [31:0] immediate_i;
  logic [31:0] immediate_s;
  logic [31:0] immediate_b;
  logic [31:0] immediate_u;
  logic [31:0] immediate_j;
  logic        funct7_zero;
  logic        funct7_alternate;
  logic        funct7_muldiv;

  assign opcode    = instruction[6:0];
  assign funct3    = instruction[14:12];
  assign funct7    = instruction[31:25];
  assign rs1_index = instruction[19:15];
  assign rs2_index = instruction[24:20];
  assign rd_index  = instruction[11:7];

  assign funct7_zero      = (funct7 == 7'b0000000);
  assign funct7_alternate = (funct7 == 7'b0100000);
  assign funct7_muldiv    = (funct7 == 7'b0000001);

  // Immediate formats
  assign immediate_i = {{20{instruction[31]}}, instruction[31:20]};
  assign immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
  assign immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
  assign immediate_u = {instruction[31:12], 12'd0};
  assign immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

  always_comb begin
    rs1_used            = 1'b0;
    rs2_used            = 1'b0;
    rd_write            = 1'b0;
    immediate           = immediate_i;
    operand_b_immediate = 1'b0;
    subtract            = 1'b0;
    less_unsigned       = 1'b0;
    shift_right         = 1'b0;
    shift_arithmetic    = 1'b0;
    select_add          = 1'b0;
    select_less         = 1'b0;
    select_xor          = 1'b0;
    select_or           = 1'b0;
    select_and          = 1'b0;
    select_shift        = 1'b0;
    select_pass         = 1'b0;
    pass_upper          = 1'b0;
    pass_pc_offset      = 1'b0;
    pass_link           = 1'b0;
    is_branch           = 1'b0;
    is_jal              = 1'b0;
    is_jalr             = 1'b0;
    is_load             = 1'b0;
    is_store            = 1'b0;
    is_multiply         = 1'b0;
    is_divide           = 1'b0;
    illegal             = 1'b0;

    unique case (opcode)
      OPCODE_LUI: begin
        rd_write    = 1'b1;
        immediate   = immediate_u;
        select_pass = 1'b1;
        pass_upper  = 1'b1;
      end

      OPCODE_AUIPC: begin
        rd_write       = 1'b1;
        immediate      = immediate_u;
        select_pass    = 1'b1;
        pass_pc_offset = 1'b1;
      end

      OPCODE_JAL: begin
        rd_write    = 1'b1;
        immediate   = immediate_j;
        select_pass = 1'b1;
        pass_link   = 1'b1;
        is_jal      = 1'b1;
      end

      OPCODE_JALR: begin
        rs1_used            = 1'b1;
        rd_write            = 1'b1;
        operand_b_immediate = 1'b1;
        select_pass         = 1'b1;
        pass_link           = 1'b1;
        is_jalr             = 1'b1;
        illegal             = (funct3 != 3'b000);
      end

      OPCODE_BRANCH: begin
        rs1_used      = 1'b1;
        rs2_used      = 1'b1;
        immediate     = immediate_b;
        subtract      = 1'b1;
        less_unsigned = funct3[1];
        is_branch     = 1'b1;
        illegal       = (funct3[2:1] == 2'b01);
      end

      OPCODE_LOAD: begin
        rs1_used            = 1'b1;
        rd_write            = 1'b1;
        operand_b_immediate = 1'b1;
        select_pass         = 1'b1;
        is_load             = 1'b1;
        illegal             = (funct3[1:0] == 2'b11) || (funct3 == 3'b110);
      end

      OPCODE_STORE: begin
        rs1_used  = 1'b1;
        rs2_used  = 1'b1;
        immediate = immediate_s;
        is_store  = 1'b1;
        illegal   = (funct3[2] || funct3[1:0] == 2'b11);
      end

      OPCODE_OP_IMM: begin
        rs1_used            = 1'b1;
        rd_write            = 1'b1;
        operand_b_immediate = 1'b1;
        unique case (funct3)
          3'b000: select_add = 1'b1;
          3'b010: select_less = 1'b1;
          3'b011: select_less = 1'b1;
          3'b100: select_xor = 1'b1;
          3'b110: select_or = 1'b1;
          3'b111: select_and = 1'b1;
          3'b001: select_shift = 1'b1;
          3'b101: select_shift = 1'b1;
        endcase
        subtract         = (funct3[2:1] == 2'b01);
        less_unsigned    = funct3[0];
        shift_right      = funct3[2];
        shift_arithmetic = instruction[30];
        if (funct3 == 3'b001) begin
          illegal = !funct7_zero;
        end
        if (funct3 == 3'b101) begin
          illegal = !(funct7_zero || funct7_alternate);
        end
      end

      OPCODE_OP: begin
        rs1_used = 1'b1;
        rs2_used = 1'b1;
        rd_write = 1'b1;
        if (funct7_muldiv) begin
          is_multiply = !funct3[2];
          is_divide   = funct3[2];
        end
        else begin
          unique case (funct3)
            3'b000: select_add = 1'b1;
            3'b010: select_less = 1'b1;
            3'b011: select_less = 1'b1;
            3'b100: select_xor = 1'b1;
            3'b110: select_or = 1'b1;
            3'b111: select_and = 1'b1;
            3'b001: select_shift = 1'b1;
            3'b101: select_shift = 1'b1;
          endcase
          subtract         = (funct3 == 3'b000 && instruction[30]) || (funct3[2:1] == 2'b01);
          less_unsigned    = funct3[0];
          shift_right      = funct3[2];
          shift_arithmetic = instruction[30];
          illegal          = !(funct7_zero || (funct7_alternate && (funct3 == 3'b000 || funct3 == 3'b101)));
        end
      end

      // FENCE and FENCE.I retire with no effect
      OPCODE_MISC_MEM: begin
        illegal = funct3[2:1] != 2'b00;
      end

      default: begin
        illegal = 1'b1;
      end
    endcase

    if (illegal) begin
      rd_write = 1'b0;
    end
  end

endmodule
