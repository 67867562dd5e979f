.. ===========================================================================
.. top_standin.rst : top-level scripts on stand-in logic
.. ===========================================================================

=====================================
Top-level scripts on stand-in logic
=====================================

The top's RTL lacked the dispatcher and the retire unit when the
partitions were first placed. To test the top's floorplan, pin, grid and
placement scripts, the top was synthesized once with scratch stand-ins for
those two modules (registers between their ports, outside the repository)
and placed on the partitions' placed abstracts, with scan flops and chains
inserted by the scan hooks. Its slack says nothing about the real top.

Two faults were found and fixed. The partitions snap to the 0.048 um grid
of their pins, which widened the channel between the tile columns to
12.012 um, over the 12 um limit. The script now asks for 11.97 um, and the
placed channels are 11.964 um (between the columns), 11.970 um (the record
channel) and 11.982 um (below the cache). The pin regions of the top were
first set while the floorplan was made, before the partitions were placed,
and again before pin placement, which the database refused as two
constraints on one pin. Every level's pin script now runs only before pin
placement. The cache, rebuilt from an empty folder with the scan hooks now
in place (run 7), placed and met timing with +71.5 ps, against +103.8 ps
without scan (run 3).

The placed figures are given in the following table.

=================================== ============
Figure                              Value
=================================== ============
Cells placed (top's own)            12,956
Worst setup slack at SS             +35.7 ps
Worst hold slack at SS              +12.6 ps
Placed area with partitions         175,068 um2
SLVT share of the top's cells       5.7%
=================================== ============

The record and status channel stages filled the channel between the tile
rows, the link logic gathered in the west strip beside the channel, and
the AXI4 register slices lay in the north strip over the middle of the
cache, as planned. The region east of the cache stayed empty.
