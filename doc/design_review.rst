.. ===========================================================================
.. design_review.rst : review findings, fixes and their tests
.. ===========================================================================

==============================================
Saitama-CHK checker array: design review
==============================================

1. Scope
========

The plan was reviewed against the requirements alone, before design work,
by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the hazards of the link protocol. A second reading of the plan
added the cases S1 to S6. Faults found later, by the protocol models and by
a reading of the RTL against the specification, are listed as F1 to F6,
and L1 was found in the routed layout.
Each finding below gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. A run named here is one of the top-level testbench runs listed in the
verification plan, or a layout run recorded under ``runs/``.

2. Findings
===========

The findings and their fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A header that takes the last free checker drops ready two or three
       cycles later, and its remaining register records are refused. With
       two enabled checkers the old segment never closes (deadlock).
     - serious
     - Ready's next state is held high while the eight register records
       are due, and the free count moves to the new log at the header.
     - Pipeline model; runs ``last_free`` and ``workload``
   * - R2
     - A 500-instruction window that hits a 1 KiB L0 must loop, and a taken
       branch resolved in execute costs 3 cycles, so the IPC is 99%.
     - serious
     - Branch target buffer in fetch 1; IPC measured over a warmed loop.
     - Run ``workload`` (``checker_ipc_pct``)
   * - R3
     - The start flag was set only after a rollback, so after power-on
       every header was discarded.
     - serious
     - The sender also sets the start flag on its first checkpoint after
       reset.
     - Run ``core_reset`` (power-on part)
   * - R4
     - After a core reset in mid-checkpoint, a register value that looks
       like a header opens a false segment.
     - serious
     - ``rst_n`` also resets the sender, and the dispatcher counts register
       records while it discards.
     - Message model; run ``core_reset``
   * - R5
     - With asynchronous reset assertion, a record is accepted in the cycle
       in which the logic behind ``log_ready`` is already in reset.
     - serious
     - Each reset is synchronized on assertion and release; port handshake
       flops enter reset a cycle early and leave it a cycle late.
     - Runs ``core_reset`` and ``lite_reset``
   * - R6
     - With the lite phase flop in the core reset domain, a core reset
       stops or doubles the lite clock.
     - serious
     - Divide-by-two flop with no reset, loaded from ``lite_phase`` only
       during the lite reset.
     - Runs ``core_reset`` and ``lite_reset``
   * - R7
     - A one-cycle rollback event is sampled by the lite clock on every
       second edge, so half of the causes are lost.
     - serious
     - Cause held in ``clk`` flops in the retire unit and read as a level.
     - Run ``lite_cause``
   * - R8
     - Turned macros do not fit the tile's rows, and their M4 supply
       stripes run parallel to the M5 straps.
     - serious
     - Upright macros, vertical checker bands, routing spine along the port
       edge.
     - First floorplan and grid run at each level
   * - R9
     - The IR-drop share at the top, fed at one point per bump, exceeds
       its 1.5%.
     - serious
     - 0.5% inside a partition and 2.0% at the top, fed along the straps
       under each bump.
     - IR check at every level in the first full pass
   * - R10
     - SRAM hold by clock skew alone shrinks at FF below the 63 ps needed.
     - minor
     - Lead stated at FF, delay cells for the rest, in the tile's budget.
     - Hold at FF after the tile's first clock tree
   * - S1
     - Revision B: after a body record leaves exactly 9 free records, ready
       stays low and no checkpoint can close the log (link hangs).
     - serious
     - The revision B sender starts its checkpoint with 10 or more free
       records and sends no body record at exactly 10.
     - Message model; revision B testbench run at the boundary
   * - S2
     - A rollback inside a checkpoint, followed by a sender that flushes
       its queue, loses framing for good.
     - serious
     - The sender completes every checkpoint whose header was accepted
       before its start header.
     - Message model; run ``rollback_positions`` (all nine positions)
   * - S3
     - After a rollback, headers discarded by the dispatcher make the
       block's segment IDs and the sender's differ.
     - serious
     - Each start header opens segment 0 and each later accepted header
       adds one, on both sides.
     - Message model; run ``rollback_positions`` (second rollback)
   * - S4
     - A pass result still in the status pipeline when its segment is
       aborted is kept and later commits the checker's next segment
       unchecked.
     - serious
     - Each allocation carries a tag bit that returns with the result; a
       result with a stale tag is ignored.
     - Pipeline model; run ``younger``
   * - S5
     - A fill requested before an abort arrives after the checker's next
       miss and is stored under the wrong tag.
     - serious
     - An abort never cancels an issued fill; the L0 keeps its miss and
       address until the whole line has returned.
     - Run ``caches`` (abort with a fill pending, then a miss on another
       line by the same checker)
   * - S6
     - During an invalidate, an L0 refills from a shared set that is not
       yet cleared and keeps the old line.
     - serious
     - The invalidate blocks lookups, drains fills, clears the shared tags,
       then the L0 tags, and only then responds; the same after core reset.
     - Run ``caches``
   * - F1
     - An overflowed segment's checker is never started, so after its
       rollback it still shows an old result under the same tag, which a
       later allocation could take for its own.
     - serious
     - A rollback aborts every checker that holds a segment, the failing
       one included.
     - Pipeline model; run ``timeout`` (overflow phases)
   * - F2
     - An illegal load or store encoding (LWU, LD, a store with funct3
       100) was checked as a memory access and could commit.
     - serious
     - Illegal ranks ahead of every other check of the instruction.
     - Run ``mismatch`` (the five illegal load and store encodings over
       matching records)
   * - F3
     - An abort in the last cycle of the head load left fetch valid in an
       idle checker, which later sent a stale fill request.
     - minor
     - Fetch starts only if no abort or start arrives in that cycle.
     - Run ``caches`` (aborts over the whole head load, with a burst
       count after the restart); the last cycle itself is not visible at
       the ports
   * - F4
     - During the lite reset a stuck ``lite_phase`` stopped the lite clock
       or ran it at full rate.
     - minor
     - The divider takes the phase only when it has just changed, and
       rises only from low.
     - Run ``lite_reset``; the four-state reset check
   * - F5
     - With ``ENABLE`` left at one checker, no segment can close and the
       link stalls.
     - minor
     - None in the design, because a segment needs a free checker for the
       next one. The interface requires two enabled checkers.
     - Run ``last_free`` (two checkers)
   * - F6
     - Read literally, the ready rule counts the record at the pins, which
       would refuse the first register record of a revision B checkpoint
       sent with exactly 10 free records.
     - serious
     - Ready's next state uses flops only, and the interface states the
       rule as built.
     - Pipeline model (``broken-pipeline-count-offered`` fails)
   * - L1
     - The lite phase pin is sampled on ``clk`` with 680 ps of the 851 ps
       period outside. Its budget counts from a reference register's clock
       arrival, which is derated early for hold and late for setup, while
       the capturing register is derated the other way, with no credit for
       the shared part of the tree. At a mean insertion of 420 ps at SS
       (run 31) that costs about 84 ps, and with the register's setup
       (35.5 ps) and hold, the clock uncertainty and the input path, no
       delay meets both checks: the repair after routing met hold with
       three buffers and left setup at -65.6 ps.
     - serious
     - None in the design. The trees were rebuilt of SLVT buffers (mean
       insertion at the top from about 630 to 420 ps), which halved the
       hold miss of run 26 but did not open a window. Meeting the budget
       needs a tree of about 250 ps at the top, or a smaller budget on
       this one pin; both change the plan, so the miss stays listed in
       the sign-off pending list. Clocking the capture register ahead of
       the tree (useful skew) was weighed on the paths of run 36 and not
       built: at SS the setup and hold slacks of this pin add up to about
       8 ps whatever the register's clock arrival, and the FF hold miss
       (-26.9 ps) needs the register about 40 ps (SS) ahead of the mean
       arrival with an SLVT scan flop, against the port-skew limit of
       42.55 ps (5% of the period), which leaves about 2 ps for every
       other change of the routed layout.
     - Runs 26, 31, 32 and 36, routed top
