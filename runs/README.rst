.. ===========================================================================
.. README.rst : table of layout runs
.. ===========================================================================

====
Runs
====

1. Runs
=======

Each run below was made with ``make`` from the state of the RTL at the time
given by its cell count. Slack is the worst setup slack at SS with the
derates and uncertainty of the functional SDC and ideal clocks (no tree
yet), from the placed design with estimated wires. Hold is the worst hold
slack at SS on the same basis. Routing overflow and DRC counts are empty
because no run has reached global routing yet. The records named in the
last column explain the runs that decided something.

The runs are listed in the following table.

==== =============== ========== ======== ========= ======== ========= ======== ===== =========== ======================
Run  Level           Cells      Stage    WNS (ps)  TNS (ps) Hold (ps) Overflow DRC   Area (um2)  Record
                     (synth)
==== =============== ========== ======== ========= ======== ========= ======== ===== =========== ======================
1    shared_icache   5,457      place    -46.3     -54.1    -3.7      --       --    12,776      cache_fill_outputs
2    checker_tile    76,148     place    +4.8      0.0      +4.6      --       --    24,082      first_synthesis
3    shared_icache   5,494      repair   +103.8    0.0      +16.1     --       --    12,783      cache_fill_outputs
4    checker_tile    76,577     repair   +37.1     0.0      +19.2     --       --    23,943
5    checker_tile    76,270     repair   +22.9     0.0      +16.2     --       --    23,927      early_signoff
6    checker_array   8,549      repair   +35.7     0.0      +12.6     --       --    175,068     top_standin
7    shared_icache   5,494      repair   +71.5     0.0      +19.1     --       --    12,880      top_standin
8    checker_tile    76,270     repair   +29.3     0.0      +20.2     --       --    25,156
==== =============== ========== ======== ========= ======== ========= ======== ===== =========== ======================

The stage ``place`` is the flow's detailed placement; ``repair`` adds the
flow's timing repair of the placed design. Runs 6 to 8 also swapped every
flop but the synchronizers for a scan flop after the floorplan and stitched
the chains after global placement, through the scan hooks. Area is the placed cell and
macro area, partitions included at the top. Run 6 used scratch stand-ins
for the dispatcher and the retire unit, which were not written yet, so its
slack does not describe the top; it tested the top's scripts only.
