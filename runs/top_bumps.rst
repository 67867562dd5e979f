.. ===========================================================================
.. top_bumps.rst : top-level port timing and the bump-fed grid
.. ===========================================================================

=========================================
Top-level port timing and bump-fed grid
=========================================

Port paths
==========

The top's registers must match the partitions' insertion delay, so its
tree is deep, and the port budgets count from a reference register's
clock arrival, which the 5% derates take early for hold and late for
setup. In run 26 the tree was about 630 ps deep at SS and the lite phase
pin missed hold by 67.4 ps while setup stood at +6.1 ps. The trees of
every level were rebuilt of SLVT buffers, and the repair after detailed
routing now repairs hold on the extracted design. The top's mean insertion
at SS fell to 420 ps (tile lead 255 to 261 ps).

.. code-block:: text

   clock      sinks           count   min(ps)   max(ps)  mean(ps)  skew(ps)
   clk        registers        3845     417.0     427.2     419.4      10.2
   clk        checker_tile        1     158.9               158.9 lead  260.5  u_tile0/clk

In run 31 the repair met hold everywhere, with three buffers on the lite
phase input, which then missed setup by 65.6 ps. No delay meets both
checks on that pin at this depth (design review, finding L1). The link
inputs missed setup by 19 ps: global placement had drawn their capture
registers towards the record channel, up to 250 um from the pins.

.. code-block:: text

   log_data[116] (in)                        994.79
   load_slew5216 .. rebuffer11703 (7 buffers, up to 20.8 fF each)
   u_dispatcher.capture_data[116]/D         1198.06   slack -18.97

Run 32 fenced the capture registers into a 12 um strip beside the link
pins for global placement. The link inputs then met setup (+0.23 ps) and
the ready output missed by 29.9 ps on the same cause, so the ready and
retire output registers were added to the fence.

Supply
======

The top's supply had no pins or sources, so its grid check failed and its
drop was not measured. A script now writes the bump feed points from the
grid script and the floorplan: a 16 um bump of each rail every 50 um, the
rails staggered by 25 um, each fed at points 4 um apart along the M9 strap
under it, and checks each point against the routed DEF's special wires.
On the routed databases of runs 24 to 26 the drops were as follows.

=============== ========== ========== ========= ===============================
Level           VDD (%)    VSS (%)    Limit (%) Worst place
=============== ========== ========== ========= ===============================
checker_tile    0.300      0.332      0.5       clock buffer at (135.2, 41.9)
shared_icache   0.833      0.766      0.5       tag macros at y = 6 um
checker_array   8.10       7.34       2.0       cache instance, (88.7, 527.1)
=============== ========== ========== ========= ===============================

A 64x21 tag macro is 5.5 um wide, so the cache's M5 straps, 4.32 um apart,
crossed it with one pair, and its 6.1 mA came through 14 vias. At the top,
M7 straps 21.6 um apart carried current up to 25 um to the M8 mesh, 50 um
apart. On copies of the routed grids, M5 every 2.16 um brought the cache
to 0.35%, and M6, M7 and the M8/M9 mesh every 2.16, 5.4 and 10 um brought
the top's VDD to 1.73%. Both changes are in the grid scripts.

Each SRAM is charged at sign-off with the requirement's 2.5 mW or 1 mW on
top of the power that its Liberty view already gives (3.29 mW), so the
cache is charged 84 mW where about 31 mW would be the requirement's
figure. The drops above include that excess.
