--- a/model/reference/array_model.py
+++ b/model/reference/array_model.py
@@ -6,11 +6,12 @@
 from shared_cache import predict_bursts
 from records import (
     KIND_HEADER, LOG_RECORDS, CHECKPOINT_RECORDS, REGISTER_RECORDS,
-    READY_THRESHOLD, CAUSE_OVERFLOW, CAUSE_TAIL_PC, ENABLE_RESET,
+    READY_THRESHOLD, CAUSE_OVERFLOW, CAUSE_TAIL_PC, CAUSE_TIMEOUT, ENABLE_RESET,
     WATCHDOG_RESET, REG_ENABLE, REG_WATCHDOG, REG_INVALIDATE, OP_SEND, OP_CORE_RESET, OP_LITE_RESET,
     OP_LITE_WRITE, OP_LITE_READ, OP_WAIT, OP_WAIT_RETIRE, OP_ROLLBACK_POINT,
     OP_MARK_LATENCY, OP_PERF_CHECK, OP_L2_WRITE, OP_RATE_START, OP_RATE_STOP,
-    OP_AXI_MARK, OP_AXI_COUNT, OP_AXI_LATENCY, OP_AXI_ORDER, OP_AXI_LINES, OP_END, OP_NAMES, MASK32, LITE_IN_FLIGHT, record_kind, header_start, header_count,
+    OP_AXI_MARK, OP_AXI_COUNT, OP_AXI_LATENCY, OP_AXI_ORDER, OP_AXI_LINES, OP_READY_LEVEL, OP_NO_PAUSE, OP_END, OP_NAMES, MASK32, LITE_IN_FLIGHT,
+    ROLLBACK_TIMEOUT_BIT, record_kind, header_start, header_count,
     header_pc, registers_from_records, retire_word,
 )
 
@@ -25,6 +26,11 @@
 # Cycle budget of one L0 miss of a followed segment, besides the L2 latency
 LOOKUP_CYCLES = 100
 
+# Idle link cycles before log_ready is judged, and the cycles it is held to
+# its level after them
+READY_SETTLE = 16
+READY_SAMPLES = 8
+
 
 def watchdog_class(value):
     if value <= SHORT_WATCHDOG:
@@ -148,8 +154,10 @@
 
 
 class ArrayModel:
-    def __init__(self, l2_image, axi_latency_min=4, axi_latency_max=4):
+    def __init__(self, l2_image, axi_latency_min=4, axi_latency_max=4, revision="A"):
         self.image = bytearray(l2_image)
+        self.revision = revision
+        self.threshold = READY_THRESHOLD[revision]
         self.events = []
         self.waited = 0
         self.stats = Statistics()
@@ -163,6 +171,11 @@
         self.pending = []
         self.doomed = False
 
+        # Set by a body record that breaks the sender rule on purpose. Ready
+        # then stays low, and only a core reset frees the link.
+        self.hung = False
+        self.no_pause_due = 0
+
         # Configuration and caches
         self.enable = ENABLE_RESET
         self.watchdog = WATCHDOG_RESET
@@ -204,7 +217,7 @@
     # Link
     # ------------------------------------------------------------------------
 
-    def accept(self, record):
+    def accept(self, record, breaks_rule=False):
         self.stats.records += 1
         for segment in self.pending:
             segment.records_since_close += 1
@@ -240,9 +253,13 @@
             return
         self.filling.body.append(record)
         self.filling.written += 1
-        if LOG_RECORDS - self.filling.written < READY_THRESHOLD:
-            raise StimulusError("body record leaves %d free records, the link hangs"
-                                % (LOG_RECORDS - self.filling.written))
+        free = LOG_RECORDS - self.filling.written
+        if free < self.threshold:
+            if not breaks_rule:
+                raise StimulusError("body record leaves %d free records, the link hangs" % free)
+            self.hung = True
+        elif breaks_rule:
+            raise StimulusError("body record declared against the sender rule leaves %d free records" % free)
 
     def complete_checkpoint(self):
         checkpoint = self.checkpoint
@@ -400,6 +417,8 @@
                 segment.other_entries_since_close += 1
         if self.mark_pending and op != OP_SEND:
             raise StimulusError("MARK_LATENCY must be followed by the record it marks")
+        if self.no_pause_due and (op != OP_SEND or entry.argument):
+            raise StimulusError("NO_PAUSE run interrupted with %d records due" % self.no_pause_due)
 
         # After a failed segment closes, the testbench may skip any entry up
         # to the rollback point, so only entries whose skipping is harmless
@@ -413,12 +432,18 @@
                 raise StimulusError("fewer than two enabled checkers, the link hangs")
             if self.mark_pending and self.registers_due != 1:
                 raise StimulusError("MARK_LATENCY is not before the last tail record")
+            if self.hung:
+                raise StimulusError("record sent while ready is held low")
             self.stats.link_cycles += 1 + entry.argument
             if self.rate_open:
                 self.stats.rate_records += 1
                 if entry.argument:
                     raise StimulusError("idle cycles inside the rate window")
-            self.accept(entry.data)
+            if self.no_pause_due:
+                if not self.checker_surely_free():
+                    raise StimulusError("NO_PAUSE record with no enabled checker surely free")
+                self.no_pause_due -= 1
+            self.accept(entry.data, entry.expect == "hang")
         elif op == OP_WAIT:
             self.stats.wait_cycles += entry.argument
         elif op == OP_WAIT_RETIRE:
@@ -472,9 +497,16 @@
             self.axi_lines(entry.argument, entry.data)
         elif op == OP_AXI_LATENCY:
             self.axi_latency(entry.data)
+        elif op == OP_READY_LEVEL:
+            entry.data = int(self.ready_level(entry.argument))
+            self.stats.wait_cycles += entry.argument + READY_SAMPLES
+        elif op == OP_NO_PAUSE:
+            self.no_pause(entry.argument)
         elif op == OP_END:
             if self.doomed:
                 raise StimulusError("a rollback has no rollback point")
+            if self.hung:
+                raise StimulusError("stream ends while ready is held low")
             if self.registers_due:
                 raise StimulusError("stream ends inside a checkpoint")
         else:
@@ -513,6 +545,7 @@
         self.pending = []
         self.filling = None
         self.discarding = True
+        self.hung = False
         self.registers_due = 0
         self.checkpoint = None
         self.dirty_lines = set()
@@ -522,6 +555,39 @@
         self.exact = None
         self.reset_index = len(self.events)
 
+    def ready_level(self, idle):
+        """Level of log_ready after idle cycles with log_valid low. It is
+        predicted only where every closed segment has retired, so that a free
+        enabled checker and a valid choice exist, and then follows the free
+        count of the filling log alone."""
+        if idle < READY_SETTLE:
+            raise StimulusError("READY_LEVEL after %d idle cycles, %d are needed" % (idle, READY_SETTLE))
+        if self.registers_due:
+            raise StimulusError("READY_LEVEL inside a checkpoint")
+        if not self.all_retired() or self.doomed:
+            raise StimulusError("READY_LEVEL while a segment may retire")
+        if self.enable_count() < 2:
+            raise StimulusError("READY_LEVEL with fewer than two enabled checkers")
+        if self.discarding:
+            return True
+        return LOG_RECORDS - self.filling.written >= self.threshold
+
+    def no_pause(self, count):
+        """The next count records are offered back to back and each must be
+        taken in its first cycle. That holds while every body record keeps
+        the threshold and a free enabled checker surely remains."""
+        if self.no_pause_due:
+            raise StimulusError("NO_PAUSE inside another")
+        if self.doomed or self.hung:
+            raise StimulusError("NO_PAUSE while a rollback is due or ready is low")
+        self.no_pause_due = count
+
+    def checker_surely_free(self):
+        """Every segment that has closed and may not have retired holds its
+        checker, and so does the filling one."""
+        busy = len(self.events) - self.waited + (0 if self.discarding else 1)
+        return busy < self.enable_count()
+
     def least_replay(self, segment):
         """Fewest cycles a replay can take. A segment whose first line was
         not fetched since the last invalidate waits at least for the L2."""
@@ -589,6 +655,20 @@
             if rollbacks:
                 value = (rollbacks[-1].segment.identifier << 16) | rollbacks[-1].cause
             mask = ROLLBACK_READ_MASK
+        elif kind == "rollback_status":
+            # Revision B's timeout bit follows the cause of the last rollback
+            # since the core reset. The lite reset leaves it, because it is
+            # held in the core domain.
+            if self.revision != "B":
+                raise StimulusError("the timeout status bit exists in revision B only")
+            if self.doomed or any(event.rollback for event in self.events[self.waited:]):
+                raise StimulusError("ROLLBACK read while a rollback may occur")
+            value = 0
+            if rollbacks:
+                last = rollbacks[-1]
+                value = (last.segment.identifier << 16) | (int(last.cause == CAUSE_TIMEOUT) << ROLLBACK_TIMEOUT_BIT) \
+                    | last.cause
+            mask = MASK32
         elif kind == "commits":
             if not self.all_retired():
                 raise StimulusError("COMMITS read while a commit may occur")
--- a/model/reference/records.py
+++ b/model/reference/records.py
@@ -12,7 +12,14 @@
 LOG_RECORDS = 512
 CHECKPOINT_RECORDS = 9
 REGISTER_RECORDS = 8
-READY_THRESHOLD = 2
+
+# Link flow control of each revision: the ready threshold, and the fewest
+# free records with which the sender starts a checkpoint
+READY_THRESHOLD = {"A": 2, "B": 10}
+CHECKPOINT_FREE = {"A": 9, "B": 10}
+
+# Timeout status bit of ROLLBACK (revision B)
+ROLLBACK_TIMEOUT_BIT = 8
 
 # Failure causes
 CAUSE_NONE = 0
@@ -76,6 +83,8 @@
 OP_AXI_LATENCY = 0x10
 OP_AXI_ORDER = 0x11
 OP_AXI_LINES = 0x12
+OP_READY_LEVEL = 0x13
+OP_NO_PAUSE = 0x14
 OP_END = 0xFF
 
 OP_NAMES = {
@@ -86,7 +95,8 @@
     OP_L2_WRITE: "L2_WRITE", OP_RATE_START: "RATE_START",
     OP_RATE_STOP: "RATE_STOP", OP_AXI_MARK: "AXI_MARK",
     OP_AXI_COUNT: "AXI_COUNT", OP_AXI_LATENCY: "AXI_LATENCY",
-    OP_AXI_ORDER: "AXI_ORDER", OP_AXI_LINES: "AXI_LINES", OP_END: "END",
+    OP_AXI_ORDER: "AXI_ORDER", OP_AXI_LINES: "AXI_LINES",
+    OP_READY_LEVEL: "READY_LEVEL", OP_NO_PAUSE: "NO_PAUSE", OP_END: "END",
 }
 
 MASK32 = 0xFFFFFFFF
--- a/model/reference/stimulus.py
+++ b/model/reference/stimulus.py
@@ -1,17 +1,17 @@
 # ============================================================================
-# stimulus.py : revision A sender and case folder writer
+# stimulus.py : link sender of each revision and case folder writer
 # ============================================================================
 
 import os
 import random
 
-from array_model import ArrayModel, Entry, StimulusError
+from array_model import READY_SETTLE, ArrayModel, Entry, StimulusError
 from main_core import MainCore
 from records import (
-    LOG_RECORDS, CHECKPOINT_RECORDS, OP_SEND, OP_CORE_RESET, OP_LITE_RESET,
+    LOG_RECORDS, CHECKPOINT_RECORDS, CHECKPOINT_FREE, OP_SEND, OP_CORE_RESET, OP_LITE_RESET,
     OP_LITE_WRITE, OP_LITE_READ, OP_WAIT, OP_WAIT_RETIRE, OP_ROLLBACK_POINT,
     OP_MARK_LATENCY, OP_PERF_CHECK, OP_L2_WRITE, OP_RATE_START, OP_RATE_STOP,
-    OP_AXI_MARK, OP_AXI_COUNT, OP_AXI_LATENCY, OP_AXI_ORDER, OP_AXI_LINES, OP_END, MASK32, header_record,
+    OP_AXI_MARK, OP_AXI_COUNT, OP_AXI_LATENCY, OP_AXI_ORDER, OP_AXI_LINES, OP_READY_LEVEL, OP_NO_PAUSE, OP_END, MASK32, header_record,
     register_records,
 )
 
@@ -29,10 +29,11 @@
 class CaseBuilder:
     """Sender side of one run. It drives the main core model, cuts its
     committed stream into segments and writes the stimulus entries with the
-    revision A sender rules."""
+    sender rules of the given revision."""
 
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, revision="A"):
         self.name = name
+        self.revision = revision
         self.random = random.Random(seed)
         self.l2 = bytearray(L2_BYTES)
         self.core_patch = {}
@@ -112,8 +113,8 @@
         override what the core would send; inside maps a position (0 for the
         header, 1 to 8 for a register record) to entries sent before it."""
         if self.body_count is not None and not self.start_pending:
-            free = LOG_RECORDS - CHECKPOINT_RECORDS - self.body_count
-            if free < CHECKPOINT_RECORDS and not allow_overflow:
+            free = self.free_records()
+            if free < CHECKPOINT_FREE[self.revision] and not allow_overflow:
                 raise StimulusError("checkpoint with %d free records breaks the sender rule" % free)
         start = self.start_pending
         header = header_record(start, self.since_checkpoint if count is None else count,
@@ -134,6 +135,25 @@
         self.since_checkpoint = 0
         self.body_count = 0
 
+    def free_records(self):
+        return LOG_RECORDS - CHECKPOINT_RECORDS - self.body_count
+
+    def run_to_free(self, free):
+        """Run the main core until the filling log's body would leave
+        exactly free records, and return those records unsent."""
+        records = []
+        while self.free_records() - len(records) > free:
+            records.extend(self.run(1))
+        if self.free_records() - len(records) != free:
+            raise StimulusError("one instruction gave several records past %d free" % free)
+        return records
+
+    def send_against_rule(self, record, note=None):
+        """A body record that breaks the sender rule on purpose, after which
+        only a core reset frees the link."""
+        self.entries.append(Entry(OP_SEND, 0, record, expect="hang", note=note))
+        self.body_count += 1
+
     def checkpoint_cut_by_reset(self, position, cycles, x0_field=0):
         """Send a checkpoint up to, not including, record position and
         assert the core reset there. The sender is reset with the core, so
@@ -195,6 +215,12 @@
     def lite_reset(self, cycles, in_flight=0):
         self.entries.append(Entry(OP_LITE_RESET, cycles, in_flight))
 
+    def ready_level(self, idle=READY_SETTLE):
+        self.entries.append(Entry(OP_READY_LEVEL, idle, expect="ready"))
+
+    def no_pause(self, count):
+        self.entries.append(Entry(OP_NO_PAUSE, count))
+
     def mark_latency(self):
         return Entry(OP_MARK_LATENCY)
 
@@ -261,7 +287,8 @@
 
 
 def predict(builder, initial_l2):
-    model = ArrayModel(initial_l2, builder.config["axi_latency_min"], builder.config["axi_latency_max"])
+    model = ArrayModel(initial_l2, builder.config["axi_latency_min"], builder.config["axi_latency_max"],
+                       builder.revision)
     entries = model.run(builder.entries)
     if not entries or entries[-1].op != OP_END:
         raise StimulusError("%s: stream does not end with END" % builder.name)
@@ -273,8 +300,8 @@
     return CaseResult(builder.name, initial_l2, entries, model, config)
 
 
-def build(builder_function, name, seed):
-    builder = CaseBuilder(name, seed)
+def build(builder_function, name, seed, revision="A"):
+    builder = CaseBuilder(name, seed, revision)
     builder_function(builder)
     initial = builder.initial_l2 if builder.initial_l2 is not None else bytes(builder.l2)
     return predict(builder, initial)
--- a/model/reference/test_reference.py
+++ b/model/reference/test_reference.py
@@ -18,7 +18,8 @@
     CAUSE_TAIL_PC, CAUSE_ILLEGAL, CAUSE_TIMEOUT, OP_SEND,
     OP_ROLLBACK_POINT, OP_END, OP_WAIT, OP_WAIT_RETIRE, OP_CORE_RESET,
     OP_AXI_MARK, OP_AXI_COUNT, OP_AXI_ORDER, OP_AXI_LATENCY, OP_AXI_LINES, OP_LITE_WRITE, REG_INVALIDATE, body_record, header_record, register_records,
-    OP_LITE_RESET, lite_in_flight,
+    OP_LITE_RESET, OP_LITE_READ, OP_READY_LEVEL, OP_NO_PAUSE, REG_ROLLBACK, REG_WATCHDOG, MASK32,
+    lite_in_flight,
     record_kind, record_size, record_address, record_data,
 )
 from rv32_asm import assemble
@@ -441,6 +442,94 @@
 
 
 # ----------------------------------------------------------------------------
+# Revision B link and status bit
+# ----------------------------------------------------------------------------
+
+class RevisionBTest(unittest.TestCase):
+    PC = ArrayTest.PC
+    LOAD = body_record(KIND_LOAD, 2, 0x1000, 0)
+    checkpoint = ArrayTest.checkpoint
+
+    def image(self):
+        program = assemble("    div x1, x2, x3\nloop:\n    j loop\n", self.PC)
+        image = bytearray(64 * 1024)
+        for address, word in program.words.items():
+            image[address:address + 4] = word.to_bytes(4, "little")
+        return image
+
+    def run_model(self, entries, revision="B"):
+        model = ArrayModel(self.image(), 4, 4, revision)
+        model.run(entries + [Entry(OP_END)])
+        return model
+
+    def filled(self, body):
+        return self.checkpoint(True, 0, self.PC) + [Entry(OP_SEND, 0, self.LOAD)] * body
+
+    def test_longest_body(self):
+        # 493 body records leave 10 free, 494 leave 9, which hangs only
+        # revision B's link
+        entries = self.filled(493) + self.checkpoint(False, 0, self.PC) + [Entry(OP_ROLLBACK_POINT)]
+        self.assertEqual(["%08X" % event.word() for event in self.run_model(entries).events], ["89000000"])
+        entries = self.filled(494) + self.checkpoint(False, 0, self.PC) + [Entry(OP_ROLLBACK_POINT)]
+        self.run_model(entries, "A")
+        with self.assertRaises(StimulusError):
+            self.run_model(entries)
+
+    def test_ready_level(self):
+        def level(body, revision):
+            entry = Entry(OP_READY_LEVEL, 16)
+            self.run_model(self.filled(body) + [entry, Entry(OP_CORE_RESET, 20)], revision)
+            return entry.data
+        self.assertEqual([level(body, "B") for body in (492, 493)], [1, 1])
+        self.assertEqual(level(500, "A"), 1)
+        with self.assertRaises(StimulusError):
+            self.run_model(self.filled(16) + [Entry(OP_READY_LEVEL, 8), Entry(OP_CORE_RESET, 20)])
+
+    def test_declared_hang_needs_core_reset(self):
+        level = Entry(OP_READY_LEVEL, 16)
+        entries = self.filled(493) + [Entry(OP_SEND, 0, self.LOAD, expect="hang"), level]
+        self.run_model(entries + [Entry(OP_CORE_RESET, 20)])
+        self.assertEqual(level.data, 0)
+        with self.assertRaises(StimulusError):
+            self.run_model(entries + self.checkpoint(False, 0, self.PC)
+                           + [Entry(OP_ROLLBACK_POINT), Entry(OP_CORE_RESET, 20)])
+        with self.assertRaises(StimulusError):
+            self.run_model(entries)
+        with self.assertRaises(StimulusError):
+            self.run_model(self.filled(492) + [Entry(OP_SEND, 0, self.LOAD, expect="hang"),
+                                               Entry(OP_CORE_RESET, 20)])
+
+    def test_no_pause_needs_a_free_checker(self):
+        entries = [Entry(OP_LITE_WRITE, 0x008, 0x0003)] + self.checkpoint(True, 0, self.PC)
+        self.run_model(entries + [Entry(OP_NO_PAUSE, 9)] + self.checkpoint(False, 0, self.PC))
+        closed = entries + self.checkpoint(False, 0, self.PC)
+        with self.assertRaises(StimulusError):
+            self.run_model(closed + [Entry(OP_NO_PAUSE, 9)] + self.checkpoint(False, 0, self.PC))
+        with self.assertRaises(StimulusError):
+            self.run_model(entries + [Entry(OP_NO_PAUSE, 2), Entry(OP_SEND, 0, self.LOAD), Entry(OP_WAIT, 1)])
+
+    def test_timeout_status_bit(self):
+        def status(revision="B", reset=None):
+            read = Entry(OP_LITE_READ, REG_ROLLBACK, expect="rollback_status")
+            entries = [Entry(OP_LITE_WRITE, REG_WATCHDOG, 16)] + self.checkpoint(True, 0, self.PC)
+            entries += self.checkpoint(False, 1, self.PC + 4) + [Entry(OP_ROLLBACK_POINT)]
+            entries += reset or []
+            self.run_model(entries + [read], revision)
+            return read.data & MASK32
+        self.assertEqual(status(), 0x010D)
+        self.assertEqual(status(reset=[Entry(OP_LITE_RESET, 20)]), 0x010D)
+        self.assertEqual(status(reset=[Entry(OP_CORE_RESET, 20)]), 0)
+        with self.assertRaises(StimulusError):
+            status("A")
+
+    def test_mismatch_clears_status_bit(self):
+        read = Entry(OP_LITE_READ, REG_ROLLBACK, expect="rollback_status")
+        entries = self.checkpoint(True, 0, self.PC) + self.checkpoint(False, 0, self.PC + 4)
+        self.run_model(entries + [Entry(OP_ROLLBACK_POINT), read])
+        self.assertEqual(read.data & MASK32, 0x000B)
+
+
+# ----------------------------------------------------------------------------
 # Shared cache
 # ----------------------------------------------------------------------------
 
--- a/tb/checker_array_tb.sv
+++ b/tb/checker_array_tb.sv
@@ -30,6 +30,13 @@
   // Flops from the comparator to the pins, as the specification lists them
   localparam int LATENCY_FLOPS   = 5;
 
+  // Cycles for which log_ready must hold the level that READY_LEVEL expects
+  localparam int READY_SAMPLES   = 8;
+
+  // ROLLBACK timeout status bit and the cause that sets it (revision B)
+  localparam int         TIMEOUT_BIT   = 8;
+  localparam logic [3:0] CAUSE_TIMEOUT = 4'd13;
+
   // Stimulus opcodes
   localparam logic [7:0] OP_SEND           = 8'h01;
   localparam logic [7:0] OP_CORE_RESET     = 8'h02;
@@ -49,6 +56,8 @@
   localparam logic [7:0] OP_AXI_LATENCY    = 8'h10;
   localparam logic [7:0] OP_AXI_ORDER      = 8'h11;
   localparam logic [7:0] OP_AXI_LINES      = 8'h12;
+  localparam logic [7:0] OP_READY_LEVEL    = 8'h13;
+  localparam logic [7:0] OP_NO_PAUSE       = 8'h14;
   localparam logic [7:0] OP_END            = 8'hFF;
 
   // Register offsets and reset values
@@ -735,6 +744,8 @@
   bit latency_pending    = 1'b0;
   int marked_cycle       = 0;
   int rollbacks_at_mark  = 0;
+  int unpaused_due       = 0;
+  int unpaused_total     = 0;
 
   function automatic bit rollback_pending();
     return rollbacks_seen > rollbacks_passed;
@@ -785,6 +796,8 @@
       // last one waits at most one cycle
       if (!fire) begin
         refused = refused + 1;
+        if (unpaused_due > 0 && refused == 1)
+          fail($sformatf("record %0d of a NO_PAUSE run refused", unpaused_total - unpaused_due + 1));
         if (finishing && registers_due >= 2 && refused == 1)
           fail($sformatf("register record %0d refused", 9 - registers_due));
         if (finishing && registers_due == 1 && refused == 2)
@@ -795,6 +808,8 @@
 
     accepted         = 1'b1;
     records_accepted = records_accepted + 1;
+    if (unpaused_due > 0)
+      unpaused_due = unpaused_due - 1;
     if (registers_due > 0)
       registers_due = registers_due - 1;
     else if (record[127:126] == KIND_HEADER)
@@ -1271,8 +1286,12 @@
     if ((value & mask) !== record[31:0])
       fail($sformatf("register %h reads %h, expected %h under mask %h", addr, value, record[31:0], mask));
 
-    // The cause of a rollback is visible only here. A core reset clears it.
+    // The cause of a rollback is visible only here. A core reset clears it,
+    // and with it the timeout status bit.
     if (addr == REG_ROLLBACK && rollbacks_seen > rollbacks_at_reset) begin
+      if (mask[TIMEOUT_BIT] && value[TIMEOUT_BIT] !== (last_rollback_entry[27:24] == CAUSE_TIMEOUT))
+        fail($sformatf("ROLLBACK timeout bit %b after a rollback of cause %0d",
+                       value[TIMEOUT_BIT], last_rollback_entry[27:24]));
       if (mask[3:0] == 4'hF && value[3:0] !== last_rollback_entry[27:24])
         fail($sformatf("ROLLBACK cause %0d, expected list gives %0d for the last rollback",
                        value[3:0], last_rollback_entry[27:24]));
@@ -1282,6 +1301,22 @@
     end
   endtask
 
+  // log_ready after idle link cycles, held for READY_SAMPLES cycles. Its
+  // next state depends on flops only, so log_valid low does not move it.
+  task automatic check_ready_level(input int idle, input bit level);
+    log_valid = 1'b0;
+    for (int count = 0; count < idle; count++)
+      @(negedge clk);
+    for (int count = 0; count < READY_SAMPLES; count++) begin
+      if (log_ready !== level) begin
+        fail($sformatf("log_ready %b after %0d idle cycles, expected %b", log_ready, idle + count, level));
+        return;
+      end
+      @(negedge clk);
+    end
+    $display("BENCH log_ready %b for %0d cycles after %0d idle cycles", level, READY_SAMPLES, idle);
+  endtask
+
   // The span can never be shorter than one cycle per instruction. Where the
   // entry asks for the full rate, it must not be longer either.
   task automatic run_perf_check(input int instructions, input bit full_rate);
@@ -1329,6 +1364,8 @@
       fail("no rollback followed the latency-marked record");
     if (mark_next)
       fail("MARK_LATENCY with no record after it");
+    if (unpaused_due > 0)
+      fail($sformatf("NO_PAUSE run ended with %0d records not sent", unpaused_due));
     if (burst_inval_required && invalidates_in_burst == 0)
       fail("no invalidate was written while an AXI4 burst was outstanding");
     if (burst_reset_required && resets_in_burst == 0)
@@ -1476,6 +1513,11 @@
           axi_latency_max = int'(record[63:32]);
         end
         OP_AXI_ORDER: check_axi_order(record[31:0], record[63:32]);
+        OP_READY_LEVEL: check_ready_level(argument, record[0]);
+        OP_NO_PAUSE: begin
+          unpaused_due   = argument;
+          unpaused_total = argument;
+        end
         OP_RATE_STOP: begin
           rate_active  = 1'b0;
           rate_windows = rate_windows + 1;
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -17,3 +17,9 @@
 ``tests/cases/NAME`` relative to the project's root. The folder holds
 ``l2.hex``, ``stimulus.hex``, ``expected.hex`` and ``config.hex``, whose
 formats, and the list of runs, are given in the verification plan, section 3.
+
+Revision B's own cases are the folders named ``revb_*``. They are written
+by ``python3 tests/cases/make_cases.py --revision B``, with the revision B
+sender rules, and ``--check --revision B`` compares them and also confirms
+that revision A's cases that revision B runs give the same files under its
+rules.
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -18,7 +18,7 @@
 from records import (
     KIND_LOAD, KIND_STORE, KIND_RESERVED, REG_ENABLE, REG_WATCHDOG, REG_ROLLBACK,
     REG_COMMITS, REG_ROLLBACKS, REG_ID, REG_BUSY, REG_INVALIDATE,
-    ID_VALUE, ENABLE_RESET, WATCHDOG_RESET, CAUSE_NAMES, OP_NAMES, OP_SEND, body_record,
+    ID_VALUE, ENABLE_RESET, WATCHDOG_RESET, CAUSE_NAMES, OP_NAMES, OP_SEND, READY_THRESHOLD, body_record,
     record_kind, record_size, record_address, record_data, lite_in_flight,
 )
 from stimulus import COUNTER_SETTLE, build, write_case
@@ -1174,6 +1174,131 @@
 
 
 # ----------------------------------------------------------------------------
+# revb_timeout
+# ----------------------------------------------------------------------------
+
+def status_readback(builder):
+    builder.rollback_point()
+    builder.wait(COUNTER_SETTLE)
+    builder.lite_read(REG_ROLLBACK, expect="rollback_status")
+
+
+def timeout_rollback(builder, start, regs, note):
+    if builder.start_pending:
+        builder.set_state(start, regs)
+        builder.checkpoint()
+    builder.wait_retire()
+    builder.lite_write(REG_WATCHDOG, 16)
+    builder.segment(80, tail={"note": note})
+    builder.segment(30)
+    status_readback(builder)
+    builder.lite_write(REG_WATCHDOG, WATCHDOG_RESET)
+
+
+def case_revb_timeout(builder):
+    programs = P.load_all(builder)
+    start = programs["mixed_divide"]["mixed_divide_start"]
+    regs = builder.random_regs()
+    builder.set_state(start, regs)
+    builder.checkpoint(note="power-on start header")
+    builder.segment(200)
+    builder.segment(200)
+    builder.wait_retire()
+    builder.lite_read(REG_ROLLBACK, expect="rollback_status")
+
+    # Timeout sets the status bit, and commits leave it
+    builder.lite_write(REG_WATCHDOG, 16)
+    builder.lite_read(REG_WATCHDOG, 16)
+    builder.segment(80, tail={"note": "timeout"})
+    builder.segment(30)
+    status_readback(builder)
+    builder.lite_write(REG_WATCHDOG, WATCHDOG_RESET)
+    builder.set_state(start, regs)
+    builder.checkpoint()
+    builder.segment(120)
+    builder.segment(120)
+    builder.wait_retire()
+    builder.lite_read(REG_ROLLBACK, expect="rollback_status")
+
+    # A second timeout keeps it, a tail PC mismatch clears it
+    timeout_rollback(builder, start, regs, "second timeout")
+    builder.set_state(start, regs)
+    builder.checkpoint()
+    builder.segment(100)
+    builder.send_body(builder.run(100))
+    builder.checkpoint(pc=builder.core.pc + 4, note="tail PC after a timeout")
+    builder.segment(40)
+    status_readback(builder)
+
+    # Lite reset alone leaves the bit, read in the first lite cycle after it
+    timeout_rollback(builder, start, regs, "timeout before the lite reset")
+    builder.lite_reset(20)
+    builder.lite_read(REG_ROLLBACK, expect="rollback_status")
+    builder.lite_read(REG_ENABLE, ENABLE_RESET)
+    builder.set_state(start, regs)
+    builder.checkpoint()
+    builder.segment(150)
+    builder.segment(60)
+    builder.wait_retire()
+    builder.lite_read(REG_ROLLBACK, expect="rollback_status")
+
+    # Core reset alone clears it, read in the first lite cycle after it
+    builder.core_reset(20)
+    builder.lite_read(REG_ROLLBACK, expect="rollback_status")
+    builder.set_state(start, regs)
+    builder.checkpoint(note="start header after the core reset")
+    builder.segment(100)
+    builder.segment(100)
+    builder.wait_retire()
+    builder.lite_read(REG_ROLLBACK, expect="rollback_status")
+    timeout_rollback(builder, start, regs, "timeout after the core reset")
+    builder.lite_read(REG_ROLLBACKS, expect="rollbacks")
+
+    # Longest body that the revision B sender may send
+    threshold = READY_THRESHOLD[builder.revision]
+    pc, regs = stream_state(builder, programs)
+    builder.set_state(pc, regs)
+    builder.checkpoint()
+    builder.send_body(builder.run_to_free(threshold))
+    builder.checkpoint(note="tail ends at position 510")
+
+    # Ready at 11 and at 10 free records, then a checkpoint without pause
+    builder.send_body(builder.run_to_free(threshold + 1))
+    builder.wait_retire()
+    builder.ready_level()
+    builder.send_body(builder.run_to_free(threshold))
+    builder.ready_level()
+    builder.no_pause(9)
+    builder.checkpoint(note="header at 10 free after a pause")
+
+    # A whole segment at full rate, its checkpoint straight after the body
+    records = builder.run_to_free(threshold)
+    builder.no_pause(len(records) + 9)
+    builder.send_body(records)
+    builder.checkpoint(note="header at 10 free without pause")
+    builder.segment(60)
+
+    # A body record at exactly 10 free leaves 9, and ready stays low
+    builder.send_body(builder.run_to_free(threshold))
+    builder.wait_retire()
+    builder.ready_level()
+    builder.send_against_rule(builder.run_to_free(threshold - 1)[0], note="body record leaves 9 free")
+    builder.ready_level()
+    builder.wait(200)
+    builder.ready_level()
+    builder.core_reset(20)
+
+    builder.set_state(pc, regs)
+    builder.checkpoint(note="start header after the hung link")
+    builder.segment(60)
+    builder.segment(60)
+    builder.wait_retire()
+    builder.lite_read(REG_COMMITS, expect="commits")
+    builder.lite_read(REG_ROLLBACK, expect="rollback_status")
+    builder.end()
+
+
+# ----------------------------------------------------------------------------
 # Run list
 # ----------------------------------------------------------------------------
 
@@ -1192,6 +1317,18 @@
     ("cache_ways", case_cache_ways, 112),
 ]
 
+# Revision B runs the cases of revision A that keep its sender rules, and
+# revb_timeout in place of timeout, whose overflow phases and full log would
+# hang its link.
+CASES_B = [
+    ("revb_timeout", case_revb_timeout, 113),
+]
+CASES_KEPT_IN_B = [name for name, _, _ in CASES if name != "timeout"]
+
+
+def case_list(revision):
+    return CASES if revision == "A" else CASES_B
+
 
 def summary(result):
     model = result.model
@@ -1203,21 +1340,21 @@
         len(causes), ", ".join(causes))
 
 
-def generate(folder, names=None, verbose=True):
-    for name, function, seed in CASES:
+def generate(folder, names=None, verbose=True, revision="A"):
+    for name, function, seed in case_list(revision):
         if names and name not in names:
             continue
-        result = build(function, name, seed)
+        result = build(function, name, seed, revision)
         write_case(result, os.path.join(folder, name))
         if verbose:
             print(summary(result))
 
 
-def listing(name):
-    for case_name, function, seed in CASES:
+def listing(name, revision="A"):
+    for case_name, function, seed in case_list(revision):
         if case_name != name:
             continue
-        result = build(function, name, seed)
+        result = build(function, name, seed, revision)
         for position, entry in enumerate(result.entries):
             text = "%5d  %s" % (position, entry.line())
             if entry.op != OP_SEND or entry.note:
@@ -1230,11 +1367,14 @@
     return 1
 
 
-def check(names=None):
+def check(names=None, revision="A"):
+    cases = case_list(revision)
     with tempfile.TemporaryDirectory() as scratch:
-        generate(scratch, names, verbose=False)
+        generate(scratch, names, verbose=False, revision=revision)
         differences = []
-        for name, _, _ in CASES:
+        if revision == "B":
+            differences.extend(kept_case_differences(scratch, names))
+        for name, _, _ in cases:
             if names and name not in names:
                 continue
             comparison = filecmp.dircmp(os.path.join(scratch, name), os.path.join(HERE, name))
@@ -1247,21 +1387,41 @@
         print("CHECK FAIL " + line)
     if differences:
         return 1
-    print("CHECK PASS %d cases" % len(names or CASES))
+    kept = ""
+    if revision == "B":
+        kept = ", %d kept from revision A" % len([name for name in CASES_KEPT_IN_B if not names or name in names])
+    print("CHECK PASS %d cases%s" % (len([name for name, _, _ in cases if not names or name in names]), kept))
     return 0
 
 
+def kept_case_differences(scratch, names):
+    """Revision A's cases that revision B runs must keep its sender rules,
+    and its model must predict the same files for them."""
+    differences = []
+    for name, function, seed in CASES:
+        if name not in CASES_KEPT_IN_B or (names and name not in names):
+            continue
+        folder = os.path.join(scratch, "kept", name)
+        write_case(build(function, name, seed, "B"), folder)
+        for file_name in sorted(os.listdir(folder)):
+            if not filecmp.cmp(os.path.join(folder, file_name), os.path.join(HERE, name, file_name), shallow=False):
+                differences.append("%s/%s differs under revision B" % (name, file_name))
+    return differences
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the top-level test cases from the reference model.")
     parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
     parser.add_argument("--list", metavar="NAME", help="print one case's entries and events")
+    parser.add_argument("--revision", choices=("A", "B"), default="A",
+                        help="sender rules and cases of this revision (default A)")
     parser.add_argument("names", nargs="*", help="cases to write (default every case)")
     arguments = parser.parse_args()
     if arguments.check:
-        return check(arguments.names)
+        return check(arguments.names, arguments.revision)
     if arguments.list:
-        return listing(arguments.list)
-    generate(HERE, arguments.names)
+        return listing(arguments.list, arguments.revision)
+    generate(HERE, arguments.names, revision=arguments.revision)
     return 0
 
 
