.. ===========================================================================
.. top_real_rtl.rst : top placed on its real RTL
.. ===========================================================================

=============================
Top placed on its real RTL
=============================

With the dispatcher and the retire unit written, the top was synthesized
from its own RTL for the first time. The design description lacked the
lowest-free search module that the dispatcher instantiates, so it was added
ahead of the dispatcher. Synthesis then reported 11,022 cells, 3,889 of
them registers, and its estimate met the clock with 2 ps to spare.

The top was placed on the placed abstracts of both partitions, in the
floorplan of the stand-in run, and met setup at SS with ideal clocks. The
worst paths from the placed report are the link port paths, whose budget
leaves the least inside the block:

.. code-block:: text

   +26.81  u_dispatcher.log_ready$_SDFF_PP0_          -> log_ready (output port)
   +36.03  log_valid (input port)                     -> u_dispatcher.capture_valid$_SDFF_PP0_
   +37.32  log_data[125] (input port)                 -> u_dispatcher.capture_data[125]$_DFF_P_
   +62.47  u_retire_unit.rollback_count[0]$_SDFFE_PP0P_ -> u_retire_unit.rollback_count[31]$_SDFFE_PP0P_

The placed figures are given in the following table.

=================================== ============
Figure                              Value
=================================== ============
Cells placed (top's own)            16,322
Worst setup slack at SS             +26.8 ps
Total negative slack                0.0 ps
Worst hold slack at SS              +16.9 ps
Placed area with partitions         175,530 um2
SLVT share of the top's cells       5.6%
=================================== ============

The limit of -43 ps (5% of the period) was met with room, so the floorplan
was kept. The top's logic gathered at the mouth of the record channel and
along the east edge of the west strip, and the AXI4 slices lay above the
cache. This placement used the partitions' placed abstracts and the first
cache outline; the cache was later redrawn (see the partition routing
record), and the top is placed again on the routed views.
