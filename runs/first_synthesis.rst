.. ===========================================================================
.. first_synthesis.rst : first synthesis of every level
.. ===========================================================================

===============================
First synthesis of every level
===============================

Each level was synthesized at 851 ps at SS from the functional SDC, with
the LVT, RVT and SLVT libraries, every register kept under its RTL name and
the partitions as black boxes at the top. The counts are given in the
following table (cells include registers; SLVT share as measured by
``flow/vt_share.py`` on the netlist).

=============== ========== =========== ============ =========== ========= =========
Level           Cells      Registers   Area (um2,   Estimate    SLVT (%)  Planned
                                       with macros)                       cells
=============== ========== =========== ============ =========== ========= =========
checker_tile    76,270     15,920      23,347       met, +2 ps  9.8       72,000
shared_icache   5,494      1,408       12,254       met, +1 ps  0.3       25,000
checker_array   8,549      3,273       1,391        met, +1 ps  --        20,000
=============== ========== =========== ============ =========== ========= =========

The top's count comes from scratch stand-ins for the dispatcher and the
retire unit, which were not written yet, and is no estimate of the top.

The tile's count sets ``CHECKERS_PER_TILE``. With 4 checkers the tile has
76,270 cells, 6% over the plan. A scratch copy of the package with 3
checkers gave 57,809 cells (12,189 registers), 20% under it. Four checkers
per tile stay nearest to 72,000 cells, and well below the 110,000 cells
that sign-off fits on this machine, so the value stays at 4.

The tile's cells average 0.140 um2, as the plan assumed. The cache's
average 0.096 um2, and its outline is set by its macros (section 4 of the
floorplan document).

The SLVT check was seen to fail on a copy of the cache netlist with every
RVT cell renamed to SLVT (98.8%, exit 1), and on a missing file.
