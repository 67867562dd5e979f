.. ===========================================================================
.. cache_fill_outputs.rst : cache fill outputs at placement
.. ===========================================================================

=================================
Cache fill outputs at placement
=================================

The first placement of the cache missed setup by 46 ps, on two of bank 1's
fill data outputs. The worst path from the placed report:

.. code-block:: text

   fill_rsp_data[233]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_R)   139.05   139.05 v
   _06685_/Y (INVx1_ASAP7_75t_R)                          101.37   240.42 ^
   output373/Y (BUFx4_ASAP7_75t_R)                         69.41   309.83 ^
   rebuffer2191/Y (INVx1_ASAP7_75t_R)                     102.32   426.23 ^
   fill_rsp_data[233] (out)                                20.61   446.83 ^
   output external delay                                 -425.50   400.50
   slack (VIOLATED)                                                -46.33

Bank 1's output flops are drawn east, towards their way multiplexer, while
their pins stand on the west edge, about 150 um away. The placement stage
sizes cells only for slew and capacitance, so a one-fold inverter drives
the wire (15 fF, 242 ps slew). The floorplan is not at fault: each side of
the boundary has half the period, and a buffered 150 um wire fits in it.

The flow's timing repair of the placed design was added to ``make place``
and its result is what the project now calls placed. The run after it also
took a newer RTL of the cache (37 more cells), so the two changes were not
measured apart.

The figures before and after are given in the following table.

============================== ========= ========= ==========
Run                            WNS (ps)  TNS (ps)  Hold (ps)
============================== ========= ========= ==========
1: placement only              -46.3     -54.1     -3.7
3: placement and repair        +103.8    0.0       +16.1
============================== ========= ========= ==========

The worst paths after repair are still bank 1's fill outputs (+103.8 ps on
``fill_rsp_data[239]``). Clock tree, routing and hold at FF were not run.
