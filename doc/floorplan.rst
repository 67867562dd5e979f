.. ===========================================================================
.. floorplan.rst : floorplans, port budgets and power grids
.. ===========================================================================

=============================================
Saitama-CHK checker array: floorplan
=============================================

1. Design
=========

The array is laid out in three levels. Four copies of the ``checker_tile``
partition stand in two rows with the record channel between them, the
``shared_icache`` partition stands in a column east of the tile rows, and
the top's own logic fills a strip along the west edge, next to the log
link pins, the channels between the partitions and the rows below the
cache. Each floorplan follows the data flow from
its ports: records enter at the west pins, fan out through the channel into
the tiles' port edges, and reach each checker's logs along a spine inside
the tile. Every SRAM is upright (N or FN), because its supply pins are M4
stripes across its width that only vertical M5 straps can cross inside a
partition.

The sizes below come from the first synthesis of each level at 851 ps at
the SS corner, with ``CHECKERS_PER_TILE`` at 4. All figures rest on the
typical-only SRAM views and are estimates until sign-off.

2. Sizing
=========

The synthesized cell counts and the areas of the two partitions are given
in the following table. The cell area is that of the placed netlist with
its scan flops, before the placement repair and without the spare cells.
Macro area is counted in the utilization, as sign-off counts it.

=============== ======== =========== ========== =========== =========== ==========
Level           Cells    Registers   Cell area  Macro area  Core        Start util
                                     (um2)      (um2)       (um)        (%)
=============== ======== =========== ========== =========== =========== ==========
checker_tile    77,150   15,920      11,743     12,640      201.744 x   62.0
                                                            194.94
shared_icache   5,478    1,408       881        11,730      94.88 x     60.7
                                                            218.97
=============== ======== =========== ========== =========== =========== ==========

The tile's cells average 0.140 um2 before the scan swap, as the plan
assumed, and its count is 7% over the 72,000 estimate. The scan flops add
about 1,040 um2. The tile's core was first widened from 192.78 to
204.984 um for them, which gave 61.0%, and was then narrowed to 201.744 um
to start at the 62% target. Taking the 3.24 um from the height instead
would have come off the spine, and global routing then led nets between
bands through the gaps of the log macro columns (1,353 tracks of overflow
against 9). The cache holds a fifth of the planned cells,
so its outline is set by its macros and its spine rather than by its logic.
Inside a partition no signal can cross a macro column, because the SRAMs
block M1 to M4 and M5 runs north and south. Every net between the logic on
the two sides of a column runs through a spine of rows beside the columns,
and the spines are sized for those nets.
The cores are whole numbers of sites (0.054 um) and rows (0.27 um), with a
0.54 um margin to the die on each side.

3. Checker tile
===============

3.1 Bands
---------

Each checker owns a vertical band of 50.436 um, a quarter of the core width.
Its two 256x128 log macros are stacked on the band's west side, mirrored
(FN) so that their pins, all on one long edge, face the band's logic, and
they reach the north edge of the core. Its 256x32 L0 macro stands on the
band's east side, unmirrored with its pins facing west, back to back with
the next band's log macros. Between them 25.356 um of rows hold the
checker's pipeline, log reader and log writer. Above the L0 macro the band
widens to 33.716 um.

The band widths are given in the following table.

=================== ========== ============================================
Column              Width (um) Contents
=================== ========== ============================================
Log macros          16.72      ``u_log_low`` (lower), ``u_log_high`` (upper)
Logic               25.356     checker, log reader and writer, clock gate
L0 macro            8.36       ``u_l0.u_data``, lowest 42 um only
=================== ========== ============================================

3.2 Spine and ports
-------------------

Every port is on the south edge, the fill ports in its middle third, so
that the fill arbiter, whose line goes to all four L0 macros, sits between
the bands. A spine of rows 24.78 um tall runs along that edge under all
macros. It carries the record word and write enables to each band's log
macros, the fill beats to the L0 macros and the status outputs back to the
pins. The log macros take the remaining 170.16 um: two macros 2.16 um
apart, because the pins at the top of the lower macro and at the foot of
the upper one share nets and a 0.48 um gap left the router spacing faults.
The first floorplan left 6.5 um of rows above them at the north edge. The
placer spread a checker's register file into that strip, over its
neighbour's log macros, and its nets overflowed the few horizontal tracks
there, so the strip was given to the spine.

Each checker is fenced into the logic area of its own band for global
placement, and the rest of the tile into the spine. The netlist is flat,
so a cell takes the checker of its nearest named register or macro,
found breadth first over nets of up to 24 pins, and a cell as near to the
shared logic as to a checker goes with the checker. The fences are taken
away once global placement ends, so that repair buffers and legalization
are free. Without them, global placement put thousands of one checker's
cells in its neighbour's band, and detailed routing had to take their
nets round the log macro columns through the spine. A single cell left
free to land over a log macro column was legalized into the next band,
with the same result.

The global placement target density is 0.70. A high target keeps each
checker together in its band; at 0.55 the cells spread evenly over every
band and the spine, and the nets between bands grew fivefold.

3.3 Mirrored copies
-------------------

One partition design serves all four tiles. Tiles 0 and 1 are placed as
drawn, with their ports on their south edge. Tiles 2 and 3 are placed
mirrored about the x axis (MX), so that the same south edge becomes their
north edge and faces the same channel. The tile is an even number of rows
tall (726), so the mirrored copy keeps the order of the supply rails.

4. Shared cache
===============

Each bank owns one vertical band, bank 0 west. The band lies between two
columns of data macros whose pins face it: ways 0 and 1 stacked on its
west side, mirrored (FN), and ways 2 and 3 stacked on its east side,
unmirrored. A bank's four ways and its way multiplexer therefore share one
band, and only the AXI4 data and the fill responses pass between the
bands. Each way's 64x21 tag macro stands under its column, flush with the
band and with its pins toward it, the lower way's tag below the upper's.
The rows beside the tag macros, under the columns, are cut before the taps
are placed, because a cell there could reach the band only through the
spine.

The band widths and heights are given in the following table (um).

=================== ========== ============================================
Part                Size (um)  Contents
=================== ========== ============================================
Band 0              16.0       bank 0 logic, tag compare, way multiplexer
Band 1              12.0       bank 1 logic, tag compare, way multiplexer
Tag rows            23.36      two tag macros under each column
Data macros         170.16     two stacked data macros, 2.16 um apart
Spine               25.45      AXI4 flops, fill response flops, fill ports
=================== ========== ============================================

The stacked data macros stand 2.16 um apart, because the pins at the top
of the lower macro and at the foot of the upper one share nets, and with
0.48 um between them the router left spacing faults at every column. Band
0 is the wider because bank 0's responses leave at the fill ports at
the top of the west edge, so its way data runs the full height of its
band. The fill, configuration, clock, reset and scan ports stand on the
west edge beside the spine, on every M4 track, because below the spine the
data macros close the edge. The AXI4 ports stand on the middle of the
north edge.

The first cache floorplan was one row of eight data macros, 210 um wide,
with two ways of a bank in each of two bands. Up to 610 nets crossed a
data macro column, against a 13.2 um spine, and global routing ended with
some 50,000 tracks of overflow, so the floorplan was turned into the one
above. Before detailed placement, every net that has loads in more than
one band gets a buffer in the spine at the head of each band that its
driver is not in, so that the global router leads it through the spine
rather than straight across the columns.

5. Top level
============

5.1 Outline
-----------

The top's outline is derived from the partitions, the channels and the
top's own strip, as given in the following table. Every channel between
partitions is 11.97 um, within the 12 um limit (the partitions snap to the
0.048 um grid of their pins), and the core has a margin of 1.08 um.

=================== =========================================== ============
Direction           Parts                                        Size (um)
=================== =========================================== ============
Across              margin, west strip, tile, channel, tile,     567.756
                    channel, cache, margin (1.08 + 40 +
                    202.824 + 11.97 + 202.824 + 11.97 + 95.958
                    + 1.08, rounded up to whole sites)
Up                  margin, tile, record channel, tile, margin   406.35
                    (1.08 + 196.02 + 11.97 + 196.02 + 1.08,
                    rounded up to whole rows)
=================== =========================================== ============

The die is therefore 567.756 x 406.35 um (230,708 um2, against the goal of
at most 240,000 um2), and its core 565.596 x 404.19 um (10474 sites, 1497
rows). The cache column matches the tile rows in height: the cache
(220.05 um), the 8.4 um strip for the AXI4 register slices above it, and
176 um of the top's rows below it.

5.2 Partitions
--------------

The partitions are placed from the south-west corner of the core as given
in the following table (x and y of the lower-left corner in um, after the
snap to the 0.048 um grid of their pins).

=============== ========= ========= ============ ==========================
Instance        x         y         Orientation  Ports face
=============== ========= ========= ============ ==========================
``u_tile2``     41.080    1.080     MX           record channel (north)
``u_tile3``     255.874   1.080     MX           record channel (north)
``u_tile0``     41.080    209.070   R0           record channel (south)
``u_tile1``     255.874   209.070   R0           record channel (south)
``u_icache``    470.668   176.820   R0           fill channel (west), north
=============== ========= ========= ============ ==========================

The west strip is 40 um wide. It holds the link capture flops, the
dispatcher and the ready flop beside the link pins at the middle of the
edge, and at its south end the retire unit and the AXI4-Lite registers,
which a placement region keeps together (the respin's timeout status runs
from one to the other through spare cells alone). The record and status
stages of every tile lie in the record channel. The cache's fill ports
stand at the top of its west edge, where the data and tag macros leave
room for pins, so the fill fabric's cache-side registers lie in the
channel between tile 1 and the cache, and its tile-side registers at the
record channel. The fill path between them (about 200 um) is registered
at both ends. The rows below the cache hold the rest of the fill fabric,
where the record channel ends.

5.3 Pins
--------

The top's pins are placed by edge as given in the following table.

=================================== ======= ===============================================
Ports                               Edge    Position
=================================== ======= ===============================================
``clk``, ``lite_phase``             west    side by side, 4 um at the record channel
``log_*``, ``rst_n``                west    220 um centred on the record channel
``retire_*``                        west    lower part of that stretch
``axi_*``                           north   middle half of the cache's width
``lite_*``, tile ``scan_*``         south   first 60 um from the west corner
cache ``scan_in``, ``scan_out``     south   under the cache column
``scan_en``                         south   10 um at the middle of the edge
=================================== ======= ===============================================

The cache's chain ports stand under the cache column and the scan enable
at the middle of the edge, because from the west corner their wires to the
cache's north-west corner took more than the period in the layout SDC.

6. Port budgets
===============

Every partition port is a flop at the pin on both sides of the boundary, so
each path across a boundary runs from one flop through at most two
pin-to-flop wires and one 12 um channel to another flop. Each side is given
half the period as its budget: a partition's input and output delays are
425.5 ps, measured against the mean clock arrival at its registers. The
outside half covers the far flop's clock-to-output (about 50 ps at SS) and
its wire to the pin. The inside half covers the near flop's wire, its setup
or clock-to-output, and the 25 ps setup uncertainty, which leaves about
330 ps of wire and buffering on each side.

The top's port budgets are those of the requirements and are not repeated
here.

7. Power grid
=============

7.1 Partitions
--------------

The partitions carry their supply on M1 to M5. Rails on M1 and M2 follow
the rows, and straps of 0.12 um on M5 run the full core height over the
SRAMs, a pair every 4.32 um in the tile and every 2.16 um in the cache.
Every SRAM's M4 supply stripes take vias where the straps cross them. A
64x21 tag macro is only 5.5 um wide, so at 4.32 um one pair crossed it and
its current came through 14 vias (0.83% of drop); at 2.16 um the cache's
drop is 0.35%. The M5 straps are the partition's supply pins, so the top
can join them from M6 anywhere along their length. The partition's share
of the IR-drop limit is 0.5%.

7.2 Top level
-------------

The top adds M6 straps (0.288 um, 2.16 um pitch) over the whole die, which
join the partitions' M5 pins, M7 straps (0.544 um, 5.4 um pitch), and an
M8 and M9 mesh of 2 um straps (the widest those layers allow) with a pair
every 10 um. The bumps of each
rail stand 50 um apart, the two rails staggered by 25 um, and each feeds
the M9 strap of its rail under it at points 4 um apart across its 16 um
pad, which a script writes into the top's sign-off configuration from this
grid. With M7 every 21.6 um and the mesh every 50 um, the drop at the top
was 8.1%. On the compact floorplan the cache, which draws 84 mW in
21,000 um2, sets the drop: with 1.6 um mesh straps VSS dropped 2.09% at
its centre. M7 straps of 0.8 um with the 2 um mesh gave 1.70%, but broke
the deck's maximum M7 width of 0.64 um. The top's own rows have M1 and M2 rails and M5 straps, which stop at
the partitions. Over the record channel every second M6 strap is taken out
after the grid is built (five straps), since the channel's east and west
nets overflowed there on M2 and M4. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and
the M8 to M9 vias one of 0.114 um, because the default via arrays break
the deck's V6 spacing and the GDS wires. M8 and M9 have no resistance in
the platform's RC table, so the final report sets them to the extraction
rules' values. The top's share of the IR-drop limit is 2.0%.

8. Routing layers
=================

The partitions route signals and clocks on M2 to M5, and the top on M2 to
M7. Partition pins are on M4 (east and west edges) and M5 (north and south
edges). Clocks use M4 and up. For global routing the platform holds back a
quarter of every layer. Layers that reach no cell pin keep 10%: M4 and M5
inside a partition, and M6 and M7 at the top. M3 keeps 20% and M2 25%.
Global routing still ends with some overflow at every level, on single
gcell edges beside macro pin edges in the tile, where the two data macros
of each cache column meet, and beside the tiles' fill ports at the top.
The global route is accepted with it, and detailed routing must end with
no violation. Nets between bands that global routing sends through the
gap between the stacked log macros can come out of detailed routing round
the columns, hundreds of microns long, so timing is repaired once more on
the extracted, routed design. At the top, nets from the fill fabric to
tiles 0 and 2 that detailed routing sends round the record channel are
routed again on faster layers by the router's own repair of routed timing,
which closes that step.

9. Clock trees
==============

Each level's tree is built from SLVT buffers (BUFx12f, BUFx8, BUFx6f and
BUFx4f) with a skew bound of 30 ps, and the timing repair after it leaves
the tree alone (no useful skew), because the port registers must stay
within 5% of the period or 30 ps of their mean arrival. The RVT buffers
gave the tile a tree of 534 to 543 ps at SS; SLVT ones about 290 ps, which
the top must match and on which the 5% derates act.

The SRAM clock pins are taken off their nets before the tree is built, so
that the tree builder does not give them a macro tree of their own. After
it, each SRAM gets a buffer of its own beside its clock pin, fed from the
net two cells above the nearest leaf of the same clock (for a checker's
SRAMs, the tree under its clock gate). The buffer stands in for a leaf, so
the SRAM is clocked about one tree level ahead of the registers around it.
That lead serves the SRAM's 55 ps hold check (derated) and costs setup at
its inputs, whose paths start at a single flop. Delay cells, which the
platform otherwise bars, are freed for the hold repair after the tree. The
lead of every SRAM at FF is written by the clock report of each level.

The top's tree is driven from the clock pin at the middle of the west edge
and balanced against each partition's internal insertion delay, which the
partition's timing view gives as its clock tree path. The tree builder
reads that delay at one corner, so after the tree the top's registers are
delayed by a buffer at the head of every branch that reaches no partition,
until their mean arrival at SS is within 6 ps of the partitions' registers
(each partition's clock pin arrival plus the mean register arrival of its
own routed clock report, weighted by register count). Port budgets count
from the mean arrival at the port registers, and flat timing takes that
mean over every register of the array, so an early top moved port slack
there. The lite clock's gate output is a branch of the same tree. The
insertion delay and skew of every clock at SS and FF are written by each
level's clock report and gathered by the figures script.
