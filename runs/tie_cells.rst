.. ===========================================================================
.. tie_cells.rst : a tie cell for each constant output
.. ===========================================================================

===================================
A tie cell for each constant output
===================================

Shorts through the cache
========================

The top's layout-versus-schematic in run 36 found two shorts, each
between four top-level nets that meet at the cache's pins. The cache drives
its constant AXI4 read fields from tie cells, and global placement removes
synthesis's output buffers, so every constant-low output (the low
``ARADDR`` bits, ``ARLEN[7:2]``, ``ARSIZE[1:0]``, ``ARBURST[1]``) was one
net inside the cache and every constant-high output another, while the
top's netlist gives each pin a net of its own. The cache's own LVS passed,
since inside the cache those ports are one net in both views.

The fix is a step of the flow, ``flow/common/tie_outputs.tcl``: every port
on a tie net moves to a net and a tie cell of its own, both named after
the port, a tie left with no load goes, and the step fails if a port still
shares a tie net. The levels that set ``TIE_OUTPUTS_TCL`` (the cache and
the top, whose AXI4-Lite ``BRESP`` and ``RRESP`` are constant too) run it.

Where the step runs
===================

The runs are listed in the following table.

==== ============== ============================ ========== ========= ====== =========
Run  Level          Step after                   Setup (ps) Hold (ps) DRC    Overflow
==== ============== ============================ ========== ========= ====== =========
35   shared_icache  none (the signed-off layout) +72.8      +14.0     0      3,434
37   shared_icache  global placement             +55.5      +12.2     18     4,180
38   shared_icache  global placement, gaps shut  -260.4     +10.0     16,349 4,498
39   shared_icache  detailed routing (ECO step)  +72.6      +14.0     0      3,434
==== ============== ============================ ========== ========= ====== =========

Setup and hold are the flow's figures after the repair that follows
detailed routing, DRC the detailed router's violations left at the end of
the route stage, and overflow the global router's last count in tracks.

Run 37 split the ties right after global placement. The 21 new cells were
enough to move the whole placement: detailed routing and the repair after
it left 18 violations, all in bank 0's band beside the 2.16 um gap between
the east column's stacked data macros (about x 28 to 33 um, y 106 to
110 um), where the read data of the lower macro's top pins and of the upper
macro's foot pins meet their way multiplexers. One more call of the
detailed router on that database, in a trial, took it from 18 to 14.

Run 38 blocked the gaps between stacked data macros on M2 to M4, on the
reading that nets between the bands took them as a short cut. That was
wrong: the gaps had been relieving the bands at the same height, and
global routing's tightest spot rose to 159% in bank 1's band there, with
16,349 violations left. The blockage was taken out.

Run 39 splits the ties in the routing ECO step instead: the placement and
the main detailed route are those of run 35 (the same figures to the
picosecond before the step), the 19 ports move to their own tie cells
beside the pins, the 31 nets whose pins changed are routed again, and the
route ends with no violation. The routing ECO step now also calls the
detailed router up to twice more while violations remain; no level has
needed it since.
