# ============================================================================
# checker.py : segment replay by the checking rules
# ============================================================================

from rv32_isa import MASK, IllegalInstruction, decode, execute, size_mask, DIVIDES
from records import (
    KIND_LOAD, KIND_STORE, CAUSE_LOAD_ADDRESS, CAUSE_LOAD_SIZE, CAUSE_LOAD_KIND,
    CAUSE_STORE_ADDRESS, CAUSE_STORE_DATA, CAUSE_STORE_SIZE, CAUSE_STORE_KIND,
    CAUSE_UNDERFLOW, CAUSE_LEFTOVER, CAUSE_TAIL_REGISTER, CAUSE_TAIL_PC,
    CAUSE_ILLEGAL, CAUSE_TIMEOUT, record_kind, record_size, record_address,
    record_data,
)

DIVIDE_STALL = 33
SAFE_WATCHDOG = 2048
SHORT_WATCHDOG = 24
FETCH_AHEAD = 12


class Mismatch(Exception):
    def __init__(self, cause):
        Exception.__init__(self, cause)
        self.cause = cause


class Ambiguous(Exception):
    """The outcome depends on something the specification leaves open, so
    no case may rely on it."""


class ReplayResult:
    def __init__(self, cause, executed, divides, lines, visits=None, ahead_crosses=False):
        self.cause = cause
        self.executed = executed
        self.divides = divides
        self.lines = lines
        self.visits = visits or []
        self.ahead_crosses = ahead_crosses

    @property
    def passed(self):
        return self.cause == 0

    def minimum_cycles(self):
        return self.executed + (DIVIDE_STALL - 1) * self.divides


class LogReader:
    def __init__(self, body):
        self.body = body
        self.position = 0

    def next_record(self):
        if self.position >= len(self.body):
            raise Mismatch(CAUSE_UNDERFLOW)
        record = self.body[self.position]
        self.position += 1
        return record

    # Causes 1 to 3 in that order
    def load(self, size, address):
        record = self.next_record()
        if record_address(record) != address:
            raise Mismatch(CAUSE_LOAD_ADDRESS)
        if record_size(record) != size:
            raise Mismatch(CAUSE_LOAD_SIZE)
        if record_kind(record) != KIND_LOAD:
            raise Mismatch(CAUSE_LOAD_KIND)
        return record_data(record) & size_mask(size)

    # Causes 7, 6, 4 and 5 in that order
    def store(self, size, address, value):
        record = self.next_record()
        if record_kind(record) != KIND_STORE:
            raise Mismatch(CAUSE_STORE_KIND)
        if record_size(record) != size:
            raise Mismatch(CAUSE_STORE_SIZE)
        if record_address(record) != address:
            raise Mismatch(CAUSE_STORE_ADDRESS)
        if (record_data(record) ^ value) & size_mask(size):
            raise Mismatch(CAUSE_STORE_DATA)


def replay(head_pc, head_regs, body, tail_count, tail_pc, tail_regs, fetch, watchdog=SAFE_WATCHDOG,
           end_checks=True):
    """Replay one closed segment and return its ReplayResult. fetch(address)
    reads the instruction word from the L2 image. Without end_checks the
    replay stops after its instructions and reports no end-of-segment cause."""
    regs = list(head_regs)
    regs[0] = 0
    pc = head_pc
    reader = LogReader(body)
    lines = set()
    visits = []
    ahead_crosses = False
    divides = 0
    executed = 0
    short_watchdog = watchdog <= SHORT_WATCHDOG
    if not short_watchdog and watchdog < SAFE_WATCHDOG:
        raise Ambiguous("watchdog %d neither short nor safe" % watchdog)

    def stop(cause):
        if short_watchdog and cause != CAUSE_TIMEOUT:
            raise Ambiguous("short watchdog may expire before cause %d" % cause)
        return ReplayResult(cause, executed, divides, lines, visits, ahead_crosses)

    if tail_count == 0 and short_watchdog:
        raise Ambiguous("zero-instruction segment under a short watchdog")

    for _ in range(tail_count):
        if pc & 3:
            raise Ambiguous("replay PC 0x%08x not aligned" % pc)
        lines.add(pc >> 6)
        lines.add(((pc + FETCH_AHEAD) & MASK) >> 6)
        if not visits or visits[-1] != pc >> 6:
            visits.append(pc >> 6)
        if ((pc + FETCH_AHEAD) & MASK) >> 6 != pc >> 6:
            ahead_crosses = True
        try:
            instruction = decode(fetch(pc))
        except IllegalInstruction:
            return stop(CAUSE_ILLEGAL)
        if instruction.name in DIVIDES:
            divides += 1
            if short_watchdog:
                return stop(CAUSE_TIMEOUT)
        try:
            pc = execute(instruction, pc, regs, reader)
        except Mismatch as mismatch:
            return stop(mismatch.cause)
        executed += 1

    if not end_checks:
        return stop(0)

    # The order of the end-of-segment checks is not specified
    failures = []
    if reader.position < len(body):
        failures.append(CAUSE_LEFTOVER)
    if any(regs[index] != tail_regs[index] & MASK for index in range(1, 32)):
        failures.append(CAUSE_TAIL_REGISTER)
    if pc != tail_pc & MASK:
        failures.append(CAUSE_TAIL_PC)
    if len(failures) > 1:
        raise Ambiguous("several end checks fail: %s" % failures)
    return stop(failures[0] if failures else 0)
