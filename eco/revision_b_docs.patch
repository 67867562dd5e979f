--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -22,7 +22,9 @@
 
 The ports, records, registers and ordering rules are given in the interface
 specification (Saitama-CHK checker array: interface). This document gives
-the structure, the clocking, the budgets and the physical plan.
+the structure, the clocking, the budgets and the physical plan. It describes
+revision B, the metal-only respin of revision A, whose two changes are
+listed in section 12.
 
 The block runs at 1.175 GHz (851 ps) at the SS corner (0.63 V, 100 C) with
 5% on-chip variation, 25 ps setup and 8 ps hold uncertainty. Setup is signed
@@ -127,7 +129,12 @@
 log's tail and the new log's head in the same cycle. ``log_ready`` comes
 straight from a flop whose next state combines the free count, the
 all-busy term and the choice, and is held high while the eight register
-records of an accepted header are due. The link rules are in the interface
+records of an accepted header are due. Between checkpoints it drops when
+the filling log has fewer than 10 free records (``READY_THRESHOLD``), so a
+high ready leaves room for a whole checkpoint. The main core's sender starts
+a checkpoint only with 10 or more records free and sends no body record at
+exactly 10, because a body record that left 9 free would hold ready low and
+no checkpoint could then close the log. The link rules are in the interface
 specification, section 4.
 
 6. Checker
@@ -161,9 +168,10 @@
 5     ``retire_rollback`` output flop at the west pins  top
 ===== ================================================= ===============
 
-One cycle is spare. The last rollback's cause and segment are held in
-``clk`` flops in the retire unit and read by the AXI4-Lite registers as
-levels, so a one-cycle event is never missed by the slower lite clock.
+One cycle is spare. The last rollback's cause and segment, and the timeout
+status bit beside them, are held in ``clk`` flops in the retire unit and
+read by the AXI4-Lite registers as levels, so a one-cycle event is never
+missed by the slower lite clock.
 
 8. Instruction caches
 =====================
@@ -221,11 +229,21 @@
 12. Respin
 ==========
 
-After base sign-off every layer below V1 is frozen. Two changes, both at the
-top, are made by rewiring spare cells on the routed database and proved
-equal to the patched RTL:
-
-1. ``READY_THRESHOLD`` goes from 2 to 10 in the ready flop's input cone.
-2. A sticky status bit in a ``clk`` flop beside the held rollback cause
-   records a rollback whose cause is timeout. It reads as bit 8 of the
-   ``ROLLBACK`` register and is reserved (reads 0) in revision A.
+After base sign-off every layer below V1 is frozen. Revision B makes two
+changes, both at the top, by rewiring spare cells on the routed database,
+and is proved equal to the patched RTL:
+
+1. ``READY_THRESHOLD`` goes from 2 to 10 in the ready flop's input cone,
+   because the next stepping of the main core sends its 9-record
+   checkpoint without pause.
+2. A sticky status bit (``last_timeout``) in a ``clk`` flop beside the held
+   rollback cause is set by a rollback whose cause is timeout and cleared
+   by a rollback of any other cause. It reads as bit 8 of the ``ROLLBACK``
+   register, which is reserved (reads 0) in revision A.
+
+The new bit is in the core reset domain. The core reset alone clears it,
+and it reads 0 during the reset and after it. The AXI4-Lite reset alone
+leaves it, because it resets only the AXI4-Lite registers, which read the
+bit as a level. Revision A's main-core stepping keeps its own sender rule
+(a checkpoint started with 9 or more records free), which would hang
+revision B's link, so each revision ships with its own stepping.
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -16,8 +16,9 @@
 from the L2 over an AXI4 read port. Software configures the array over an
 AXI4-Lite slave port.
 
-All names and sizes below are those of revision A. Revision B changes only
-``READY_THRESHOLD`` (section 4.3) and adds the timeout status bit (section 8).
+This is the interface of revision B, the metal-only respin of revision A.
+It differs from revision A only in ``READY_THRESHOLD`` (section 4.3), which
+is 10, and in the timeout status bit of ``ROLLBACK`` (section 8.1).
 
 2. Top-level ports
 ==================
@@ -240,17 +241,17 @@
 sent with exactly ``READY_THRESHOLD`` free records is followed by eight
 register records with no pause.
 
-================ ======== ===========================================================
-Revision         Value    Sender rule
-================ ======== ===========================================================
-A                2        starts a checkpoint only while 9 or more records are free
-B                10       starts a checkpoint only while 10 or more records are
-                          free, and sends no body record while exactly 10 are free
-================ ======== ===========================================================
-
-A sender that breaks its rule can leave ``log_ready`` low for good (for
-example a body record that leaves 1 free in revision A); only ``rst_n``
-recovers the link then.
+``READY_THRESHOLD`` is 10, so a high ``log_ready`` leaves room for a whole
+checkpoint. The sender starts a checkpoint only while 10 or more records of
+the filling log are free, and sends no body record while exactly 10 are
+free. With the link idle and a free enabled checker, ``log_ready`` is then
+high at 10 or more free records and low at 9 or fewer.
+
+A body record sent with exactly 10 free records leaves 9. At most one more
+record is accepted after it, and ``log_ready`` then stays low, so no
+checkpoint can close the log. A sender that breaks its rule in this or any
+other way can leave ``log_ready`` low for good, and only ``rst_n`` recovers
+the link then.
 
 4.4 Overflow
 ------------
@@ -258,7 +259,9 @@
 A checkpoint started with fewer than 9 free records does not fit. Its tail
 records beyond position 511 are dropped, and the closing segment is recorded
 as failed with cause overflow (code 14) without being replayed. It rolls
-back when it becomes the oldest segment.
+back when it becomes the oldest segment. With a threshold of 10 a header is
+never accepted with fewer than 9 free records, so overflow cannot arise
+from the link.
 
 4.5 Throughput
 --------------
@@ -415,7 +418,9 @@
 invalidate write before any fetch is served. The lite clock keeps running,
 and AXI4-Lite transfers in progress complete normally. Registers held in the
 core domain (section 8) read their reset values while the core is in reset
-and after it.
+and after it. The timeout status bit of ``ROLLBACK`` is one of them. It
+reads 0 during the reset and in the first AXI4-Lite cycle after the
+release, and stays 0 until the next rollback with cause timeout.
 
 7.2 AXI4-Lite reset alone
 -------------------------
@@ -424,7 +429,9 @@
 the AXI4-Lite handshake outputs low. A transfer in progress is dropped. The
 core domain keeps running. The checker enable mask and the watchdog limit
 return to their reset values, so checking goes on with every checker
-enabled.
+enabled. ``ROLLBACK``, its timeout status bit included, is held in the core
+domain and keeps its value, so a read in the first lite cycle after the
+release returns the value from before the reset.
 
 8. Registers
 ============
@@ -442,7 +449,7 @@
                                               reads 0
 0x014   ``BUSY``           RO    0            15:0 checkers holding a segment
 0x018   ``ROLLBACK``       RO    0            3:0 cause of the last rollback, 8 timeout
-                                              status (revision B), 31:16 its segment ID
+                                              status (section 8.1), 31:16 its segment ID
 0x01C   ``COMMITS``        RO    0            31:0 segments committed
 0x020   ``ROLLBACKS``      RO    0            31:0 rollbacks
 0x024   ``PERF``           RO    0            15:0 cycles from the first to the last
@@ -454,6 +461,24 @@
 A read of an unlisted offset returns 0. ``INVALIDATE`` returns its write
 response only after both cache levels are invalid (section 9.5).
 
+8.1 Timeout status
+------------------
+
+Bit 8 of ``ROLLBACK`` (``last_timeout``) is sticky and shows whether the
+last rollback came from a timeout. It changes in the same cycle as the
+cause field and is read as a level (section 9.2). The events that change it
+are given in the following table.
+
+===================================== ===========================================
+Event                                 Bit 8 afterwards
+===================================== ===========================================
+rollback with cause timeout (13)      1
+rollback with any other cause         0
+commit                                unchanged
+``rst_n`` alone (section 7.1)         0, also while the core is in reset
+``lite_rst_n`` alone (section 7.2)    unchanged
+===================================== ===========================================
+
 9. Ordering and collisions
 ==========================
 
