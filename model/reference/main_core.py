# ============================================================================
# main_core.py : main core model producing the committed stream
# ============================================================================

from rv32_isa import MASK, decode, execute, size_mask, DIVIDES
from records import KIND_LOAD, KIND_STORE, body_record


def initial_byte(address):
    return ((address * 0x9E3779B1) >> 11) & 0xFF


class DataMemory:
    """Byte-addressed data memory of the main core. Bytes never written read
    a fixed pattern of their address."""

    def __init__(self):
        self.bytes = {}

    def read(self, size, address):
        value = 0
        for offset in range(1 << size):
            byte_address = (address + offset) & MASK
            value |= self.bytes.get(byte_address, initial_byte(byte_address)) << (8 * offset)
        return value

    def write(self, size, address, value):
        for offset in range(1 << size):
            self.bytes[(address + offset) & MASK] = (value >> (8 * offset)) & 0xFF

    def copy(self):
        other = DataMemory()
        other.bytes = dict(self.bytes)
        return other


class CoreAccess:
    def __init__(self, memory):
        self.memory = memory
        self.records = []

    def load(self, size, address):
        value = self.memory.read(size, address)
        self.records.append(body_record(KIND_LOAD, size, address, value))
        return value

    def store(self, size, address, value):
        self.memory.write(size, address, value)
        self.records.append(body_record(KIND_STORE, size, address, value & size_mask(size)))


class MainCore:
    """Architectural model of the main core. fetch(address) gives the
    instruction word it executes, which a fault can make differ from the L2."""

    def __init__(self, fetch, pc=0, regs=None):
        self.fetch = fetch
        self.pc = pc
        self.regs = list(regs) if regs else [0] * 32
        self.regs[0] = 0
        self.memory = DataMemory()
        self.divides = 0

    def step(self):
        if self.pc & 3:
            raise ValueError("main core PC 0x%08x not aligned" % self.pc)
        instruction = decode(self.fetch(self.pc))
        access = CoreAccess(self.memory)
        if instruction.name in DIVIDES:
            self.divides += 1
        self.pc = execute(instruction, self.pc, self.regs, access)
        return access.records

    def run(self, count):
        records = []
        for _ in range(count):
            records.extend(self.step())
        return records

    def snapshot(self):
        return (self.pc, list(self.regs), self.memory.copy())

    def restore(self, state):
        self.pc, regs, memory = state
        self.regs = list(regs)
        self.memory = memory.copy()
