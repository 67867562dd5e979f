.. ===========================================================================
.. top_closure.rst : routing ECO reference, fill paths and overflow
.. ===========================================================================

===========================================
Routing ECO reference, fill paths, overflow
===========================================

Run 55 missed setup by 9.7 ps on 35 link inputs in sign-off, while the
layout flow's own extraction read +2.2 ps, and flat timing missed hold at
FF on the same inputs by 2.4 ps. The runs below found the cause of the
difference, rebuilt every level from an empty folder with the fix, and
made a third attempt at the overflow of each level. Runs 56 to 63 were
made in scratch copies of the project, with the committed scripts of the
time and the thread counts of the Makefile.

1. Port reference in the routing ECO step
==========================================

The port budgets count from the register at the mean clock arrival, which
the SDC picks when it is read. The routing ECO step read the SDC before it
extracted the routed wires, so its reference was picked on the estimates
of the step before. Read on run 55's routed database in both orders, the
worst setup slack was:

================================ ============ ==========
Order                            Setup (ps)   Hold (ps)
================================ ============ ==========
SDC read, then extraction        +2.1         +10.4
extraction, then SDC read        -11.5        +13.6
sign-off (run 55)                -9.7         +13.2
================================ ============ ==========

With the reference picked before extraction the step padded the link
inputs' hold against a miss of 18 ps that was not there, with a hold cell
of 31 ps at FF (55 ps at SS) in front of each capture flop, and then read
setup as met. The step now extracts, reads the SDC, and does so again after
each round of repair and routing. A second round takes what the first
round's new wires leave.

Run 56 routed run 55's top again with the fixed step, on the same
partitions. The step read -10.5 ps of hold and +13.5 ps of setup, and
repaired both (+12.2 and +12.4 ps). Sign-off's timing checks (``--only
timing``) gave setup +13.6 ps and hold +13.2 ps, and the slack check failed
only on the pending row of run 55's miss, which no longer matched a
failure. Flat timing of run 56 with the partitions of runs 51 and 52 met
every judged slack:

.. code-block:: text

                               SS func SS shift FF func FF shift
   setup WNS (ps)                15.39   701.72  134.33   777.96
   hold WNS (ps)                 22.74    22.74    7.11     7.11
   setup port                    29.31   701.72  134.33   777.96
   hold port                     27.3     27.3     7.11     7.11
   top flop late mean/spread    557/32   557/32  372/36   372/36
   u_tile0 flop late mean/spread 535/26  535/26  362/23   362/23
   u_tile1 flop late mean/spread 547/26  547/26  374/23   374/23

In run 55 the top's registers arrived within 10 ps (SS) and 3 ps (FF) of
the partitions' registers, by the midpoints of the clock reports, against
40 and 12 ps in run 53, whose flat run missed hold at FF.

2. Every level from an empty folder
===================================

Run 57 rebuilt all three levels in an empty folder with the fixed step
(``make gds views``, 25 minutes). The tile's step read the same figures as
before (+7.9 ps setup, +6.9 ps hold) and routed 261 nets again. The cache's
step now saw its hold at 4.7 ps, under the margin of 6 ps, and repaired it
to +12.5 ps. The cache's changed views moved the top's placement (HPWL
428,600 um against 429,601 um), and its clock tree came out with the tile
clock pins at 162 to 169 ps (SS, estimated) against 212 to 214 ps in run
55. After routing, the fill responses to tiles 0 and 2 missed setup badly:

.. code-block:: text

   route_eco: routed  setup -215.5 ps  hold -0.8 ps  9 slew and 1 load violations
   route_eco: round 1 repaired  setup -107.6 ps  hold 11.9 ps
   route_eco: round 2 repaired  setup -46.8 ps  hold 11.8 ps

   u_fill_fabric.tile_rsp_data[363] -> u_tile2/fill_rsp_data[107]   -47.49
     load_slew8876 (213.9, 198.2) -> load_slew15283 (187.8, 198.7)
     net8792: 274.4 um of wire between cells 26.6 um apart

The fill fabric's tile response registers stand at the east end of the
record channel, and their paths to the fill ports of tiles 0 and 2 run
about 300 um west within the part of the cycle that the tile's input
leaves (436 ps here). Global routing had ended at -22.3 ps on these paths,
and detailed routing sent some of their nets round the crowded channel.
Repair by buffering and sizing alone could not make up for a detour of
250 um.

The step now ends, at a level that asks for it (the top), with the
router's own repair of routed timing, which routes late long nets again on
faster layers and shortens those that go round. On run 57 it took the
top from -46.8 ps to -0.2 ps (hold +11.9 ps). It now aims 4 ps above zero.

3. Attempts that were dropped
=============================

Two other fixes of the fill paths were tried at global routing on the
top of run 56 and dropped:

- Run 61 gave every net from the tile response registers to the fill
  ports M6 and M7 (1,797 nets). Global routing left 21 tracks, and setup
  after its repair missed by 89.7 ps at ``u_tile3/scan_in[0]``, whose net
  the fill nets had pushed round.
- Run 62 fenced each tile's 130 response registers into the record channel
  beside its fill ports for global placement. Their muxes followed them,
  and overflow rose to 4,118 tracks at the four fences (tightest area 161%
  at (145.9, 217.7) um), with setup at -11.5 ps.

4. Overflow, third attempts
===========================

Each level's overflow had been attacked twice before (record
``closure_layouts``). The third attempts are given in the following
table, at global routing.

==== =============== ================================================ ========= ==========
Run  Level           Change                                           Overflow  Before
==== =============== ================================================ ========= ==========
58   checker_tile    gap between stacked log macros 2.70 um (2.16)    89        28
59   shared_icache   every second M5 strap over the data macros too    5,305     3,781
60   checker_array   every second M6 strap over the record channel     5         36
==== =============== ================================================ ========= ==========

The tile's overflow lies in the gap between each log column's two macros,
where the pins at the top of the lower macro and at the foot of the upper
one share nets. Widening the gap by two rows took the height from the
spine, and the tightest area stayed in the gap (114%) while overflow rose
to 89 tracks, so the gap stays at 2.16 um. In the cache, the data macros
are the tile's log macro, which the tile feeds with straps every 4.32 um.
Thinning the straps over them too did not draw the bands' vertical nets
over the columns, and overflow rose on M3 (4,018 tracks), so that change
was dropped. In the top, the record channel carries the records, fill
responses and status of all four tiles east and west, and its overflow
was horizontal on M2 and M4. M6 runs the same way, but its straps every
2.16 um took a third of its tracks. Taking every second of the five
straps over the channel out (``flow/checker_array/pdn_channel_straps.tcl``)
left 5 tracks. This change was kept.

5. The top on rebuilt partitions
================================

Run 63 built the top again, with the channel straps and the routed repair,
on the partitions of run 57 (those of an empty folder with the fixed step),
from its floorplan on. Its figures are given in the following table.

======================================= ========== ==========
Stage                                   Setup (ps) Hold (ps)
======================================= ========== ==========
clock tree, after repair                +49.6      +7.5
global routing, after repair            +0.2       -1.3
routed, before the routing ECO step     -7.7       +8.8
after the step's first round            +0.6       +6.6
after the routed repair                 +4.6       +11.5
sign-off timing checks (``--only``)     +4.0       +10.9
======================================= ========== ==========

Global routing left 9 tracks over the adjusted capacity. Sign-off's timing
checks passed every item but the pending row of run 55's setup miss, which
was then removed. The tile and the cache of run 57 left 28 and 3,781
tracks at global routing, as in runs 51 and 52.
