.. ===========================================================================
.. closure_layouts.rst : tile outline, compact top and global routing
.. ===========================================================================

=============================================
Tile outline, compact top and global routing
=============================================

After the third sign-off runs the tile started at 61.0% against the
specification's 62%, the top was 466.29 x 646.65 um with a quarter of its
die empty east of the cache, and global routing ended with overflow at
every level (tile 10, cache about 3,400, top 1,983 tracks over the
adjusted capacity). The runs below changed the outlines and searched for
the causes of the overflow. They were judged at global routing, with the
slack after the tree's repair. Overflow is the congestion report's total
over the adjusted capacity (the layer reserve of the routing layers
section of the floorplan document).

Tile outline
============

Shortening the tile by 3.24 um (206.064 x 192.78 um, run 43) takes the
height from the spine, since the log macro columns keep their 170.16 um.
Global routing then led nets between bands through the 2.16 um gaps of the
log macro columns:

.. code-block:: text

   run 43  Tightest area (116.3, 107.2) (118.6, 109.4) um: 141% of what
           detailed routing can fill            (inside band 2's log column,
                                                 at the gap between its macros)
           M2 1028 / M4 324 tracks over, total 1353

Narrowing it by as much (202.824 x 196.02 um, run 44) keeps the spine and
takes 0.8 um from each band's logic, and overflow went back to the former
figure, with setup after the tree at +31.9 ps. The narrower outline was
kept. Its core of 201.744 x 194.94 um starts at 62.1% with the netlist of
run 51.

Tile overflow
=============

The remaining overflow of run 44 lay on a few gcell edges each, in two
kinds of places:

.. code-block:: text

   Horizontal 17 20 3  117.42 194.94 - 117.99 196.02  (over a log column,
                                                        in the die margin)
   Horizontal 21 22 1   50.73 110.58 -  51.30 111.15  (through a column gap)
   Horizontal 11 12 1   65.55 111.15 -  66.12 111.72  (through a column gap)

Run 45 held placement to half density in 5 x 12 um beside the mouth of
each column gap, where the report of run 30 had put the tightest area. It
gave 19 tracks and setup +19.1 ps, so it was dropped. Run 46 closed M2 and
M4 over each log column's gap and over its top edge, so that nets between
bands take the spine, as the floorplan intends. The crossings went, and
10 tracks were left on single gcell edges beside the macros' pin edges
and at the foot of the columns, where macro pins and cell pins meet, with
setup at +16.8 ps. Global routing stalled at 10 to 11 tracks from its
19th to 24th iteration, every edge with free tracks. Neither change was
kept: both left as much overflow as run 44 and cost setup. The tile built
for sign-off (run 51, the vectors declared from bit 0) left 28 tracks on
the same kinds of edges, which detailed routing cleared with no violation.

Cache overflow
==============

The cache's overflow is vertical, in both bands, at the height where the
two data macros of each column meet (y = 100 to 120 um), as the report of
run 39 gives it:

.. code-block:: text

   Vertical   band 1 (x 64 to 80)  y 100 to 120   2,253 tracks
   Vertical   band 0 (x 16 to 32)  y 100 to 120   2,168 tracks
   Horizontal all                                   305 tracks

In the placed design 1,091 nets cross that height inside the bands: 394
from the lower ways' read data, 64 from the upper ways', 218 write data
and addresses, and 395 between cells. Synthesis mapped each bank's way
multiplexer into AO332 cells that take two lower and two upper ways at
once, so every bit of read data crosses the junction at least once
whatever the placement, and the write data and the response do too,
because the fill ports and the spine are at the top. With M5 straps every
2.16 um over the bands, the band's vertical capacity is short of that.

Run 47 set the core's M5 straps every 4.32 um, as in the tile, which
halved the overflow (7,247 to 3,395 tracks in the report's total). The
tag macros then need straps of their own every 2.16 um, and a macro grid
for them was tried, but its straps did not reach them (PDN-0259: the
eight tag macros' supply pins cut off from the grid), so that change was
not kept. Run 50 kept the straps every 2.16 um and took every second one
out over the bands after the grid was built, with its vias and its pin
shape, so that the macros keep their straps and the bands have them every
4.32 um. The grid stayed whole (PSM-0040 on both nets), overflow fell to
3,781 tracks and setup after the tree rose from +44.8 to +54.4 ps. This
change was kept (run 52). The overflow left is still the junction's.

Top floorplan
=============

The top was redrawn with the cache in a column east of the tile rows
(floorplan document, section 5). On the narrowed tile's views (run 48),
global routing left 1,482 tracks, all in the record channel beside the
fill ports of tiles 1 and 3 (x = 320 to 400 um), horizontal on M2, M4 and
M6 and vertical on M7, and setup missed by 212.9 ps after the tree:

.. code-block:: text

   u_icache/scan_in[1] (shared_icache)   -211.99   (from the south-west pins)
   scan_out[9] (output)                  -156.30
   u_fill_fabric.rsp_data_q[132]/SE       -77.34   (scan enable, north-east)

The cache's chain ports had stayed at the west end of the south edge, more
than 800 um from the cache's pins, and the scan enable, which the layout
SDC times over the whole period, reached the fill fabric's registers from
the same corner. Those ports moved under the cache column and to the
middle of the edge. M6 and M7 had kept the platform's reserve of a
quarter, though at the top they reach no cell pin, while the M6 straps
take about a third of the layer; they now keep 10%, as M4 and M5 do in
the partitions. Run 49 then left 18 tracks (M2 12, M4 6), on single edges
at the east end of tile 1's fill ports in the record channel, and setup
was met after the tree (+0.2 ps, hold +6.6 ps).

IR drop of the compact top
==========================

The first whole run of the redrawn top failed its IR check on VSS, at the
cache's centre, which draws 84 mW in a fifth of a tile's area:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.0874 % (at most 2), 14.6 mV at u_icache (519.638, 286.857)

In the old floorplan the cache stood at the west end with the same power
and dropped 1.53%. Its column now lies at the die's east edge, where the
grid around it held about 10 mV against 5 to 7 mV over the tiles. A second
set of M8 and M9 straps beside the first was asked of the grid generator,
which built only the first set, at the new width of 1.4 um, and the drop
rose to 2.16%, which showed how much the mesh's width counts. The M7
straps were then widened from 0.544 to 0.8 um and the mesh straps from 1.6
to 2 um, the widest the mesh layers allow; M7 carries 6% of its tracks in
signals and the mesh none. The sign-off power and IR checks on that layout
(run 53) gave 1.33% on VDD and 1.70% on VSS, but its DRC check found the
M7 straps over the deck's maximum M7 width of 0.64 um (M7.W.2), which the
technology LEF does not state. At 0.64 um (run 54) the detailed route and
the repair after it ended 136 ps short with slew faults, so the M7 straps
went back to 0.544 um with the 2 um mesh (run 55), whose drop is given in
the sign-off record.

Results
=======

The runs are given in the following table (slack after the tree's repair,
overflow in tracks over the adjusted capacity).

==== =============== ======================================== ======== ======== ========
Run  Level           Change                                   WNS (ps) Hold     Overflow
                                                                       (ps)
==== =============== ======================================== ======== ======== ========
43   checker_tile    206.064 x 192.78 um                      +17.6    +6.1     1,353
44   checker_tile    202.824 x 196.02 um                      +31.9    +6.0     9
45   checker_tile    run 44, half density at the gap mouths   +19.1    +6.4     19
46   checker_tile    run 44, column crossings closed          +16.8    +6.4     10
47   shared_icache   M5 straps every 4.32 um                  +36.4    +6.9     3,395
50   shared_icache   every second M5 strap over the bands out +54.4    +6.6     3,781
48   checker_array   cache column, tile views of run 46       -212.9   +9.3     1,482
49   checker_array   run 48, scan ports moved, M6/M7 reserve  +0.2     +6.6     18
==== =============== ======================================== ======== ======== ========

Not done: beyond the straps (runs 47 and 50), a wider band needs a wider cache, whose area goal leaves 1.3 um,
and a way multiplexer that keeps the two halves apart is a change of the
frozen netlist. The tile's and the top's residual overflow was not
chased further, so every level keeps ``-allow_congestion`` in its global
routing settings.
