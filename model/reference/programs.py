# ============================================================================
# programs.py : test programs for the main core and checkers
# ============================================================================

from rv32_asm import assemble

# Code addresses in the L2 image
MIXED_BASE = 0x0000
MIXED_DIVIDE_BASE = 0x0400
LOOP_BASE = 0x0800
SLOW_BASE = 0x0900
STREAM_BASE = 0x0A00
SPIN_BASE = 0x0B00
JUMPS_BASE = 0x0C00
WALK_BASE = 0x1000
WALK_STRIDE = 0x140
WALK_BLOCKS = 48
PATCH_LOOP_BASE = 0x6000
PATCH_BASE = 0x6400
STRAIGHT_BASE = 0x7000

# Data addresses of the main core, never read by a checker
MIXED_DATA = 0x00020000
MIXED_DIVIDE_DATA = 0x00030000
LOOP_DATA = 0x00040000
STREAM_DATA = 0x00050000
WALK_DATA = 0x00060000
PATCH_DATA = 0x00070000
STRAIGHT_DATA = 0x00080000

ENDLESS = 0x7FFFFFFF


MIXED_BODY = """
{p}_start:
    li    s0, {data}
    li    s1, {iterations}
    li    s2, 0x13579BDF
    li    s3, 0x2468ACE0
{p}_loop:
    lw    t0, 0(s0)
    lh    t1, 6(s0)
    lhu   t2, 10(s0)
    lb    t3, 13(s0)
    lbu   t4, 15(s0)
    add   s2, s2, t0
    sub   s3, s3, t1
    xor   a0, s2, t2
    or    a1, s3, t3
    and   a2, a0, t4
    sll   a3, a1, t3
    srl   a4, a0, t1
    sra   a5, s2, t2
    slt   a6, t0, t1
    sltu  a7, t2, t3
    addi  t5, t0, -77
    xori  t6, t1, 0x5A5
    ori   t5, t5, 0x123
    andi  t6, t6, -16
    slli  a3, a3, 7
    srli  a4, a4, 3
    srai  a5, a5, 11
    slti  a6, t0, -5
    sltiu a7, t1, 100
    lui   s4, 0x89ABC
    auipc s5, 0x12
    mul   a0, t0, t1
    mulh  a1, t0, t2
    mulhsu a2, t1, t0
    mulhu a3, t0, t3
{divides}
    sw    s2, 16(s0)
    sh    s3, 20(s0)
    sb    a0, 23(s0)
    sw    a5, 24(s0)
    sh    t6, 29(s0)
    lw    t1, 17(s0)
    beq   t0, t1, {p}_skip1
    addi  s2, s2, 1
{p}_skip1:
    bne   t3, t4, {p}_skip2
    addi  s3, s3, 3
{p}_skip2:
    blt   t0, t1, {p}_skip3
    xor   s2, s2, t1
{p}_skip3:
    bge   t1, t2, {p}_skip4
    or    s3, s3, t2
{p}_skip4:
    bltu  t2, t4, {p}_skip5
    sub   s2, s2, t4
{p}_skip5:
    bgeu  t3, t0, {p}_skip6
    add   s3, s3, t3
{p}_skip6:
    jal   ra, {p}_subroutine
    add   s6, s6, a0
    fence
    addi  s0, s0, 32
    addi  s1, s1, -1
    bne   s1, zero, {p}_loop
{p}_done:
    j     {exit}
{p}_subroutine:
    add   s2, s2, a1
    xor   s3, s3, a2
    jalr  zero, 0(ra)
"""

DIVIDE_LINES = """
    div   a4, t0, t1
    divu  a5, t0, t2
    rem   a6, t1, t3
    remu  a7, t0, t4
"""


def mixed(divides=False, iterations=ENDLESS, exit_address=None):
    prefix = "mixed_divide" if divides else "mixed"
    text = MIXED_BODY.format(p=prefix, data=MIXED_DIVIDE_DATA if divides else MIXED_DATA,
                             iterations=iterations, divides=DIVIDE_LINES if divides else "",
                             exit=prefix + "_done" if exit_address is None else "0x%x" % exit_address)
    return assemble(text, MIXED_DIVIDE_BASE if divides else MIXED_BASE)


# Dependent load, ALU and store chain, 7 instructions and 2 records a pass
def loop():
    return assemble("""
loop_start:
    li    a0, {data}
    li    t3, {endless}
    li    t1, 0
loop_top:
    lw    t0, 0(a0)
    add   t1, t1, t0
    xor   t2, t1, t0
    sw    t2, 4(a0)
    addi  a0, a0, 8
    addi  t3, t3, -1
    bne   t3, zero, loop_top
loop_done:
    j     loop_done
""".format(data=LOOP_DATA, endless=ENDLESS), LOOP_BASE)


# Divide chain, 4 divides in 7 instructions, touching only a0, a2 to a4 and s1
def slow():
    return assemble("""
slow_start:
    li    a0, 0x7FFFFFF1
    li    a2, 7
    li    s1, {endless}
slow_loop:
    div   a3, a0, a2
    divu  a4, a0, a2
    rem   a3, a4, a2
    remu  a4, a3, a2
    addi  a0, a0, -3
    addi  s1, s1, -1
    bne   s1, zero, slow_loop
slow_done:
    j     slow_done
""".format(endless=ENDLESS), SLOW_BASE)


# One load record per 4 instructions, touching only s0, t0 and t1
def stream():
    return assemble("""
stream_start:
    li    s0, {data}
stream_loop:
    lw    t0, 0(s0)
    add   t1, t1, t0
    addi  s0, s0, 4
    bne   s0, zero, stream_loop
stream_done:
    j     stream_done
""".format(data=STREAM_DATA), STREAM_BASE)


def spin():
    return assemble("""
spin:
    j     spin
""", SPIN_BASE)


# Blocks spread over both banks and every L0 index, one load and one store each
def walk():
    lines = ["walk_start:", "    li    s0, %d" % WALK_DATA, "    li    s1, %d" % ENDLESS]
    lines.append("    j     walk_0")
    for block in range(WALK_BLOCKS):
        lines.append("    .org  0x%x" % (WALK_BASE + 0x40 + block * WALK_STRIDE))
        lines.append("walk_%d:" % block)
        lines.append("    lw    t0, 0(s0)")
        lines.append("    add   s2, s2, t0")
        lines.append("    sw    s2, 4(s0)")
        lines.append("    addi  s0, s0, 8")
        if block + 1 < WALK_BLOCKS:
            lines.append("    jal   zero, walk_%d" % (block + 1))
        else:
            lines.append("    addi  s1, s1, -1")
            lines.append("    beq   s1, zero, walk_done")
            lines.append("    jal   zero, walk_0")
            lines.append("walk_done:")
            lines.append("    j     walk_done")
    return assemble("\n".join(lines), WALK_BASE)


def patch_loop():
    return assemble("""
patch_start:
    li    s0, {data}
    li    s1, {endless}
    li    s2, 0x5A5A0F0F
patch_top:
    lw    t0, 0(s0)
    jal   ra, {patch}
    sw    a0, 4(s0)
    addi  s0, s0, 8
    addi  s1, s1, -1
    bne   s1, zero, patch_top
patch_done:
    j     patch_done
""".format(data=PATCH_DATA, endless=ENDLESS, patch=PATCH_BASE), PATCH_LOOP_BASE)


def patch_function(version):
    if version == 0:
        body = """
    add   a0, t0, t0
    addi  a0, a0, 1
    jalr  zero, 0(ra)
"""
    else:
        body = """
    xor   a0, t0, s2
    slli  a0, a0, 3
    srai  a0, a0, 1
    sub   a0, a0, t0
    jalr  zero, 0(ra)
"""
    return assemble(body, PATCH_BASE)


# Straight-line code whose marked word a faulty main core reads differently
def straight():
    return assemble("""
straight_start:
    li    s0, {data}
    lw    t0, 0(s0)
    addi  t1, t0, 5
    sw    t1, 4(s0)
straight_mark:
    addi  t2, t1, 9
    lw    t3, 8(s0)
    add   t4, t3, t2
    sw    t4, 12(s0)
    j     straight_start
""".format(data=STRAIGHT_DATA), STRAIGHT_BASE)


# Divide and multiply operand classes, each result stored, then the divide loop
OPERANDS_BASE = 0x0D00
OPERANDS_DATA = 0x00090000


def operands():
    return assemble("""
operands_start:
    li    s0, {data}
    li    t0, 0x80000000
    li    t1, -1
    li    t2, 0
    li    t3, 7
    li    t4, -7
    li    t5, 0x7FFFFFFF
    div   a0, t0, t1
    rem   a1, t0, t1
    div   a2, t3, t2
    divu  a3, t4, t2
    rem   a4, t4, t2
    remu  a5, t4, t2
    div   a6, t4, t3
    rem   a7, t4, t3
    sw    a0, 0(s0)
    sw    a1, 4(s0)
    sw    a2, 8(s0)
    sw    a3, 12(s0)
    sw    a4, 16(s0)
    sw    a5, 20(s0)
    sw    a6, 24(s0)
    sw    a7, 28(s0)
    div   a0, t3, t4
    rem   a1, t3, t4
    divu  a2, t4, t3
    remu  a3, t0, t4
    div   a4, t1, t0
    divu  a5, t5, t1
    sw    a0, 32(s0)
    sw    a1, 36(s0)
    sw    a2, 40(s0)
    sw    a3, 44(s0)
    sw    a4, 48(s0)
    sw    a5, 52(s0)
    mul   a0, t0, t1
    mulh  a1, t0, t0
    mulh  a2, t0, t1
    mulhsu a3, t1, t1
    mulhsu a4, t5, t1
    mulhu a5, t1, t1
    mulhu a6, t5, t0
    mul   a7, t4, t4
    add   a7, a7, a7
    sw    a0, 56(s0)
    sw    a1, 60(s0)
    sw    a2, 64(s0)
    sw    a3, 68(s0)
    sw    a4, 72(s0)
    sw    a5, 76(s0)
    sw    a6, 80(s0)
    sw    a7, 84(s0)
    j     {divide}
""".format(data=OPERANDS_DATA, divide=MIXED_DIVIDE_BASE), OPERANDS_BASE)


# Sixteen taken jumps in one line, one for each branch target buffer entry
def jumps():
    lines = ["jumps_start:"]
    for index in range(1, 16):
        lines.append("    jal   zero, jumps_%d" % index)
        lines.append("jumps_%d:" % index)
    lines.append("    jal   zero, jumps_start")
    return assemble("\n".join(lines), JUMPS_BASE)


# Shared cache lines for the way tests. Every line of one set also shares
# one L0 index, so each visit misses the L0 and looks up the shared cache.
SET40_LINES = [0x3400, 0x5400, 0x7400, 0x9400, 0xB400]
SET41_LINES = [0x9480, 0xB480]
SET31_LINES = [0x0FC0, 0x2FC0, 0x4FC0, 0x6FC0]


def way_visits():
    """Line visits of the way tests. The first part fills the four ways of
    bank 0 set 40 (A to D), touches A and C, fills two lines of set 41 and
    then E, which must evict neither A nor C. The second part fills the four
    ways of bank 1 set 31 and visits each line again."""
    a, b, c, d, e = SET40_LINES
    first = [a, b, c, d, a, c] + SET41_LINES + [e, a, c]
    second = [c] + SET31_LINES + SET31_LINES
    return first, second


# One jump at word 0, 4, 8 or 12 of each line per visit, so that fetches past
# a jump stay in its line
def way_chain():
    first, second = way_visits()
    visits = first + second
    used = {}
    addresses = []
    for line in visits:
        addresses.append(line + 16 * used.get(line, 0))
        used[line] = used.get(line, 0) + 1
    spin = visits[-1] + 16 * used[visits[-1]]
    targets = addresses[1:] + [spin]
    text = []
    for index, (address, target) in enumerate(zip(addresses, targets)):
        text.append("    .org  0x%x" % address)
        if index == 0:
            text.append("chain_start:")
        text.append("    j     0x%x" % target)
    text.append("    .org  0x%x" % spin)
    text.append("chain_done:")
    text.append("    j     chain_done")
    return assemble("\n".join(text), addresses[0])


# Illegal load and store encodings. The L2 holds each marked word with the
# funct3 of ILLEGAL_FORMS, while the main core executes the legal word
# assembled here, so the record of the access matches the illegal word's
# address and the size in its low funct3 bits.
ILLEGAL_BASE = 0x7800
ILLEGAL_DATA = 0x000A0000
ILLEGAL_FORMS = (
    ("load funct3 011", "lw    zero, 8(s0)", 0b011),
    ("load funct3 110", "lw    t2, 8(s0)", 0b110),
    ("load funct3 111", "lw    zero, 8(s0)", 0b111),
    ("store funct3 011", "sw    t1, 8(s0)", 0b011),
    ("store funct3 100", "sb    t1, 8(s0)", 0b100),
)


def illegal_memory():
    text = []
    for index, (_, legal, _) in enumerate(ILLEGAL_FORMS):
        text.append("    .org  0x%x" % (ILLEGAL_BASE + 0x40 * index))
        text.append("illegal_%d_start:" % index)
        text.append("    li    s0, 0x%x" % (ILLEGAL_DATA + 0x100 * index))
        text.append("    lw    t0, 0(s0)")
        text.append("    addi  t1, t0, 3")
        text.append("illegal_%d_mark:" % index)
        text.append("    " + legal.strip())
        text.append("    sw    t1, 16(s0)")
        text.append("    add   t3, t1, t0")
        text.append("    j     illegal_%d_start" % index)
    return assemble("\n".join(text), ILLEGAL_BASE)


def illegal_word(word, funct3):
    return (word & ~0x7000) | (funct3 << 12)


# Divide loop in line PENDING_BASE, a loop at PENDING_X that the main core
# is moved to, and two loops that a later segment runs instead (PENDING_Y in
# the other bank, PENDING_Y_INDEX at the L0 index of PENDING_X). No jump
# leads from the divide loop to PENDING_X, so that no branch target buffer
# can fetch it ahead.
PENDING_BASE = 0x7A00
PENDING_X = 0x7A80
PENDING_Y = 0x7AC0
PENDING_Y_INDEX = 0x7E80


def pending_fill():
    return assemble("""
    .org  0x{base:x}
pending_start:
    li    a0, 0x7FFFFFF1
    li    a2, 7
    li    s1, {endless}
pending_loop:
    div   a3, a0, a2
    divu  a4, a0, a2
    rem   a5, a4, a2
    remu  a6, a3, a2
    addi  s1, s1, -1
    bne   s1, zero, pending_loop
    .org  0x{x:x}
pending_x:
    addi  a1, a1, 5
    j     pending_x
    .org  0x{y:x}
pending_y:
    addi  a0, a0, 1
    j     pending_y
    .org  0x{y_index:x}
pending_y_index:
    addi  a2, a2, 9
    j     pending_y_index
""".format(base=PENDING_BASE, x=PENDING_X, y=PENDING_Y, y_index=PENDING_Y_INDEX, endless=ENDLESS),
                    PENDING_BASE)


# One jump at the start of each of eight lines, each to the next line, and a
# loop in the line after them
LANDING_BASE = 0x5800
LANDING_LINES = 8


def landing():
    text = []
    for index in range(LANDING_LINES):
        text.append("    .org  0x%x" % (LANDING_BASE + 0x40 * index))
        text.append("landing_%d:" % index)
        text.append("    jal   zero, landing_%d" % (index + 1))
    text.append("    .org  0x%x" % (LANDING_BASE + 0x40 * LANDING_LINES))
    text.append("landing_%d:" % LANDING_LINES)
    text.append("    j     landing_%d" % LANDING_LINES)
    text.append("    .org  0x%x" % (LANDING_BASE + 0x40 * (LANDING_LINES + 1)))
    text.append("landing_restart:")
    text.append("    j     landing_restart")
    return assemble("\n".join(text), LANDING_BASE)


# Way sweeps over every line of the L2 image. Each visit to a line runs one
# block of it (ALU words, then a jump to the next visit's block), and blocks
# end by word 12, so that fetches past a jump stay in its line.
SWEEP_TAGS = 8
SWEEP_LAST_WORD = 12
SWEEP_OPS = ("addi", "xori")


def sweep_line(bank, set_index, tag):
    return (tag << 13) | (set_index << 7) | (bank << 6)


def sweep_word(rng):
    register = rng.randrange(1, 32)
    immediate = rng.randrange(-2048, 2047)
    if immediate >= 0:
        immediate += 1
    return "    %s  x%d, x%d, %d" % (rng.choice(SWEEP_OPS), register, register, immediate)


def sweep_order(rng, sequences, interleaved):
    """Visited line addresses of one sweep. sequences maps (bank, set) to
    the tags that its lookups visit, in order. Interleaved sets take turns,
    one lookup each and in a new order every round; otherwise each set runs
    its whole sequence alone, the sets in random order."""
    keys = sorted(sequences)
    visits = []
    if interleaved:
        for step in range(max(len(tags) for tags in sequences.values())):
            turn = [key for key in keys if step < len(sequences[key])]
            rng.shuffle(turn)
            visits.extend(sweep_line(bank, set_index, sequences[(bank, set_index)][step])
                          for bank, set_index in turn)
    else:
        rng.shuffle(keys)
        for bank, set_index in keys:
            visits.extend(sweep_line(bank, set_index, tag) for tag in sequences[(bank, set_index)])
    return visits


def way_sweep(rng, sweeps):
    """One chain of blocks for each list of visits in sweeps. Returns the
    program and, for each sweep, the address of its first block and of the
    final block's jump, at which its segment stops."""
    # Blocks of each line, one per visit. The first and the last visit of a
    # sweep run an ALU word before their jump, so that its segment starts
    # and ends inside a line.
    counts = {}
    ends_inside = set()
    for visits in sweeps:
        for line in visits:
            counts[line] = counts.get(line, 0) + 1
        ends_inside.add((visits[0], 0))
        ends_inside.add((visits[-1], counts[visits[-1]] - 1))
    blocks = {}
    for line in sorted(counts):
        if counts[line] > SWEEP_LAST_WORD + 1:
            raise ValueError("line 0x%x visited %d times" % (line, counts[line]))
        while True:
            ends = sorted(rng.sample(range(1, SWEEP_LAST_WORD + 2), counts[line]))
            spans = list(zip([0] + ends[:-1], ends))
            if all(spans[index][1] - spans[index][0] > 1
                   for index in range(len(spans)) if (line, index) in ends_inside):
                break
        blocks[line] = spans

    used = {}
    text = []
    bounds = []
    for visits in sweeps:
        targets = []
        for line in visits:
            index = used.get(line, 0)
            used[line] = index + 1
            targets.append((line, blocks[line][index]))
        for position, (line, (start, end)) in enumerate(targets):
            text.append("    .org  0x%x" % (line + 4 * start))
            for _ in range(end - start - 1):
                text.append(sweep_word(rng))
            jump = line + 4 * (end - 1)
            if position + 1 < len(targets):
                following, (following_start, _) = targets[position + 1]
                text.append("    jal   zero, 0x%x" % (following + 4 * following_start))
            else:
                text.append("    jal   zero, 0x%x" % jump)
        bounds.append((targets[0][0] + 4 * targets[0][1][0], jump))
    program = assemble("\n".join(text), 0)

    # Words that no visit runs hold ALU words too
    filler = []
    for line in sorted(counts):
        for word in range(16):
            if line + 4 * word not in program.words:
                filler.append("    .org  0x%x" % (line + 4 * word))
                filler.append(sweep_word(rng))
    program.words.update(assemble("\n".join(filler), 0).words)
    return program, bounds


def load_all(builder, mixed_iterations=ENDLESS, mixed_exit=None):
    """Load every program into the builder's L2 image and return them by
    name."""
    programs = {
        "mixed": mixed(False, mixed_iterations, mixed_exit),
        "mixed_divide": mixed(True),
        "loop": loop(),
        "slow": slow(),
        "stream": stream(),
        "spin": spin(),
        "walk": walk(),
        "patch_loop": patch_loop(),
        "patch": patch_function(0),
        "straight": straight(),
        "jumps": jumps(),
        "operands": operands(),
        "chain": way_chain(),
        "illegal": illegal_memory(),
        "pending": pending_fill(),
        "landing": landing(),
    }
    for program in programs.values():
        builder.load(program)
    return programs
