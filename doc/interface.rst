.. ===========================================================================
.. interface.rst : ports, records, registers and ordering rules
.. ===========================================================================

=========================================
Saitama-CHK checker array: interface
=========================================

1. Design
=========

The checker array receives the committed load and store stream of one
RV32IM main core over the log link, replays each segment between two
checkpoints on one of its in-order checkers, and reports in segment order
whether the segment commits or must be rolled back. Instruction lines come
from the L2 over an AXI4 read port. Software configures the array over an
AXI4-Lite slave port.

All names and sizes below are those of revision A. Revision B changes only
``READY_THRESHOLD`` (section 4.3) and adds the timeout status bit (section 8).

2. Top-level ports
==================

2.1 Clock, reset and test
-------------------------

The clock and reset ports are listed in the following table.

=============== ===== ====== ===================================================
Port            Dir   Width  Description
=============== ===== ====== ===================================================
``clk``         in    1      core clock, 1.175 GHz (851 ps)
``rst_n``       in    1      core reset, active low, asynchronous to ``clk``
``lite_rst_n``  in    1      AXI4-Lite reset (ARESETn), active low, asynchronous
``lite_phase``  in    1      divider phase from the clock controller, on ``clk``
``scan_en``     in    1      scan shift enable
``scan_in``     in    12     scan chain inputs
``scan_out``    out   12     scan chain outputs (no function outside shift)
=============== ===== ====== ===================================================

``clk`` and ``lite_phase`` enter side by side at the middle of the west
edge, because the chip's clock controller drives both. ``lite_phase`` is
timed against ``clk`` with the west edge's input budget of 553 ps.

2.2 Log link (west edge)
------------------------

The log link is a valid/ready interface on ``clk``. A record is transferred
at a rising edge of ``clk`` where ``log_valid`` and ``log_ready`` are both
high.

=============== ===== ====== ===================================================
Port            Dir   Width  Description
=============== ===== ====== ===================================================
``log_valid``   in    1      record valid
``log_data``    in    128    record (section 3)
``log_ready``   out   1      record accepted; driven straight from a flop
=============== ===== ====== ===================================================

2.3 Retire (west edge)
----------------------

Each retire event is a single-cycle pulse. Commit and rollback are never
high in the same cycle.

==================== ===== ====== ==============================================
Port                 Dir   Width  Description
==================== ===== ====== ==============================================
``retire_commit``    out   1      oldest segment passed its check
``retire_rollback``  out   1      oldest segment failed; younger ones dropped
``retire_segment``   out   16     segment ID of the event; 0 when idle
==================== ===== ====== ==============================================

2.4 AXI4 read master (north edge)
---------------------------------

The AXI4 read port is on ``clk`` and is reset by ``rst_n`` (ARESETn). It
issues 4-beat INCR bursts of 16-byte beats (``ARLEN`` 3, ``ARSIZE`` 4,
``ARBURST`` 1) with ``ARID`` equal to the bank number. At most one burst per
bank is outstanding. ``axi_rready`` is high whenever the block is out of
reset.

================= ===== ====== ================================================
Port              Dir   Width  Description
================= ===== ====== ================================================
``axi_arvalid``   out   1      address valid
``axi_arready``   in    1      address ready
``axi_araddr``    out   32     line address, 64-byte aligned
``axi_arlen``     out   8      always 3
``axi_arsize``    out   3      always 4
``axi_arburst``   out   2      always 1 (INCR)
``axi_arid``      out   1      bank number
``axi_rvalid``    in    1      read data valid
``axi_rready``    out   1      read data ready
``axi_rdata``     in    128    read data
``axi_rresp``     in    2      read response; any value other than OKAY
                               is treated as OKAY (section 9.6)
``axi_rlast``     in    1      last beat
``axi_rid``       in    1      bank number
================= ===== ====== ================================================

2.5 AXI4-Lite slave (south edge)
--------------------------------

The AXI4-Lite port is on ``lite_clk``, half the core rate (section 7). Each
channel has its usual handshake. The address is a byte address; bits 1:0
are ignored, and ``lite_wstrb`` is ignored (every write is a full word).

================= ===== ====== ================================================
Port              Dir   Width  Description
================= ===== ====== ================================================
``lite_awvalid``  in    1      write address valid
``lite_awready``  out   1      write address ready
``lite_awaddr``   in    12     write address
``lite_wvalid``   in    1      write data valid
``lite_wready``   out   1      write data ready
``lite_wdata``    in    32     write data
``lite_wstrb``    in    4      write strobes (ignored)
``lite_bvalid``   out   1      write response valid
``lite_bready``   in    1      write response ready
``lite_bresp``    out   2      write response, always OKAY
``lite_arvalid``  in    1      read address valid
``lite_arready``  out   1      read address ready
``lite_araddr``   in    12     read address
``lite_rvalid``   out   1      read data valid
``lite_rready``   in    1      read data ready
``lite_rdata``    out   32     read data
``lite_rresp``    out   2      read response, always OKAY
================= ===== ====== ================================================

3. Records
==========

Every record is 128 bits. Bits 127:126 of a load, store or header record
give its kind. The eight register records that follow a header have no
kind field and are identified by their position.

================ ======= =====================================================
Kind             127:126 Meaning
================ ======= =====================================================
Load             ``00``  one committed load
Store            ``01``  one committed store
Header           ``10``  first record of a checkpoint
Reserved         ``11``  treated as a body record of no valid kind
================ ======= =====================================================

The fields of a load or store record are given in the following table.

========= ==================================================================
Bits      Field
========= ==================================================================
127:126   kind
125:124   size: 0 byte, 1 halfword, 2 word (3 is never valid)
123:64    zero
63:32     byte address of the access
31:0      data, right-aligned, bytes above the size zero; for a load, the
          memory value before any sign extension
========= ==================================================================

The fields of a header record are given in the following table. The sender
writes zero in bits 119:96. The dispatcher replaces them before the record
is written to a log, so that the same word serves as the closing segment's
tail and the new segment's head. A start header closes no segment, and its
closing checker and segment fields are written as zero.

========= ==================================================================
Bits      Field
========= ==================================================================
127:126   ``10``
125       start flag
124:120   zero
119:116   checker ID of the closing segment (written by the dispatcher)
115:112   checker ID of the new segment (written by the dispatcher)
111:96    segment ID of the closing segment (written by the dispatcher)
95:64     zero
63:32     number of instructions committed in the closing segment
31:0      PC of the next instruction to commit
========= ==================================================================

Register record ``r`` (1 to 8, counting from the header) holds registers
``x(4r-4)`` in bits 31:0, ``x(4r-3)`` in bits 63:32, ``x(4r-2)`` in bits
95:64 and ``x(4r-1)`` in bits 127:96. The field of ``x0`` is ignored.

4. Log link rules
=================

4.1 Segments and checkpoints
----------------------------

A checkpoint is a header followed by its eight register records, sent with
no other record between them. The records between two checkpoints are the
body of one segment. The checkpoint at the end of a segment is its tail and
also the head of the next segment.

The sender sets the start flag on its first checkpoint after ``rst_n`` is
released and on its first checkpoint after each ``retire_rollback``. A
header with the start flag opens segment 0. Each later header accepted while
a segment is filling closes it and opens the next, whose ID is one higher
(modulo 2^16). The sender counts in the same way.

After reset and after a rollback the dispatcher discards records until a
header with the start flag arrives. While it discards, it still counts the
eight register records after each header, so a register value that looks
like a header is never taken for one. A header with the start flag that
arrives while a segment is filling is taken as an ordinary header (the flag
is ignored).

The sender completes every checkpoint whose header was accepted, even after
a rollback, before it sends its start header. Otherwise ``log_valid`` stays
high until its record is accepted, except that the sender may withdraw an
offered record when it sees ``retire_rollback``.

4.2 Log capacity
----------------

Each checker's log holds 512 records: the head (9 records) at positions 0 to
8, the body from position 9, and the tail directly after the body. The free
count of the filling log is 512 minus the records written to it, so it is
503 once the head is written.

4.3 Ready
---------

``log_ready`` is driven from a flop whose next state depends on flops only,
so the record offered at the pins in the current cycle is not counted. The
next state is high in either of these cases:

* two or more register records of an accepted header are still due
  (counted after the record in the capture flops), or the last one is due
  and ``log_ready`` is low;
* the filling log has at least ``READY_THRESHOLD`` free records after the
  captured record (always true while records are discarded), some enabled
  checker is free, and the registered lowest-free choice is valid.

The free count moves to the new log when a header is captured. A high
``log_ready`` therefore leaves room for at least ``READY_THRESHOLD - 1``
records after the one it accepts, and one more record than the threshold
suggests can be accepted after a body record that falls below it. A header
sent with exactly ``READY_THRESHOLD`` free records is followed by eight
register records with no pause.

================ ======== ===========================================================
Revision         Value    Sender rule
================ ======== ===========================================================
A                2        starts a checkpoint only while 9 or more records are free
B                10       starts a checkpoint only while 10 or more records are
                          free, and sends no body record while exactly 10 are free
================ ======== ===========================================================

A sender that breaks its rule can leave ``log_ready`` low for good (for
example a body record that leaves 1 free in revision A); only ``rst_n``
recovers the link then.

4.4 Overflow
------------

A checkpoint started with fewer than 9 free records does not fit. Its tail
records beyond position 511 are dropped, and the closing segment is recorded
as failed with cause overflow (code 14) without being replayed. It rolls
back when it becomes the oldest segment.

4.5 Throughput
--------------

The link accepts one record per cycle, with no bubble at a segment change,
while a free enabled checker exists and the filling log is above the
threshold.

5. Checking
===========

5.1 Replay
----------

A closed segment is replayed by its checker from the head's PC and
registers. Each load takes its value from the next unread body record, and
each store is compared with the next unread body record. After the number of
instructions given in the tail's header, the checker compares its registers
``x1`` to ``x31`` and its PC with the tail.

The checker implements RV32I and the M extension. FENCE and FENCE.I are
no-ops. ECALL, EBREAK, CSR instructions and every other encoding are illegal,
and so is a taken branch or jump to an address that is not word-aligned.
Misaligned loads and stores are executed as their address gives them, with
no exception, and are compared as recorded. Bits of a load record's data
above the access size are not checked. An illegal instruction on a
mispredicted path is never reported.

5.2 Failure causes
------------------

A segment fails at the first mismatch that its checker finds, with the cause
given in the following table.

==== =============== ========================================================
Code Cause           Condition
==== =============== ========================================================
1    load address    the record's address differs from the load's
2    load size       the record's size differs from the load's
3    load kind       the next body record is not a load
4    store address   the record's address differs from the store's
5    store data      the record's data differs in the stored bytes
6    store size      the record's size differs from the store's
7    store kind      the next body record is not a store
8    underflow       a load or store finds no unread body record
9    leftover        body records remain unread after the last instruction
10   tail register   a register differs from the tail
11   tail PC         the PC differs from the tail's header
12   illegal         an instruction outside RV32IM
13   timeout         no instruction retired for WATCHDOG cycles
14   overflow        the tail did not fit in the log (section 4.4)
==== =============== ========================================================

An illegal instruction (12) is reported ahead of every other check of the
same instruction, and underflow (8) ahead of the record checks. Causes 1 to
3 are checked in that order for one load, and 4 to 7 for one store in the
order 7, 6, 4, 5. After the last instruction the checker looks for leftover
records, then compares the registers, then the PC, and reports the first
that fails. A zero-instruction segment is valid, fetches nothing and only
compares its tail.

The L0 cache and the branch target buffer keep their contents from one
segment to the next. Only a core reset and an invalidate write clear the
L0, and only a core reset clears the branch target buffer.

5.3 Latencies
-------------

A checker retires one instruction per cycle while it hits in its L0 cache.
A dependent instruction may follow an ALU or load instruction in the next
cycle. The branch target buffer has 16 entries and predicts taken branches
and JAL. A taken branch or JAL that it predicts costs no cycle. One that it
does not predict, a mispredicted branch and every JALR cost 3 cycles. A
multiply result is available to the second instruction after it (one stall
cycle for a dependent next instruction). A divide or remainder stalls the
pipeline for 33 cycles.

A segment carries a fixed overhead besides its instructions: the checker
reads the head and the tail's header before the first fetch and compares the
tail after the last instruction. For a zero-instruction segment the tail's
PC is compared in the 56th cycle after the checker's start (start in cycle
0, comparison in cycle 55), whatever the data. Of the end checks, only this
compare is given a fixed cycle.

The watchdog counts from the end of the head load to the last retirement
and is reloaded with the current ``WATCHDOG`` value at every retirement. A
``WATCHDOG`` value of 0 acts as 1. ``PERF`` counts only instructions that
passed their checks.

6. Retire and rollback
======================

Segments retire in the order in which they were opened. When the oldest
segment's checker reports pass, ``retire_commit`` pulses with its ID and the
checker is freed. When it reports fail, ``retire_rollback`` pulses with its
ID, every younger segment is aborted and its checker freed, and the filling
segment is discarded. A younger segment that fails waits until it is the
oldest. A result that a checker reports for an allocation that has already
been aborted is ignored (each allocation carries a tag bit). A rollback
aborts every checker that holds a segment, the failing one included. The
retire unit retires at most one segment every second cycle.

The rollback latency is counted from the cycle in which a checker's
comparator detects the mismatch to the cycle in which ``retire_rollback`` is
high at the pins. It is at most 6 cycles. For a zero-instruction segment
whose tail PC differs from its head PC, detection takes place a fixed
number of cycles after the acceptance of the tail's last register record,
given in the following table, so that the latency can be measured at the
ports.

=================================== ===========
Event                               Cycle
=================================== ===========
last tail record accepted           0
tail PC mismatch detected           60 (``DETECT_TAIL_PC``)
``retire_rollback`` high            at most 66
=================================== ===========

Cycle 0 is the cycle in which ``log_valid`` and ``log_ready`` are both high
for the last tail record.

7. Clocks and resets
====================

``lite_clk`` is a gated branch of ``clk`` at half its rate, enabled by a
divide-by-two flop that no reset clears. While the synchronized
``lite_rst_n`` is asserted, the flop follows ``lite_phase`` (registered once
on ``clk``), so that ``lite_clk`` rises at clock edge ``k + 2`` for every
edge ``k`` at which ``lite_phase`` is sampled high. The master drives
``lite_phase`` high at the ``clk`` edges at which its own clock rises, and
the two clocks are then in step. While it follows, the flop rises only from
low and never stays low for more than two cycles, so a stuck or glitching
``lite_phase`` stretches one lite cycle at most and never stops the lite
clock or runs it at full rate. After the lite reset the flop only toggles.
A core reset does not touch it.

Each reset is synchronized in its own domain, on assertion and on release,
by two flops. The handshake flops of a port (``log_ready``, the AXI4 and
AXI4-Lite ready and valid outputs) enter reset one cycle before the logic
behind them and leave it one cycle after. ``rst_n`` must be held low for at
least 4 ``clk`` cycles and ``lite_rst_n`` for at least 4 ``lite_clk`` cycles
(8 ``clk`` cycles), so that the handshake outputs of each reset's ports are
low before its pin is released. Shorter pulses are not allowed. No port
accepts a transfer while the logic behind it is in reset.

7.1 Core reset alone
--------------------

``rst_n`` resets everything but ``lite_regs`` and the lite clock divider.
Segments in flight, records in the dispatcher and fills in flight are
dropped, with no retire event. ``log_ready`` is low from the first cycle in
which the synchronized reset is seen until one cycle after the logic leaves
reset. Both instruction caches are invalidated by the same sequence as an
invalidate write before any fetch is served. The lite clock keeps running,
and AXI4-Lite transfers in progress complete normally. Registers held in the
core domain (section 8) read their reset values while the core is in reset
and after it.

7.2 AXI4-Lite reset alone
-------------------------

``lite_rst_n`` resets ``lite_regs`` to the values of section 8 and holds
the AXI4-Lite handshake outputs low. A transfer in progress is dropped. The
core domain keeps running. The checker enable mask and the watchdog limit
return to their reset values, so checking goes on with every checker
enabled.

8. Registers
============

The registers are 32 bits wide. Reserved bits read 0 and ignore writes.

======= ================== ===== ============ ==============================================
Offset  Name               Type  Reset        Fields
======= ================== ===== ============ ==============================================
0x000   ``ID``             RO    0x4348_4B10  constant
0x004   ``CONFIG``         RO    see fields   7:0 number of checkers, 15:8 checkers per tile
0x008   ``ENABLE``         RW    0x0000_FFFF  15:0 checker enable mask
0x00C   ``WATCHDOG``       RW    0x0000_0800  15:0 cycles without a retirement before timeout
0x010   ``INVALIDATE``     WO    --           0 write 1 to invalidate both cache levels,
                                              reads 0
0x014   ``BUSY``           RO    0            15:0 checkers holding a segment
0x018   ``ROLLBACK``       RO    0            3:0 cause of the last rollback, 8 timeout
                                              status (revision B), 31:16 its segment ID
0x01C   ``COMMITS``        RO    0            31:0 segments committed
0x020   ``ROLLBACKS``      RO    0            31:0 rollbacks
0x024   ``PERF``           RO    0            15:0 cycles from the first to the last
                                              retirement of the last committed segment,
                                              both counted, 31:16 its instruction count,
                                              both fields saturating at 0xFFFF
======= ================== ===== ============ ==============================================

A read of an unlisted offset returns 0. ``INVALIDATE`` returns its write
response only after both cache levels are invalid (section 9.5).

9. Ordering and collisions
==========================

9.1 Head and tail in one cycle
------------------------------

Each checkpoint record is written to the old log's tail and the new log's
head in the same cycle, from one data word. The two logs belong to
different checkers, so the writes never meet.

9.2 Core-domain registers read over AXI4-Lite
---------------------------------------------

``BUSY``, ``ROLLBACK``, ``COMMITS``, ``ROLLBACKS`` and ``PERF`` are held in
``clk`` flops and read as levels. A read returns the value at the
``lite_clk`` edge at which the read address is accepted. An update at that
same edge is not seen by that read, and is seen by the next.

``COMMITS`` and ``PERF`` change at the ``clk`` edge at which
``retire_commit`` rises at the pins, and ``ROLLBACKS`` and ``ROLLBACK`` at
the edge at which ``retire_rollback`` rises. A checker's ``BUSY`` bit rises
at the first ``clk`` edge after the transfer edge of the header that takes
the checker, and falls at the first edge after the edge at which the commit
pulse of its segment rises. A rollback clears, at the edge at which
``retire_rollback`` rises, the bits of the filling segment's checker and of
the checker of a segment whose last tail record is still due or was
transferred at that edge or the edge before it, and every other bit at the
first edge after it. A header transferred at the first edge after the
one at which a checker's bit falls, or later, can take that checker, which
after a commit is the second edge after ``retire_commit`` rises.

9.3 Configuration writes
------------------------

A header transferred at the first or second ``clk`` edge after the edge at
which a write to ``ENABLE`` is accepted is allocated under the old mask, and
one transferred at the third edge or later under the new mask. A write to
``WATCHDOG`` takes effect for segment starts from the second ``clk`` cycle
after the write is accepted, and for a running segment at its first
retirement after that cycle. Disabling a busy checker does not abort its
segment. A read accepted at the same ``lite_clk`` edge as a write to the
same register returns the old value.

``ENABLE`` must keep at least two checkers enabled. A segment can only close
when a free enabled checker can take the next one, so with one checker
enabled the link stops once that checker holds a segment, and with none it
takes no record but the register records still due. A core reset does not
change ``ENABLE``, so the link stops again after it, and only a write to
``ENABLE`` or a lite reset (section 7.2) restarts it.

9.4 Two checkers missing on one line
------------------------------------

Fill requests to one bank are served one at a time, in round-robin order
between tiles. The first request for a line misses and fills it; the second
is served after it and hits.

9.5 Invalidate during fills
---------------------------

An invalidate write blocks new lookups in the shared cache, lets the fill in
progress in each bank complete and return its line, clears every shared tag,
then clears every L0 tag, and only then gives its write response. A request
that arrives during the sequence waits and is served after it.

A write can be accepted while an earlier sequence still runs, one started
by a core reset or by a write whose transfer a lite reset dropped. It is
then answered at the end of that sequence or of a sequence that follows it,
and a fill waiting at the end of the first sequence may be served before
the second begins.

9.6 AXI4 errors
---------------

The block has no error path for instruction fetch. An ``RRESP`` other than
OKAY is ignored and its data are used; a replay that then fails is rolled
back in the usual way.

9.7 Rollback with transfers in flight
-------------------------------------

A rollback does not cancel an issued fill: the L0 keeps its miss pending,
with its address, until the whole line has returned and been written, and
only then issues another request. AXI4 bursts in flight complete. Records
accepted after the rollback pulse are handled by the discard rule of
section 4.1.

10. Partition ports
===================

The partitions are registered at every port on both sides, with no logic
between the flop and the pin. ``C`` is ``CHECKERS_PER_TILE``. Checker ``k``
of the array is local checker ``k mod C`` of tile ``k / C``.

10.1 ``checker_tile``
---------------------

========================= ===== ======== ============================================
Port                      Dir   Width    Description
========================= ===== ======== ============================================
``clk``                   in    1        core clock
``rst_n``                 in    1        synchronous reset from the top, active low
``scan_en``               in    1        scan shift enable
``scan_in``               in    2        scan chain inputs
``scan_out``              out   2        scan chain outputs
``rec_data``              in    128      record word
``rec_index``             in    4        position in the checkpoint (0 header, 1-8)
``rec_body_we``           in    C        append ``rec_data`` to local checker's body
``rec_head_we``           in    C        write head position ``rec_index``
``rec_tail_we``           in    C        write tail position ``rec_index``
``seg_start``             in    C        start replay (pulse)
``seg_tag``               in    C        allocation tag, taken at ``seg_start``
``seg_abort``             in    C        abort the local checker's segment (pulse)
``seg_done``              out   C        result valid (level, until next start/abort)
``seg_fail``              out   C        result is a failure
``seg_cause``             out   4C       failure cause
``seg_tag_out``           out   C        tag of the allocation the result belongs to
``seg_cycles``            out   16C      cycles from first to last retirement
``seg_retired``           out   16C      instructions retired (saturating)
``cfg_watchdog``          in    16       watchdog limit
``cfg_l0_invalidate``     in    1        clear every L0 tag (pulse)
``fill_req_valid``        out   1        line request (pulse; one outstanding)
``fill_req_addr``         out   26       line address (bits 31:6)
``fill_rsp_valid``        in    1        fill beat valid
``fill_rsp_data``         in    128      fill beat, beats in address order
``fill_rsp_last``         in    1        fourth beat
========================= ===== ======== ============================================

10.2 ``shared_icache``
----------------------

========================= ===== ======== ============================================
Port                      Dir   Width    Description
========================= ===== ======== ============================================
``clk``                   in    1        core clock
``rst_n``                 in    1        synchronous reset from the top, active low
``scan_en``               in    1        scan shift enable
``scan_in``               in    2        scan chain inputs
``scan_out``              out   2        scan chain outputs
``fill_req_valid``        in    2        request to bank b (pulse, only while idle)
``fill_req_addr``         in    2x26     line address
``fill_req_id``           in    2x2      requesting tile, returned with the data
``fill_rsp_valid``        out   2        beat valid
``fill_rsp_data``         out   2x128    beat
``fill_rsp_last``         out   2        fourth beat
``fill_rsp_id``           out   2x2      requesting tile
``cfg_invalidate``        in    1        start the invalidate sequence (pulse)
``cfg_inval_busy``        out   1        invalidate or reset sequence running
``axi_*``                 --    --       AXI4 read master, as section 2.4
========================= ===== ======== ============================================
