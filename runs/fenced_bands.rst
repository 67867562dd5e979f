.. ===========================================================================
.. fenced_bands.rst : checkers fenced into their bands
.. ===========================================================================

==================================
Checkers fenced into their bands
==================================

The clean rebuild of the tile (run 24) routed without a violation and then
missed setup at SS by 1,331 ps. Each checker's cells were labelled by the
checker of their nearest named register or macro (a breadth-first search
over nets of up to 24 pins, since the netlist is flat) and counted per band
on the placed database of that run. Two checkers had spilled into each
other's bands, and the nets between them had been routed round the log
macro columns through the spine:

.. code-block:: text

   checker 2   14,863 cells in band 2    4,436 in band 3 (above the spine)
   checker 3   10,206 cells in band 3    2,681 in band 2, 2,213 in band 2's spine

Fix
===

A script before global placement fences each checker into the logic area
of its own band, and the hook after global placement removes the fences,
so that repair buffers and legalization stay free. The tile core was
widened at the same time from 192.78 to 204.984 um, so that the netlist
with its scan flops starts at 61.2% against 62% (65.3% before).

The first fenced run (27) kept every checker in its band, but its clock
tree stage missed setup by 83 ps over 3,622 ends. Most of the repair had
gone to the scan enable, which the layout SDC now leaves free with half
the period as its budget, and whose 16,000 loads then stood on the
critical paths. The enable was given the whole period instead, the clock
trees were built of SLVT buffers, and the repair's price of speed was
raised (run 29). Placement, the tree and global routing then met setup,
but the routed tile missed by 990 ps on seven nets of checker 2's watchdog
counter:

.. code-block:: text

   rebuffer19149  (151.69, 195.21)  net18025  wire 447.8 um
   rebuffer19180  (178.58, 193.86)  net18056  wire 406.9 um
   _139898_       (173.29, 189.81)  AO32x1, one of checker 2's cells in band 3

The cell ``_139898_`` lay as far from a shared configuration register as
from its own counter, so it had been left out of every fence. Global
placement put it over band 3's log macro column (x = 168.27 um) and
legalization took it into band 3. Its nets crossed the column at the top
of the core, where global routing found a few tracks in the die margin and
detailed routing found none. Since run 30, every standard cell is fenced,
into a checker's band or into the spine, and a cell as near to the shared
logic as to a checker goes with the checker (21.5 um2 of cells are left
between two checkers, against 114 um2 before).

Results
=======

The figures of the runs are given in the following table. Slack is at SS,
with hold the worse of SS and FF; global-route overflow is what the first
global route left over the adjusted capacity, and after the repair at
that stage.

===== ============================== ========== ========== ========== ============== =====
Run   Change                         Tree       Global     Routed     Overflow       DRC
                                     (ps)       route (ps) (ps)       (tracks)
===== ============================== ========== ========== ========== ============== =====
24    no fences                      --         --         -1331.4    4,288          0
27    fences, enable budget 425 ps   -83.3      -69.8      --         3, then 173    --
29    enable budget 851 ps, SLVT     +18.8      +13.0      -990.4     203, then 47   0
      tree, spares, repair price
30    every cell fenced              +19.3      +17.4      +23.6      10, then 8     0
===== ============================== ========== ========== ========== ============== =====

Hold after routing in run 30 is +6.2 ps, so the repair after detailed
routing had nothing to do. The overflow that remains lies on edges that
exceed the capacity left after the layer reserve, all with free tracks,
and detailed routing clears it. It is not zero, as the layout targets
ask. Run 28 in the run table is the cache with the same flow changes.
