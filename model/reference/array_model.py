# ============================================================================
# array_model.py : dispatcher and retire prediction from a stimulus
# ============================================================================

from checker import Ambiguous, SAFE_WATCHDOG, SHORT_WATCHDOG, replay
from shared_cache import predict_bursts
from records import (
    KIND_HEADER, LOG_RECORDS, CHECKPOINT_RECORDS, REGISTER_RECORDS,
    READY_THRESHOLD, CAUSE_OVERFLOW, CAUSE_TAIL_PC, ENABLE_RESET,
    WATCHDOG_RESET, REG_ENABLE, REG_WATCHDOG, REG_INVALIDATE, OP_SEND, OP_CORE_RESET, OP_LITE_RESET,
    OP_LITE_WRITE, OP_LITE_READ, OP_WAIT, OP_WAIT_RETIRE, OP_ROLLBACK_POINT,
    OP_MARK_LATENCY, OP_PERF_CHECK, OP_L2_WRITE, OP_RATE_START, OP_RATE_STOP,
    OP_AXI_MARK, OP_AXI_COUNT, OP_AXI_LATENCY, OP_AXI_ORDER, OP_AXI_LINES, OP_END, OP_NAMES, MASK32, LITE_IN_FLIGHT, record_kind, header_start, header_count,
    header_pc, registers_from_records, retire_word,
)

ROLLBACK_READ_MASK = 0xFFFF000F
DROP_MINIMUM_CYCLES = 400
DROP_RECORD_WINDOW = 16
SEGMENT_ID_MASK = 0xFFFF

# Longest L2 latency that keeps every fill stall below SAFE_WATCHDOG cycles
FILL_LATENCY_LIMIT = 1100

# Cycle budget of one L0 miss of a followed segment, besides the L2 latency
LOOKUP_CYCLES = 100


def watchdog_class(value):
    if value <= SHORT_WATCHDOG:
        return "short"
    if value >= SAFE_WATCHDOG:
        return "safe"
    return "unknown"


class StimulusError(Exception):
    """The stimulus breaks a link rule, or its outcome would depend on
    timing that the specification does not fix."""


class Entry:
    def __init__(self, op, argument=0, data=0, expect=None, note=None):
        self.op = op
        self.argument = argument
        self.data = data
        self.expect = expect
        self.note = note

    def line(self):
        return "%02X%06X%032X" % (self.op, self.argument & 0xFFFFFF, self.data & ((1 << 128) - 1))

    def __repr__(self):
        return "%s %s %x" % (OP_NAMES.get(self.op, "?"), self.argument, self.data)


class ExactWindow:
    """Bursts since a mark set with both cache levels invalid and nothing in
    flight, while one segment at a time replays. Only its first segment with
    instructions is followed, through one L0 and the shared cache, and any
    other fetch in the window leaves it unknown."""

    def __init__(self):
        self.segment = None
        self.bursts = []
        self.checked = 0
        self.unknown = None

    def follow(self, segment, alone):
        if self.unknown:
            return
        result = segment.result
        if self.segment is not None or not alone:
            self.unknown = "more than one segment fetches since the mark"
        elif result.cause:
            self.unknown = "the followed segment fails"
        elif result.ahead_crosses:
            self.unknown = "the followed segment may fetch ahead into another line"
        else:
            self.segment = segment
            try:
                self.bursts = predict_bursts(result.visits)
            except Ambiguous as reason:
                self.unknown = str(reason)

    def usable(self):
        if self.unknown:
            raise StimulusError("bursts since the mark unknown: %s" % self.unknown)
        if self.segment is None:
            raise StimulusError("no segment followed since the mark")
        return self.bursts


class Event:
    def __init__(self, segment, rollback, cause):
        self.segment = segment
        self.rollback = rollback
        self.cause = cause

    def word(self):
        return retire_word(self.rollback, self.cause, self.segment.identifier)


class Segment:
    def __init__(self, identifier, head_pc, head_regs):
        self.identifier = identifier
        self.head_pc = head_pc
        self.head_regs = head_regs
        self.body = []
        self.written = CHECKPOINT_RECORDS
        self.tail_header = None
        self.tail_regs = None
        self.result = None
        self.event = None
        self.records_since_close = 0
        self.other_entries_since_close = 0
        self.wait_cycles_since_close = 0
        self.first_line_cold = False
        self.checker = None
        self.epoch = 0


class Checkpoint:
    def __init__(self, header, closes, opens):
        self.header = header
        self.closes = closes
        self.opens = opens
        self.registers = []
        self.tail_room = 0


class Statistics:
    def __init__(self):
        self.records = 0
        self.checkpoints = 0
        self.start_headers = 0
        self.segments_closed = 0
        self.instructions = 0
        self.commits = 0
        self.rollbacks = {}
        self.link_cycles = 0
        self.wait_cycles = 0
        self.lite_operations = 0
        self.replay_cycles = 0
        self.fill_cycles = 0
        self.rate_records = 0
        self.rate_checkpoints = 0


class ArrayModel:
    def __init__(self, l2_image, axi_latency_min=4, axi_latency_max=4):
        self.image = bytearray(l2_image)
        self.events = []
        self.waited = 0
        self.stats = Statistics()

        # Dispatcher
        self.filling = None
        self.discarding = True
        self.registers_due = 0
        self.checkpoint = None
        self.next_identifier = 0
        self.pending = []
        self.doomed = False

        # Configuration and caches
        self.enable = ENABLE_RESET
        self.watchdog = WATCHDOG_RESET
        self.dirty_lines = set()
        self.axi_latency_min = axi_latency_min
        self.axi_latency_max = axi_latency_max

        # Lines fetched since the last invalidate, and since the AXI4 mark
        self.cached_lines = set()
        self.marked_lines = None
        self.cached_at_mark = set()
        self.window_unknown = False
        self.exact = None

        # Lines of fetches that may have reached the caches either side of
        # the last invalidate
        self.maybe_lines = set()

        # Failing segment of the rollback now due, and rollbacks passed
        self.failing = None
        self.epoch = 0

        # Counters seen over AXI4-Lite count from the last core reset
        self.reset_index = 0

        self.rate_open = False
        self.mark_pending = False

    # ------------------------------------------------------------------------
    # L2 image
    # ------------------------------------------------------------------------

    def fetch(self, address):
        if address + 4 > len(self.image):
            return 0
        return int.from_bytes(self.image[address:address + 4], "little")

    # ------------------------------------------------------------------------
    # Link
    # ------------------------------------------------------------------------

    def accept(self, record):
        self.stats.records += 1
        for segment in self.pending:
            segment.records_since_close += 1

        if self.registers_due:
            self.checkpoint.registers.append(record)
            self.registers_due -= 1
            if self.registers_due == 0:
                self.complete_checkpoint()
            return

        if record_kind(record) == KIND_HEADER:
            self.stats.checkpoints += 1
            if self.rate_open:
                self.stats.rate_checkpoints += 1
            if self.discarding:
                if header_start(record):
                    if self.doomed:
                        raise StimulusError("start header before the rollback point")
                    self.stats.start_headers += 1
                    self.checkpoint = Checkpoint(record, None, True)
                    self.next_identifier = 0
                    self.discarding = False
                else:
                    self.checkpoint = Checkpoint(record, None, False)
            else:
                self.checkpoint = Checkpoint(record, self.filling, True)
                self.checkpoint.tail_room = max(0, min(CHECKPOINT_RECORDS, LOG_RECORDS - self.filling.written))
            self.registers_due = REGISTER_RECORDS
            return

        if self.discarding:
            return
        self.filling.body.append(record)
        self.filling.written += 1
        if LOG_RECORDS - self.filling.written < READY_THRESHOLD:
            raise StimulusError("body record leaves %d free records, the link hangs"
                                % (LOG_RECORDS - self.filling.written))

    def complete_checkpoint(self):
        checkpoint = self.checkpoint
        self.checkpoint = None
        if checkpoint.closes is not None:
            segment = checkpoint.closes
            segment.tail_header = checkpoint.header
            segment.tail_regs = registers_from_records(checkpoint.registers)
            self.close(segment, checkpoint.tail_room < CHECKPOINT_RECORDS)
        if checkpoint.opens:
            regs = registers_from_records(checkpoint.registers)
            self.filling = Segment(self.next_identifier, header_pc(checkpoint.header), regs)
            self.filling.epoch = self.epoch
            self.filling.checker = self.first_allocations(self.next_identifier)
            self.next_identifier = (self.next_identifier + 1) & SEGMENT_ID_MASK
        if self.mark_pending:
            self.check_latency_segment(checkpoint)

    def first_allocations(self, identifier):
        """Checker of the first two segments after a start header. Every
        checker is free then, so they take the lowest and the second lowest
        enabled checker. Later allocations depend on replay times."""
        enabled = [checker for checker in range(16) if self.enable >> checker & 1]
        if identifier < 2 and len(enabled) > identifier:
            return enabled[identifier]
        return None

    def close(self, segment, overflow):
        self.stats.segments_closed += 1
        if self.doomed:
            if not overflow:
                self.close_aborted(segment)
            return
        if overflow:
            cause = CAUSE_OVERFLOW
            segment.result = None
        else:
            try:
                segment.result = replay(segment.head_pc, segment.head_regs, segment.body,
                                        header_count(segment.tail_header), header_pc(segment.tail_header),
                                        segment.tail_regs, self.fetch, self.watchdog)
            except Ambiguous as reason:
                raise StimulusError("segment %d: %s" % (segment.identifier, reason))
            if segment.result.lines & self.dirty_lines:
                raise StimulusError("segment %d fetches a line written since the last invalidate"
                                    % segment.identifier)
            cause = segment.result.cause
            self.stats.instructions += segment.result.executed
            self.stats.replay_cycles += segment.result.minimum_cycles()
            self.stats.fill_cycles += len(segment.result.lines) * self.axi_latency_max
            if segment.result.executed:
                segment.first_line_cold = (segment.head_pc >> 6) not in self.cached_lines
                if self.exact is not None:
                    self.exact.follow(segment, not self.pending)
                    if self.exact.segment is segment:
                        self.stats.fill_cycles += LOOKUP_CYCLES * len(segment.result.visits)
            self.mark_fetches(segment, segment.result.lines, segment.result.lines, False)
            self.cached_lines |= segment.result.lines
        segment.event = Event(segment, cause != 0, cause)
        self.events.append(segment.event)
        self.pending.append(segment)
        if cause:
            self.doomed = True
            self.failing = segment

    def close_aborted(self, segment):
        """A segment closed behind a failing one starts and is aborted by
        its rollback. It fetches its first line for certain only if the
        failing segment replays for at least DROP_MINIMUM_CYCLES after the
        abortee's close, with at most DROP_RECORD_WINDOW records and no
        other entry between the two closes. Any line of its replay may be
        fetched."""
        try:
            result = replay(segment.head_pc, segment.head_regs, segment.body, header_count(segment.tail_header),
                            header_pc(segment.tail_header), segment.tail_regs, self.fetch, end_checks=False)
        except Ambiguous:
            if self.marked_lines is not None:
                self.window_unknown = True
            if self.exact is not None:
                self.exact.unknown = "an aborted segment fetches since the mark"
            return
        if self.exact is not None and result.lines:
            self.exact.unknown = "an aborted segment fetches since the mark"
        failing = self.failing
        certain = set()
        if result.lines and failing is not None and failing.result is not None:
            slow = self.least_replay(failing) >= DROP_MINIMUM_CYCLES + failing.wait_cycles_since_close
            if slow and failing.records_since_close <= DROP_RECORD_WINDOW and not failing.other_entries_since_close:
                certain = {segment.head_pc >> 6}
        self.mark_fetches(segment, certain, result.lines, True)
        self.cached_lines |= result.lines

    def mark_fetches(self, segment, certain, possible, aborted):
        if self.marked_lines is None:
            return
        for line in possible:
            self.marked_lines.setdefault(line, []).append((segment, line in certain, aborted))

    def surely_cached(self, line):
        """A line fetched since the last invalidate stays in the shared
        cache while no other line of its set has been fetched since then."""
        return line in self.cached_at_mark and line not in self.maybe_lines and all(
            other == line or (other & 127) != (line & 127) for other in self.cached_lines)

    def marked_bursts(self):
        """Lines that surely and that possibly make a burst since the mark."""
        if self.marked_lines is None:
            raise StimulusError("AXI4 count with no mark")
        if self.window_unknown:
            raise StimulusError("an aborted segment since the mark has no known fetches")
        if not self.all_retired():
            raise StimulusError("AXI4 count while a segment may still fetch")
        certain = set()
        possible = set()
        for line, fetchers in self.marked_lines.items():
            if line in self.maybe_lines:
                possible.add(line)
            elif line in self.cached_at_mark:
                if not self.surely_cached(line):
                    possible.add(line)
            elif any(sure for _, sure, _ in fetchers):
                certain.add(line)
            else:
                possible.add(line)
        return certain, possible

    # ------------------------------------------------------------------------
    # Entries
    # ------------------------------------------------------------------------

    def retired_through(self, count):
        self.waited = max(self.waited, count)
        self.pending = [segment for segment in self.pending if self.events.index(segment.event) >= self.waited]

    def all_retired(self):
        return self.waited == len(self.events)

    def run(self, entries):
        resolved = []
        for position, entry in enumerate(entries):
            try:
                self.apply(entry)
            except StimulusError as error:
                raise StimulusError("entry %d (%r, %s): %s" % (position, entry, entry.note, error))
            resolved.append(entry)
        return resolved

    def apply(self, entry):
        op = entry.op
        if op == OP_WAIT:
            for segment in self.pending:
                segment.wait_cycles_since_close += entry.argument
        elif op != OP_SEND:
            for segment in self.pending:
                segment.other_entries_since_close += 1
        if self.mark_pending and op != OP_SEND:
            raise StimulusError("MARK_LATENCY must be followed by the record it marks")

        # After a failed segment closes, the testbench may skip any entry up
        # to the rollback point, so only entries whose skipping is harmless
        # may stand there.
        if self.doomed and op not in (OP_SEND, OP_WAIT, OP_WAIT_RETIRE, OP_ROLLBACK_POINT):
            if not (op == OP_LITE_READ and entry.expect in (None, "rollback_changing")):
                raise StimulusError("%s between a failed segment and its rollback point" % OP_NAMES[op])

        if op == OP_SEND:
            if self.enable_count() < 2:
                raise StimulusError("fewer than two enabled checkers, the link hangs")
            if self.mark_pending and self.registers_due != 1:
                raise StimulusError("MARK_LATENCY is not before the last tail record")
            self.stats.link_cycles += 1 + entry.argument
            if self.rate_open:
                self.stats.rate_records += 1
                if entry.argument:
                    raise StimulusError("idle cycles inside the rate window")
            self.accept(entry.data)
        elif op == OP_WAIT:
            self.stats.wait_cycles += entry.argument
        elif op == OP_WAIT_RETIRE:
            if entry.argument is None:
                entry.argument = len(self.events)
            if entry.argument > len(self.events):
                raise StimulusError("waits for %d events, only %d can occur" % (entry.argument, len(self.events)))
            self.retired_through(entry.argument)
        elif op == OP_ROLLBACK_POINT:
            self.rollback_point()
        elif op == OP_CORE_RESET:
            self.core_reset()
            self.stats.wait_cycles += entry.argument
        elif op == OP_LITE_RESET:
            if entry.data & LITE_IN_FLIGHT:
                self.lite_transfers_before_reset(entry.data)
            if not self.all_retired() and watchdog_class(self.watchdog) != watchdog_class(WATCHDOG_RESET):
                raise StimulusError("lite reset changes the watchdog of a running segment")
            self.enable = ENABLE_RESET
            self.watchdog = WATCHDOG_RESET
            self.stats.wait_cycles += 2 * entry.argument
            if entry.data & LITE_IN_FLIGHT:
                self.lite_write(REG_ENABLE, (entry.data >> 64) & MASK32)
                self.stats.lite_operations += 3
        elif op == OP_LITE_WRITE:
            self.lite_write(entry.argument, entry.data & MASK32)
        elif op == OP_LITE_READ:
            self.lite_read(entry)
        elif op == OP_MARK_LATENCY:
            self.mark_pending = True
        elif op == OP_PERF_CHECK:
            self.perf_check(entry.argument, bool(entry.data & 1))
        elif op == OP_L2_WRITE:
            self.l2_write(entry.argument, entry.data)
        elif op == OP_RATE_START:
            self.rate_open = True
        elif op == OP_RATE_STOP:
            self.rate_open = False
        elif op == OP_AXI_MARK:
            self.marked_lines = {}
            self.window_unknown = False
            self.cached_at_mark = set(self.cached_lines)
            self.exact = None
            if self.all_retired() and not self.pending and not self.cached_lines:
                self.exact = ExactWindow()
        elif op == OP_AXI_COUNT:
            self.axi_count(entry.data)
        elif op == OP_AXI_ORDER:
            self.axi_order(entry.data)
        elif op == OP_AXI_LINES:
            self.axi_lines(entry.argument, entry.data)
        elif op == OP_AXI_LATENCY:
            self.axi_latency(entry.data)
        elif op == OP_END:
            if self.doomed:
                raise StimulusError("a rollback has no rollback point")
            if self.registers_due:
                raise StimulusError("stream ends inside a checkpoint")
        else:
            raise StimulusError("unknown opcode 0x%02x" % op)

    def enable_count(self):
        return bin(self.enable & 0xFFFF).count("1")

    def rollback_point(self):
        if not self.doomed:
            raise StimulusError("rollback point with no rollback due")
        self.epoch += 1
        self.failing = None
        if self.registers_due:
            raise StimulusError("rollback point inside a checkpoint")
        rollback = self.events[-1]
        self.retired_through(len(self.events))
        self.doomed = False
        self.discarding = True
        self.filling = None
        self.pending = []

    def core_reset(self):
        if self.doomed:
            raise StimulusError("core reset while a rollback is due")
        # A segment whose tail is cut by the reset cannot have retired, so it
        # is dropped with the rest.
        for segment in self.pending:
            if self.events.index(segment.event) < self.waited:
                continue
            slow = segment.result is not None and \
                self.least_replay(segment) >= DROP_MINIMUM_CYCLES + segment.wait_cycles_since_close
            if not slow or segment.records_since_close > DROP_RECORD_WINDOW or segment.other_entries_since_close > 1:
                raise StimulusError("segment %d may retire before the core reset" % segment.identifier)
            self.events.remove(segment.event)
        self.pending = []
        self.filling = None
        self.discarding = True
        self.registers_due = 0
        self.checkpoint = None
        self.dirty_lines = set()
        self.cached_lines = set()
        self.cached_at_mark = set()
        self.maybe_lines = set()
        self.exact = None
        self.reset_index = len(self.events)

    def least_replay(self, segment):
        """Fewest cycles a replay can take. A segment whose first line was
        not fetched since the last invalidate waits at least for the L2."""
        cycles = segment.result.minimum_cycles()
        if segment.first_line_cold:
            cycles += self.axi_latency_min
        return cycles

    def lite_write(self, offset, value):
        self.stats.lite_operations += 1
        if offset == REG_ENABLE:
            self.enable = value & 0xFFFF
        elif offset == REG_WATCHDOG:
            if not self.all_retired() and watchdog_class(self.watchdog) != watchdog_class(value & 0xFFFF):
                raise StimulusError("watchdog changed while a segment may be running")
            self.watchdog = value & 0xFFFF
        elif offset == REG_INVALIDATE:
            if value & 1:
                self.dirty_lines = set()
                self.maybe_lines = self.fetches_across_invalidate()
                self.cached_lines = set(self.maybe_lines)
                self.cached_at_mark = set()

    def lite_transfers_before_reset(self, data):
        """The held WATCHDOG write takes effect before the reset clears it.
        The refused ENABLE write is never answered, but a slave may still
        take it in the cycles before the reset reaches the port, so its mask
        must keep the link running as well."""
        self.lite_write(REG_WATCHDOG, data & MASK32)
        refused = (data >> 32) & 0xFFFF
        if bin(refused).count("1") < 2:
            raise StimulusError("the refused ENABLE write would leave fewer than two checkers")
        self.stats.lite_operations += 3

    def fetches_across_invalidate(self):
        """A fill that the invalidate finds in progress is returned and then
        cleared, and a request that arrives during it is served after it
        (interface specification, section 9.5). A segment still replaying
        may have issued its fetches on either side, unless it fetches only
        its first line and that fetch surely left before the write."""
        lines = set()
        for segment in self.pending:
            if segment.result is None or not segment.result.lines:
                continue
            if self.events.index(segment.event) < self.waited:
                continue
            early = segment.result.lines == {segment.head_pc >> 6} \
                and segment.wait_cycles_since_close >= DROP_MINIMUM_CYCLES \
                and segment.records_since_close <= DROP_RECORD_WINDOW \
                and segment.other_entries_since_close <= 1
            if not early:
                lines |= segment.result.lines
        return lines

    def lite_read(self, entry):
        self.stats.lite_operations += 1
        if entry.expect is None:
            return
        kind = entry.expect
        retired = self.events[self.reset_index:self.waited]
        commits_now = sum(1 for event in retired if not event.rollback)
        rollbacks = [event for event in retired if event.rollback]
        if kind == "rollback":
            value = 0
            if rollbacks:
                value = (rollbacks[-1].segment.identifier << 16) | rollbacks[-1].cause
            mask = ROLLBACK_READ_MASK
        elif kind == "commits":
            if not self.all_retired():
                raise StimulusError("COMMITS read while a commit may occur")
            value = commits_now
            mask = MASK32
        elif kind == "commits_changing":
            old = commits_now
            new = sum(1 for event in self.events[self.reset_index:] if not event.rollback)
            if new != old + 1 or len(self.events) != self.waited + 1:
                raise StimulusError("expected exactly one commit in flight, not %d" % (new - old))
            mask = ~(old ^ new) & MASK32
            value = old & mask
        elif kind == "rollback_changing":
            if not self.doomed or len(self.events) != self.waited + 1:
                raise StimulusError("expected exactly one rollback in flight")
            old = 0
            if rollbacks:
                old = (rollbacks[-1].segment.identifier << 16) | rollbacks[-1].cause
            new = (self.events[-1].segment.identifier << 16) | self.events[-1].cause
            mask = ~(old ^ new) & ROLLBACK_READ_MASK
            value = old & mask
        elif kind == "rollbacks":
            if not self.all_retired():
                raise StimulusError("ROLLBACKS read while a rollback may occur")
            value = len(rollbacks)
            mask = MASK32
        else:
            raise StimulusError("unknown expectation %s" % kind)
        entry.data = (mask << 32) | value

    def perf_check(self, count, full_rate=False):
        if not self.all_retired() or not self.events:
            raise StimulusError("PERF read while a segment may still commit")
        last = self.events[-1]
        if last.rollback or last.segment.result.executed != count:
            raise StimulusError("PERF argument %d does not match the last commit" % count)
        if full_rate and last.segment.result.divides:
            raise StimulusError("full rate asked of a segment with divides")

    def axi_count(self, data):
        least = data & MASK32
        most = (data >> 32) & MASK32
        if self.exact is not None and self.exact.segment is not None:
            if not self.all_retired():
                raise StimulusError("AXI4 count while a segment may still fetch")
            bursts = len(self.exact.usable())
            if not least <= bursts <= most:
                raise StimulusError("the followed segment makes %d bursts, not %d to %d" % (bursts, least, most))
            self.exact = None
            self.marked_lines = None
            return
        certain, possible = self.marked_bursts()
        if not least <= len(certain) or len(certain | possible) > most:
            raise StimulusError("segments since the mark fetch %d to %d lines, outside %d to %d"
                                % (len(certain), len(certain | possible), least, most))
        self.marked_lines = None

    def axi_order(self, data):
        """The bursts since the mark are one for the first line, fetched by
        an aborted segment, and then one for the second, fetched first by a
        later segment on the same checker, which must wait for the whole
        first line (interface specification, section 9.7)."""
        first = (data & MASK32) >> 6
        second = ((data >> 32) & MASK32) >> 6
        certain, possible = self.marked_bursts()
        if possible or certain != {first, second} or first == second:
            raise StimulusError("AXI4 order over lines %s and %s, not exactly the two named"
                                % (sorted(certain), sorted(possible)))
        aborted = [segment for segment, sure, was_aborted in self.marked_lines[first] if sure and was_aborted]
        if not aborted or aborted[0].checker is None:
            raise StimulusError("first line of an AXI4 order not surely fetched by an aborted segment")
        owner = aborted[0]
        later = [segment for segment, _, _ in self.marked_lines[second]]
        if any(segment.epoch <= owner.epoch for segment in later) or later[0].checker != owner.checker:
            raise StimulusError("second line of an AXI4 order not fetched first on the aborted checker")
        self.marked_lines = None

    def axi_lines(self, count, data):
        """The next bursts since the mark, in order, as the followed segment
        fetches them through its L0 and the shared cache."""
        if self.exact is None:
            raise StimulusError("AXI4 lines with no mark set on invalid caches")
        if not self.all_retired():
            raise StimulusError("AXI4 lines while a segment may still fetch")
        bursts = self.exact.usable()
        if not 1 <= count <= 4:
            raise StimulusError("AXI4 lines entry with %d lines" % count)
        for lane in range(count):
            line = ((data >> (32 * lane)) & MASK32) >> 6
            if self.exact.checked >= len(bursts) or bursts[self.exact.checked] != line:
                raise StimulusError("burst %d is not for line 0x%x" % (self.exact.checked, line << 6))
            self.exact.checked += 1

    def axi_latency(self, data):
        least = data & MASK32
        most = (data >> 32) & MASK32
        if least < 1 or least > most or most > FILL_LATENCY_LIMIT:
            raise StimulusError("L2 latency %d to %d outside 1 to %d" % (least, most, FILL_LATENCY_LIMIT))
        self.axi_latency_min = least
        self.axi_latency_max = most

    def l2_write(self, index, data):
        line = (16 * index) >> 6
        for segment in self.pending:
            if segment.result is not None and line in segment.result.lines and self.events.index(segment.event) >= self.waited:
                raise StimulusError("L2 line written while a running segment fetches it")
        self.image[16 * index:16 * index + 16] = (data & ((1 << 128) - 1)).to_bytes(16, "little")
        self.dirty_lines.add(line)

    def check_latency_segment(self, checkpoint):
        self.mark_pending = False
        segment = checkpoint.closes
        if segment is None or segment.event is None:
            raise StimulusError("marked record does not close a live segment")
        if segment.result is None or segment.result.executed != 0 or segment.event.cause != CAUSE_TAIL_PC:
            raise StimulusError("marked segment is not a zero-instruction tail PC mismatch")
        if self.events.index(segment.event) != self.waited:
            raise StimulusError("marked segment is not the oldest")
