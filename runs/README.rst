.. ===========================================================================
.. README.rst : table of layout runs
.. ===========================================================================

====
Runs
====

1. Runs
=======

Each run below was made with ``make`` from the state of the RTL at the time
given by its cell count. Up to run 9, slack is the worst setup slack at SS
with the derates and uncertainty of the functional SDC and ideal clocks,
from the placed design with estimated wires, and hold is the worst hold
slack at SS on the same basis. From run 10 on, the clocks are propagated
through the built tree; slack at the stage ``cts`` or ``grt`` is the flow's
own figure after the repair behind the tree, and at the stages ``route``
and ``gds`` it comes from extracted wires (the platform's extraction
rules), with hold the worse of SS and FF. Overflow is what the global
router left, in tracks, and DRC the detailed router's violations. The
records named in the last column explain the runs that decided something.

The runs are listed in the following table.

==== =============== ========== ======== ========= ======== ========= ======== ====== =========== ======================
Run  Level           Cells      Stage    WNS (ps)  TNS (ps) Hold (ps) Overflow DRC    Area (um2)  Record
                     (synth)
==== =============== ========== ======== ========= ======== ========= ======== ====== =========== ======================
1    shared_icache   5,457      place    -46.3     -54.1    -3.7      --       --     12,776      cache_fill_outputs
2    checker_tile    76,148     place    +4.8      0.0      +4.6      --       --     24,082      first_synthesis
3    shared_icache   5,494      repair   +103.8    0.0      +16.1     --       --     12,783      cache_fill_outputs
4    checker_tile    76,577     repair   +37.1     0.0      +19.2     --       --     23,943
5    checker_tile    76,270     repair   +22.9     0.0      +16.2     --       --     23,927      early_signoff
6    checker_array   8,549      repair   +35.7     0.0      +12.6     --       --     175,068     top_standin
7    shared_icache   5,494      repair   +71.5     0.0      +19.1     --       --     12,880      top_standin
8    checker_tile    76,270     repair   +29.3     0.0      +20.2     --       --     25,156
9    checker_array   11,022     repair   +26.8     0.0      +16.9     --       --     175,530     top_real_rtl
10   checker_tile    76,270     grt      +4.3      0.0      +6.2      3,899    --     --          partition_routing
11   shared_icache   5,494      grt      +3.3      0.0      --        38,981   --     --          partition_routing
12   shared_icache   5,494      grt      -490.8    --       --        16,240   --     --          clock_trees
13   shared_icache   5,494      grt      +41.7     0.0      --        1,145    --     --          partition_routing
14   checker_tile    77,163     grt      +18.7     0.0      --        2,474    --     --          partition_routing
15   shared_icache   5,494      route    -285.2    --       +3.8      681      2      --          partition_routing
16   shared_icache   5,494      gds      +38.3     0.0      +3.5      2,035    0      12,954      clock_trees
17   shared_icache   5,494      gds      +2.9      0.0      +5.3      1,790    0      12,938      clock_trees
18   shared_icache   5,494      gds      +26.1     0.0      +6.2      1,948    0      12,940      clock_trees
19   checker_tile    77,163     gds      -1337.4   -377,344 +5.9      4,288    0      25,624      partition_routing
20   checker_array   11,022     gds      -13.0     -143.4   -67.3     4        0      177,012     top_routed
21   shared_icache   5,494      gds      +26.1     0.0      +6.2      1,948    0      12,940      clock_trees
22   checker_tile    77,163     route    --        --       --        5,186    1,581  --          partition_routing
23   checker_tile    77,163     route    -1173.4   -334,243 +5.9      4,288    --     --          partition_routing
24   checker_tile    77,150     gds      -1331.4   --       +5.9      4,288    0      --          clean_rebuild
25   shared_icache   5,476      gds      +26.9     0.0      +6.2      1,948    0      --          clean_rebuild
26   checker_array   --         gds      -20.0     --       -58.7     93       0      --          clean_rebuild
27   checker_tile    77,150     grt      -69.8     -85,226  --        3        --     --          fenced_bands
28   shared_icache   5,478      gds      +27.6     0.0      +10.5     1,346    0      --          fenced_bands
29   checker_tile    77,150     route    -990.4    --       +6.7      203      0      --          fenced_bands
30   checker_tile    77,150     gds      +23.6     0.0      +6.2      10       0      --          fenced_bands
31   checker_array   11,022     gds      -65.5     --       +6.5      31       0      --          top_bumps
32   checker_array   11,022     gds      -56.1     --       +4.7      7        0      --          top_bumps
33   shared_icache   5,478      gds      +72.8     0.0      +10.0     3,434    0      --          top_bumps
34   checker_array   11,022     gds      -25.8     --       +0.2      3,354    0      --          top_bumps
35   shared_icache   5,478      gds      +72.8     0.0      +14.0     3,434    0      --          signoff_runs
36   checker_array   11,022     gds      +0.4      --       -32.9     1,157    0      --          signoff_runs
37   shared_icache   5,478      route    +55.5     0.0      +12.2     4,180    18     --          tie_cells
38   shared_icache   5,478      route    -260.4    --       +10.0     4,498    16,349 --          tie_cells
39   shared_icache   5,478      gds      +72.6     0.0      +14.0     3,434    0      --          tie_cells
40   checker_array   11,022     gds      +5.3      --       -32.3     1,983    0      --          tie_cells
41   checker_tile    77,150     synth    --        --       --        --       --     --          rtl_vectors
42   checker_array   10,901     synth    --        --       --        --       --     --          rtl_vectors
43   checker_tile    77,150     grt      +17.6     0.0      +6.1      1,353    --     --          closure_layouts
44   checker_tile    77,150     grt      +31.9     0.0      +6.0      9        --     --          closure_layouts
45   checker_tile    77,150     grt      +19.1     0.0      +6.4      19       --     --          closure_layouts
46   checker_tile    77,150     grt      +16.8     0.0      +6.4      10       --     --          closure_layouts
47   shared_icache   5,478      grt      +36.4     0.0      +6.9      3,395    --     --          closure_layouts
48   checker_array   10,901     grt      -212.9    -4,111.6 +9.3      1,482    --     --          closure_layouts
49   checker_array   10,901     grt      +0.2      0.0      +6.6      18       --     --          closure_layouts
50   shared_icache   5,478      grt      +54.4     0.0      +6.6      3,781    --     --          closure_layouts
51   checker_tile    77,150     gds      +7.9      0.0      +8.5      28       0      --          signoff_runs
52   shared_icache   5,478      gds      +73.3     0.0      +6.2      3,781    0      --          signoff_runs
53   checker_array   10,901     gds      +0.5      0.0      +11.2     39       0      --          signoff_runs
54   checker_array   10,901     gds      -136.1    --       +10.4     82       0      --          signoff_runs
55   checker_array   10,901     gds      +2.2      0.0      +10.4     36       0      --          signoff_runs
56   checker_array   10,901     route    +12.4     0.0      +12.2     36       0      --          top_closure
57   checker_tile    77,150     gds      +7.9      0.0      +8.5      28       0      --          top_closure
57   shared_icache   5,478      gds      +74.1     0.0      +12.5     3,781    0      --          top_closure
57   checker_array   10,901     route    -0.2      --       +11.9     32       0      --          top_closure
58   checker_tile    77,150     grt      +14.0     0.0      +6.1      89       --     --          top_closure
59   shared_icache   5,478      grt      +31.1     0.0      +8.5      5,305    --     --          top_closure
60   checker_array   10,901     grt      -33.7     -452.0   +6.0      5        --     --          top_closure
61   checker_array   10,901     grt      -89.7     -3,323.7 +2.7      21       --     --          top_closure
62   checker_array   10,901     grt      -11.5     -78.7    -0.9      4,118    --     --          top_closure
63   checker_array   10,901     gds      +4.6      0.0      +11.5     9        0      --          top_closure
64   checker_tile    77,151     gds      +7.9      0.0      +8.5      28       0      24,413      release_1_0
65   shared_icache   5,478      gds      +74.1     0.0      +12.5     3,781    0      12,618      release_1_0
66   checker_array   10,899     gds      +4.6      0.0      +11.5     9        0      182,138     release_1_0
67   checker_array   10,899     eco      +12.6     0.0      +8.2      --       0      182,138     release_1_0
68   checker_tile    77,151     gds      +7.9      0.0      +8.5      28       0      24,413      route_check_frozen
69   shared_icache   5,478      gds      +74.1     0.0      +12.5     3,781    0      12,618      route_check_frozen
70   checker_array   10,899     gds      +4.6      0.0      +11.5     9        0      182,138     route_check_frozen
71   checker_array   10,899     eco      +12.6     0.0      +8.2      --       0      182,138     route_check_frozen
==== =============== ========== ======== ========= ======== ========= ======== ====== =========== ======================

The stage ``place`` is the flow's detailed placement; ``repair`` adds the
flow's timing repair of the placed design. Runs 6 to 8 also swapped every
flop but the synchronizers for a scan flop after the floorplan and stitched
the chains after global placement, through the scan hooks. Area is the
placed cell and macro area, partitions included at the top. Run 6 used
scratch stand-ins for the dispatcher and the retire unit, which were not
written yet, so its slack does not describe the top; it tested the top's
scripts only.
Runs 41 and 42 stop after synthesis. They proved the RTL with its vectors
declared from bit 0 equal to the frozen RTL, and were not laid out.

Runs 10 to 15 stopped at global routing or ran into detailed routing with
the overflow accepted, to read the maps and the router's faults; their
floorplans were then changed (see the partition routing record). Run 12
carried the fault of the spine buffers on the SRAM clock net, run 15 the
slew of one AXI4 data net that global routing had drawn across a column,
and runs 16 to 18 differ only in how the SRAM clock pins hang on the tree.
Run 19 is the tile routed without violations, whose extracted timing
fell apart on nets that detailed routing took round the log columns; the
partition routing record describes it. Run 21 is the cache again with the
repair after detailed routing, which found nothing to repair. Run 22 closed
the passages beside the log columns for routing and was stopped when
detailed routing stalled. Run 23 repeated run 19 with the repair after
detailed routing; after 14 rounds it had won 158 ps and was stopped, so
the tile's routed database, GDS and views are still those of run 19.

The sign-off command's slack and electrical groups were run on run 21.
Slack passed (36 of 36 items, setup +39.8 ps and hold +9.4 ps, with
extracted wires and the typical-only SRAM views). Electrical failed on the
scan enable, which reaches 26 scan flop pins with up to 382 ps of slew at
SS against the 320 ps limit, because case analysis holds it constant and
no repair buffers it, and on ``scan_out[0]``, which leaves by a flop with
no buffer at the port. Run 20 is the top on
that tile's views, made with the flow's stage steps outside ``make`` while
the tile was routed again. All slack and hold figures rest on the
typical-only SRAM views, derated by 10%, and are estimates.

Run 25's cache was also taken through a whole sign-off run; the record
``cache_signoff`` gives its result.

Runs 27 to 30 fenced each checker into its band and brought the routed
tile from -1,331 ps to +23.6 ps (record ``fenced_bands``). From run 27 on,
the flow reads a layout SDC that leaves the scan enable free, and from run
28 on every level has spare cells, SLVT clock trees and a repair after
detailed routing; its hold and setup figures are the ones after that
repair. Runs 31, 32, 34 and 36 are the top on the fenced tile, with its
port registers fenced beside their pins from run 32 and the denser grid
from run 34, and runs 33 and 35 the cache with its denser M5 straps and
the slew repair (record ``top_bumps``). Runs 30, 35 and 36 are the layouts
that were signed off (record ``signoff_runs``). From run 30 on, overflow
is counted over the capacity that the layer reserve leaves; at most one
edge of each run was short of physical tracks.

Runs 37 to 39 give each constant output of the cache a tie cell of its
own, which the top's LVS in run 36 asked for: after global placement (run
37), with the gaps between stacked data macros blocked as well (run 38),
and in the routing ECO step (run 39), which kept run 35's layout. Run 40
is the top on run 39's cache, with its own constant outputs split the same
way (record ``tie_cells``). Runs 30, 39 and 40 are the layouts of the
second whole sign-off runs (record ``signoff_runs``).

The layouts of runs 30, 39 and 40 were built again from the committed
scripts in an empty build folder on a new machine (``make gds views``, 16
minutes for the three levels), and their third whole sign-off runs gave the
same setup, hold and power figures to the last digit (record
``signoff_runs``, third runs).

Runs 43 to 50 changed the tile's outline, searched for the causes of the
overflow at every level and redrew the top with the cache in a column
east of the tile rows (record ``closure_layouts``). Run 51 is the
narrowed tile with its vectors declared from bit 0 (record
``rtl_vectors``), run 52 the cache with every second M5 strap over its
bands taken out, and run 53 the redrawn top on those two, with the wider
M7 and mesh straps that its IR drop asked for. Runs 51 to 53
are the layouts of the fourth whole sign-off runs (record
``signoff_runs``). From run 43 on, overflow is the global router's
congestion report total over the adjusted capacity.

Run 53's whole sign-off run failed the deck's maximum M7 width on its
widened M7 straps. Run 54 set them to 0.64 um, the rule's limit, and its
detailed routing and the repair after it came out 136 ps short with slew
faults, so run 55 put them back at 0.544 um and kept the 2 um mesh. Run
55 was the top of the committed scripts until run 63.

Runs 56 to 63 were made in scratch copies with the committed scripts of the
time (record ``top_closure``). Run 56 routed run 55's top again with the
routing ECO step's reference fixed. Run 57 rebuilt every level in an empty
folder with it; its top is given after the routed repair, which took it
from -46.8 ps. Runs 58 to 60 are the third attempts at each level's
overflow, and runs 61 and 62 two fixes of the top's fill paths that were
dropped. Run 63 is the top with the channel straps and the routed repair on
run 57's partitions.

Runs 64 to 67 are the layouts of release 1.0, made by one ``make signoff``
run from a clean checkout with an empty build folder (record
``release_1_0``). Runs 64 and 65 are the same layouts as run 57's
partitions, and run 66 is run 63's top. Run 67 is revision B, made from run
66 by the ECO stages, whose slack is the ECO script's own figure with the
routed SDC.

Runs 68 to 71 repeat runs 64 to 67 with the route check reading the last
detailed route's report and revision B's frozen table naming only the
renamed spare flop (record ``route_check_frozen``). Runs 68 to 70 were
made by one ``make signoff`` run from a clean checkout with an empty build
folder, and run 71 by revision B's part of that target, run again in the
same build.
