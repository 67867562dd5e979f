#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes and checks the top-level test cases
# ============================================================================

import argparse
import filecmp
import os
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model", "reference"))

import programs as P
from array_model import DROP_MINIMUM_CYCLES
from shared_cache import BANKS, SETS, L0Model, design_sequences, predict_bursts
from records import (
    KIND_LOAD, KIND_STORE, KIND_RESERVED, REG_ENABLE, REG_WATCHDOG, REG_ROLLBACK,
    REG_COMMITS, REG_ROLLBACKS, REG_ID, REG_BUSY, REG_INVALIDATE,
    ID_VALUE, ENABLE_RESET, WATCHDOG_RESET, CAUSE_NAMES, OP_NAMES, OP_SEND, body_record,
    record_kind, record_size, record_address, record_data, lite_in_flight,
)
from stimulus import COUNTER_SETTLE, build, write_case

WORD = 2
HALF = 1
BYTE = 0


# ----------------------------------------------------------------------------
# Faults of the main core
# ----------------------------------------------------------------------------

def edit(record, kind=None, size=None, address=None, data=None):
    return body_record(record_kind(record) if kind is None else kind,
                       record_size(record) if size is None else size,
                       record_address(record) if address is None else address,
                       record_data(record) if data is None else data)


def indexes_of(records, kind, size=None):
    return [index for index, record in enumerate(records)
            if record_kind(record) == kind and (size is None or record_size(record) == size)]


def change(kind, which, function, size=None):
    def fault(records):
        records = list(records)
        index = indexes_of(records, kind, size)[which]
        records[index] = function(records[index])
        return records
    return fault


def drop(position):
    def fault(records):
        records = list(records)
        del records[position]
        return records
    return fault


def duplicate(position):
    def fault(records):
        records = list(records)
        records.insert(position, records[position])
        return records
    return fault


def append_load(records):
    return list(records) + [body_record(KIND_LOAD, WORD, 0x00020FF0, 0x12345678)]


def rollback_readback(builder):
    builder.rollback_point()
    builder.wait(COUNTER_SETTLE)
    builder.lite_read(REG_ROLLBACK, expect="rollback")


# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------

def case_workload(builder):
    programs = P.load_all(builder, mixed_iterations=240, mixed_exit=P.LOOP_BASE)
    loop_top = programs["loop"]["loop_top"]
    builder.set_state(programs["mixed"]["mixed_start"], builder.random_regs())
    builder.checkpoint(note="power-on start header")

    # Cold caches before the rate window
    builder.segment(300)
    builder.segment(300)
    builder.wait_retire()

    builder.rate_start()
    for _ in range(9):
        builder.segment(1300)
    builder.rate_stop()

    # Loop on two checkers, so the long pass runs where the loop already ran
    builder.wait_retire()
    builder.lite_write(REG_ENABLE, 0x0003)
    builder.send_body(builder.run_until(loop_top))
    builder.checkpoint()
    builder.segment(4 * 7)
    builder.segment(4 * 7)
    builder.segment(72 * 7)
    builder.wait_retire()
    builder.perf_check(72 * 7)

    # Zero-instruction segment with a wrong tail PC for the rollback latency
    builder.checkpoint(count=0, pc=builder.core.pc + 4, inside={8: [builder.mark_latency()]})
    rollback_readback(builder)
    builder.lite_read(REG_COMMITS, expect="commits")
    builder.lite_write(REG_ENABLE, ENABLE_RESET)
    builder.end()


# ----------------------------------------------------------------------------
# mismatch
# ----------------------------------------------------------------------------

MISMATCH_PHASES = [
    ("load address", change(KIND_LOAD, 5, lambda r: edit(r, address=record_address(r) + 4)), None),
    ("load size", change(KIND_LOAD, 3, lambda r: edit(r, size=HALF, data=record_data(r) & 0xFFFF), WORD), None),
    ("load kind", change(KIND_LOAD, 7, lambda r: edit(r, kind=KIND_STORE)), None),
    ("store address", change(KIND_STORE, 4, lambda r: edit(r, address=record_address(r) ^ 0x100)), None),
    ("store data", change(KIND_STORE, 6, lambda r: edit(r, data=record_data(r) ^ 0x1)), None),
    ("store size", change(KIND_STORE, 2, lambda r: edit(r, size=BYTE, data=record_data(r) & 0xFF), WORD), None),
    ("store kind", change(KIND_STORE, 5, lambda r: edit(r, kind=KIND_RESERVED)), None),
    ("underflow", lambda records: list(records)[:-1], None),
    ("leftover", append_load, None),
    ("tail register", None, "register"),
    ("tail PC", None, "pc"),
    ("missing record", drop(12), None),
    ("extra record", duplicate(20), None),
]


def case_mismatch(builder):
    programs = P.load_all(builder)
    straight = programs["straight"]
    mark = straight["straight_mark"]
    builder.core_patch[mark] = builder.l2_word(mark)
    builder.l2[mark:mark + 4] = (0x30001073).to_bytes(4, "little")

    builder.set_state(programs["mixed_divide"]["mixed_divide_start"], builder.random_regs())
    builder.checkpoint(note="power-on start header")
    builder.segment(180)
    head = builder.core.snapshot()
    builder.segment(230)
    builder.wait_retire()
    builder.segment(230)

    for name, fault, tail in MISMATCH_PHASES:
        if tail == "register":
            builder.send_body(builder.run(230))
            regs = list(builder.core.regs)
            regs[5] ^= 0x00010000
            head = builder.core.snapshot()
            builder.checkpoint(regs=regs, note=name)
        elif tail == "pc":
            builder.send_body(builder.run(230))
            head = builder.core.snapshot()
            builder.checkpoint(pc=builder.core.pc + 4, note=name)
        else:
            head = builder.core.snapshot()
            builder.segment(230, fault=fault, tail={"note": name})
        builder.segment(150)
        builder.segment(40)
        rollback_readback(builder)

        # The main core repeats the failed segment correctly
        builder.restore(head)
        builder.checkpoint()
        builder.segment(230)

    # Illegal instruction where the main core saw a legal one
    builder.segment(100)
    builder.wait_retire()
    resume = builder.core.snapshot()
    builder.segment(60, fault=change(KIND_STORE, 0, lambda r: edit(r, data=record_data(r) ^ 0x80)),
                    tail={"note": "store data before the illegal phase"})
    rollback_readback(builder)
    builder.set_state(straight["straight_start"], builder.random_regs())
    builder.checkpoint()
    builder.segment(4)
    builder.segment(4, tail={"note": "illegal"})
    builder.segment(9)
    rollback_readback(builder)
    illegal_memory_phases(builder, programs["illegal"])

    builder.restore(resume)
    builder.checkpoint()
    builder.segment(60)
    builder.segment(10)
    builder.wait_retire()
    builder.lite_read(REG_ROLLBACKS, expect="rollbacks")
    builder.lite_read(REG_COMMITS, expect="commits")
    builder.end()


def illegal_memory_phases(builder, program):
    """Each illegal load or store encoding replayed over a record that has
    its address, kind and the size of its low funct3 bits, in a segment that
    would otherwise commit."""
    for index, (name, _, funct3) in enumerate(P.ILLEGAL_FORMS):
        mark = program.symbols["illegal_%d_mark" % index]
        legal = builder.l2_word(mark)
        builder.core_patch[mark] = legal
        builder.l2[mark:mark + 4] = P.illegal_word(legal, funct3).to_bytes(4, "little")
        size = funct3 & 3

        def fault(records, size=size):
            records = list(records)
            records[0] = edit(records[0], size=size)
            return records

        start = program.symbols["illegal_%d_start" % index]
        builder.set_state(start, builder.random_regs())
        builder.checkpoint()
        builder.segment((mark - start) // 4 - 1)
        builder.segment(4, fault=fault, tail={"note": "illegal %s" % name})
        builder.segment(3)
        rollback_readback(builder)


# ----------------------------------------------------------------------------
# timeout
# ----------------------------------------------------------------------------

def stream_state(builder, programs):
    regs = builder.random_regs()
    regs[8] = P.STREAM_DATA
    return programs["stream"]["stream_loop"], regs


def case_timeout(builder):
    programs = P.load_all(builder)
    builder.set_state(programs["mixed_divide"]["mixed_divide_start"], builder.random_regs())
    builder.checkpoint(note="power-on start header")
    builder.segment(200)
    builder.segment(200)
    builder.wait_retire()

    # Watchdog shorter than one divide
    builder.lite_write(REG_WATCHDOG, 16)
    builder.lite_read(REG_WATCHDOG, 16)
    builder.segment(80, tail={"note": "timeout"})
    builder.segment(30)
    rollback_readback(builder)
    builder.lite_write(REG_WATCHDOG, WATCHDOG_RESET)
    builder.lite_read(REG_WATCHDOG, WATCHDOG_RESET)

    # Tail that exactly fills the log, then one record too many
    pc, regs = stream_state(builder, programs)
    builder.set_state(pc, regs)
    builder.checkpoint()
    builder.segment(494 * 4, tail={"note": "tail ends at position 511"})
    builder.segment(495 * 4, tail={"allow_overflow": True, "note": "overflow with 8 free"})
    builder.segment(40)
    rollback_readback(builder)

    # Body that leaves the smallest free count that keeps ready high
    builder.set_state(pc, regs)
    builder.checkpoint()
    builder.segment(20)
    builder.segment(501 * 4, tail={"allow_overflow": True, "note": "overflow with 2 free"})
    rollback_readback(builder)

    builder.set_state(pc, regs)
    builder.checkpoint()
    builder.segment(60)
    builder.segment(60)
    builder.wait_retire()
    builder.lite_read(REG_ROLLBACKS, expect="rollbacks")
    builder.end()


# ----------------------------------------------------------------------------
# younger
# ----------------------------------------------------------------------------

def case_younger(builder):
    programs = P.load_all(builder)
    slow = programs["slow"]["slow_start"]
    builder.set_state(slow, builder.random_regs())
    builder.checkpoint(note="power-on start header")
    builder.segment(10)
    builder.wait_retire()

    # Oldest fails late while two younger segments still run and one fills
    head = builder.core.snapshot()
    builder.send_body(builder.run(70))
    regs = list(builder.core.regs)
    regs[20] ^= 0x4
    builder.checkpoint(regs=regs, note="oldest fails at its tail")
    builder.segment(140)
    builder.send_body(builder.run(140))
    builder.checkpoint(pc=builder.core.pc + 8, note="younger fails, must be ignored")
    builder.run(7)
    rollback_readback(builder)

    # Checkers freed by the abort take the next segments at once
    builder.restore(head)
    builder.checkpoint()
    builder.segment(7)
    builder.segment(7)
    builder.segment(7)
    builder.wait_retire()

    # Younger fails first and waits for the older one to commit
    builder.segment(140, tail={"note": "older passes slowly"})
    builder.checkpoint(count=0, pc=builder.core.pc + 4, note="younger fails first")
    builder.segment(14)
    rollback_readback(builder)

    # Both fail, the younger first, and the older one's cause is reported
    builder.restore(head)
    builder.checkpoint()
    builder.send_body(builder.run(105))
    regs = list(builder.core.regs)
    regs[9] ^= 0x100
    builder.checkpoint(regs=regs, note="older fails late")
    builder.checkpoint(count=0, pc=builder.core.pc + 4, note="younger fails early")
    rollback_readback(builder)

    # A pass held by an aborted checker must not commit its next segment
    builder.restore(head)
    builder.checkpoint()
    builder.send_body(builder.run(35))
    builder.checkpoint(pc=builder.core.pc + 4, note="older fails")
    builder.checkpoint(count=0, pc=builder.core.pc + 4, note="younger passes at once")
    rollback_readback(builder)
    builder.restore(head)
    builder.checkpoint()
    builder.segment(7)
    builder.checkpoint(count=0, pc=builder.core.pc + 4, note="fails on the checker of the held pass")
    rollback_readback(builder)

    builder.restore(head)
    builder.checkpoint()
    builder.segment(14)
    builder.segment(14)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")
    builder.lite_read(REG_ROLLBACKS, expect="rollbacks")
    builder.end()


# ----------------------------------------------------------------------------
# last_free
# ----------------------------------------------------------------------------

def case_last_free(builder):
    programs = P.load_all(builder)
    programs["fall"] = builder.load(fall_through())
    builder.lite_write(REG_ENABLE, 0x0003)
    builder.lite_read(REG_ENABLE, 0x0003)
    builder.set_state(programs["mixed"]["mixed_start"], builder.random_regs())
    builder.checkpoint(note="power-on start header")

    # Every header takes the last free checker of two
    for index in range(40):
        builder.segment(40 + (index * 37) % 90)
    builder.wait_retire()
    builder.lite_read(REG_BUSY, 0, mask=0xFFFC)
    builder.lite_read(REG_COMMITS, expect="commits")

    # A failure ends the first part so that the divide chain can start
    builder.send_body(builder.run(30))
    builder.checkpoint(pc=builder.core.pc + 4, note="ends the first part")
    rollback_readback(builder)
    builder.lite_write(REG_ENABLE, ENABLE_RESET)

    # Every checker busy with slow segments, then the last free one taken
    builder.set_state(programs["slow"]["slow_start"], builder.random_regs())
    builder.checkpoint()
    builder.segment(3)
    for index in range(20):
        builder.segment(35 + 7 * (index % 3), tail={"note": "slow %d" % index})
    builder.segment(7)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")

    # Each pair of checkers alone in turn
    end_phase(builder, "ends the divide chain")
    every_checker(builder, programs)
    builder.end()


# ----------------------------------------------------------------------------
# Every checker in turn (part of last_free)
# ----------------------------------------------------------------------------

# Watchdog limits of the timeout phases, one per pair of checkers
PAIR_WATCHDOGS = (16, 0, 24, 1, 9, 20, 3, 12)

# Offsets that no register uses, read once for each pair
UNLISTED_OFFSETS = (0x028, 0x02C, 0x040, 0x100, 0x3FC, 0x800, 0xF00, 0xFFC)

# L2 latency of the long fills, beyond half the reset watchdog
SLOW_FILL = 1100

JUMP_SEGMENT = 160

# Changed jump targets
RETARGET_STEP = 3

# Seven jumps end on different PCs along the changed targets and along the
# held ones. A segment that went round the line could end on the same PC.
RETARGET_SEGMENT = 7

# Branch that stops being taken
FALL_BASE = 0x0E00
FALL_TAKEN = 8
FALL_TEACH = 12
FALL_FORGET = 9
FALL_MEASURE = 60

# The tail of a 400-record body is written from position 409, which has bits
# 8 and 7 set. A write pointer bit is only lost where the pointer holds, at a
# gap or at the tail, so a tail written from 256 to 383 passes bit 7 unseen.
LONG_LOG_SEGMENT = 1600


def retargeted_jumps():
    lines = []
    for index in range(16):
        target = P.JUMPS_BASE + 4 * ((index + RETARGET_STEP) % 16)
        lines.append("    .org  0x%x" % (P.JUMPS_BASE + 4 * index))
        lines.append("    jal   zero, 0x%x" % target)
    return P.assemble("\n".join(lines), 0)


def fall_through():
    return P.assemble("""
fall_start:
    li    s1, {taken}
fall_loop:
    addi  s1, s1, -1
    bge   s1, zero, fall_next
fall_next:
    jal   zero, fall_loop
""".format(taken=FALL_TAKEN), FALL_BASE)


def fail_and_repeat(builder, count, note, fault=None, after_rollback=None):
    """Close the filling segment with a fault, send a younger segment, and
    after the rollback repeat the failed segment from its head."""
    head = builder.core.snapshot()
    builder.segment(count, fault=fault, tail={"note": note})
    builder.segment(20)
    rollback_readback(builder)
    if after_rollback:
        after_rollback()
    builder.restore(head)
    builder.checkpoint()


def end_phase(builder, note):
    builder.checkpoint(count=0, pc=builder.core.pc + 4, note=note)
    rollback_readback(builder)


def every_checker(builder, programs):
    divide_start = programs["mixed_divide"]["mixed_divide_start"]
    operands_start = programs["operands"]["operands_start"]
    mixed_start = programs["mixed"]["mixed_start"]
    jumps_start = programs["jumps"]["jumps_start"]
    stream_start = programs["stream"]["stream_start"]
    fall_start = programs["fall"]["fall_start"]
    chain_start = programs["chain"]["chain_start"]
    first_visits, second_visits = P.way_visits()
    first_lines = len(set(first_visits))
    second_lines = len(set(second_visits))

    # After every restart the two enabled checkers alternate, the lower first
    for pair in range(8):
        low = 2 * pair
        mask = 3 << low
        builder.lite_write(REG_ENABLE, 0xA5A50000 | mask)
        builder.lite_read(REG_ENABLE, mask)
        builder.lite_read(UNLISTED_OFFSETS[pair], 0)

        # Multiply and divide operand classes, one- and zero-instruction segments
        builder.set_state(operands_start, builder.random_regs())
        builder.checkpoint(note="checkers %d and %d" % (low, low + 1))
        builder.segment(70)
        builder.segment(90)
        builder.lite_read(REG_BUSY, 0, mask=0xFFFF & ~mask)
        builder.segment(1)
        builder.segment(0)
        builder.segment(0)
        builder.segment(1)
        builder.wait_retire()
        builder.perf_check(1)

        # Store kind and leftover faults on each checker
        for position, kind in ((0, KIND_LOAD), (1, KIND_RESERVED)):
            if position:
                builder.segment(30)
            fail_and_repeat(builder, 70, "store kind on checker %d" % (low + position),
                            change(KIND_STORE, 0, lambda r, kind=kind: edit(r, kind=kind)))
        for position in (0, 1):
            if position:
                builder.segment(30)
            fail_and_repeat(builder, 40, "leftover on checker %d" % (low + position), append_load)

        # Timeouts under a short watchdog
        def reset_watchdog():
            builder.lite_write(REG_WATCHDOG, WATCHDOG_RESET)
        builder.lite_write(REG_WATCHDOG, 0x5A5A0000 | PAIR_WATCHDOGS[pair])
        builder.lite_read(REG_WATCHDOG, PAIR_WATCHDOGS[pair])
        fail_and_repeat(builder, 80, "timeout on checker %d" % low, after_rollback=reset_watchdog)
        builder.segment(30)
        builder.wait_retire()
        builder.lite_write(REG_WATCHDOG, PAIR_WATCHDOGS[pair])
        fail_and_repeat(builder, 80, "timeout on checker %d" % (low + 1), after_rollback=reset_watchdog)

        # Zero-instruction tail PC failures with the rollback latency
        for position in (0, 1):
            if position:
                builder.segment(20)
                builder.wait_retire()
            builder.checkpoint(count=0, pc=builder.core.pc + 4, inside={8: [builder.mark_latency()]},
                               note="tail PC on checker %d" % (low + position))
            rollback_readback(builder)
            builder.checkpoint()

        # Jumps that fill every branch target buffer entry, warmed and then
        # measured on the same checker
        builder.wait_retire()
        end_phase(builder, "ends the faults")
        builder.set_state(jumps_start, builder.random_regs())
        builder.checkpoint()
        builder.segment(48)
        builder.segment(48)
        builder.segment(JUMP_SEGMENT)
        builder.wait_retire()
        builder.perf_check(JUMP_SEGMENT, full_rate=True)
        builder.segment(JUMP_SEGMENT)
        builder.wait_retire()
        builder.perf_check(JUMP_SEGMENT, full_rate=True)
        end_phase(builder, "ends the jumps")

        # Changed jump targets on both warm checkers
        builder.write_code(retargeted_jumps())
        builder.lite_write(REG_INVALIDATE, 1)
        builder.set_state(jumps_start, builder.random_regs())
        builder.checkpoint()
        builder.segment(RETARGET_SEGMENT, tail={"note": "changed targets on checker %d" % low})
        builder.segment(RETARGET_SEGMENT, tail={"note": "changed targets on checker %d" % (low + 1)})
        builder.wait_retire()
        builder.write_code(P.jumps())
        builder.lite_write(REG_INVALIDATE, 1)
        end_phase(builder, "ends the changed targets")

        # Branch taken, then falling through, then measured
        builder.set_state(fall_start, builder.random_regs())
        builder.checkpoint()
        builder.segment(FALL_TEACH + 1)
        builder.segment(FALL_TEACH)
        builder.wait_retire()
        builder.segment(FALL_FORGET)
        builder.segment(FALL_FORGET)
        builder.wait_retire()
        builder.segment(FALL_MEASURE)
        builder.segment(FALL_MEASURE)
        builder.wait_retire()
        builder.perf_check(FALL_MEASURE, full_rate=True)
        builder.segment(FALL_MEASURE)
        builder.wait_retire()
        builder.perf_check(FALL_MEASURE, full_rate=True)
        end_phase(builder, "ends the fall-throughs")

        # Long logs on both checkers
        builder.set_state(stream_start, builder.random_regs())
        builder.checkpoint()
        builder.segment(LONG_LOG_SEGMENT, tail={"note": "long log on checker %d" % low})
        builder.segment(LONG_LOG_SEGMENT, tail={"note": "long log on checker %d" % (low + 1)})
        builder.wait_retire()
        end_phase(builder, "ends the long logs")

        # Fills from a slow L2 under the reset watchdog
        builder.wait(200)
        builder.lite_write(REG_INVALIDATE, 1)
        builder.axi_latency(SLOW_FILL, SLOW_FILL)
        builder.set_state(mixed_start, builder.random_regs())
        builder.checkpoint()
        builder.segment(12)
        builder.wait_retire()
        builder.lite_write(REG_INVALIDATE, 1)
        builder.segment(12)
        builder.wait_retire()
        builder.axi_latency(4, 4)
        end_phase(builder, "ends the slow fills")

        # Way tests, counting the AXI4 bursts of each part
        builder.wait(200)
        builder.lite_write(REG_INVALIDATE, 1)
        builder.axi_mark()
        builder.set_state(chain_start, builder.random_regs())
        builder.checkpoint()
        builder.segment(len(first_visits))
        builder.wait_retire()
        builder.axi_count(first_lines, first_lines)
        builder.lite_write(REG_INVALIDATE, 1)
        builder.axi_mark()
        builder.segment(len(second_visits))
        builder.wait_retire()
        builder.axi_count(second_lines, second_lines)
        end_phase(builder, "ends the way tests")

    # Core reset while a fill from the slow L2 is outstanding
    builder.lite_write(REG_INVALIDATE, 1)
    builder.axi_latency(SLOW_FILL, SLOW_FILL)
    builder.set_state(mixed_start, builder.random_regs())
    builder.checkpoint()
    builder.segment(12, tail={"note": "dropped with its fill outstanding"})
    builder.wait(150)
    builder.core_reset(30)
    builder.axi_latency(4, 4)
    builder.lite_write(REG_ENABLE, ENABLE_RESET)
    builder.set_state(divide_start, builder.random_regs())
    builder.checkpoint(note="start header after the reset")
    for _ in range(6):
        builder.segment(40)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")
    builder.lite_read(REG_ROLLBACKS, expect="rollbacks")


# ----------------------------------------------------------------------------
# core_reset
# ----------------------------------------------------------------------------

HEADER_CODE_REGISTERS = (3, 7, 11, 15, 19, 23, 27, 31)

# Waits from a tail to a reset in the checker's head load
HEAD_LOAD_WAITS = (2, 10, 18, 26)
HEAD_LOAD_RESET = 6


def header_code_regs(builder):
    regs = builder.random_regs()
    for index in HEADER_CODE_REGISTERS:
        regs[index] = 0xA0000000 | (index << 8) | 0x0C
    return regs


def case_core_reset(builder):
    programs = P.load_all(builder)
    loop = programs["stream"]["stream_loop"]
    regs = header_code_regs(builder)
    regs[8] = P.STREAM_DATA

    # Power-on: the first checkpoint opens segment 0
    builder.set_state(loop, regs)
    builder.checkpoint(x0_field=0xA000000C, note="power-on start header")
    builder.segment(40)
    builder.segment(80)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")

    # Reset inside a checkpoint whose registers look like start headers
    builder.segment(480, tail={"note": "long segment dropped by the reset"})
    builder.send_body(builder.run(12))
    builder.checkpoint_cut_by_reset(4, 8)

    # First record offered as the reset ends, then discarded loads
    builder.send_discarded(builder.run(40))
    builder.checkpoint(note="start header after reset")
    builder.segment(40)
    builder.segment(40)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")

    # Failed segment, then a core reset alone between AXI4-Lite transfers
    builder.send_body(builder.run(40))
    builder.checkpoint(pc=builder.core.pc + 4, note="tail PC before the second reset")
    rollback_readback(builder)
    builder.lite_write(REG_ENABLE, 0x00FF)
    builder.core_reset(30)
    builder.lite_read(REG_ENABLE, 0x00FF)
    builder.lite_read(REG_COMMITS, 0)
    builder.lite_read(REG_ROLLBACK, 0, mask=0xFFFF000F)
    builder.lite_read(REG_ROLLBACKS, 0)
    builder.lite_read(REG_ID, ID_VALUE)
    builder.lite_write(REG_ENABLE, ENABLE_RESET)
    builder.set_state(loop, regs)
    builder.checkpoint()
    builder.segment(40)
    builder.segment(40)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")

    # Short resets in the head load of checker 3
    builder.core_reset(30)
    builder.lite_write(REG_ENABLE, 0x0018)
    for wait in HEAD_LOAD_WAITS:
        builder.set_state(programs["slow"]["slow_start"], builder.random_regs())
        builder.checkpoint()
        builder.segment(40, tail={"note": "reset %d cycles after the tail" % wait})
        builder.wait(wait)
        builder.core_reset(HEAD_LOAD_RESET)
        builder.axi_mark()
        builder.wait(400)
        builder.axi_count(0, 0)
    builder.lite_write(REG_ENABLE, ENABLE_RESET)
    builder.set_state(loop, regs)
    builder.checkpoint(note="start header after the head load resets")
    builder.segment(40)
    builder.segment(40)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")
    builder.end()



# ----------------------------------------------------------------------------
# lite_reset
# ----------------------------------------------------------------------------

def case_lite_reset(builder):
    programs = P.load_all(builder)
    builder.config["lite_phase_hold"] = 1
    builder.lite_write(REG_ENABLE, 0x000F)
    builder.lite_write(REG_WATCHDOG, 0x1000)
    builder.set_state(programs["mixed"]["mixed_start"], builder.random_regs())
    builder.checkpoint(note="power-on start header")
    builder.segment(200)
    builder.wait_retire()
    builder.lite_read(REG_ENABLE, 0x000F)
    builder.lite_read(REG_WATCHDOG, 0x1000)

    # Lite reset while segments replay and retire, then an access at once
    builder.segment(300)
    builder.segment(300)
    builder.segment(300)
    builder.lite_reset(6)
    builder.lite_read(REG_ENABLE, ENABLE_RESET)
    builder.lite_read(REG_WATCHDOG, WATCHDOG_RESET)
    builder.lite_read(REG_ID, ID_VALUE)
    builder.segment(300)
    builder.segment(300)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")

    # Second lite reset in the middle of a segment's body
    builder.send_body(builder.run(150))
    builder.lite_write(REG_ENABLE, 0x0007)
    builder.lite_reset(3)
    builder.lite_write(REG_ENABLE, 0x00F0)
    builder.lite_read(REG_ENABLE, 0x00F0)
    builder.send_body(builder.run(150))
    builder.checkpoint()
    builder.segment(200)
    builder.segment(200)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")
    builder.lite_write(REG_ENABLE, ENABLE_RESET)
    builder.segment(100)
    builder.wait_retire()

    # Third lite reset with AXI4-Lite transfers in flight, while records flow
    # and segments retire
    builder.lite_write(REG_WATCHDOG, 0x1000)
    for _ in range(16):
        builder.segment(10)
    builder.lite_reset(40, lite_in_flight(0x1C00, 0x0300, 0x0FF0))
    for _ in range(4):
        builder.segment(10)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")
    builder.lite_read(REG_ENABLE, 0x0FF0)
    builder.lite_read(REG_WATCHDOG, WATCHDOG_RESET)
    builder.end()


# ----------------------------------------------------------------------------
# lite_cause
# ----------------------------------------------------------------------------

def case_lite_cause(builder):
    programs = P.load_all(builder)
    start = programs["mixed"]["mixed_start"]
    builder.set_state(start, builder.random_regs())
    builder.checkpoint(note="power-on start header")
    builder.segment(120)
    builder.wait_retire()
    head = builder.core.snapshot()

    # Zero-instruction failures, each a cycle later than the one before
    for gap in range(6):
        for cause in ("register", "pc"):
            builder.lite_read(REG_ID, ID_VALUE)
            regs = list(builder.core.regs)
            pc = builder.core.pc
            if cause == "register":
                regs[12 + gap] ^= 1 << gap
            else:
                pc += 4 * (gap + 1)
            builder.checkpoint(count=0, pc=pc, regs=regs, gap=[0] * 8 + [gap], note="%s gap %d" % (cause, gap))
            for _ in range(4):
                builder.lite_read(REG_ROLLBACK, expect="rollback_changing")
            rollback_readback(builder)
            builder.restore(head)
            builder.checkpoint()
            builder.wait_retire()

    # Reads of COMMITS across the cycle in which it changes
    for gap in range(4):
        builder.lite_read(REG_ID, ID_VALUE)
        builder.checkpoint(count=0, gap=[0] * 8 + [gap])
        for _ in range(6):
            builder.lite_read(REG_COMMITS, expect="commits_changing")
        builder.wait_retire()
        builder.lite_read(REG_COMMITS, expect="commits")
    builder.end()


# ----------------------------------------------------------------------------
# caches
# ----------------------------------------------------------------------------

def case_caches(builder):
    programs = P.load_all(builder)
    builder.config.update(axi_latency_min=2, axi_latency_max=24)
    walk = programs["walk"]
    builder.set_state(walk["walk_start"], builder.random_regs())
    builder.checkpoint(note="power-on start header")

    # Many checkers missing on lines of both banks
    for _ in range(12):
        builder.segment(17)
    builder.wait_retire()

    # Pairs of short segments in one line, so two checkers miss on it
    for _ in range(10):
        builder.segment(2)
        builder.segment(3)
    builder.wait_retire()

    # Oldest fails while younger segments wait on fills
    builder.lite_write(REG_INVALIDATE, 1)
    head = builder.core.snapshot()
    builder.send_body(builder.run(8))
    builder.checkpoint(pc=builder.core.pc + 4, note="fails with fills in flight")
    for _ in range(6):
        builder.segment(11)
    rollback_readback(builder)
    builder.restore(head)
    builder.checkpoint()
    for _ in range(8):
        builder.segment(23)
    builder.wait_retire()

    # Invalidate while fills are in flight
    builder.lite_write(REG_INVALIDATE, 1)
    for _ in range(4):
        builder.segment(19)
    builder.lite_write(REG_INVALIDATE, 1)
    for _ in range(4):
        builder.segment(19)
    builder.wait_retire()
    builder.send_body(builder.run(5))
    builder.checkpoint(pc=builder.core.pc + 4, note="ends the walk")
    rollback_readback(builder)

    # New code written to the L2, invalidated, then run
    builder.set_state(programs["patch_loop"]["patch_start"], builder.random_regs())
    builder.checkpoint()
    for _ in range(6):
        builder.segment(20)
    builder.wait_retire()
    builder.write_code(P.patch_function(1))
    builder.lite_write(REG_INVALIDATE, 1)
    for _ in range(6):
        builder.segment(20)
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")
    end_phase(builder, "ends the new code")

    for second in (programs["pending"].symbols["pending_y"], programs["pending"].symbols["pending_y_index"]):
        abort_with_fill_pending(builder, programs["pending"], second)
    for delay in range(9):
        abort_in_head_load(builder, programs["landing"], delay)
    builder.end()


# Fill latency that outlasts the older segment's replay
PENDING_LATENCY = 1100

# Instructions of three passes of the divide loop (12 divides)
PENDING_COUNT = 22


def abort_with_fill_pending(builder, program, second):
    """A younger segment misses on one line and is aborted while the slow
    L2 still holds it. Its checker then runs a segment that misses on
    another line, which must be fetched after the whole first line."""
    start = program.symbols["pending_start"]
    regs = builder.random_regs()

    # Older segment's code warm in the shared cache
    builder.lite_write(REG_INVALIDATE, 1)
    builder.set_state(start, regs)
    builder.checkpoint()
    builder.segment(PENDING_COUNT)
    end_phase(builder, "ends the warm-up")

    builder.axi_latency(PENDING_LATENCY, PENDING_LATENCY)
    builder.axi_mark()
    builder.set_state(start, regs)
    builder.checkpoint()
    builder.send_body(builder.run(PENDING_COUNT))
    first = program.symbols["pending_x"]
    builder.checkpoint(pc=first, note="older fails after the younger's miss")
    builder.core.pc = first
    builder.segment(20, tail={"note": "aborted with its fill outstanding"})
    rollback_readback(builder)

    builder.axi_latency(4, 4)
    builder.set_state(second, builder.random_regs())
    builder.checkpoint()
    builder.checkpoint(note="zero instructions, so the next segment takes the aborted checker")
    builder.segment(20, tail={"note": "misses on the second line"})
    builder.wait_retire()
    builder.axi_order(first, second)
    end_phase(builder, "ends the pending fill")


def abort_in_head_load(builder, program, delay):
    """Seven younger segments, one line each, close 9 cycles apart behind a
    zero-instruction failure, so that its rollback finds them at different
    points of their head load. After the rollback every checker is started
    again, and only the restart line may be fetched."""
    builder.lite_write(REG_INVALIDATE, 1)
    builder.set_state(program.symbols["landing_0"], builder.random_regs())
    builder.checkpoint()
    builder.checkpoint(count=0, pc=builder.core.pc + 4, note="fails, head loads behind it %d cycles later" % delay)
    builder.segment(1, tail={"gap": [delay] + [0] * 8})
    for _ in range(6):
        builder.segment(1)
    rollback_readback(builder)

    builder.wait(300)
    builder.axi_mark()
    builder.set_state(program.symbols["landing_restart"], builder.random_regs())
    builder.checkpoint()
    for _ in range(10):
        builder.segment(100)
    builder.wait_retire()
    builder.axi_count(1, 1)
    end_phase(builder, "ends the head load aborts")


# ----------------------------------------------------------------------------
# rollback_positions
# ----------------------------------------------------------------------------

def case_rollback_positions(builder):
    programs = P.load_all(builder)
    builder.set_state(programs["mixed"]["mixed_start"], builder.random_regs())
    builder.checkpoint(note="power-on start header")
    builder.segment(60)
    builder.wait_retire()

    # The rollback arrives while the sender holds record position 0 to 8
    for position in range(9):
        head = builder.core.snapshot()
        builder.segment(50)
        builder.send_body(builder.run(30))
        builder.checkpoint(pc=builder.core.pc + 4, note="fails before position %d" % position)
        builder.send_body(builder.run(30))
        hold = builder.entries[:]
        builder.checkpoint(regs=header_code_regs(builder), note="rollback at position %d" % position)
        checkpoint_entries = builder.entries[len(hold):]
        builder.entries = hold
        for index, entry in enumerate(checkpoint_entries):
            if index == position:
                builder.wait_retire()
            builder.entries.append(entry)
        rollback_readback(builder)
        builder.restore(head)
        builder.checkpoint()
        builder.segment(50)
        builder.wait_retire()

    # Non-start headers sent after the rollback, then a second rollback
    head = builder.core.snapshot()
    builder.checkpoint(count=0, pc=builder.core.pc + 4, note="fails at once")
    for _ in range(12):
        builder.checkpoint(count=0, regs=header_code_regs(builder), pc=builder.core.pc + 4)
    rollback_readback(builder)
    builder.restore(head)
    builder.checkpoint()
    builder.segment(40)
    builder.segment(40)
    builder.segment(80, fault=change(KIND_STORE, 0, lambda r: edit(r, data=record_data(r) ^ 0x1)),
                    tail={"note": "second rollback, segment 2"})
    builder.segment(20)
    rollback_readback(builder)
    builder.restore(head)
    builder.checkpoint()
    builder.segment(40)
    builder.wait_retire()
    builder.lite_read(REG_ROLLBACKS, expect="rollbacks")
    builder.end()


# ----------------------------------------------------------------------------
# random
# ----------------------------------------------------------------------------

def random_fault(rng, records):
    loads = indexes_of(records, KIND_LOAD)
    stores = indexes_of(records, KIND_STORE)
    choices = ["tail register", "tail PC", "leftover"]
    if records:
        choices += ["underflow", "missing", "extra"]
    if loads:
        choices += ["load address", "load size", "load kind"]
    if stores:
        choices += ["store address", "store data", "store size", "store kind"]
    kind = rng.choice(choices)
    if kind == "load address":
        return kind, change(KIND_LOAD, rng.randrange(len(loads)), lambda r: edit(r, address=record_address(r) ^ 0x40))
    if kind == "load size":
        return kind, change(KIND_LOAD, rng.randrange(len(loads)), lambda r: edit(r, size=(record_size(r) + 1) % 3))
    if kind == "load kind":
        return kind, change(KIND_LOAD, rng.randrange(len(loads)), lambda r: edit(r, kind=rng.choice([1, 3])))
    if kind == "store address":
        return kind, change(KIND_STORE, rng.randrange(len(stores)), lambda r: edit(r, address=record_address(r) + 1))
    if kind == "store data":
        bit = rng.randrange(8)
        return kind, change(KIND_STORE, rng.randrange(len(stores)), lambda r: edit(r, data=record_data(r) ^ (1 << bit)))
    if kind == "store size":
        return kind, change(KIND_STORE, rng.randrange(len(stores)),
                            lambda r: edit(r, size=(record_size(r) + 2) % 3, data=record_data(r) & 0xFF))
    if kind == "store kind":
        return kind, change(KIND_STORE, rng.randrange(len(stores)), lambda r: edit(r, kind=rng.choice([0, 3])))
    if kind == "underflow":
        return kind, lambda items: list(items)[:-1]
    if kind == "missing":
        return kind, drop(rng.randrange(len(records)))
    if kind == "extra":
        return kind, duplicate(rng.randrange(len(records)))
    if kind == "leftover":
        return kind, append_load
    return kind, None


def case_random(builder):
    programs = P.load_all(builder)
    rng = builder.random
    builder.config.update(axi_latency_min=1, axi_latency_max=30)
    starts = [programs["mixed"]["mixed_start"], programs["mixed_divide"]["mixed_divide_start"]]
    builder.set_state(rng.choice(starts), builder.random_regs())
    builder.checkpoint(note="power-on start header")

    def link_gap(generator):
        return generator.choice([0, 0, 0, 0, 1, 2, 7])

    while sum(1 for entry in builder.entries if entry.op == 0x01) < 3000:
        for _ in range(rng.randrange(1, 6)):
            count = rng.randrange(0, 260)
            if rng.random() < 0.3:
                builder.wait(rng.randrange(1, 80))
            if rng.random() < 0.25:
                head = builder.core.snapshot()
                records = builder.run(count)
                kind, fault = random_fault(rng, records)
                tail = {"gap": link_gap, "note": "random %s" % kind}
                if kind == "tail register":
                    regs = list(builder.core.regs)
                    regs[rng.randrange(1, 32)] ^= 1 << rng.randrange(32)
                    tail["regs"] = regs
                elif kind == "tail PC":
                    tail["pc"] = builder.core.pc + 4 * rng.randrange(1, 64)
                else:
                    records = fault(records)
                builder.send_body(records, link_gap)
                builder.checkpoint(**tail)
                for _ in range(rng.randrange(0, 3)):
                    builder.segment(rng.randrange(0, 100), gap=link_gap)
                rollback_readback(builder)
                builder.restore(head)
                builder.checkpoint(gap=link_gap)
                break
            builder.segment(count, gap=link_gap, tail={"gap": link_gap})
        if rng.random() < 0.3:
            builder.wait_retire()
    builder.wait_retire()
    builder.lite_read(REG_COMMITS, expect="commits")
    builder.lite_read(REG_ROLLBACKS, expect="rollbacks")
    builder.end()


# ----------------------------------------------------------------------------
# cache_ways
# ----------------------------------------------------------------------------

WAY_SEQUENCES = 8
WAY_LOOKUPS = 16

# Long enough that the fill is still in progress when the invalidate is
# written DROP_MINIMUM_CYCLES after the segment closes
INFLIGHT_LATENCY = 500


def case_cache_ways(builder):
    rng = builder.random
    pool = design_sequences(rng, WAY_SEQUENCES, WAY_LOOKUPS, P.SWEEP_TAGS)
    sweeps = []
    for interleaved in (True, False):
        sequences = {(bank, set_index): rng.choice(pool) for bank in range(BANKS) for set_index in range(SETS)}
        sweeps.append(P.sweep_order(rng, sequences, interleaved))
    program, bounds = P.way_sweep(rng, sweeps)
    builder.load(program)
    builder.config.update(axi_latency_min=1, axi_latency_max=12)
    regs = builder.random_regs()

    # Each sweep from invalid caches on one checker, every burst in order.
    # The first takes the sets in turn, so that a set's tree sees the other
    # sets' touches between its own, and follows a core reset, so that any
    # burst that the reset leaves behind is counted. The second runs each set
    # alone, after an invalidate.
    notes = ("interleaved", "one set at a time")
    for position, (visits, (start, final_jump), note) in enumerate(zip(sweeps, bounds, notes)):
        l0 = L0Model()
        if not all(l0.misses(line >> 6) for line in visits):
            raise ValueError("a sweep visit hits the L0")
        bursts = [line << 6 for line in predict_bursts([line >> 6 for line in visits])]
        if position == 0:
            builder.core_reset(30)
        else:
            builder.lite_write(REG_INVALIDATE, 1)
        builder.axi_mark()
        builder.set_state(start, builder.random_regs())
        builder.checkpoint(note="sweep, %s" % note)
        builder.send_body(builder.run_until(final_jump))
        builder.checkpoint(note="ends the sweep")
        builder.wait_retire()
        builder.axi_lines(bursts)
        builder.axi_count(len(bursts), len(bursts))
        end_phase(builder, "ends the sweep phase")

    # Invalidate written while a fill is in progress. The fill must return
    # before the L0 is cleared, so the next run of that line on the same
    # checker fetches it again.
    start = bounds[0][0]
    builder.lite_write(REG_INVALIDATE, 1)
    builder.axi_latency(INFLIGHT_LATENCY, INFLIGHT_LATENCY)
    builder.set_state(start, regs)
    builder.checkpoint()
    builder.segment(1, tail={"note": "its fill is in progress at the invalidate"})
    builder.wait(DROP_MINIMUM_CYCLES)
    builder.lite_write(REG_INVALIDATE, 1)
    builder.wait_retire()
    builder.axi_latency(1, 12)
    end_phase(builder, "ends the first run of the line")
    builder.axi_mark()
    builder.set_state(start, regs)
    builder.checkpoint(note="same line on the same checker")
    builder.segment(1)
    builder.wait_retire()
    builder.axi_count(1, 1)
    end_phase(builder, "ends the invalidate phase")
    builder.end()


# ----------------------------------------------------------------------------
# Run list
# ----------------------------------------------------------------------------

CASES = [
    ("workload", case_workload, 101),
    ("mismatch", case_mismatch, 102),
    ("timeout", case_timeout, 103),
    ("younger", case_younger, 104),
    ("last_free", case_last_free, 105),
    ("core_reset", case_core_reset, 106),
    ("lite_reset", case_lite_reset, 107),
    ("lite_cause", case_lite_cause, 108),
    ("caches", case_caches, 109),
    ("rollback_positions", case_rollback_positions, 110),
    ("random", case_random, 111),
    ("cache_ways", case_cache_ways, 112),
]


def summary(result):
    model = result.model
    events = model.events
    commits = sum(1 for event in events if not event.rollback)
    causes = [CAUSE_NAMES[event.cause] for event in events if event.rollback]
    return "%-20s %6d records %4d segments %5d events (%d commits, %d rollbacks: %s)" % (
        result.name, model.stats.records, model.stats.segments_closed, len(events), commits,
        len(causes), ", ".join(causes))


def generate(folder, names=None, verbose=True):
    for name, function, seed in CASES:
        if names and name not in names:
            continue
        result = build(function, name, seed)
        write_case(result, os.path.join(folder, name))
        if verbose:
            print(summary(result))


def listing(name):
    for case_name, function, seed in CASES:
        if case_name != name:
            continue
        result = build(function, name, seed)
        for position, entry in enumerate(result.entries):
            text = "%5d  %s" % (position, entry.line())
            if entry.op != OP_SEND or entry.note:
                text += "  %s %s" % (OP_NAMES[entry.op], entry.note or "")
            print(text.rstrip())
        for event in result.model.events:
            print("event %08X" % event.word())
        return 0
    print("no case named %s" % name)
    return 1


def check(names=None):
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, names, verbose=False)
        differences = []
        for name, _, _ in CASES:
            if names and name not in names:
                continue
            comparison = filecmp.dircmp(os.path.join(scratch, name), os.path.join(HERE, name))
            for file_name in comparison.left_only + comparison.right_only:
                differences.append("%s/%s missing on one side" % (name, file_name))
            (_, mismatch, errors) = filecmp.cmpfiles(os.path.join(scratch, name), os.path.join(HERE, name),
                                                     comparison.common_files, shallow=False)
            differences.extend("%s/%s differs" % (name, file_name) for file_name in mismatch + errors)
    for line in differences:
        print("CHECK FAIL " + line)
    if differences:
        return 1
    print("CHECK PASS %d cases" % len(names or CASES))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    parser.add_argument("--list", metavar="NAME", help="print one case's entries and events")
    parser.add_argument("names", nargs="*", help="cases to write (default every case)")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.names)
    if arguments.list:
        return listing(arguments.list)
    generate(HERE, arguments.names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
