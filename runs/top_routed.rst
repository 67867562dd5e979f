.. ===========================================================================
.. top_routed.rst : top routed on the partitions' routed views
.. ===========================================================================

================================================
Top routed on the partitions' routed views
================================================

The top was built on the routed partitions' LEF and timing views through
placement, its clock tree, routing, the final report and the GDS merge,
with the partitions' GDS merged in. Global routing left 4 tracks of
overflow, which detailed routing cleared, and the router's own check found
no violation.

The top's tree was balanced against each partition's internal insertion
delay from its view, so the partitions' clock pins are clocked early and
the top's own registers late. The clock report at SS gives the following:

.. code-block:: text

   clock      sinks           count   min(ps)   max(ps)  mean(ps)  skew(ps)
   clk        registers        3809     624.1     651.8     644.0      27.7
   clk        shared_icache       1     416.3                            pin arrival
   clk        checker_tile        1     171.8                            pin arrival (u_tile0)
   lite_clk   registers          86     635.5     642.0     638.4       6.6

Setup missed by 13 ps at SS on the log link inputs, and hold by 67 ps at
SS and 47 ps at FF on the phase input of the lite clock divider:

.. code-block:: text

   -13.04  log_data[13] (input port)  -> u_dispatcher.capture_data[13]$_DFF_P_      setup, SS
   -67.31  lite_phase (input port)    -> u_lite_clocking.phase_q$_DFF_P_           hold, SS
     591.30  clock network delay of the reference register (early)
     672.52  clock network delay of phase_q (late)

Both are port paths, timed from the registers' mean clock arrival. With
the top's registers some 640 ps down the tree, the 5% derates alone open
about 60 ps between the reference register's early arrival and a capture
register's late one, and a port with a minimum input delay of zero has no
more to give. The hold repair could not pad the phase input, because its
setup margin was needed for the same derates. The tree is that deep
because the tile view in this run carried a tile clock of up to 490 ps,
left by detours in the tile's detailed routing (see the partition routing
record); the tile's tree before routing reached 356 ps.

The figures are given in the following table (estimates: the partitions
are timed by their views, and the SRAM views are typical only).

=================================== ==========================
Figure                              Value
=================================== ==========================
Worst setup slack, SS               -13.0 ps
Total negative setup slack, SS      -143.4 ps
Worst hold slack, SS / FF           -67.3 ps / -47.0 ps
Global routing overflow             4 tracks
Router violations                   0
Area with partitions                177,012 um2
Die                                 441.936 x 646.65 um
=================================== ==========================

This run was made stage by stage with the flow's own steps, because the
tile was being routed again at the same time; it used the tile's views
from before the routing repair. It is not the run that ``make`` records.
