# ============================================================================
# rv32_asm.py : two-pass RV32IM assembler
# ============================================================================

import re

REGISTER_ALIASES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4, "t0": 5, "t1": 6, "t2": 7,
    "s0": 8, "fp": 8, "s1": 9, "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14,
    "a5": 15, "a6": 16, "a7": 17, "s2": 18, "s3": 19, "s4": 20, "s5": 21,
    "s6": 22, "s7": 23, "s8": 24, "s9": 25, "s10": 26, "s11": 27, "t3": 28,
    "t4": 29, "t5": 30, "t6": 31,
}

R_TYPE = {
    "add": (0x00, 0), "sub": (0x20, 0), "sll": (0x00, 1), "slt": (0x00, 2),
    "sltu": (0x00, 3), "xor": (0x00, 4), "srl": (0x00, 5), "sra": (0x20, 5),
    "or": (0x00, 6), "and": (0x00, 7),
    "mul": (0x01, 0), "mulh": (0x01, 1), "mulhsu": (0x01, 2), "mulhu": (0x01, 3),
    "div": (0x01, 4), "divu": (0x01, 5), "rem": (0x01, 6), "remu": (0x01, 7),
}
I_TYPE = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_IMM = {"slli": (0x00, 1), "srli": (0x00, 5), "srai": (0x20, 5)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}


class AssemblyError(Exception):
    pass


def register(text):
    text = text.strip().lower()
    if text in REGISTER_ALIASES:
        return REGISTER_ALIASES[text]
    match = re.fullmatch(r"x(\d+)", text)
    if match and int(match.group(1)) < 32:
        return int(match.group(1))
    raise AssemblyError("bad register '%s'" % text)


def check_range(value, bits, what):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise AssemblyError("%s %d out of range" % (what, value))


# ----------------------------------------------------------------------------
# Encoders
# ----------------------------------------------------------------------------

def encode_r(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(imm, rs1, funct3, rd, opcode):
    check_range(imm, 12, "immediate")
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(imm, rs2, rs1, funct3, opcode):
    check_range(imm, 12, "offset")
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def encode_b(offset, rs2, rs1, funct3, opcode=0x63):
    check_range(offset, 13, "branch offset")
    if offset & 1:
        raise AssemblyError("odd branch offset")
    imm = offset & 0x1FFF
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) \
        | (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | opcode


def encode_u(imm, rd, opcode):
    return (imm & 0xFFFFF000) | (rd << 7) | opcode


def encode_j(offset, rd, opcode=0x6F):
    check_range(offset, 21, "jump offset")
    if offset & 1:
        raise AssemblyError("odd jump offset")
    imm = offset & 0x1FFFFF
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) \
        | (((imm >> 12) & 0xFF) << 12) | (rd << 7) | opcode


def split_constant(value):
    value &= 0xFFFFFFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = (value - low) & 0xFFFFFFFF
    return high, low


# ----------------------------------------------------------------------------
# Assembler
# ----------------------------------------------------------------------------

class Program:
    def __init__(self, words, symbols):
        self.words = words
        self.symbols = symbols

    def __getitem__(self, name):
        return self.symbols[name]


def parse_number(text, symbols=None):
    text = text.strip()
    if symbols is not None and text in symbols:
        return symbols[text]
    try:
        return int(text, 0)
    except ValueError:
        raise AssemblyError("bad number '%s'" % text)


def li_length(value):
    signed_value = value - (1 << 32) if value & 0x80000000 else value
    if -2048 <= signed_value < 2048:
        return 1
    high, low = split_constant(value)
    return 1 if low == 0 else 2


def is_label_operand(text, constants):
    try:
        parse_number(text, constants)
        return False
    except AssemblyError:
        return True


def statement_length(mnemonic, operands, constants):
    if mnemonic == "li":
        if is_label_operand(operands[1], constants):
            return 2
        return li_length(parse_number(operands[1], constants) & 0xFFFFFFFF)
    return 1


def tokenize(source):
    for line_number, line in enumerate(source.splitlines(), 1):
        line = line.split("#")[0].strip()
        while line:
            match = re.match(r"([A-Za-z_.][\w.]*)\s*:\s*", line)
            if not match:
                break
            yield line_number, "label", match.group(1), []
            line = line[match.end():]
        if not line:
            continue
        parts = line.split(None, 1)
        mnemonic = parts[0].lower()
        operands = [item.strip() for item in parts[1].split(",")] if len(parts) > 1 else []
        yield line_number, "statement", mnemonic, operands


def assemble(source, base=0, constants=None):
    """Assemble source at byte address base. Returns a Program whose words
    map byte address to 32-bit word."""
    constants = dict(constants or {})
    statements = list(tokenize(source))

    # Pass 1: addresses
    symbols = dict(constants)
    address = base
    for line_number, kind, mnemonic, operands in statements:
        if kind == "label":
            if mnemonic in symbols:
                raise AssemblyError("line %d: label %s defined twice" % (line_number, mnemonic))
            symbols[mnemonic] = address
        elif mnemonic == ".org":
            address = parse_number(operands[0], constants)
        elif mnemonic == ".word":
            address += 4 * len(operands)
        else:
            address += 4 * statement_length(mnemonic, operands, constants)

    # Pass 2: encoding
    words = {}
    address = base
    for line_number, kind, mnemonic, operands in statements:
        if kind == "label":
            continue
        if mnemonic == ".org":
            address = parse_number(operands[0], constants)
            continue
        try:
            if mnemonic == ".word":
                encoded = [parse_number(item, symbols) & 0xFFFFFFFF for item in operands]
            else:
                encoded = encode_statement(mnemonic, operands, address, symbols, constants)
        except AssemblyError as error:
            raise AssemblyError("line %d: %s" % (line_number, error))
        for word in encoded:
            if address in words:
                raise AssemblyError("line %d: address 0x%x used twice" % (line_number, address))
            words[address] = word
            address += 4
    return Program(words, symbols)


def memory_operand(text):
    match = re.fullmatch(r"\s*(-?[\w]*)\s*\(\s*(\w+)\s*\)\s*", text)
    if not match:
        raise AssemblyError("bad memory operand '%s'" % text)
    offset = int(match.group(1), 0) if match.group(1) else 0
    return offset, register(match.group(2))


def expect_operands(mnemonic, operands, count):
    if len(operands) != count:
        raise AssemblyError("%s takes %d operands" % (mnemonic, count))


def encode_statement(mnemonic, operands, address, symbols, constants):
    def target(text):
        return parse_number(text, symbols) - address

    if mnemonic == "nop":
        return [encode_i(0, 0, 0, 0, 0x13)]
    if mnemonic == "mv":
        expect_operands(mnemonic, operands, 2)
        return [encode_i(0, register(operands[1]), 0, register(operands[0]), 0x13)]
    if mnemonic == "j":
        expect_operands(mnemonic, operands, 1)
        return [encode_j(target(operands[0]), 0)]
    if mnemonic == "li":
        expect_operands(mnemonic, operands, 2)
        rd = register(operands[0])
        value = parse_number(operands[1], symbols) & 0xFFFFFFFF

        # A label's value is unknown in pass 1, so it always takes two words
        if is_label_operand(operands[1], constants):
            high, low = split_constant(value)
            return [encode_u(high, rd, 0x37), encode_i(low, rd, 0, rd, 0x13)]
        signed_value = value - (1 << 32) if value & 0x80000000 else value
        if -2048 <= signed_value < 2048:
            return [encode_i(signed_value, 0, 0, rd, 0x13)]
        high, low = split_constant(value)
        if low == 0:
            return [encode_u(high, rd, 0x37)]
        return [encode_u(high, rd, 0x37), encode_i(low, rd, 0, rd, 0x13)]
    if mnemonic in R_TYPE:
        expect_operands(mnemonic, operands, 3)
        funct7, funct3 = R_TYPE[mnemonic]
        return [encode_r(funct7, register(operands[2]), register(operands[1]), funct3, register(operands[0]), 0x33)]
    if mnemonic in I_TYPE:
        expect_operands(mnemonic, operands, 3)
        return [encode_i(parse_number(operands[2], symbols), register(operands[1]), I_TYPE[mnemonic],
                         register(operands[0]), 0x13)]
    if mnemonic in SHIFT_IMM:
        expect_operands(mnemonic, operands, 3)
        funct7, funct3 = SHIFT_IMM[mnemonic]
        shamt = parse_number(operands[2], symbols)
        if not 0 <= shamt < 32:
            raise AssemblyError("shift amount %d out of range" % shamt)
        return [encode_r(funct7, shamt, register(operands[1]), funct3, register(operands[0]), 0x13)]
    if mnemonic in LOADS:
        expect_operands(mnemonic, operands, 2)
        offset, base_register = memory_operand(operands[1])
        return [encode_i(offset, base_register, LOADS[mnemonic], register(operands[0]), 0x03)]
    if mnemonic in STORES:
        expect_operands(mnemonic, operands, 2)
        offset, base_register = memory_operand(operands[1])
        return [encode_s(offset, register(operands[0]), base_register, STORES[mnemonic], 0x23)]
    if mnemonic in BRANCHES:
        expect_operands(mnemonic, operands, 3)
        return [encode_b(target(operands[2]), register(operands[1]), register(operands[0]), BRANCHES[mnemonic])]
    if mnemonic == "jal":
        if len(operands) == 1:
            return [encode_j(target(operands[0]), 1)]
        expect_operands(mnemonic, operands, 2)
        return [encode_j(target(operands[1]), register(operands[0]))]
    if mnemonic == "jalr":
        if len(operands) == 1:
            return [encode_i(0, register(operands[0]), 0, 1, 0x67)]
        expect_operands(mnemonic, operands, 2)
        offset, base_register = memory_operand(operands[1])
        return [encode_i(offset, base_register, 0, register(operands[0]), 0x67)]
    if mnemonic == "lui":
        expect_operands(mnemonic, operands, 2)
        return [encode_u(parse_number(operands[1], symbols) << 12, register(operands[0]), 0x37)]
    if mnemonic == "auipc":
        expect_operands(mnemonic, operands, 2)
        return [encode_u(parse_number(operands[1], symbols) << 12, register(operands[0]), 0x17)]
    if mnemonic == "fence":
        return [0x0FF0000F]
    if mnemonic == "fence.i":
        return [0x0000100F]
    if mnemonic == "ecall":
        return [0x00000073]
    if mnemonic == "ebreak":
        return [0x00100073]
    raise AssemblyError("unknown mnemonic '%s'" % mnemonic)
