.. ===========================================================================
.. partition_routing.rst : global routing of the partitions
.. ===========================================================================

==================================
Global routing of the partitions
==================================

Both partitions placed and built their clock trees with positive slack,
then failed global routing by a wide margin. Inside a partition the SRAMs
block M1 to M4 and M5 runs north and south, so a net can pass from one
side of a macro column to the other only through rows beside the columns.
The overflow maps and the nets behind them were read after each run. The
figures below are the overflow of the router's first routes and what was
left after its 30 rounds of repair, in tracks.

Cache
=====

The first cache was one row of eight data macros, 210 um wide, with the two
ways of a bank pair in each of two bands and a 13.2 um spine on the north
edge. Counting the nets whose pins lie on both sides of a column gave up to
610 for the first data column, against about 450 horizontal tracks in the
spine after the platform's 25% reserve. The router drew those nets straight
across the columns and did not take the way round through the spine:

.. code-block:: text

   Horizontal congestion capacity:0 usage:16 congestion:16 bbox = (38.19, 3.99) - (38.76, 4.56)
   net1637: tag wd_in[9] of bank 0's four tag macros at x 25.2, 33.8, 67.2, 75.7, all at y 6.8

A narrower row with a taller spine, tags under the data macros, left cells
trapped between the tags, and buffers in the spine for nets between bands
helped but did not close it. The fault was the floorplan: a bank spread
over two bands had to send its way data, write data and tag buses across
a column. The cache was turned into one band for each bank, with a bank's
four data macros stacked two a side around its band, so only the AXI4 data
and the fill responses cross between the bands, in a 27 um spine.

Tile
====

The first tile run overflowed in the 6.5 um strip of rows above the log
macros, where checker 2's register file had been placed over its
neighbour's columns, in the 0.48 um gap between the stacked log macros and
in the spine under band 3:

.. code-block:: text

   net _007109_: g_slice[2].u_checker.u_regfile.registers[2][6] at (114.8, 195.2)
                 and its readers at x 108 to 122, all in the strip above the log macros

The log macros were moved up to the north edge and the strip given to the
spine. Two other ideas were tried and dropped on their figures: a placement
density of 0.55, which spread every checker over all bands and the spine,
and the spine buffers, which added 7,300 tracks of overflow and 47 ps of
setup loss at the clock tree. What remained gathered at the foot of band 3,
around the multiplier and register file of checker 3 and the tile's fill
arbiter, which the pin placer had drawn to the east end of the port edge.

Layer reserve
=============

The platform holds back a quarter of every layer for global routing. M4
and M5 carry no cell pins in a partition, so their reserve was cut to 10%
and M3's to 20%, with M2 kept at 25%. This is set before global routing
only, so placement is unchanged.

Results
=======

The overflow of each decisive run is given in the following table.

==================================================== ======== =========== ==========
Run                                                  Level    First       Left
                                                              routes      (tracks)
==================================================== ======== =========== ==========
One macro row, 13.2 um spine                         cache    94,899      38,981
Bank per band, 10 um bands and a fill strip          cache    115,541     16,240
Bank per band, 14 um bands, no strip                 cache    77,715      2,294
Same, layer reserve cut                              cache    72,029      1,145
Bands of 16 and 12 um                                cache    68,514      681
Strip above the log macros                           tile     122,096     3,899
Log macros to the north edge                         tile     111,333     4,541
Same, placement density 0.55                         tile     139,394     31,820
Same, spine buffers                                  tile     130,946     7,301
Same, layer reserve cut                              tile     102,750     2,474
Log macros 2.16 um apart, fill ports in the middle   tile     92,590      1,519
Same, M2 to M4 closed over gap and margin            tile     128,216     6,159
Passages closed for routing only                     tile     96,024      5,186
Stacked data macros 2.16 um apart                    cache    78,464      1,948
==================================================== ======== =========== ==========

A later tile run also closed M2 to M4 over the gap between the stacked
log macros and over the die margin above them, where the router had left
its last shorts. The placement came out 86 ps short at SS and global
routing left 6,159 tracks, so that was taken back.

Neither partition reached zero overflow. With the router told to accept
the rest, the cache's detailed routing went from 9,000 violations to a
handful, all "Same Net" spacing at the 0.48 um gap between stacked data
macros, where a lower macro's top pins and the upper macro's bottom pins
share nets. The stacked macros of both partitions now stand 2.16 um apart,
and the tile's fill ports were held to the middle third of its port edge.

Detours after detailed routing
==============================

With the log macros 2.16 um apart, the fill ports in the middle and the
SRAMs on their own clock buffers, the tile's global route left 4,288
tracks and detailed routing closed with no violation (run 19). Its extracted timing then missed setup at SS by 1,337 ps, and
its registers lay 176 ps apart where the tree had left 21:

.. code-block:: text

   4   61.07  138.86   37.11  514.88 v rebuffer6593/Y (INVx3_ASAP7_75t_L)
   1    0.67   53.50  410.07  924.95 v remap14833/Y (OA21x2_ASAP7_75t_SL)
   net6593: driver at (139.2, 111.0), loads at (167.0, 129.3), wire 343 um

The nets ran from checker 2's cells beside band 3's log column to cells
in band 3. Global routing had sent them through the gap between the
stacked log macros or the die margin above them, and the drivers were
sized for that; detailed routing found no room there and took them round
the column through the spine. Closing M2 to M4 over those passages for
routing only, so that the global routes would take the spine, sent that
traffic to the foot of band 3, where detailed routing stalled at about
1,600 violations ("more nets than tracks" at x 163 to 165 um, y 29 to
41 um), so that was taken back too. What stays is a timing repair on the
extracted, routed design, which sizes and buffers the long nets and
routes them again.

In run 23 the repair added 276 repeaters where wires went round and
buffered 69 more nets. After 14 rounds the setup slack at SS stood at
-1,173 ps (from -1,331 ps) and the pins over a slew or load limit at 171
(from 442), and the run was stopped. The tile's clock spread of 176 ps
after routing, and the detours behind it, are left open: the checkers
still spill over their neighbours' log columns in placement, and only a
floorplan or placement that keeps each checker inside its band will end
them.
