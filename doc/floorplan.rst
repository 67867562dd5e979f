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
``shared_icache`` partition stands above the upper row, and the top's own
logic fills a strip along the west edge, next to the log link pins, and the
channels between the partitions. Each floorplan follows the data flow from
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

The synthesized cell counts and areas of the two partitions are given in
the following table. Macro area is counted in the utilization, as sign-off
counts it.

=============== ======== =========== ========== =========== =========== ==========
Level           Cells    Registers   Cell area  Macro area  Core        Start util
                                     (um2)      (um2)       (um)        (%)
=============== ======== =========== ========== =========== =========== ==========
checker_tile    76,270   15,920      10,706     12,640      192.78 x    62.1
                                                            194.94
shared_icache   5,494    1,408       524        11,730      210.06 x    60.0
                                                            97.20
=============== ======== =========== ========== =========== =========== ==========

The tile's cells average 0.140 um2, as the plan assumed, and its count is
6% over the 72,000 estimate. The cache holds a fifth of the planned cells,
so its outline is set by its macros and its spine rather than by its logic.
The cores are whole numbers of sites (0.054 um) and rows (0.27 um), with a
0.54 um margin to the die on each side.

3. Checker tile
===============

3.1 Bands
---------

Each checker owns a vertical band of 48.2 um, a quarter of the core width.
Its two 256x128 log macros are stacked on the band's west side, mirrored
(FN) so that their pins, all on one long edge, face the band's logic. Its
256x32 L0 macro stands on the band's east side, unmirrored with its pins
facing west, back to back with the next band's log macros. Between them
23.1 um of rows hold the checker's pipeline, log reader and log writer.
Above the L0 macro the band widens to 31.5 um.

The band widths are given in the following table.

=================== ========== ============================================
Column              Width (um) Contents
=================== ========== ============================================
Log macros          16.72      ``u_log_low`` (lower), ``u_log_high`` (upper)
Logic               23.10      checker, log reader and writer, clock gate
L0 macro            8.36       ``u_l0.u_data``, lowest 42 um only
=================== ========== ============================================

3.2 Spine and ports
-------------------

Every port is on the south edge. A spine of rows 20 um tall runs along that
edge under all macros, because no signal crosses a macro column inside the
partition (M1 to M4 are blocked and M5 runs north and south). The spine
carries the record word and write enables to each band's log macros, the
fill beats to the L0 macros and the status outputs back to the pins. The
log macros take 168.5 um above the spine (two macros and a 0.48 um gap),
which leaves 6.5 um of rows at the north edge.

3.3 Mirrored copies
-------------------

One partition design serves all four tiles. Tiles 0 and 1 are placed as
drawn, with their ports on their south edge. Tiles 2 and 3 are placed
mirrored about the x axis (MX), so that the same south edge becomes their
north edge and faces the same channel. The tile is an even number of rows
tall (726), so the mirrored copy keeps the order of the supply rails.

4. Shared cache
===============

From the west, the cache core holds an 8 um strip for the fill ports, then
four bands of 17.1 um. Each band lies between two 256x128 data macros whose
pins face it: the even way's macro on the west side, mirrored (FN), and the
odd way's macro on the east side, unmirrored. Bank 0 takes bands 0 and 1
(ways 0 and 1, then 2 and 3), bank 1 takes bands 2 and 3. The two 64x21 tag
macros of a band stand back to back at its south end, each with its pins
toward its way's data macro. Neighbouring bands' data macros stand back to
back.

The data macros stand on the south edge of the core, so a spine of 13.2 um
runs along the north edge above them. It carries the AXI4 read data from
the AXI4 flops at the middle of the north edge to both banks, and the fill
beats from both banks to the fill ports on the west edge.

5. Top level
============

5.1 Partitions
--------------

The die is 441.936 x 524.88 um and its core 439.776 x 522.72 um (8144
sites, 1936 rows), with a margin of 1.08 um. The partitions are placed from
the south-west corner of the core as given in the following table (x and y
of the lower-left corner in um, after the snap to the 0.048 um grid of
their pins).

=============== ========= ========= ============ ==========================
Instance        x         y         Orientation  Ports face
=============== ========= ========= ============ ==========================
``u_tile2``     41.088    1.080     MX           record channel (north)
``u_tile3``     246.912   1.080     MX           record channel (north)
``u_tile0``     41.088    209.070   R0           record channel (south)
``u_tile1``     246.912   209.070   R0           record channel (south)
``u_icache``    41.088    417.072   R0           west strip, north pins
=============== ========= ========= ============ ==========================

The channels are 11.964 um between the tile columns, 11.970 um between
the tile rows (the record channel) and 11.982 um below the cache, within
the 12 um limit. The west strip is 40 um wide and holds the link capture
flops, the dispatcher, the retire unit, the fill fabric and, at its south
end, the AXI4-Lite registers. The record and status stages of every tile
lie in the record channel. A strip of 8.4 um above the cache holds the
AXI4 register slices. East of the cache, a region of about 188 x 106 um is
left to the top's logic and to routing.

5.2 Pins
--------

The top's pins are placed by edge as given in the following table.

=================================== ======= ===============================================
Ports                               Edge    Position
=================================== ======= ===============================================
``clk``, ``rst_n``, ``log_*``,      west    220 um centred on the record channel
``retire_*``
``axi_*``                           north   middle half of the cache's width
``lite_*``, ``scan_*``              south   first 60 um from the west corner
=================================== ======= ===============================================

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
the rows, and straps of 0.12 um on M5, 4.32 um apart for each pair, run the
full core height over the SRAMs. Every SRAM's M4 supply stripes take vias
where the straps cross them, and every upright macro is crossed by at least
one pair. The M5 straps are the partition's supply pins, so the top can
join them from M6 anywhere along their length. The partition's share of
the IR-drop limit is 0.5%.

7.2 Top level
-------------

The top adds M6 straps (0.288 um, 4.32 um pitch) over the whole die, which
join the partitions' M5 pins, M7 straps (0.544 um, 21.6 um pitch), and an
M8 and M9 mesh of 1.6 um straps with each rail every 50 um, under the
bumps. The top's own rows have M1 and M2 rails and M5 straps, which stop at
the partitions. The M6 to M7 vias use a cut pitch of 0.34 by 0.08 um and
the M8 to M9 vias one of 0.114 um, because the default via arrays break
the deck's V6 spacing and the GDS wires. M8 and M9 have no resistance in
the platform's RC table, so the final report sets them to the extraction
rules' values. The top's share of the IR-drop limit is 2.0%.

8. Routing layers
=================

The partitions route signals and clocks on M2 to M5, and the top on M2 to
M7. Partition pins are on M4 (east and west edges) and M5 (north and south
edges).
