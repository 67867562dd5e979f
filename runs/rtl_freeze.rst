.. ===========================================================================
.. rtl_freeze.rst : RTL freeze and the outlines it sets
.. ===========================================================================

============
RTL freeze
============

The RTL is frozen as of commit 0c283eb, the last commit that changed
``rtl/``. The layout runs of the first full pass (runs 27 to 34) called for
no RTL change: their misses came from the floorplan, the constraints and
the flow, and the one port-timing miss that remains (design review,
finding L1) needs a change of plan, not of RTL. From now on an RTL change
needs a reason from a report, a review or a failing test.

Each partition's outline follows from its measured areas and its starting
utilization target. The cell area is that of the placed netlist with its
scan flops, before the placement repair adds buffers, and without the
spare cells. The figures are given in the following table.

=============== ========== ========== ========= =========== ================= ================== ==========
Level           Cells      Cell area  Macro     Target      Core at target    Core as built      Utilization
                (synth)    (um2)      area      (%)         (um2)             (um x um)          (%)
                                      (um2)
=============== ========== ========== ========= =========== ================= ================== ==========
checker_tile    77,150     11,743.0   12,640.3  62          39,328            204.984 x 194.94   61.0
shared_icache   5,478      880.5      11,729.5  60          20,183            94.88 x 218.97     60.7
=============== ========== ========== ========= =========== ================= ================== ==========

The cores are whole numbers of sites (0.054 um) and rows (0.27 um), and
each stays within 2 points of its target, as the floorplan check requires.
The tile's core is 204.984 um wide so that its four bands keep their log
macro columns, and its height is set by two stacked log macros and the
spine. The cache's outline is set by its 16 macros, two stacked pairs of
data macros around each bank's band.

The die areas are given in the following table.

=============== ===================== =============
Level           Die (um x um)         Area (um2)
=============== ===================== =============
checker_tile    206.064 x 196.02      40,393
shared_icache   95.958 x 220.05       21,116
checker_array   466.29 x 646.65       301,527
=============== ===================== =============

The top's die holds the west strip of 40 um, two columns of tiles with a
12 um channel, two rows of tiles with the record channel between them,
and the cache above the upper row. About 328 x 220 um east of the cache
is empty.
