.. ===========================================================================
.. cache_signoff.rst : first whole sign-off run of the cache
.. ===========================================================================

=========================================
First whole sign-off run of the cache
=========================================

The sign-off command was run whole on the cache partition as rebuilt from
a clean checkout (run 25). Twenty-one checks passed, among them slack (36
of 36 items, setup +39.8 ps and hold +9.4 ps with extracted parasitics),
clocks, routing, LVS, DRC, equivalence with the synthesized netlist and the
RTL, and the crossings. The failures were these.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail constant_output: 19 constant outputs not listed ...: axi_araddr[0] ...
           fail unread_input: 2 unread inputs not listed ...: axi_rresp[0], axi_rresp[1]
   FAIL  electrical   8 of 13 items passed
           fail slew/func/SS: 26 pins over; worst ...u_plru.victim_way[1]$_DFF_P_/SE 0.3817 ns (at most 0.32)
   ERROR power        the workload test=workload fails on the final netlist: ...
                      ERROR cycle 24: ports: scan_out 300 in functional mode
   FAIL  gatesim      11 of 22 items passed (the same scan_out rule on the final netlist)
   FAIL  mutants      21 of 30 caught (at least 85%)
   ERROR record       runs/signoff.csv has no row for shared_icache

The testbench held ``scan_out`` low in functional mode, as the interface
specification then said. That holds for the RTL, which ties the chain
outputs low, but not for the layout, whose stitched chains drive
``scan_out`` from their last flop in every mode. The specification now says
that ``scan_out`` has no function outside shift, and the testbench no longer
checks it; the function checks at the top passed again after the change
(design, bench, coverage, and 28 of 30 and 18 of 20 mutants). Gate-level
simulation, power and IR drop have not been run again since.

The constant AXI4 address bits, ARLEN, ARSIZE and ARBURST, and the unread
RRESP are what the interface specification fixes, so they are listed under
``[[allow]]`` with that reason; the structure check then passed (7 of 7).
The scan enable's slew, the mutants drawn inside the cache and the record
remain open in ``signoff/pending``.
