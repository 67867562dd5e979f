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
and L1 was found in the routed layout. The plan was then changed for L1,
for the top floorplan and for vector declarations, and the changes were
read against the requirements and the whole plan in the same way, which
gave T1 to T4.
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
     - Message model; revision B run ``revb_timeout`` (10, 9 and 11 free,
       a checkpoint sent without pause at exactly 10)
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
     - ``lite_phase`` is the clock controller's divider phase, not an
       AXI4-Lite signal, so it enters on the west edge beside ``clk`` with
       the west edge's ``clk`` input budget of 553 ps, which leaves 273 ps
       inside as on the log link. The AXI4-Lite ports keep 680 ps against
       ``lite_clk``. Before this change the trees were rebuilt of SLVT
       buffers, which halved the hold miss but opened no window.
     - Top sign-off slack at SS and FF in both modes: met in run 53
       (runs 26 to 40 show the miss before the change)
   * - T1
     - Moving the lite registers under an east-column cache puts them more
       than 430 um from the retire unit, and the respin must reach them
       from the rollback cause with spare gates and buffers alone.
     - serious
     - The lite registers and the retire unit share the south end of the
       west strip (a placement region in the top's floorplan script). The
       timeout bit takes bit 8 of ``ROLLBACK``, whose read-data flop and
       multiplexer already serve other registers, and the respin's ECO
       script is tried on the routed base before base sign-off.
     - Trial ECO on the routed top (record ``respin_trial``), then the
       ECO of release 1.0 (run 67): status bit setup +27.7 ps at SS with
       spares in the record channel, revision B SIGNOFF PASS
   * - T2
     - With the cache's north edge on the die's north edge, its west edge
       meets the record channel at the foot of a data column and its tag
       macros, where no pin fits and no wire reaches bank 1.
     - serious
     - The cache keeps its pins at the top of its west edge. The fill
       fabric's cache-side registers stand in the channel beside the cache
       and its tile-side registers at the record channel, so the fill path
       is registered at both ends.
     - Top routed timing on the fill paths (top sign-off slack, met in
       runs 53 and 66)
   * - T3
     - The tile was drawn at 61.0% starting utilization against the
       specification's 62%.
     - moderate
     - The tile is 3.24 um narrower (202.824 x 196.02 um), which gives
       62% of the frozen netlist's cell and macro area. Shortening it by as
       much took the height from the spine, and global routing then led
       nets between bands through the gaps of the log macro columns. Its
       die area goal is at most 39,800 um2.
     - Floorplan check (62.1%) and the tile's ``die_area_um2`` sign-off
       goal (39,758 um2, runs 51 and 64)
   * - T4
     - The rewired spare flop keeps its spare's instance name while the
       patched RTL declares a new register, so a check that pairs
       registers by name leaves both without a partner.
     - moderate
     - The ECO renames the rewired flop to the patched RTL's register
       name, which changes no layer.
     - Revision B's ``rtl``, ``equiv`` and ``frozen`` checks, run 67
       (trial ECO first)
