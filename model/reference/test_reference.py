# ============================================================================
# test_reference.py : unit tests of the reference model
# ============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from array_model import ArrayModel, Entry, StimulusError
from checker import Ambiguous, replay
from main_core import MainCore
from records import (
    KIND_LOAD, KIND_STORE, KIND_RESERVED, CAUSE_LOAD_ADDRESS, CAUSE_LOAD_KIND,
    CAUSE_LOAD_SIZE, CAUSE_STORE_ADDRESS, CAUSE_STORE_DATA, CAUSE_STORE_KIND,
    CAUSE_STORE_SIZE, CAUSE_UNDERFLOW, CAUSE_LEFTOVER, CAUSE_TAIL_REGISTER,
    CAUSE_TAIL_PC, CAUSE_ILLEGAL, CAUSE_TIMEOUT, OP_SEND,
    OP_ROLLBACK_POINT, OP_END, OP_WAIT, OP_WAIT_RETIRE, OP_CORE_RESET,
    OP_AXI_MARK, OP_AXI_COUNT, OP_AXI_ORDER, OP_AXI_LATENCY, OP_AXI_LINES, OP_LITE_WRITE, REG_INVALIDATE, body_record, header_record, register_records,
    OP_LITE_RESET, lite_in_flight,
    record_kind, record_size, record_address, record_data,
)
from rv32_asm import assemble
from rv32_isa import alu, decode, extend_load, IllegalInstruction
from shared_cache import (
    L0Model, TreeSet, WAYS, design_sequences, exposes_every_fault, faulty_outcomes, line_of,
    predict_bursts, set_outcomes,
)


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

class EncoderTest(unittest.TestCase):
    # Words assembled by hand from the base instruction formats
    KNOWN = [
        ("addi x1, x0, 1", 0x00100093),
        ("add x3, x1, x2", 0x002081B3),
        ("sub x1, x2, x3", 0x403100B3),
        ("srai x1, x2, 3", 0x40315093),
        ("lw x5, -4(x6)", 0xFFC32283),
        ("sw x2, 8(x1)", 0x0020A423),
        ("lui x5, 0x12345", 0x123452B7),
        ("mul x3, x1, x2", 0x022081B3),
        ("divu x10, x11, x12", 0x02C5D533),
        ("jalr x0, 0(x1)", 0x00008067),
    ]

    def test_known_words(self):
        for text, word in self.KNOWN:
            program = assemble(text, 0x100)
            self.assertEqual(program.words[0x100], word, text)

    def test_branch_and_jump_offsets(self):
        program = assemble("""
back:
    nop
    bne  x1, x0, back
    beq  x1, x2, ahead
    nop
ahead:
    jal  x0, back
""", 0x200)
        self.assertEqual(program.words[0x204], 0xFE009EE3)
        self.assertEqual(program.words[0x208], 0x00208463)
        self.assertEqual(program.words[0x210], 0xFF1FF06F)

    def test_far_offsets(self):
        program = assemble("""
    beq  x0, x0, 0x1000
    jal  x0, 0x1000
    .org 0x1000
    beq  x0, x0, 0x800
""", 0x800)
        self.assertEqual(program.words[0x800], 0x000000E3)
        self.assertEqual(program.words[0x804], 0x7FC0006F)
        self.assertEqual(program.words[0x1000], 0x800000E3)

    def test_li_expansion(self):
        program = assemble("li a0, 0x12345FFF", 0)
        self.assertEqual(program.words[0], 0x12346537)
        self.assertEqual(program.words[4], 0xFFF50513)

    def test_round_trip(self):
        for text, word in self.KNOWN:
            self.assertEqual(decode(word).name, text.split()[0], text)


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):
    # Results worked out by hand
    KNOWN = [
        ("add", 0xFFFFFFFF, 1, 0),
        ("sub", 0, 1, 0xFFFFFFFF),
        ("sll", 0x80000001, 33, 0x00000002),
        ("srl", 0x80000000, 4, 0x08000000),
        ("sra", 0x80000000, 4, 0xF8000000),
        ("slt", 1, 0xFFFFFFFF, 0),
        ("sltu", 1, 0xFFFFFFFF, 1),
        ("mul", 0x00010001, 0x00010001, 0x00020001),
        ("mulh", 0x80000000, 0x80000000, 0x40000000),
        ("mulhu", 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFE),
        ("mulhsu", 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF),
        ("div", 0xFFFFFFF9, 2, 0xFFFFFFFD),
        ("rem", 0xFFFFFFF9, 2, 0xFFFFFFFF),
        ("div", 5, 0, 0xFFFFFFFF),
        ("rem", 5, 0, 5),
        ("divu", 7, 0, 0xFFFFFFFF),
        ("remu", 7, 0, 7),
        ("div", 0x80000000, 0xFFFFFFFF, 0x80000000),
        ("rem", 0x80000000, 0xFFFFFFFF, 0),
        ("divu", 0xFFFFFFF9, 2, 0x7FFFFFFC),
    ]

    def test_known_results(self):
        for name, a, b, result in self.KNOWN:
            self.assertEqual(alu(name, a, b), result, "%s 0x%x 0x%x" % (name, a, b))

    def test_load_extension(self):
        self.assertEqual(extend_load("lb", 0x80), 0xFFFFFF80)
        self.assertEqual(extend_load("lbu", 0x80), 0x80)
        self.assertEqual(extend_load("lh", 0x8001), 0xFFFF8001)
        self.assertEqual(extend_load("lhu", 0x8001), 0x8001)

    def test_illegal_encodings(self):
        for word in (0x00000073, 0x00100073, 0x30001073, 0x00000000, 0x0000B003, 0x02001013):
            with self.assertRaises(IllegalInstruction, msg="0x%08x" % word):
                decode(word)
        self.assertEqual(decode(0x0FF0000F).name, "fence")

    # Loads with funct3 011, 110 and 111 and stores with 011 and 100
    def test_illegal_memory_encodings(self):
        for word in (0x00843003, 0x00846383, 0x00847003, 0x00643423, 0x00644423):
            with self.assertRaises(IllegalInstruction, msg="0x%08x" % word):
                decode(word)
        self.assertEqual(decode(0x00842383).name, "lw")
        self.assertEqual(decode(0x00640423).name, "sb")


# ----------------------------------------------------------------------------
# Checker replay
# ----------------------------------------------------------------------------

PROGRAM = """
    lw    t0, 0(s0)
    lh    t1, 4(s0)
    add   t2, t0, t1
    sw    t2, 8(s0)
    sb    t0, 13(s0)
    lbu   t3, 13(s0)
    addi  a0, t3, 1
"""


class ReplayTest(unittest.TestCase):
    def setUp(self):
        program = assemble(PROGRAM, 0x400)
        self.image = dict(program.words)
        self.core = MainCore(lambda address: self.image.get(address, 0), 0x400)
        self.core.regs[8] = 0x20000
        self.head_regs = list(self.core.regs)
        self.body = self.core.run(len(program.words))
        self.tail_regs = list(self.core.regs)
        self.tail_pc = self.core.pc

    def outcome(self, body=None, count=7, pc=None, regs=None, image=None, watchdog=0x800):
        fetch_image = self.image if image is None else image
        result = replay(0x400, self.head_regs, self.body if body is None else body, count,
                        self.tail_pc if pc is None else pc, self.tail_regs if regs is None else regs,
                        lambda address: fetch_image.get(address, 0), watchdog)
        return result.cause

    def edited(self, index, **fields):
        body = list(self.body)
        record = body[index]
        values = {"kind": record_kind(record), "size": record_size(record),
                  "address": record_address(record), "data": record_data(record)}
        values.update(fields)
        body[index] = body_record(values["kind"], values["size"], values["address"], values["data"])
        return body

    def test_stream_shape(self):
        kinds = [record_kind(record) for record in self.body]
        self.assertEqual(kinds, [KIND_LOAD, KIND_LOAD, KIND_STORE, KIND_STORE, KIND_LOAD])

    def test_clean_segment_passes(self):
        self.assertEqual(self.outcome(), 0)

    def test_load_causes_in_order(self):
        self.assertEqual(self.outcome(self.edited(0, address=0x20004)), CAUSE_LOAD_ADDRESS)
        self.assertEqual(self.outcome(self.edited(0, size=1)), CAUSE_LOAD_SIZE)
        self.assertEqual(self.outcome(self.edited(0, kind=KIND_STORE)), CAUSE_LOAD_KIND)
        self.assertEqual(self.outcome(self.edited(0, kind=KIND_STORE, address=0)), CAUSE_LOAD_ADDRESS)
        self.assertEqual(self.outcome(self.edited(1, kind=KIND_RESERVED, size=2)), CAUSE_LOAD_SIZE)

    def test_store_causes_in_order(self):
        self.assertEqual(self.outcome(self.edited(2, address=0x2000C)), CAUSE_STORE_ADDRESS)
        self.assertEqual(self.outcome(self.edited(2, data=record_data(self.body[2]) ^ 4)), CAUSE_STORE_DATA)
        self.assertEqual(self.outcome(self.edited(2, size=0)), CAUSE_STORE_SIZE)
        self.assertEqual(self.outcome(self.edited(2, kind=KIND_LOAD, size=0, address=0)), CAUSE_STORE_KIND)
        self.assertEqual(self.outcome(self.edited(2, size=1, address=0)), CAUSE_STORE_SIZE)
        self.assertEqual(self.outcome(self.edited(3, address=0, data=0x55)), CAUSE_STORE_ADDRESS)

    def test_store_data_above_size_ignored(self):
        self.assertEqual(self.outcome(self.edited(3, data=record_data(self.body[3]) | 0xFF00)), 0)

    def test_body_count_causes(self):
        self.assertEqual(self.outcome(self.body[:-1]), CAUSE_UNDERFLOW)
        extra = body_record(KIND_LOAD, 2, 0x30000, 0)
        self.assertEqual(self.outcome(self.body + [extra]), CAUSE_LEFTOVER)

    def test_tail_causes(self):
        regs = list(self.tail_regs)
        regs[10] ^= 1
        self.assertEqual(self.outcome(regs=regs), CAUSE_TAIL_REGISTER)
        self.assertEqual(self.outcome(pc=self.tail_pc + 4), CAUSE_TAIL_PC)
        regs = list(self.tail_regs)
        regs[0] = 0x1234
        self.assertEqual(self.outcome(regs=regs), 0)

    def test_illegal_and_timeout(self):
        image = dict(self.image)
        image[0x408] = 0x00000073
        self.assertEqual(self.outcome(image=image), CAUSE_ILLEGAL)
        divide = dict(self.image)
        divide[0x418] = 0x02C5D533
        self.assertEqual(self.outcome(image=divide, watchdog=16), CAUSE_TIMEOUT)

    def test_unspecified_orders_rejected(self):
        extra = body_record(KIND_LOAD, 2, 0x30000, 0)
        with self.assertRaises(Ambiguous):
            self.outcome(self.body + [extra], pc=self.tail_pc + 4)
        with self.assertRaises(Ambiguous):
            self.outcome(watchdog=16)


# ----------------------------------------------------------------------------
# Dispatcher and retire
# ----------------------------------------------------------------------------

class ArrayTest(unittest.TestCase):
    PC = 0x100

    def checkpoint(self, start, count, pc, regs=None):
        regs = regs or [0] * 32
        return [Entry(OP_SEND, 0, record) for record in [header_record(start, count, pc)] + register_records(regs)]

    def image(self):
        program = assemble("loop:\n    j loop\n", self.PC)
        image = bytearray(64 * 1024)
        image[self.PC:self.PC + 4] = program.words[self.PC].to_bytes(4, "little")
        return image

    def events(self, entries, latency=4):
        model = ArrayModel(self.image(), latency, latency)
        model.run(entries + [Entry(OP_END)])
        return ["%08X" % event.word() for event in model.events]

    def test_rollback_aborts_younger(self):
        entries = self.checkpoint(True, 0, self.PC)
        entries += self.checkpoint(False, 0, self.PC)
        entries += self.checkpoint(False, 0, self.PC + 4)
        entries += self.checkpoint(False, 0, self.PC + 4)
        entries += self.checkpoint(False, 0, self.PC)
        entries += [Entry(OP_ROLLBACK_POINT)]
        entries += self.checkpoint(True, 0, self.PC)
        entries += self.checkpoint(False, 0, self.PC)
        self.assertEqual(self.events(entries), ["00000000", "8B000001", "00000000"])

    def test_discard_counts_register_records(self):
        lookalike = [0] * 32
        for index in (3, 7, 11, 15, 19, 23, 27, 31):
            lookalike[index] = 0xA0000100
        entries = self.checkpoint(False, 0, self.PC, lookalike)
        entries += self.checkpoint(True, 0, self.PC)
        entries += self.checkpoint(False, 0, self.PC)
        self.assertEqual(self.events(entries), ["00000000"])

    def test_overflow(self):
        load = body_record(KIND_LOAD, 2, 0x1000, 0)
        # A tail that fits is replayed (and finds the loads left over), one
        # that does not fit fails without replay
        for body, expected in ((494, ["89000000"]), (495, ["8E000000"]), (501, ["8E000000"])):
            entries = self.checkpoint(True, 0, self.PC)
            entries += [Entry(OP_SEND, 0, load)] * body
            entries += self.checkpoint(False, 0, self.PC)
            entries += [Entry(OP_ROLLBACK_POINT)]
            self.assertEqual(self.events(entries), expected, "%d body records" % body)

    def test_hanging_link_rejected(self):
        load = body_record(KIND_LOAD, 2, 0x1000, 0)
        entries = self.checkpoint(True, 0, self.PC) + [Entry(OP_SEND, 0, load)] * 502
        with self.assertRaises(StimulusError):
            self.events(entries)

    # The held WATCHDOG write acts until the reset clears it, and the
    # refused ENABLE write may be taken before the reset reaches the port
    def test_lite_reset_in_flight(self):
        def run(held_watchdog, refused_enable, next_enable):
            model = ArrayModel(self.image(), 4, 4)
            entries = self.checkpoint(True, 0, self.PC) + self.checkpoint(False, 0, self.PC)
            entries += [Entry(OP_LITE_RESET, 10, lite_in_flight(held_watchdog, refused_enable, next_enable))]
            model.run(entries + [Entry(OP_END)])
            return model
        model = run(0x1C00, 0x0300, 0x0FF0)
        self.assertEqual((model.enable, model.watchdog), (0x0FF0, 0x0800))
        with self.assertRaises(StimulusError):
            run(0x0010, 0x0300, 0x0FF0)
        with self.assertRaises(StimulusError):
            run(0x1C00, 0x0100, 0x0FF0)

    # One loop instruction fetches one line, so the bursts since a mark
    # after an invalidate must be allowed to number exactly one
    def test_burst_count_bounds(self):
        for least, most, accepted in ((1, 1, True), (0, 3, True), (2, 2, False), (0, 0, False)):
            entries = [Entry(OP_LITE_WRITE, REG_INVALIDATE, 1), Entry(OP_AXI_MARK)]
            entries += self.checkpoint(True, 0, self.PC)
            entries += self.checkpoint(False, 1, self.PC)
            entries += [Entry(OP_WAIT_RETIRE, 1), Entry(OP_AXI_COUNT, 0, (most << 32) | least)]
            if accepted:
                self.assertEqual(self.events(entries), ["00000000"])
            else:
                with self.assertRaises(StimulusError):
                    self.events(entries)

    def test_latency_limit(self):
        for most, accepted in ((1100, True), (1101, False)):
            entries = [Entry(OP_AXI_LATENCY, 0, (most << 32) | 1)]
            if accepted:
                self.assertEqual(self.events(entries), [])
            else:
                with self.assertRaises(StimulusError):
                    self.events(entries)

    # A one-instruction replay that must first fetch its line from a slow L2
    # is dropped by a reset right after its tail, but not from a fast one
    def test_reset_drops_replay_behind_a_fill(self):
        for latency, dropped in ((1000, True), (4, False)):
            entries = self.checkpoint(True, 0, self.PC)
            entries += self.checkpoint(False, 1, self.PC)
            entries += [Entry(OP_WAIT, 150), Entry(OP_CORE_RESET, 30)]
            if dropped:
                self.assertEqual(self.events(entries, latency), [])
            else:
                with self.assertRaises(StimulusError):
                    self.events(entries, latency)

    # A younger segment aborted while it waits for its first line, then a
    # segment on the same checker that fetches another line. The first
    # fetch is certain only behind an older replay of 400 cycles or more.
    def test_abort_fetch_order(self):
        image = self.image()
        for address in (0x200, 0x300):
            image[address:address + 4] = assemble("here:\n    j here\n", address).words[address].to_bytes(4, "little")
        for older, accepted in ((400, True), (300, False)):
            entries = [Entry(OP_LITE_WRITE, REG_INVALIDATE, 1)]
            entries += self.checkpoint(True, 0, self.PC) + self.checkpoint(False, 1, self.PC)
            entries += self.checkpoint(False, 0, self.PC + 4) + [Entry(OP_ROLLBACK_POINT), Entry(OP_AXI_MARK)]
            entries += self.checkpoint(True, 0, self.PC) + self.checkpoint(False, older, 0x200)
            entries += self.checkpoint(False, 1, 0x200) + [Entry(OP_ROLLBACK_POINT)]
            entries += self.checkpoint(True, 0, 0x300) + self.checkpoint(False, 0, 0x300)
            entries += self.checkpoint(False, 1, 0x300)
            entries += [Entry(OP_WAIT_RETIRE, 5), Entry(OP_AXI_ORDER, 0, (0x300 << 32) | 0x200), Entry(OP_END)]
            model = ArrayModel(image, 4, 4)
            if accepted:
                model.run(entries)
                self.assertEqual(len(model.events), 5)
            else:
                with self.assertRaises(StimulusError):
                    model.run(entries)

    # Two lines that each jump to the other, A in bank 0 set 5 and B in
    # bank 1 set 5, then a line C of A's set. A one-segment window after an
    # invalidate is followed burst by burst.
    def chain_image(self):
        image = self.image()
        self.lines = [line_of(0, 5, 0) << 6, line_of(1, 5, 0) << 6, line_of(0, 5, 1) << 6]
        a, b, c = self.lines
        for address, target in ((a, b), (b, c), (c, c)):
            word = assemble("    jal zero, 0x%x\n" % target, address).words[address]
            image[address:address + 4] = word.to_bytes(4, "little")
        return image

    def lines_entries(self, lines):
        data = 0
        for lane, line in enumerate(lines):
            data |= line << (32 * lane)
        return [Entry(OP_AXI_LINES, len(lines), data)]

    def test_burst_lines(self):
        image = self.chain_image()
        a, b, c = self.lines
        for listed, accepted in (([a, b, c], True), ([a, c, b], False), ([a, b, c, a], False)):
            entries = [Entry(OP_LITE_WRITE, REG_INVALIDATE, 1), Entry(OP_AXI_MARK)]
            entries += self.checkpoint(True, 0, a) + self.checkpoint(False, 3, c)
            entries += [Entry(OP_WAIT_RETIRE, 1)] + self.lines_entries(listed)
            entries += [Entry(OP_AXI_COUNT, 0, (3 << 32) | 3), Entry(OP_END)]
            model = ArrayModel(image, 4, 4)
            if accepted:
                model.run(entries)
            else:
                with self.assertRaises(StimulusError):
                    model.run(entries)

    # A second segment in the window, or a mark set while a fetched line
    # may still be cached, leaves the bursts unknown
    def test_burst_lines_need_one_segment_from_invalid_caches(self):
        image = self.chain_image()
        a, b, c = self.lines
        second = self.checkpoint(True, 0, a) + self.checkpoint(False, 3, c) + self.checkpoint(False, 1, c)
        second += [Entry(OP_WAIT_RETIRE, 2)]
        warm = self.checkpoint(True, 0, a) + self.checkpoint(False, 3, c) + [Entry(OP_WAIT_RETIRE, 1)]
        warm += self.checkpoint(False, 0, c + 4) + [Entry(OP_ROLLBACK_POINT), Entry(OP_AXI_MARK)]
        warm += self.checkpoint(True, 0, a) + self.checkpoint(False, 3, c) + [Entry(OP_WAIT_RETIRE, 3)]
        for entries in ([Entry(OP_LITE_WRITE, REG_INVALIDATE, 1), Entry(OP_AXI_MARK)] + second, warm):
            entries = entries + self.lines_entries([a])
            with self.assertRaises(StimulusError):
                ArrayModel(image, 4, 4).run(entries)

    # A one-line replay whose fetch surely left 400 cycles before an
    # invalidate is invalid after it, so its line bursts again; 300 cycles
    # leave it possibly cached, and an exact count is refused
    def test_fetch_across_invalidate(self):
        for wait, accepted in ((400, True), (300, False)):
            entries = self.checkpoint(True, 0, self.PC) + self.checkpoint(False, 1, self.PC)
            entries += [Entry(OP_WAIT, wait), Entry(OP_LITE_WRITE, REG_INVALIDATE, 1), Entry(OP_WAIT_RETIRE, 1)]
            entries += self.checkpoint(False, 0, self.PC + 4) + [Entry(OP_ROLLBACK_POINT), Entry(OP_AXI_MARK)]
            entries += self.checkpoint(True, 0, self.PC) + self.checkpoint(False, 1, self.PC)
            entries += [Entry(OP_WAIT_RETIRE, 3), Entry(OP_AXI_COUNT, 0, (1 << 32) | 1), Entry(OP_END)]
            model = ArrayModel(self.image(), 4, 4)
            if accepted:
                model.run(entries)
            else:
                with self.assertRaises(StimulusError):
                    model.run(entries)


# ----------------------------------------------------------------------------
# Shared cache
# ----------------------------------------------------------------------------

class SharedCacheTest(unittest.TestCase):
    # After A to D fill a set and A and C are used again, a fifth line E
    # evicts B or D, whichever way each line took. The two most recent
    # lines and E must hit, while B may hit or miss.
    def test_two_most_recent_lines_kept(self):
        outcomes, _ = set_outcomes([0, 1, 2, 3, 0, 2, 4, 0, 2, 4])
        self.assertEqual(outcomes, [False] * 4 + [True, True, False, True, True, True])
        tree = TreeSet()
        for line in (0, 1, 2, 3, 0, 2, 4):
            tree.lookup(line)
        with self.assertRaises(Ambiguous):
            tree.lookup(1)

    # A line run again while it is still in the L0 makes no lookup, and a
    # line of the same L0 index in between sends it to the shared cache
    def test_l0_in_front(self):
        a = line_of(0, 3, 0)
        b = line_of(0, 3, 1)
        other = line_of(1, 3, 0)
        l0 = L0Model()
        self.assertEqual([l0.misses(line) for line in (a, a, other, a, b, a)],
                         [True, False, True, False, True, True])
        self.assertEqual(predict_bursts([a, a, b, a]), [a, b])

    # The fault simulation without a fault agrees with the candidate model
    # for every fill order, and each designed sequence is told apart from
    # every fault
    def test_designed_sequences(self):
        import itertools
        import random
        sequences = design_sequences(random.Random(7), 2, 16, 8)
        for sequence in sequences:
            outcomes, covered = set_outcomes(sequence)
            self.assertTrue(covered)
            for order in itertools.permutations(range(WAYS)):
                self.assertEqual(faulty_outcomes(sequence, order, ("none", 0, 0)), outcomes)
            self.assertTrue(exposes_every_fault(sequence, outcomes))
        self.assertFalse(exposes_every_fault([0, 1, 2, 3, 0, 2, 4, 0, 2, 4],
                                             set_outcomes([0, 1, 2, 3, 0, 2, 4, 0, 2, 4])[0]))


if __name__ == "__main__":
    unittest.main()
