# ============================================================================
# rv32_isa.py : RV32IM decode and execute
# ============================================================================

MASK = 0xFFFFFFFF

SIZE_BYTE = 0
SIZE_HALF = 1
SIZE_WORD = 2


class IllegalInstruction(Exception):
    pass


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def signed(value):
    return sign_extend(value, 32)


# ----------------------------------------------------------------------------
# Decode
# ----------------------------------------------------------------------------

LOAD_NAMES = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}
STORE_NAMES = {0: "sb", 1: "sh", 2: "sw"}
BRANCH_NAMES = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}
OP_IMM_NAMES = {0: "addi", 2: "slti", 3: "sltiu", 4: "xori", 6: "ori", 7: "andi"}
OP_NAMES = {
    (0x00, 0): "add", (0x20, 0): "sub", (0x00, 1): "sll", (0x00, 2): "slt",
    (0x00, 3): "sltu", (0x00, 4): "xor", (0x00, 5): "srl", (0x20, 5): "sra",
    (0x00, 6): "or", (0x00, 7): "and",
    (0x01, 0): "mul", (0x01, 1): "mulh", (0x01, 2): "mulhsu", (0x01, 3): "mulhu",
    (0x01, 4): "div", (0x01, 5): "divu", (0x01, 6): "rem", (0x01, 7): "remu",
}


class Instruction:
    __slots__ = ("name", "rd", "rs1", "rs2", "imm", "word")

    def __init__(self, name, rd=0, rs1=0, rs2=0, imm=0, word=0):
        self.name = name
        self.rd = rd
        self.rs1 = rs1
        self.rs2 = rs2
        self.imm = imm
        self.word = word

    def __repr__(self):
        return "%s rd=%d rs1=%d rs2=%d imm=%d" % (self.name, self.rd, self.rs1, self.rs2, self.imm)


def decode(word):
    opcode = word & 0x7F
    rd = (word >> 7) & 0x1F
    funct3 = (word >> 12) & 0x7
    rs1 = (word >> 15) & 0x1F
    rs2 = (word >> 20) & 0x1F
    funct7 = word >> 25
    imm_i = sign_extend(word >> 20, 12)
    imm_s = sign_extend(((word >> 25) << 5) | ((word >> 7) & 0x1F), 12)
    imm_b = sign_extend(((word >> 31) << 12) | (((word >> 7) & 1) << 11)
                        | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
    imm_u = word & 0xFFFFF000
    imm_j = sign_extend(((word >> 31) << 20) | (((word >> 12) & 0xFF) << 12)
                        | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)

    if opcode == 0x37:
        return Instruction("lui", rd, imm=imm_u, word=word)
    if opcode == 0x17:
        return Instruction("auipc", rd, imm=imm_u, word=word)
    if opcode == 0x6F:
        return Instruction("jal", rd, imm=imm_j, word=word)
    if opcode == 0x67 and funct3 == 0:
        return Instruction("jalr", rd, rs1, imm=imm_i, word=word)
    if opcode == 0x63 and funct3 in BRANCH_NAMES:
        return Instruction(BRANCH_NAMES[funct3], 0, rs1, rs2, imm_b, word)
    if opcode == 0x03 and funct3 in LOAD_NAMES:
        return Instruction(LOAD_NAMES[funct3], rd, rs1, imm=imm_i, word=word)
    if opcode == 0x23 and funct3 in STORE_NAMES:
        return Instruction(STORE_NAMES[funct3], 0, rs1, rs2, imm_s, word)
    if opcode == 0x13:
        if funct3 in OP_IMM_NAMES:
            return Instruction(OP_IMM_NAMES[funct3], rd, rs1, imm=imm_i, word=word)
        if funct3 == 1 and funct7 == 0x00:
            return Instruction("slli", rd, rs1, imm=rs2, word=word)
        if funct3 == 5 and funct7 == 0x00:
            return Instruction("srli", rd, rs1, imm=rs2, word=word)
        if funct3 == 5 and funct7 == 0x20:
            return Instruction("srai", rd, rs1, imm=rs2, word=word)
    if opcode == 0x33 and (funct7, funct3) in OP_NAMES:
        return Instruction(OP_NAMES[(funct7, funct3)], rd, rs1, rs2, word=word)
    if opcode == 0x0F and funct3 in (0, 1):
        return Instruction("fence" if funct3 == 0 else "fence.i", word=word)
    raise IllegalInstruction("illegal instruction 0x%08x" % word)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def alu(name, a, b):
    a &= MASK
    b &= MASK
    shamt = b & 0x1F
    if name in ("add", "addi"):
        return (a + b) & MASK
    if name == "sub":
        return (a - b) & MASK
    if name in ("sll", "slli"):
        return (a << shamt) & MASK
    if name in ("slt", "slti"):
        return int(signed(a) < signed(b))
    if name in ("sltu", "sltiu"):
        return int(a < b)
    if name in ("xor", "xori"):
        return a ^ b
    if name in ("srl", "srli"):
        return a >> shamt
    if name in ("sra", "srai"):
        return (signed(a) >> shamt) & MASK
    if name in ("or", "ori"):
        return a | b
    if name in ("and", "andi"):
        return a & b
    if name == "mul":
        return (a * b) & MASK
    if name == "mulh":
        return ((signed(a) * signed(b)) >> 32) & MASK
    if name == "mulhsu":
        return ((signed(a) * b) >> 32) & MASK
    if name == "mulhu":
        return ((a * b) >> 32) & MASK
    if name == "div":
        if b == 0:
            return MASK
        if a == 0x80000000 and b == MASK:
            return a
        quotient = abs(signed(a)) // abs(signed(b))
        if (signed(a) < 0) != (signed(b) < 0):
            quotient = -quotient
        return quotient & MASK
    if name == "divu":
        return MASK if b == 0 else a // b
    if name == "rem":
        if b == 0:
            return a
        if a == 0x80000000 and b == MASK:
            return 0
        remainder = abs(signed(a)) % abs(signed(b))
        if signed(a) < 0:
            remainder = -remainder
        return remainder & MASK
    if name == "remu":
        return a if b == 0 else a % b
    raise ValueError(name)


def branch_taken(name, a, b):
    if name == "beq":
        return a == b
    if name == "bne":
        return a != b
    if name == "blt":
        return signed(a) < signed(b)
    if name == "bge":
        return signed(a) >= signed(b)
    if name == "bltu":
        return a < b
    if name == "bgeu":
        return a >= b
    raise ValueError(name)


LOAD_SIZE = {"lb": SIZE_BYTE, "lbu": SIZE_BYTE, "lh": SIZE_HALF, "lhu": SIZE_HALF, "lw": SIZE_WORD}
STORE_SIZE = {"sb": SIZE_BYTE, "sh": SIZE_HALF, "sw": SIZE_WORD}
DIVIDES = ("div", "divu", "rem", "remu")


def size_mask(size):
    return (1 << (8 << size)) - 1


def extend_load(name, raw):
    if name == "lb":
        return sign_extend(raw, 8) & MASK
    if name == "lh":
        return sign_extend(raw, 16) & MASK
    if name == "lbu":
        return raw & 0xFF
    if name == "lhu":
        return raw & 0xFFFF
    return raw & MASK


# ----------------------------------------------------------------------------
# One instruction
# ----------------------------------------------------------------------------

def execute(instruction, pc, regs, memory):
    """Run one decoded instruction on regs (list of 32) and return the next
    PC. memory.load(size, address) returns the raw right-aligned value and
    memory.store(size, address, value) takes the store; either may raise to
    end the replay."""
    name = instruction.name
    rs1 = regs[instruction.rs1]
    rs2 = regs[instruction.rs2]
    next_pc = (pc + 4) & MASK
    result = None

    if name == "lui":
        result = instruction.imm
    elif name == "auipc":
        result = (pc + instruction.imm) & MASK
    elif name == "jal":
        result = next_pc
        next_pc = (pc + instruction.imm) & MASK
    elif name == "jalr":
        result = next_pc
        next_pc = (rs1 + instruction.imm) & MASK & ~1
    elif name in BRANCH_NAMES.values():
        if branch_taken(name, rs1, rs2):
            next_pc = (pc + instruction.imm) & MASK
    elif name in LOAD_SIZE:
        address = (rs1 + instruction.imm) & MASK
        raw = memory.load(LOAD_SIZE[name], address)
        result = extend_load(name, raw)
    elif name in STORE_SIZE:
        address = (rs1 + instruction.imm) & MASK
        size = STORE_SIZE[name]
        memory.store(size, address, rs2 & size_mask(size))
    elif name in ("fence", "fence.i"):
        pass
    elif name in ("addi", "slti", "sltiu", "xori", "ori", "andi", "slli", "srli", "srai"):
        result = alu(name, rs1, instruction.imm)
    else:
        result = alu(name, rs1, rs2)

    if result is not None and instruction.rd != 0:
        regs[instruction.rd] = result & MASK
    return next_pc
