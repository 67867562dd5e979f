# ============================================================================
# records.py : log link records, causes and stimulus opcodes
# ============================================================================

# Record kinds
KIND_LOAD = 0
KIND_STORE = 1
KIND_HEADER = 2
KIND_RESERVED = 3

# Log geometry
LOG_RECORDS = 512
CHECKPOINT_RECORDS = 9
REGISTER_RECORDS = 8
READY_THRESHOLD = 2

# Failure causes
CAUSE_NONE = 0
CAUSE_LOAD_ADDRESS = 1
CAUSE_LOAD_SIZE = 2
CAUSE_LOAD_KIND = 3
CAUSE_STORE_ADDRESS = 4
CAUSE_STORE_DATA = 5
CAUSE_STORE_SIZE = 6
CAUSE_STORE_KIND = 7
CAUSE_UNDERFLOW = 8
CAUSE_LEFTOVER = 9
CAUSE_TAIL_REGISTER = 10
CAUSE_TAIL_PC = 11
CAUSE_ILLEGAL = 12
CAUSE_TIMEOUT = 13
CAUSE_OVERFLOW = 14

CAUSE_NAMES = {
    CAUSE_LOAD_ADDRESS: "load address", CAUSE_LOAD_SIZE: "load size",
    CAUSE_LOAD_KIND: "load kind", CAUSE_STORE_ADDRESS: "store address",
    CAUSE_STORE_DATA: "store data", CAUSE_STORE_SIZE: "store size",
    CAUSE_STORE_KIND: "store kind", CAUSE_UNDERFLOW: "underflow",
    CAUSE_LEFTOVER: "leftover", CAUSE_TAIL_REGISTER: "tail register",
    CAUSE_TAIL_PC: "tail PC", CAUSE_ILLEGAL: "illegal",
    CAUSE_TIMEOUT: "timeout", CAUSE_OVERFLOW: "overflow",
}

# Register offsets
REG_ID = 0x000
REG_CONFIG = 0x004
REG_ENABLE = 0x008
REG_WATCHDOG = 0x00C
REG_INVALIDATE = 0x010
REG_BUSY = 0x014
REG_ROLLBACK = 0x018
REG_COMMITS = 0x01C
REG_ROLLBACKS = 0x020
REG_PERF = 0x024

ID_VALUE = 0x43484B10
ENABLE_RESET = 0x0000FFFF
WATCHDOG_RESET = 0x00000800

# Stimulus opcodes
OP_SEND = 0x01
OP_CORE_RESET = 0x02
OP_LITE_RESET = 0x03
OP_LITE_WRITE = 0x04
OP_LITE_READ = 0x05
OP_WAIT = 0x06
OP_WAIT_RETIRE = 0x07
OP_ROLLBACK_POINT = 0x08
OP_MARK_LATENCY = 0x09
OP_PERF_CHECK = 0x0A
OP_L2_WRITE = 0x0B
OP_RATE_START = 0x0C
OP_RATE_STOP = 0x0D
OP_AXI_MARK = 0x0E
OP_AXI_COUNT = 0x0F
OP_AXI_LATENCY = 0x10
OP_AXI_ORDER = 0x11
OP_AXI_LINES = 0x12
OP_END = 0xFF

OP_NAMES = {
    OP_SEND: "SEND", OP_CORE_RESET: "CORE_RESET", OP_LITE_RESET: "LITE_RESET",
    OP_LITE_WRITE: "LITE_WRITE", OP_LITE_READ: "LITE_READ", OP_WAIT: "WAIT",
    OP_WAIT_RETIRE: "WAIT_RETIRE", OP_ROLLBACK_POINT: "ROLLBACK_POINT",
    OP_MARK_LATENCY: "MARK_LATENCY", OP_PERF_CHECK: "PERF_CHECK",
    OP_L2_WRITE: "L2_WRITE", OP_RATE_START: "RATE_START",
    OP_RATE_STOP: "RATE_STOP", OP_AXI_MARK: "AXI_MARK",
    OP_AXI_COUNT: "AXI_COUNT", OP_AXI_LATENCY: "AXI_LATENCY",
    OP_AXI_ORDER: "AXI_ORDER", OP_AXI_LINES: "AXI_LINES", OP_END: "END",
}

MASK32 = 0xFFFFFFFF

# LITE_RESET data with transfers in flight: bit 96 set, the held WATCHDOG
# write in bits 31:0, the refused ENABLE write in bits 63:32 and the ENABLE
# write of the first lite cycle after the release in bits 95:64
LITE_IN_FLIGHT = 1 << 96


# ----------------------------------------------------------------------------
# Record fields
# ----------------------------------------------------------------------------

def body_record(kind, size, address, data):
    return (kind << 126) | (size << 124) | ((address & MASK32) << 32) | (data & MASK32)


def header_record(start, count, pc):
    return (KIND_HEADER << 126) | (int(start) << 125) | ((count & MASK32) << 32) | (pc & MASK32)


def register_records(regs, x0_field=0):
    values = [x0_field] + list(regs[1:32])
    records = []
    for index in range(REGISTER_RECORDS):
        word = 0
        for lane in range(4):
            word |= (values[4 * index + lane] & MASK32) << (32 * lane)
        records.append(word)
    return records


def record_kind(record):
    return record >> 126


def record_size(record):
    return (record >> 124) & 3


def record_address(record):
    return (record >> 32) & MASK32


def record_data(record):
    return record & MASK32


def header_start(record):
    return (record >> 125) & 1


def header_count(record):
    return (record >> 32) & MASK32


def header_pc(record):
    return record & MASK32


def registers_from_records(records):
    regs = [0] * 32
    for index, word in enumerate(records):
        for lane in range(4):
            regs[4 * index + lane] = (word >> (32 * lane)) & MASK32
    regs[0] = 0
    return regs


def lite_in_flight(held_watchdog, refused_enable, next_enable):
    return LITE_IN_FLIGHT | ((next_enable & MASK32) << 64) | ((refused_enable & MASK32) << 32) \
        | (held_watchdog & MASK32)


def retire_word(rollback, cause, segment):
    return (int(rollback) << 31) | ((cause & 0xF) << 24) | (segment & 0xFFFF)
