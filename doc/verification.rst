.. ===========================================================================
.. verification.rst : reference model, test cases and top-level runs
.. ===========================================================================

=============================================
Saitama-CHK checker array: verification plan
=============================================

1. Design
=========

The checker array is verified at the top level by a self-checking
testbench that plays a prepared stimulus into the block's ports and compares
every retire event with a prepared list. The stimulus and the list come from
a reference model written from the interface specification, not from the
RTL. The model runs the main core's program, cuts its committed stream into
segments, sends them with the revision A sender rules, and predicts from its
own replay of the stream which segments commit and which roll back, with
which cause and segment ID. A fault is made by changing the stream the way a
faulty main core would, and the predicted cause follows from the checking
rules alone.

Each run reads one case folder under ``tests/cases``. The folders are
generated with fixed seeds and kept in the repository, so that the
testbench needs nothing but ``$readmemh``.

2. Reference model
==================

2.1 Parts
---------

The model is plain Python 3 with the standard library only, in
``model/reference``. Its parts are listed in the following table.

===================== =========================================================
File                  Contents
===================== =========================================================
``rv32_isa.py``       RV32IM decode, arithmetic and one-instruction execute
``rv32_asm.py``       two-pass assembler for RV32IM, labels, ``li``, ``mv``,
                      ``j``, ``nop``, ``.org`` and ``.word``
``main_core.py``      main core model: data memory, committed load and store
                      records, snapshots for re-execution after a rollback
``checker.py``        segment replay by the checking rules
``array_model.py``    dispatcher, log capacity, retire order and register
                      values, predicted from the stimulus entries alone
``stimulus.py``       revision A sender and case folder writer
``programs.py``       test programs and their addresses
``shared_cache.py``   tree PLRU candidates of the shared cache, the L0 in front
                      of it, and the lookup sequences of the way sweeps
``test_reference.py`` unit tests of the model
===================== =========================================================

2.2 Main core and sender
------------------------

The main core model executes a program from the L2 image, starting from a
chosen PC and register state. Every committed load gives a load record whose
data are the memory bytes at the accessed address, right-aligned and before
sign extension, and every committed store gives a store record with the
stored bytes. Data memory is separate from the instruction image and is never
seen by a checker. Bytes never written read a fixed pattern of their address,
so loads return varied values. Misaligned accesses are executed as their
address gives them.

The sender cuts the committed stream into segments at chosen instruction
counts. A checkpoint is a header with the segment's instruction count and
the next PC, followed by the eight register records. The start flag is set
on the first checkpoint after reset and after each rollback. The sender
starts a checkpoint only while 9 or more records of the filling log are
free, and refuses any body record that would leave fewer than 2 free, so a
case can break the rule only where it declares it (the overflow phases).
After a rollback the main core is usually restored to the head of the failed
segment and repeats it without the fault.

2.3 Checker replay
------------------

The replay follows the interface specification, section 5. It starts from
the head's PC and registers, takes each load value from the next unread body
record, compares each store, and after the tail's instruction count compares
``x1`` to ``x31`` and the PC. A load checks address, size and kind in that
order, and a store checks kind, size, address and data. A record of kind
``11`` fails both as a load and as a store. Store data are compared only in
the stored bytes, and the register record field of ``x0`` is ignored.

Where the specification leaves an outcome open, the model refuses the
stimulus instead of guessing. The rules that make it refuse are listed in
the following table.

===================================== ========================================
Condition                             Reason
===================================== ========================================
more than one of leftover, tail       the order of the end checks is not
register and tail PC at once          specified
``WATCHDOG`` between 25 and 2047      the fill latency is not specified, so
                                      a timeout can neither be predicted nor
                                      ruled out
``WATCHDOG`` of 24 or less and no     a miss may or may not time out before
divide before the segment's first     the other result
failure or its end
replay PC not word-aligned            the checker's behaviour is not
                                      specified
segment fetching an L2 line written   it may run the old or the new code
since the last invalidate
===================================== ========================================

With ``WATCHDOG`` of 2048 or more no segment times out, and with 24 or less a
segment that reaches a divide times out, because a divide stalls the
pipeline for 33 cycles. The first rule rests on every fill stall being
shorter than 2,048 cycles, which the specification does not state. The model
therefore refuses an L2 latency above 1,100 cycles.

2.4 Dispatcher and retire
-------------------------

The array model reads the stimulus entries in order and applies the link
rules of the interface specification, section 4. It discards records until
a start header, still counting the eight register records after every
header, numbers the segments from 0 at each start header, and counts the
records written to the filling log. A checkpoint whose tail passes position
511 closes its segment as failed with cause overflow, without replay. Every
closed segment is replayed when its tail is complete. The events are the
commits of passing segments in order up to the first failing one, then its
rollback. Every later segment up to the next ``ROLLBACK_POINT`` is aborted or
discarded with no event.

After a failing segment closes, the testbench may skip any entry up to the
next ``ROLLBACK_POINT`` (section 3.3), so the model allows only entries whose
skipping changes no outcome there: records, waits and reads that accept both
the old and the new value. It also rejects a stimulus whose outcome depends on
timing, for example a ``WAIT_RETIRE`` for an event that cannot occur, a
``WATCHDOG`` change while a segment may be running, a rollback with no
``ROLLBACK_POINT``, or a core reset while a closed segment might retire. A
closed segment counts as dropped by a core reset only if its replay takes at
least 400 cycles more than the waits between its tail and the reset, and at
most 16 records pass in that time. A replay whose first line was not fetched
since the last invalidate or core reset takes at least the L2 latency
longer.

An ``AXI_COUNT`` entry gives the least and the most AXI4 bursts since the
last ``AXI_MARK``. The model accepts it only when every segment closed since
the mark has retired and the number of lines those segments fetch lies
within the two bounds. A line not fetched since the last invalidate makes a
burst. A line fetched before the mark makes none only while no other line
of its shared cache set has been fetched since the invalidate, and may
make one otherwise.

An ``AXI_MARK`` set while every segment has retired and no line has been
fetched since the last invalidate or core reset opens a followed window. The
first segment with instructions that closes in the window while no other
segment replays is followed line by line through one L0 (direct-mapped, 16
lines) and the shared cache, and the model predicts each of its bursts in
order. The design specification, section 8, gives tree PLRU but neither the
way that a fill takes while invalid ways remain nor the state of the tree
when the window opens. Each set is therefore modelled under every such
choice, and a lookup whose hit or miss differs between the choices is
refused. A second fetching segment, an aborted or failing one, or a fetch
ahead into another line leaves the window unknown. An ``AXI_LINES`` entry
on an unknown window is refused, and so is an ``AXI_COUNT`` once a segment
has been followed in it.

A segment that still replays when an invalidate is written may fetch on
either side of the write, so its lines are taken as possibly cached
afterwards. The exception is a segment that fetches only its first line and
whose close is followed by at least 400 cycles of waits, at most 16 records
and no other entry before the write. Its fill is then in progress or done
at the write, so its line is invalid afterwards (interface specification,
section 9.5).

A segment closed behind a failing one is started and then aborted. It
surely fetches its first line if the failing segment replays for at least
400 cycles after the abortee's close, with at most 16 records and no other
entry between the two closes, and it may fetch any line of its own replay.
The first two segments after a start header take the lowest and the second
lowest enabled checker, because every checker is free then. An
``AXI_ORDER`` entry is accepted only when the bursts since the mark are
exactly its two lines, the first fetched for certain by an aborted segment
on a known checker, and the second fetched first by a segment opened after
that rollback on the same checker.

The register values that a ``LITE_READ`` expects are computed by the model.
``COMMITS`` and ``ROLLBACKS`` count the events since the last core reset,
and ``ROLLBACK`` holds the cause and segment ID of the last rollback, read
with the mask ``0xFFFF000F`` so that the revision B timeout bit does not
matter. A read of an exact count is placed only where no event can occur
during it, and 4 cycles after the last event so that the counter has
settled.

3. Case format
==============

3.1 Folder
----------

A run with ``+test=NAME`` reads the folder ``tests/cases/NAME`` relative to
the project's root. Every file is read with ``$readmemh``. Each starts with
one ``//`` comment line, which ``$readmemh`` skips. The files are listed in
the following table.

================== ============ ===============================================
File               Line width   Contents
================== ============ ===============================================
``l2.hex``         32 digits    the L2 at reset, 4096 words of 128 bits
``stimulus.hex``   40 digits    the entries, ending with opcode ``FF``
``expected.hex``   8 digits     the retire events in order, ending with
                                ``FFFFFFFF``
``config.hex``     8 digits     five numbers for the run (section 3.5)
================== ============ ===============================================

3.2 L2 image
------------

Word ``i`` of ``l2.hex`` is the 128-bit word at byte address ``16*i``, and
byte address ``16*i+j`` is bits ``8j+7:8j`` of it. The image covers byte
addresses ``0x0000_0000`` to ``0x0000_FFFF``, and a read outside it returns
zero. Programs lie below ``0x8000``.

3.3 Stimulus entries
--------------------

Each entry is 160 bits: bits 159:152 are the opcode, 151:128 the argument and
127:0 a record or data word. The opcodes are given in the following table.

====== ==================== =====================================================
Code   Name                 Action
====== ==================== =====================================================
0x01   ``SEND``             hold ``log_valid`` low for ``argument`` cycles, then
                            offer the record and keep ``log_valid`` high until
                            it is accepted
0x02   ``CORE_RESET``       assert ``rst_n`` for ``argument`` cycles; the
                            sender is reset with it
0x03   ``LITE_RESET``       assert ``lite_rst_n`` for ``argument`` lite clock
                            cycles; with bit 96 set, AXI4-Lite transfers are
                            put in flight first (section 6.2.1), with the held
                            ``WATCHDOG`` write in bits 31:0, the refused
                            ``ENABLE`` write in bits 63:32 and the ``ENABLE``
                            write after the release in bits 95:64
0x04   ``LITE_WRITE``       write bits 31:0 to offset ``argument[11:0]`` and
                            wait for the response
0x05   ``LITE_READ``        read offset ``argument[11:0]``; the value AND bits
                            63:32 must equal bits 31:0
0x06   ``WAIT``             wait ``argument`` cycles
0x07   ``WAIT_RETIRE``      wait until ``argument`` retire events in total have
                            been seen
0x08   ``ROLLBACK_POINT``   resume point after a rollback (below)
0x09   ``MARK_LATENCY``     the next ``SEND`` is the last tail record of a
                            zero-instruction segment with a wrong tail PC
0x0A   ``PERF_CHECK``       read ``PERF``; bits 31:16 must equal ``argument``,
                            and with bit 0 of the data set the cycle count
                            must not exceed it
0x0B   ``L2_WRITE``         write the 128-bit word into the L2 model at word
                            index ``argument``
0x0C   ``RATE_START``       open the window of ``link_rate_pct``
0x0D   ``RATE_STOP``        close that window
0x0E   ``AXI_MARK``         start counting AXI4 read bursts
0x0F   ``AXI_COUNT``        the bursts since the mark must lie between bits
                            31:0 and bits 63:32
0x10   ``AXI_LATENCY``      bursts accepted from now on draw their latency from
                            bits 31:0 to bits 63:32
0x11   ``AXI_ORDER``        the bursts since the mark must be one for the line
                            at bits 31:0 and then one for the line at bits
                            63:32, whose address is accepted after the last
                            beat of the first
0x12   ``AXI_LINES``        the next ``argument`` bursts since the mark (1 to
                            4) must be for the lines at bits 31:0, 63:32,
                            95:64 and 127:96, in that order
0xFF   ``END``              wait until every expected event has been seen and
                            none arrives for 200 cycles, then finish
====== ==================== =====================================================

The testbench counts the rollbacks seen (R) and the ``ROLLBACK_POINT``
entries passed (P). Passing a ``ROLLBACK_POINT`` waits until R is greater
than P, then adds one to P. Whenever R is greater than P while the sender is
before a ``ROLLBACK_POINT``, it completes the checkpoint whose header was
accepted, skips every other entry up to the next ``ROLLBACK_POINT`` and
passes it. Every case has exactly one ``ROLLBACK_POINT`` for each expected
rollback, and the first entry after it leads to a start header.

A ``CORE_RESET`` that cuts a checkpoint stands where the sender stopped, and
the stimulus holds none of that checkpoint's remaining records.

3.4 Expected events
-------------------

Each line of ``expected.hex`` is one retire event, in order. Bit 31 is 1 for
a rollback and 0 for a commit, bits 27:24 hold the rollback's cause and bits
15:0 the segment ID. The testbench checks the kind and the segment ID of
every event at the pins. The cause is checked where the stimulus reads
``ROLLBACK``.

3.5 Run configuration
---------------------

``config.hex`` holds one 32-bit number a line, in the order of the following
table.

==== ===================== ====================================================
Line Name                  Meaning
==== ===================== ====================================================
0    ``cycle_budget``      core cycles after which the run fails with
                           BENCH FAIL
1    ``axi_latency_min``   least cycles from an AXI4 read address handshake to
                           its first data beat
2    ``axi_latency_max``   most such cycles; each burst draws a latency from
                           this range
3    ``axi_seed``          seed of that draw
4    ``lite_phase_hold``   1 holds ``lite_phase`` at its last value from the
                           end of the first lite reset on; 0 keeps it in step
                           with the lite clock
==== ===================== ====================================================

The cycle budget is four times the link and wait cycles, plus three times
the least replay cycles, plus the highest L2 latency for every line that a
segment fetches, plus 100 cycles each time a followed segment (section 2.4)
enters a line, plus 60 cycles for each AXI4-Lite access, plus 20,000.

4. Runs
=======

4.1 Run list
------------

The runs are listed in the following table, with what each one checks and
the rule of the interface specification or the finding of the design review
that it covers.

======================= ============================================================ =====================
Run                     Checks                                                       Covers
======================= ============================================================ =====================
``workload``            2,440 records over 9 checkpoints at full rate; a 504-        4.5, 5.3, 6; R1, R2
                        instruction pass of a dependent load, ALU and store loop
                        on a checker that ran the loop before (``ENABLE`` =
                        ``0x0003``); a zero-instruction tail PC failure as the
                        oldest segment
``mismatch``            each cause 1 to 12 in its own phase, plus a missing and      5.2, 6; F2
                        an extra record in mid-body, each cause read from
                        ``ROLLBACK``; the failed segment is then repeated and
                        commits; illegal load and store encodings over
                        matching records (section 4.4)
``timeout``             ``WATCHDOG`` = 16 and a divide; a tail ending exactly at     4.4, 5.2, 8
                        position 511 (passes); tails started with 8 and with 2
                        free records (overflow)
``younger``             oldest fails while two younger segments run and one          6; S4
                        fills; a younger failure waits for the older commit;
                        both fail and the older cause is reported; a pass held
                        by an aborted checker must not commit its next segment
``last_free``           40 segments with ``ENABLE`` = ``0x0003``, every header       4.2, 4.3, 5.1,
                        taking the last free checker, and ``BUSY`` within the        5.2, 5.3, 6,
                        mask; after a tail PC failure, 20 divide-bound segments      7.1, 8, 9.5; R1
                        with no body, sent 9 cycles apart, that fill every
                        checker; then every pair of checkers alone in turn
                        (below); a core reset with a fill outstanding
``core_reset``          power-on opens segment 0; a reset inside a checkpoint        4.1, 7.1; R3, R4,
                        whose registers hold start-header codes, with a long         R5, R6
                        segment in flight dropped; a record offered in the first
                        cycle after the reset; a reset alone between AXI4-Lite
                        transfers, with core registers at reset values and
                        ``ENABLE`` kept; four resets of 6 cycles, 2, 10, 18 and
                        26 cycles after a tail that starts checker 3, each
                        followed by 400 cycles with no AXI4 burst
``lite_reset``          a lite reset while segments retire; an access in the         7.2; R5, R6
                        first lite cycle after it; ``ENABLE`` and ``WATCHDOG``
                        back to reset values; a second lite reset in mid-body;
                        ``lite_phase`` held after the first lite reset; a third
                        lite reset with a write and a read accepted and a write
                        and a read offered, all four dropped, among 20 segments
                        that retire during it; a write and a read in the first
                        lite cycle after it
``lite_cause``          twelve zero-instruction failures in six pairs (tail          9.2; R7
                        register, tail PC), each pair released one cycle later
                        than the one before, with reads of ``ROLLBACK`` across
                        the change; reads of ``COMMITS`` across a commit
``caches``              L0 and shared misses of many checkers on both banks;         9.4, 9.5, 9.7; S5,
                        pairs of segments in one line; a rollback with fills in      S6, F3
                        flight; invalidates with fills in flight; new code
                        written to the L2, invalidated and run; an abort with a
                        fill pending and aborts in the head load (section 4.5)
``rollback_positions``  a rollback while the sender holds each record position       4.1; S2, S3
                        0 to 8 of a checkpoint whose registers hold header
                        codes; twelve checkpoints sent behind a failure, so
                        that headers arrive after its rollback, then a second
                        rollback in segment 2
``random``              seeded phases of passing and failing segments, random        5.2, 6
                        faults, link gaps and waits, AXI4 latencies 1 to 30
``cache_ways``          two sweeps over all 1,024 lines of the L2, 16 lookups in     7.1, 8, 9.5
                        every set of both banks, each burst checked in order
                        against the tree PLRU prediction; the sets in turn after
                        a core reset, then each set alone after an invalidate;
                        an invalidate written while a fill is in progress, then
                        the same line on the same checker (section 4.7)
======================= ============================================================ =====================

The rollback positions are made with a ``WAIT_RETIRE`` inside the
checkpoint, which holds the sender at that record until the rollback has been
seen. In ``lite_cause`` each failure is sent directly after an AXI4-Lite
read, so the one-cycle steps of the last record's gap put the rollbacks on
both phases of the lite clock. The reads across a change accept only the bits
that the old and the new value share.

4.2 Case sizes
--------------

The size of each case and its expected events are given in the following
table. Records count every ``SEND`` in the stimulus, including those that
the testbench may skip after a rollback.

======================= ======= ======== ======== ========= ============================
Run                     Records Segments Commits  Rollbacks Causes
======================= ======= ======== ======== ========= ============================
``workload``            2,953   16       15       1         11
``mismatch``            2,651   77       25       20        1 to 11, 1, 1, 5, 12 (six)
``timeout``             1,763   11       6        3         13, 14, 14
``younger``             216     18       8        5         10, 11, 10, 11, 11
``last_free``           13,731  471      300      122       11 (74), 7, 9, 13 (16 each)
``core_reset``          435     14       8        1         11
``lite_reset``          823     30       30       0
``lite_cause``          296     17       5        12        10 and 11, six each
``caches``              2,841   254      156      27        11 (27)
``rollback_positions``  948     55       22       11        11 (ten), 5
``random``              3,079   101      53       20        1 to 3, 5 to 9, 11
``cache_ways``          108     8        4        4         11 (four)
======================= ======= ======== ======== ========= ============================

4.3 Every checker in turn
-------------------------

The last part of ``last_free`` enables the checkers in pairs (0 and 1, then
2 and 3, up to 14 and 15). With two checkers enabled the segments alternate
between them, the lower first after every restart, so every mechanism below
runs on every checker. The steps for each pair are listed in the following
table.

============================== ==================================================================
Step                           Checks
============================== ==================================================================
Operand classes                divide overflow, divide and remainder by zero, every sign
                               combination, ``MULH``, ``MULHSU`` and ``MULHU`` of extreme values,
                               a multiply followed by a dependent add, each result stored;
                               then the divide loop with random data
Short segments                 one- and zero-instruction segments that pass, ``PERF`` of one
                               instruction, ``BUSY`` outside the pair zero
Faults                         store kind (record of kind load and of kind ``11``) and leftover
                               on each checker, each failed segment then repeated
Watchdog                       a timeout on each checker under ``WATCHDOG`` of 16, 0, 24, 1, 9,
                               20, 3 and 12 (one value a pair), written with its reserved bits set
Rollback latency               a zero-instruction tail PC failure on each checker, marked for
                               ``rollback_latency_cycles``
Branch target buffer           a loop of sixteen taken jumps in one line, one for every entry,
                               warmed on each checker and then measured over 160 instructions,
                               which must retire at one a cycle
Changed jump targets           the same line written with every jump three words on and
                               invalidated, then 7 instructions on each warm checker, which must
                               commit; the jumps are then written back
Falling branch                 a branch to the next word, taken 4 times on each checker, then
                               falling through 3 times on each, then measured over 60
                               instructions of falling through on each, at one a cycle
Long logs                      a segment of 400 load records on each checker, whose tail is
                               written from position 409
Slow fills                     after an invalidate, one segment on each checker whose first
                               fetch waits 1,100 cycles for the L2 under the reset watchdog
Ways                           four lines of bank 0 set 40 filled and two of them touched, two
                               lines of set 41, then a fifth line of set 40 that must evict
                               neither touched line (7 bursts); four lines of bank 1 set 31
                               filled and visited again (5 bursts with the line it starts in)
Registers                      ``ENABLE`` written with its reserved bits set, one unlisted offset
                               read as zero
============================== ==================================================================

Every line of one way test also shares one L0 index, so every visit misses
the L0 and reaches the shared cache. The burst counts rest on the tree
PLRU rule alone: the two most recently used lines of a set are never the
victim, whichever way each line was filled into. After the last pair, a
segment whose first fetch waits for the slow L2 is dropped by a core reset
150 cycles after its tail, so the reset falls while its burst is
outstanding.

4.4 Illegal load and store encodings
-------------------------------------

The ``mismatch`` run ends with five phases whose replayed code holds an
illegal load or store encoding, listed in the following table. The L2
holds the illegal word, and the main core model executes the legal word
named in the table, so the body record has the address, the kind and the
size of the low funct3 bits of the illegal word. The segment would commit
if the illegal word were checked as an access, and the model predicts
cause 12 from its own decoding. Each failing segment is the second after a
start header and runs on the second enabled checker.

================ ====================== ============ ====================
Encoding         Main core executes     Record size  Destination
================ ====================== ============ ====================
load funct3 011  ``lw zero, 8(s0)``     3            ``x0``
load funct3 110  ``lw t2, 8(s0)``       2            ``t2``
load funct3 111  ``lw zero, 8(s0)``     3            ``x0``
store funct3 011 ``sw t1, 8(s0)``       3            --
store funct3 100 ``sb t1, 8(s0)``       0            --
================ ====================== ============ ====================

4.5 Aborts with fills in flight
-------------------------------

Two rounds at the end of ``caches`` abort a checker while its fill is
outstanding. After an invalidate, a divide loop is run once so that its
line is in the shared cache. The L2 latency is then set to 1,100 cycles.
The older segment (22 instructions, 12 divides, at least 406 cycles) fails
its tail PC, and the younger segment behind it, on the second checker,
misses on line X (``0x7A80``). After the rollback the latency goes back to
4, and the same checker runs a segment that misses on line Y, in the other
bank (``0x7AC0``) in the first round and at the L0 index of X
(``0x7E80``) in the second. That segment must commit, and ``AXI_ORDER``
requires exactly one burst for X and then one for Y, accepted after the
last beat of X. No jump leads to X in the older segment's code, so no
branch target buffer fetches it ahead. In the RTL run the rollback came 432
cycles after the request for X and 683 cycles before its last beat, and
the request for Y left the tile 24 cycles after that beat.

Nine more rounds abort checkers in their head load. A zero-instruction
tail PC failure is followed by seven one-instruction segments that close
9 cycles apart, the first after a delay of 0 to 8 idle cycles, one delay a
round, each segment in a line of its own. The rollback therefore meets
these segments at every offset from their start over about 55 cycles, and
in the RTL run the 54 aborts fell on every cycle from 1 to 54 after a
start, which holds the head load of 36 cycles. After the rollback, a wait
of 300 cycles lets every fill in flight end. Ten segments of 100
instructions in one line are then started, so the allocation walks up
over every aborted checker, and ``AXI_COUNT`` requires exactly one burst
(the line of those segments).

This catches a checker that keeps a stale fetch through an abort and
issues it when it is started again, if the line of its aborted segment
was never fetched, because that line then makes a second burst. It does
not catch a stale request issued at once, before the mark, or one for a
line that an earlier fetch has left in the shared cache, and it cannot
show that an abort fell in the last cycle of the head load, because the
head load is not visible at the ports. The same rounds close a segment in
every cycle around a rollback decision (case P8 below).

4.6 Protocol model cases
------------------------

The counterexample cases of the protocol model are run as listed in the
following table.

==== ======================= ===================================================================
Case Run                     What is checked
==== ======================= ===================================================================
P1   ``timeout``             a tail ending exactly at position 511 starts with 9 free records;
                             the run passes, and the register record check (section 6.1) holds
P2   ``last_free``           every header takes the last free checker of two, and divide-bound
                             segments fill every checker; register record check, events in
                             order, no hang
P3   ``last_free``           each pair of checkers alone with zero- and one-instruction
                             segments; every segment commits in order
P4   ``rollback_positions``  a rollback at each record position 0 to 8 of a checkpoint whose
                             registers hold header codes; the start header opens segment 0
P5   ``rollback_positions``  twelve checkpoints behind a failure, then a second rollback that
                             must name segment 2
P6   ``last_free``           with two checkers every commit frees the checker that the next
                             header takes at once; its new segment must retire on its own
                             result
P7   ``timeout``             overflow phases (cause 14) and the segments after them, on the
                             checkers that they find; which allocation a checker is on is not
                             controlled
P8   ``caches``              segments closing 9 cycles apart with a delay of 0 to 8, so that one
                             closes in each cycle around the rollback decision; every later
                             segment commits
P9   none                    revision B only; the runs use the revision A sender and RTL
==== ======================= ===================================================================

4.7 Way sweeps
--------------

The ``cache_ways`` run holds one chain of code over every line of the L2
image, eight lines (tags) in each of the 64 sets of both banks. Each visit
to a line runs one block of it, from none to twelve ``addi`` or ``xori``
words with random registers and immediates, followed by a ``jal`` to the
next visit's block. Every block ends by word 12, so a fetch three words past
its jump stays in its line. The generator refuses a program in which a visit
would hit the L0, so every visit is a lookup in the shared cache.

Every set is given one of eight sequences of 16 lookups, designed by
``shared_cache.py`` from the case's seed. A sequence starts with four fills
and is kept only when the following hold whatever way each fill takes:

* Every lookup has the same hit or miss.
* Every way serves a hit, and every node of the tree steers a victim both
  ways.
* The hits and misses differ from those of each of 21 faults of the tree: a
  node read as 0 or as 1, a node written inverted or never, a touch written
  to the other leaf, no touch, a victim that also takes a way of the other
  pair, a fill written nowhere, and a way whose tag is never written.

The first sweep takes the sets in turn, one lookup each and in a new order
every round, so that the tree of a set sees the touches of other sets
between its own lookups. It follows a core reset, with the mark set as the
reset ends, so that every burst after the reset is counted. The second sweep
runs each set's sequence alone, the sets in random order, after an
invalidate. Each sweep is one segment on checker 0 (5,520 and 5,608
instructions), and ``AXI_LINES`` entries check its 1,266 and 1,271 bursts
in order. A fault in the data path of a hit or a fill changes the
instructions that are run, and the sweep segment then fails instead of
committing.

The last phase writes ``INVALIDATE`` 400 cycles after a one-instruction
segment closes, while its fill from an L2 set to a latency of 500 cycles is
in progress. After a rollback the same checker runs the same line again,
and ``AXI_COUNT`` requires exactly one burst, because the L0 must be cleared
after the fill has returned (interface specification, section 9.5). The
testbench checks that the write falls while a burst is outstanding (section
6.2). Each of the four phases ends with a zero-instruction tail PC failure,
which gives the four rollbacks of section 4.2.

5. Figures
==========

The ``workload`` run prints the figures of the following table. A figure
that cannot be measured fails the run.

============================ ============================================================ ==========
Figure                       Definition                                                   Target
============================ ============================================================ ==========
``link_rate_pct``            records accepted x 100 / cycles with ``log_valid`` high,     100
                             between ``RATE_START`` and ``RATE_STOP``
``checker_ipc_pct``          instruction count of ``PERF`` x 100 / its cycle count,       100
                             integer division, read by ``PERF_CHECK``
``rollback_latency_cycles``  cycle of ``retire_rollback`` - cycle in which the marked     at most 6
                             record is accepted - ``DETECT_TAIL_PC``, highest of the
                             run
============================ ============================================================ ==========

The rate window holds only records with no idle cycle before them. Every
segment in it replays in about five times its record count, so about six
checkers are busy at a time and a free one remains. ``DETECT_TAIL_PC`` is a parameter of the
testbench, stated from the RTL in the interface specification, section 6.
Every marked rollback must come exactly 5 cycles after detection, one for
each flop on the rollback path in the design specification, section 7, so a
latency of 6 fails the run although it meets the target.

6. Testbench
============

6.1 Structure
-------------

The testbench ``checker_array_tb`` instantiates ``checker_array`` once as
``dut`` and runs one case folder per ``+test=NAME``, with an optional
``+cases=DIR`` and ``+seed=N``. It drives every input at the falling clock
edge and samples the ports at the rising edge. The lite clock edges are the
even ``clk`` edges, and ``lite_phase`` is driven high in the cycle before
each of them. At power-on both resets are held for 40 cycles, port checks
start at cycle 24, and ``ID`` and ``CONFIG`` are read before the stimulus
starts. The link sender plays the ``SEND`` entries and follows the rollback
point rule: it completes a checkpoint whose header was accepted, withdraws
any other offered record, and skips to the next ``ROLLBACK_POINT``.

The files and their checks are listed in the following table.

========================== ===================================================================
File                       Checks
========================== ===================================================================
``retire_monitor.sv``      kind and segment ID of every retire event in order, commit and
                           rollback never together, ``retire_segment`` zero while idle
``port_monitor.sv``        ``log_ready``, ``axi_arvalid`` and ``axi_rready`` low from the 5th
                           edge of a core reset until the 3rd edge after release,
                           ``axi_rready`` high from 8 edges after release, lite handshake outputs
                           low from the 5th ``lite_clk`` edge of a lite reset until the 3rd
                           ``lite_clk`` edge after its release, lite outputs moving only at
                           lite edges, every B or R response matching an accepted request
                           with OKAY, no unknown value on control outputs (four-state
                           simulators only)
``l2_read_slave.sv``       ``ARLEN`` 3, ``ARSIZE`` 4, INCR, 64-byte alignment, one burst per
                           ID, ``ARVALID`` and its payload held until ``ARREADY``; seeded
                           latency, ``ARREADY`` and ``RVALID`` gaps from ``config.hex``
``checker_array_tb.sv``    register records 1 to 7 of an accepted header never refused, the
                           last one refused for at most one cycle; the ``AXI_ORDER`` lines
                           and their cycles;
                           ``ID`` and ``CONFIG`` read at power-on with the second address
                           offered as soon as the first is accepted and read data refused
                           for 2 lite cycles; ``LITE_READ`` values under mask, ``ROLLBACK``
                           cause and segment against the expected events, the ``PERF``
                           count, a ``PERF`` cycle count of at least the instruction count
                           less one, the AXI4 burst counts, the burst lines in order
                           (``AXI_LINES``), every AXI4-Lite transfer complete within 400
                           cycles, the rollback latency, the run watchdog, 200 quiet cycles
                           at ``END``, the figures
========================== ===================================================================

6.2 Sequences coded in the testbench
------------------------------------

Some runs need timing that a stimulus file cannot express.

* ``core_reset``: AXI4-Lite traffic (``ID``, ``COMMITS``, ``BUSY``,
  ``ROLLBACKS`` and a write to an unlisted offset) runs across every core
  reset. Core-domain registers read from 8 cycles into the reset must read
  0, and at least one such read is required.
* ``lite_reset``: each lite reset starts up to 2 x length + 2 ``SEND``
  entries early, so records flow while it is asserted. ``ENABLE`` and
  ``WATCHDOG`` are read in the first lite cycle after release. While a lite
  reset is asserted, ``lite_phase`` toggles, as the master's clock does; it
  is held constant between lite resets.
* ``lite_reset`` with transfers in flight (section 6.2.1).
* ``lite_cause``: ``COMMITS`` is read back to back and must lie within two
  cycles of the count seen at the pins. At least one read must fall within
  a cycle of a commit, and rollbacks must fall on both lite phases.
* ``last_free``: at least one core reset must fall while an AXI4 burst is
  outstanding.
* ``cache_ways``: at least one ``INVALIDATE`` write must be issued while an
  AXI4 burst is outstanding.
* ``random``: read data of the two AXI4 IDs interleave, and 10% of beats
  carry SLVERR.

6.2.1 Lite reset with transfers in flight
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The interface specification, section 7.2, drops a transfer in progress at
a lite reset, and section 7 allows no port to accept a transfer while the
logic behind it is in reset. The third lite reset of ``lite_reset`` puts
four transfers in flight before it is asserted:

* a write of ``0x1C00`` to ``WATCHDOG``, accepted, with ``lite_bready`` held
  low so that its response stays offered
* a read of ``ID``, accepted, with ``lite_rready`` held low
* a write of ``0x0300`` to ``ENABLE`` and a read of ``CONFIG``, offered
  behind the held responses and not accepted

The master keeps the two unaccepted transfers offered into the reset, which
the AXI4 protocol does not ask of it, so that a port that accepts during
the reset is seen. It raises both ready inputs once the port must be
closed, withdraws its valid inputs one lite cycle before the release, and
in the first lite cycle after the release offers a write of ``0x0FF0`` to
``ENABLE`` together with a read of ``WATCHDOG``. The checks are listed in
the following table.

=============================== ===============================================================
Check                           Fails on
=============================== ===============================================================
No transfer in reset            an AW, W or AR handshake after the 4th lite edge of the reset
Dropped responses               a B or R response taken during the reset, or after the release
                                before the new write or read is accepted
Dropped held write              ``WATCHDOG`` other than ``0x0800`` in the read after the release
First access after the reset    the write or the read not complete within 400 cycles, ``ENABLE``
                                other than ``0x0FF0`` and ``ID`` other than its value afterwards
Core domain unaffected          no record accepted or no retire event during the reset; the
                                retire events are checked against the expected list as usual
=============================== ===============================================================

A slave may accept a second address while a response is held. The bench
then counts that transfer as accepted in the entry edges and goes on, so
the run does not depend on it. The design refuses both, and the run prints
the offered channels at the assertion (AW, W and AR all offered, no
handshake in the entry edges). During the reset of 40 lite cycles, 80
records were accepted and 6 segments retired. The model applies the held
write until the reset, because segments run under it, and refuses a held
value of another watchdog class than the one in force or a refused mask
with fewer than two checkers.

6.3 Results
-----------

All twelve runs pass in Verilator (the sign-off simulator) and in the
four-state simulator on the RTL. In the sign-off bench run recorded with
the tile's mutant survivors they took about 1.9 s together in Verilator, of
which ``cache_ways`` took 0.73 s (196,676 cycles), ``last_free`` 0.60 s
(145,292 cycles) and ``caches`` 0.13 s.
Each check of the testbench has been seen to fail, on a corrupted
``expected.hex``, on a design whose ``log_ready`` never rises, on one-line
faults in copies of the RTL (retire segment off by one, ``log_ready``
without its reset, a wrong ``ENABLE`` reset value, an inverted lite phase,
a store-data cause reported as store-address, a wrong ``CONFIG`` value, a
``retire_commit`` without reset), and on fifteen variants of a behavioural
stand-in, one per port check.

The checks added for the every-checker part and the way sweeps were seen to
fail on the inputs of the following table.

================================ ===================================================================
Check                            Failing input
================================ ===================================================================
``axi_rready`` low in reset      a copy of the RTL whose read-data register slice has no reset
Pair of reads                    a slave that keeps ``lite_arready`` high after a handshake
``PERF`` at most one a cycle     a span counter that never starts (checker 11)
``PERF`` at full rate            a branch target buffer that writes one address bit as 1
                                 (checker 0), one entry whose tag is never written (checker 12)
``PERF`` count                   a retire count that counts idle cycles (checker 5)
Rollback latency of 5            a zero-instruction segment that passes through the run state
                                 (checker 4, latency 6)
Burst count, too many            way 3 of bank 1 with its tag enable inverted, a PLRU bit of
                                 bank 0 set 40 written by touches of other sets
Burst count, too few             a copy of ``last_free`` that expects 8 bursts where 7 occur
Burst outstanding at a reset     a copy of ``last_free`` without the wait before the reset
Slow fill under the watchdog     a watchdog counter with bit 10 stuck at 0 (checker 10)
Every pair alone                 a lowest-free choice that never picks checker 6 (the link hangs)
Store kind, leftover             a store kind check that never fires (checker 11), a leftover
                                 check that never fires (checker 7)
Operand classes                  one stuck bit in the carry-save tree of the multiplier
                                 (checker 8)
Illegal loads                    a decoder that takes every load funct3 as legal (load funct3
                                 011 commits)
Illegal stores                   a decoder that takes every store funct3 as legal (store funct3
                                 011 commits)
Aborts in the head load          fetch started on the head load's last step whatever the abort
                                 (2 bursts where 1 is allowed)
``AXI_ORDER``                    a copy of ``caches`` whose first order entry names line
                                 ``0x7A40`` as the second line
Register records held            a dispatcher whose ready does not hold for the register
                                 records (record 3 refused in ``workload`` and ``last_free``)
Burst lines in order             a copy of ``cache_ways`` with two lines of one entry swapped, and
                                 the PLRU and way mutants of the shared cache (section 6.4)
Invalidate during a burst        a copy of ``cache_ways`` with an L2 latency of 4 in the last
                                 phase
Fill across an invalidate        a shared cache whose busy flag clears while a bank is still
                                 clearing (0 bursts where 1 is required)
Dropped responses                a copy of ``lite_regs`` whose port reset leaves ``lite_bvalid``
                                 alone (held write response taken at lite edge 5 of the reset),
                                 one that leaves ``lite_rvalid`` alone (held read response)
No transfer in reset             a copy of ``lite_regs`` whose write ready ignores the port reset
                                 (write accepted at lite edge 6 of the reset)
Changed jump targets             a checker that redirects a predicted jump only when the buffer
                                 missed, whatever its target (tail PC failure where a commit is
                                 expected)
Falling branch at full rate      a branch target buffer that a predicted branch falling through
                                 never updates (120 cycles for 60 instructions)
Long logs                        a log write pointer that loses bit 7 whenever it holds (underflow
                                 where a commit is expected)
No burst after a head-load       a checker whose phase and step ignore the core reset (1 burst
reset                            where none is allowed)
================================ ===================================================================

The three ``lite_regs`` copies were run in Verilator from the power-on
state it draws (seed 1), and each passed the ``lite_reset`` case as it stood
before the third lite reset was added. In the four-state simulator the
first two already fail at power-on, on an unknown handshake output.

The cycle half of ``AXI_ORDER`` (the second address after the last beat of
the first) has not been seen to fail. A copy of the RTL whose L0 takes a
new miss while one is pending fails ``caches`` in an earlier phase (a
timeout), not in the order check.

6.4 Mutant check
----------------

The sign-off mutant check caught 28 of the 30 mutants drawn over all modules
(26 are needed) and 18 of the 20 drawn in control logic (14 are needed),
where the same draw caught 23 and 9 before the every-checker part. The
four survivors cannot be caught at the ports by any test that the
specifications support, for the reasons in the following table.

============================= =====================================================================
Mutant                        Reason
============================= =====================================================================
Divider ``clear`` stuck at 0  The divider of an aborted or failed segment runs on for at most 33
(checker 10)                  clocked cycles. Its checker's clock stops with it, and the next
                              segment on that checker loads its head and tail for 36 cycles before
                              its first instruction, so the stale divide has always finished.
Cache ``axi_rready`` stuck    The top registers the cache's ready under the port reset, and the
at 1                          pin's ready comes from the read-data slice. The copy can rise one
                              cycle early, before the slice can hold a beat, and no beat comes
                              before an address has been sent.
Burst arbiter turn without    Only the order of two bursts requested in the same cycle after a
reset                         core reset changes. The interface specification leaves that order
                              free.
Invalidate pulse not          A lookup that arrives in the first cycle of the invalidate is served
blocking lookups (bank 0)     before the clear. The design blocks lookups only some cycles after
                              the write is accepted in any case, and the specification does not
                              give that delay, so a one-cycle shift cannot be named as a fault.
============================= =====================================================================

The mutant check of the shared cache draws its own mutants. It caught 29
of the 30 drawn over all of the cache's modules (26 are needed) and 17 of
the 20 drawn in control logic (14 are needed), where the same draw caught 21
and 14 before ``cache_ways``. The four survivors cannot be caught at the
ports, for the reasons in the following table.

============================= =====================================================================
Mutant                        Reason
============================= =====================================================================
Tag parity error stuck at 0   The tag macros hold only words written with their parity (by a clear
(bank 0, way 2)               or a fill), so no lookup ever finds bad parity.
Request ID taken while no     The ID is loaded in every cycle without a request and the request's
request (bank 1)              own ID a cycle late. The fill fabric holds its ID between grants, so
                              the line always returns with the right ID.
Clear entered only from idle  The invalidate sequencer starts a pass only after the cache's busy
(bank 0)                      flag has fallen, so no second invalidate reaches a bank during its
                              clear pass.
PLRU touch on beats 1 to 3    A hit touches the same way in its later beats, and the next lookup
instead of beat 0 (bank 0)    of the bank starts several cycles after the last beat, so the tree
                              ends in the same state.
============================= =====================================================================

The draw is fixed by the text of each expression, and ``--seed 2`` gives
a second one. It caught 26 of the 30 mutants over all of the cache's
modules and 16 of the 20 in control logic. None of its eight survivors can
be caught at the array's pins, for the reasons in the following table. Three
of the reasons rest on the top's logic in front of the cache, so a bench on
the cache's own ports could reach mutants 29, 90 and 106.

======================== ==========================================================================
Mutant                   Reason
======================== ==========================================================================
14, 16: burst arbiter    Bank 0 wins whenever both banks wait, and bank 1 is sent next, because
turn always written 0    bank 0 then has its one burst outstanding. Only the order of two bursts
                         requested together changes, which the interface specification leaves
                         free. Both banks waited at a send once in the twelve runs (``caches``).
15: clear word with tag  The cleared word keeps its valid bit at 0, and an invalid way neither
bit 12 set (bank 0)      hits nor counts differently as a free way, whatever its tag and parity
                         bits hold.
29: ``axi_arvalid``      The term closes the cache's address port in the first cycle after its
without the delayed      reset is released. After a reset of two cycles or more the banks have
reset                    been held idle, so no address is requested then. After a one-cycle
                         reset the top's address slice has been under the port reset for the
                         three cycles before, so the cache's registered ready is still low and
                         no address can be sent either.
90: registered           The top's address slice holds two addresses and the cache has at most
``axi_arready`` stuck    one burst per bank, so the slice's ready is high in every cycle in which
at 1                     the cache sends. A bank sends again only after its line has returned,
                         by which time the slice has passed its spare address on.
95: PLRU tree without    A set's tree is read only when all four ways are valid. After a clear
reset (bank 0)           the ways fill from the lowest invalid one, each fill writes the root and
                         its pair's node, and four fills cover both pairs, so the tree no longer
                         depends on its reset value.
104: PLRU touch on       A hit touches the same way of the same set in its later beats, and the
every read beat          next lookup of the bank starts several cycles after the last beat, so
(bank 1)                 the tree ends in the same state.
106: request not held    A bank would lose a request that arrives while it is busy or its
while waiting (bank 0)   lookups are blocked. The fill fabric grants a bank only after the last
                         beat of its previous line and holds every grant while the invalidate
                         sequence runs (also after a core reset), so each request finds the bank
                         idle and starts in the cycle after it arrives.
======================== ==========================================================================

The claims for mutants 29, 90 and 106 were also watched in a copy of the
cache's RTL with print statements, run through all twelve runs in the
four-state simulator: no address was requested while the cache was in
reset, none was sent while its ready was low, and no request waited in a
bank.

The tile's mutant check draws its own mutants from the tile's modules and
runs the array's bench with every copy of the tile changed. Declaring every
vector from bit 0 moved the draw. It then caught 27 of the 30 mutants over
all modules (26 are needed) and 15 of the 20 in control logic (14 are
needed), with one proved equivalent in each draw and one set aside in
control logic. Five of the eight survivors change what the pins show, and
two cases were extended for them. With those cases the check caught 28 of
30 and 19 of 20. The survivors are given in the following table, where
slice 0 to 3 is checker 4t to 4t+3 of tile t.

=============================== ============================================================
Mutant                          Verdict
=============================== ============================================================
13: slice 0 clock gate enable   cannot be caught (below)
stuck at 1 (``active`` term)
14: slice 1 clock gate test     cannot be caught (below)
enable stuck at 1
23, 104: predicted target not   caught by the changed jump targets of ``last_free``
compared (slices 1 and 0)
95: log write pointer bit 7     caught by the long logs of ``last_free``
lost while it holds (slice 2)
98: phase and step kept         caught by the resets in the head load of ``core_reset``
through a core reset (slice 3)
99: no buffer update for a      caught by the falling branch of ``last_free``
predicted branch that falls
through (slice 3)
106: divider not cleared when   cannot be caught (below)
the pipeline stops (slice 0)
=============================== ============================================================

Mutant 13 opens the slice's clock gate in every cycle, and mutant 14 does
the same through the gate's test enable. The extra edges come only while
the gate's enable is low, so no segment runs and no start, abort, record or
invalidate reaches the slice, no log write is pending and the L0 has no
miss or fill outstanding. In such a cycle every flop behind the gate either
holds or loads a value that is loaded again before anything reads it: the
write-back and buffer-write fields, the multiplier's stages, the fetch skid
register, the watchdog count, the log write address and the L0 miss
address. The span counter
runs on after the last retirement, but it is cleared at the next start and
reaches ``cycles`` only at a retirement. Only the power changes.

Mutant 106 lets a divide that an abort, a failure or a timeout cut off run
on for at most 33 clocked cycles. The slice's clock stops with the segment,
and the next segment on that checker loads its head and tail for 36 cycles
before its first instruction can reach execute, so the stale divide has
ended before a new one can start, and the new one loads every divider
register. This is the top's divider survivor above, drawn in the tile.

The caught survivors needed conditions that no earlier case made. Mutant 98
shows only when a core reset falls in a checker's head load and ends before
the load would. The checker then finishes the load, enters replay and
fetches, which the interface specification, section 7.1, rules out for a
dropped segment. Mutant 95 shows only where the write pointer of checker 2,
6, 10 or 14 holds while its bit 7 is set. That happens at an idle link
cycle or at the tail while 119 to 246, or 375 to 494, body records have
been written. Mutants 23 and 104 need a jump whose target has changed since
the buffer learned it, which only new code at the same address gives.
Mutant 99 changes timing alone, and its check rests on the limit of section
6.5 on when the buffer drops an entry.

6.5 Limits of the testbench
---------------------------

* The dropped transfers of a lite reset (section 6.2.1) are checked at one
  timing only, with both responses held and a second address refused on
  each channel. A lite reset that meets a handshake in its entry edges, or
  a write to ``INVALIDATE``, is not applied.
* No reset is shorter than 6 core cycles, so the least core reset of the
  interface specification, section 7 (4 cycles), is not applied. The
  second lite reset of ``lite_reset`` lasts 3 lite cycles, one fewer than
  that section allows.
* The ``COMMITS`` window (two cycles) and the ``axi_rready`` start bound (8
  edges) are the testbench's own tolerances.
* Unknown values are caught only by the four-state simulator.
* ``checker_ipc_pct`` rests on the design's own ``PERF`` counter, because
  retirement is not visible at the pins.
* ``lite_wstrb`` is always all ones.
* The burst counts of the way tests and the burst lines of the way sweeps
  assume that a checker fetches no further than three words past an
  instruction it executes, that the shared cache never prefetches, and that
  the branch target buffer never fetches a target that the jump at that
  address does not have. The interface specification rules none of these
  out, so a design that did any of them would fail these checks without
  breaking a stated rule.
* The sweep sequences are chosen to expose the listed tree faults. A wrong
  victim between the two lines that tree PLRU may legally evict, which no
  fill order explains, is seen only where a later lookup depends on it.
* The invalidate phase of ``cache_ways`` catches an early L0 clear only if
  the fill is still in progress at the write. That rests on the RTL issuing
  the fetch far sooner than 400 cycles after the segment closes, which the
  testbench confirms by requiring a burst outstanding at the write.
* The full-rate ``PERF`` check takes a 16-entry branch target buffer to
  predict sixteen jumps in consecutive words. The interface specification
  gives the number of entries, not their organization.
* The falling branch check of ``last_free`` takes the branch target buffer
  to stop predicting a branch that has fallen through three times in a
  row. The interface specification gives the cost of a mispredicted branch
  but not when an entry is dropped, so a buffer that kept predicting such a
  branch would fail the check without breaking a stated rule.
* The resets in the head load of ``core_reset`` show a checker that a core
  reset leaves running only if it fetches within 400 cycles of the reset.
  One that the reset leaves in replay, with its pipeline emptied, fetches
  nothing and is not seen.
* The exact rollback latency of 5 cycles rests on the flops that the design
  specification lists, not on the interface specification, which gives only
  the bound of 6.
* The order of the two banks' AXI4 bursts is free in the interface
  specification and is not checked, also after a core reset.
* The abort tests of ``caches`` rest on timing that the model takes from
  its 400-cycle rule: the older segment must still replay when the younger
  one's first fetch leaves, and the slow line must still be outstanding at
  the rollback. The RTL run shows both (section 4.5), but the interface
  specification gives no bound on the head load.
* A tile passes one fill request at a time, so the order check of section
  4.5 would also pass for an L0 that raised its second miss early. That
  fault shows instead as a segment running the wrong line.
* Register record 8 may be refused for one cycle by the rule as built, so
  the full P1 expectation (no refused cycle at all with a free checker) is
  not checked.

7. Model tests
==============

The unit tests run with ``python3 -m unittest discover -s model/reference``.
They compare the assembler with words encoded by hand (short and far branch
and jump offsets included), the arithmetic with hand-computed results
(division by zero and overflow included), and the replay's cause with the
check order for loads and stores, the end checks, illegal instructions and
timeouts. The array tests cover abort of younger segments, discard counting
with header-like register records, the overflow boundary at 494 and 495 body
records, a link that would hang, the bounds of an ``AXI_COUNT``, the highest
L2 latency, a core reset that drops a replay waiting for its first fill,
and the order of a line fetched by an aborted segment and one fetched after
its rollback, accepted behind an older replay of 400 cycles and refused
behind one of 300. A lite reset with transfers in flight must leave the
reset values and then the new mask, and is refused with a held watchdog of
another class under a running segment or a refused mask of one checker.
The decoder tests include the five illegal load and store encodings.
Each of these groups has been seen to fail on a copy of the model with one
deliberate fault (a wrong branch immediate bit, a logical right shift for
``sra``, floor division for ``div``, a wrong store or load check order,
discard without counting, an overflow limit off by one, no check of the
burst bounds, a latency limit one higher, a replay that does not wait
for its first fill, an aborted segment whose first fetch is always
taken as certain, a decoder that takes load funct3 110 as ``lw``, and a
held lite write that never takes effect).

The cache tests cover the two most recent lines of a set kept after an
eviction, a lookup refused when the fill order decides it, the L0 in front
of the shared cache, the fault simulation against the candidate model, the
fault exposure of the designed sequences, the burst lines in order, a
followed window refused with a second segment or warm caches, and a fetch
across an invalidate (an exact count accepted 400 cycles after the close
and refused after 300). They have been seen to fail on copies of the model
with a root bit that points to the touched pair, an L0 that always misses,
no check of the listed lines, a followed window that neither stops at a
second segment nor needs invalid caches, and every fetch taken as issued
before the invalidate.

8. Regeneration
===============

``python3 tests/cases/make_cases.py`` writes every case folder, and
``python3 tests/cases/make_cases.py NAME`` writes one. ``--check``
regenerates every case into a scratch folder and fails if any file differs
from the repository, and ``--list NAME`` prints one case's entries with
their notes and its expected events. Generation of all cases takes about
8 seconds.

9. Limits
=========

The following are not covered by the cases.

* The cases follow the revision A sender rules. The overflow phases and
  the tail that ends at position 511 would hang a revision B link, and the
  revision B timeout bit of ``ROLLBACK`` is masked out.
* The L2 latency goes up to 1,100 cycles (``AXI_LATENCY``), but no case
  withholds a line for longer, so every timeout comes from a divide under a
  short watchdog.
* A ``CORE_RESET`` blocks the stimulus, so a core reset cannot overlap an
  AXI4-Lite transfer. The closest case puts transfers directly before and
  after the reset, with the first read while the core domain is still in
  reset.
* Which phase of the lite clock a rollback falls on, and which read sees a
  counter change, depend on the RTL's latencies. The cases step the timing by
  one cycle over several phases, so both phases are reached whatever the
  latency, but which one a given rollback lands on is not checked.
* ``lite_phase_hold`` and the AXI4 latency range need the testbench to read
  ``config.hex``.
* Segment ID wrap-around at 65,536 segments is not exercised.

10. Revision B
==============

10.1 Where it lives
-------------------

Revision B's reference model, testbench and case generator are kept as the
patch ``eco/revision_b_bench.patch``, which also carries the generated
revision B case, beside the specification patch
``eco/revision_b_docs.patch``. ``make eco-sources`` applies both to copies
in ``build/revision_b``, next to the patched RTL, so revision A's files stay
as they are. ``make eco-bench-check`` runs the model's unit tests and both
case checks in that copy, and the sign-off command runs the bench from
``designs/checker_array_revb.json``.

The model and the generator take ``--revision B``, which sets
``READY_THRESHOLD`` to 10 and the sender rule of the revision B interface
specification, section 4.3. Revision B runs eleven of revision A's cases as
they are, and ``--check --revision B`` confirms that its model writes the
same files for them. The ``timeout`` case is left out, because its overflow
phases and its tail at position 511 break the revision B sender rule. The
sign-off bench allows twelve runs, so the new tests are gathered in one
case, ``revb_timeout``.

10.2 Entries and checks
-----------------------

The patch adds the stimulus entries and checks of the following table.

======================= ====================================================================
Entry or check          Action
======================= ====================================================================
``READY_LEVEL`` (0x13)  hold ``log_valid`` low for ``argument`` cycles (at least 16), then
                        ``log_ready`` must equal bit 0 for 8 cycles; the model predicts the
                        level only where every closed segment has retired
``NO_PAUSE`` (0x14)     each of the next ``argument`` ``SEND`` entries, sent with no idle
                        cycle, must be accepted in the first cycle in which it is offered
``ROLLBACK`` read with  bit 8 must also agree with the cause of the last rollback in the
the full mask           expected list (1 after cause 13, 0 after any other)
``ROLLBACK`` in a core  in ``revb_timeout`` the testbench reads ``ROLLBACK`` from cycle 10 of
reset                   every core reset; it must read 0 and finish before the release
======================= ====================================================================

10.3 The ``revb_timeout`` run
-----------------------------

The phases of ``revb_timeout`` are given in the following table.

=================================== ===========================================================
Phase                               Checks
=================================== ===========================================================
power-on, two segments              ``ROLLBACK`` reads 0 before any rollback
timeout (``WATCHDOG`` = 16, divide) bit 8 set with cause 13, and kept through two commits
second timeout                      bit 8 still set
tail PC failure                     bit 8 cleared, cause 11
timeout, then a lite reset of 20    bit 8 kept, read in the first lite cycle after the release
lite cycles while three segments    and again after the segments commit; ``ENABLE`` back at its
replay                              reset value
core reset of 40 cycles in a        ``ROLLBACK`` 0 inside the reset, in the first lite cycle
filling segment                     after it and after two commits
timeout after the core reset        bit 8 set; ``ROLLBACKS`` 1
body of 493 records                 the tail ends at position 510 and the segment commits
11, then 10 free records            ``log_ready`` high at both; the checkpoint at 10 free, sent
                                    after the level check, has no refused record
full-rate segment                   493 body records and the checkpoint at 10 free, 502 records
                                    with no refused cycle
body record at exactly 10 free      ``log_ready`` high at 10 free, low at 9 and still low 200
(against the sender rule)           cycles later; a core reset frees the link and two segments
                                    commit
=================================== ===========================================================

10.4 Limits
-----------

* An overflow cannot arise from a revision B link, so bit 8 after an
  overflow rollback is not checked.
* ``READY_LEVEL`` judges settled levels only. After a body record that
  leaves 9 free, the one further record that the interface specification
  allows is not part of the case.
* The status bit is read only between events, so the cycle in which a
  rollback changes it is not checked.
