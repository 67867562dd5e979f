.. ===========================================================================
.. specification.rst : checker array design specification
.. ===========================================================================

==============================================
Saitama-CHK checker array: specification
==============================================

1. Design
=========

The checker array verifies the committed instruction stream of one RV32IM
out-of-order main core. Between two checkpoints the main core sends one
128-bit record per committed load or store over the log link, and at each
checkpoint it sends a header and its 32 registers in nine records. A
dispatcher writes each segment into the log of the lowest-numbered free
checker. When the next checkpoint closes the segment, that checker replays
it from the head state, takes load values from the log, compares every store
and finally compares its registers and PC with the tail. Segments retire in
the order in which they were opened. The oldest segment either commits or
raises rollback with its segment ID.

The ports, records, registers and ordering rules are given in the interface
specification (Saitama-CHK checker array: interface). This document gives
the structure, the clocking, the budgets and the physical plan.

The block runs at 1.175 GHz (851 ps) at the SS corner (0.63 V, 100 C) with
5% on-chip variation, 25 ps setup and 8 ps hold uncertainty. Setup is signed
off at SS and hold at SS and FF.

2. Hierarchy
============

The block has three levels, listed in the following table. The partitions
are hardened once and placed as blocks at the top.

================== ========= ============================================= ========== ===========================
Level              Instances Contents                                      Estimate   Macros
================== ========= ============================================= ========== ===========================
``checker_array``  1         link capture, dispatcher, record channel,     20,000     none
                             retire unit, fill fabric, AXI4 slices,
                             AXI4-Lite registers, clocking and resets
``checker_tile``   4         ``CHECKERS_PER_TILE`` checkers with their     72,000     8 of 256x128, 4 of 256x32
                             logs and L0 caches, fill arbiter
``shared_icache``  1         two banks of the 32 KiB 4-way cache,          25,000     8 of 256x128, 8 of 64x21
                             AXI4 read master
================== ========= ============================================= ========== ===========================

``CHECKERS_PER_TILE`` (planned 4, accepted 2 to 4) is set from the first
synthesis of the tile, nearest 72,000 cells. Checker ``k`` sits in tile
``k / CHECKERS_PER_TILE``, so the lowest-free allocation leaves the higher
tiles clock-gated.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

One clock enters the block. The AXI4-Lite clock is a gated branch of it.

============ ================================================ ========= ======
Clock        Source                                           Period    Mode
============ ================================================ ========= ======
``clk``      port ``clk``                                     851 ps    func
``lite_clk`` output of the lite clock gate, edges 1, 2, 5     1702 ps   func
             of ``clk``
``clk``      port ``clk``, from the tester                    10 ns     shift
============ ================================================ ========= ======

The lite clock gate is enabled by a divide-by-two flop on ``clk`` that no
reset clears. While the lite reset is asserted the flop is loaded from
``lite_phase`` (registered once on ``clk``), and otherwise it only toggles.
The lite clock therefore never stops and never runs faster than half rate,
whatever ``lite_phase`` or the core reset does. In ``shift`` the gate's test
enable (``scan_en``) holds it open. Paths between ``clk`` and ``lite_clk``
are synchronous and fully timed.

3.2 Resets
----------

``rst_n`` resets the core domain (everything but the AXI4-Lite registers
and the lite clock divider). It is also the reset of the main core's link
sender and the ARESETn of the AXI4 read port. ``lite_rst_n`` resets the
AXI4-Lite registers and is the AXI4-Lite ARESETn. Each is synchronized by
two flops in its own domain, on assertion and on release. The port handshake
flops enter reset one cycle before the logic behind them and leave it one
cycle after. Every flop other than the synchronizers uses a synchronous
reset or none, because the kit's scan flops have no asynchronous reset.

3.3 Modes
---------

The modes are ``func`` and ``shift`` (scan shift at 100 MHz with
``scan_en`` high).

4. Port budgets
===============

Budgets are input and output delays against the mean clock arrival at the
port registers. The time left inside the block, after the 25 ps setup
uncertainty, is derived in the following table.

================ ======== ============ ========= =========================
Interface        Edge     Budget (ps)  Clock     Left inside (ps)
================ ======== ============ ========= =========================
Log link         west     553          clk       851 - 553 - 25 = 273
Lite clock phase west     553          clk       851 - 553 - 25 = 273
Retire           west     400          clk       851 - 400 - 25 = 426
AXI4 read        north    425          clk       851 - 425 - 25 = 401
AXI4-Lite        south    680          lite_clk  1702 - 680 - 25 = 997
================ ======== ============ ========= =========================

The link's 273 ps holds a pin-to-flop wire and a flop setup, so every link
input and ``lite_phase`` is captured in a flop at the west pins, and
``log_ready`` leaves straight from a flop. Every partition port is a flop at the pin on both
sides of the boundary, so each path across a boundary is one flop-to-flop
hop that carries the wire and no logic.

5. Link and dispatch
====================

The dispatcher captures each record at the pins, keeps the free count of the
filling log, the busy mask and the registered lowest-free choice, numbers
the segments, and writes each record to the logs through one channel stage
in the top and the tile's input flops. A checkpoint record goes to the old
log's tail and the new log's head in the same cycle. ``log_ready`` comes
straight from a flop whose next state combines the free count, the
all-busy term and the choice, and is held high while the eight register
records of an accepted header are due. The link rules are in the interface
specification, section 4.

6. Checker
==========

Each checker is a five-stage in-order RV32IM pipeline: fetch 1 (L0 tag
lookup in flops and branch target buffer), fetch 2 (L0 macro data), decode
(register read, bypass, log operand from the read-ahead queue), execute
(add, compare, shift, result mux and bypass in one cycle) and write-back. The
multiplier is pipelined and the divider is iterative. The log reader reads
records ahead into a small queue, so a load's value is ready in decode. A
watchdog fails the segment when nothing retires for the programmed number of
cycles. Each checker has its own clock gate, enabled only while its segment
runs or its state changes.

7. Retire and rollback
======================

The retire unit holds the closed segments in order. The rollback latency
from the comparator to the pins is at most 6 core cycles, which the main
core's rollback sequencer assumes. The flops on that path are listed in the
following table.

===== ================================================= ===============
Cycle Flop                                              Level
===== ================================================= ===============
1     checker fail flag, directly after the comparator  tile
2     tile ``seg_`` output flop at the partition pin    tile
3     channel stage (present for every tile)            top
4     retire unit decision flop                         top
5     ``retire_rollback`` output flop at the west pins  top
===== ================================================= ===============

One cycle is spare. The last rollback's cause and segment are held in
``clk`` flops in the retire unit and read by the AXI4-Lite registers as
levels, so a one-cycle event is never missed by the slower lite clock.

8. Instruction caches
=====================

Each checker's L0 is 1 KiB, direct-mapped, with 16 lines of 64 bytes, tags
in flops and data in one 256x32 macro. A miss requests the line through the
tile's fill port, one request per tile at a time. The shared cache has two
banks selected by address bit 6. Each bank has 64 sets of 4 ways, one 256x128
data macro and one 64x21 tag macro (valid, 19-bit tag, parity) per way, and
tree PLRU in flops. A miss issues one AXI4 burst of four 16-byte beats with
``ARID`` equal to the bank. Each bank has one request in progress.

9. Memories
===========

Every macro sits behind a wrapper, one module per size, and is placed
upright (N or FN), because its supply pins are M4 stripes across its width
that only M5 straps can cross inside a partition. Read data is valid only in
the cycle after a read, so it is registered before it is needed again. The
macro views are typical-only, so figures that rest on them are estimates,
and sign-off derates them by 10%: clock-to-output is 218 ps (240 ps
derated), setup and hold 50 ps (55 ps derated).

================= ================ ============== ============= ========
Wrapper           Macro            Size (um)      Area (um2)    Count
================= ================ ============== ============= ========
``sram_256x128``  fakeram_256x128  16.72 x 84.0   1,404.5       40
``sram_256x32``   fakeram7_256x32  8.36 x 42.0    351.1         16
``sram_64x21``    fakeram7_64x21   5.51 x 11.2    61.7          8
================= ================ ============== ============= ========

10. Power
=========

Partitions route and carry their supply on M1 to M5, with pins on M5
straps. The top routes signals up to M7 and adds M6 and M7 straps over the
whole die and an M8 and M9 mesh under the bumps, each rail's bumps 50 um
apart. The static drop limit of 2.5% per rail is shared out between the
levels, because their drops add: 0.5% inside a partition, from its M5 pins,
and 2.0% at the top, from the bumps to the partition pins. For the drop, a
256x128 macro draws 2.5 mW and a smaller one 1 mW.

11. Scan and spares
===================

Every flop except the synchronizers' is a scan flop. Chains are stitched by
location within each level and brought to the top-level ``scan_in`` and
``scan_out`` ports: two per tile (chains 0 to 7), two in the cache (8 and
9) and two at the top (10 and 11). The scan ports stand in the RTL, with
outputs tied low. Spare cells of at least 1.5% of the cell area at each
level, gates, tie cells and scan flops on clock leaves and in chains, are
spread evenly, with enough near the dispatcher and the retire unit on
``clk`` leaves for the respin.

12. Respin
==========

After base sign-off every layer below V1 is frozen. Two changes, both at the
top, are made by rewiring spare cells on the routed database and proved
equal to the patched RTL:

1. ``READY_THRESHOLD`` goes from 2 to 10 in the ready flop's input cone.
2. A sticky status bit in a ``clk`` flop beside the held rollback cause
   records a rollback whose cause is timeout. It reads as bit 8 of the
   ``ROLLBACK`` register and is reserved (reads 0) in revision A.
