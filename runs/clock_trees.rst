.. ===========================================================================
.. clock_trees.rst : clock trees of the partitions
.. ===========================================================================

==============================
Clock trees of the partitions
==============================

The partitions' trees are built by the flow's tree step with the project's
hooks: the SRAM clock pins are taken off their nets before the tree and
given back after it, the constraints are read again once the tree stands,
and only then is timing repaired (setup at SS, hold at SS and FF). The
figures below come from the tree builder's own report (estimated wires,
SS) and from the project's clock report, which reads every register's
arrival at one corner per session.

Buffer library
==============

The first tile tree used the platform's RVT buffers and reached the
registers 534 to 543 ps after the clock pin, with 14 levels:

.. code-block:: text

   [INFO CTS-0901]  Latency 533.6 - 543.2 ps, skew 9.6 ps, largest slew at a register 37.8 ps
   [WARNING CTS-0928] By the timer the registers of clk lie 92.2 ps apart, over all ways and
                      edges, derates included.

The top must match that delay, and the 5% derates act on all of it. With
the tree built from LVT buffers (BUFx12f, BUFx8, BUFx6f and BUFx4f) the
same placement gave 384 to 391 ps and 65.9 ps by the timer. The cache went
from 406 to 275 ps, and from 61 to 45 ps by the timer. The LVT buffers
count against no SLVT limit. The skew bound of the tree builder is 30 ps.

SRAM clock pins
===============

Hung straight on the net one cell above the nearest leaf, the SRAMs spread
the registers around them: an SRAM clock pin loads its net with 25 fF, as
much as a whole leaf. The cache's registers then lay 151 ps apart at SS
(205 to 356 ps) against a tree skew of 7 ps. Each SRAM now gets a clock
buffer of its own beside its pin, fed from that net.

A second fault showed in the same runs. The buffers that lead band-to-band
nets through the cache's spine were also put on the SRAM clock net, before
the tree existed, and one BUFx4 drove eight SRAM clock pins with a 914 ps
slew:

.. code-block:: text

   8  241.22  914.37  195.40  426.27 ^ spine_buffer_35/Y (BUFx4_ASAP7_75t_R)
          1855.42  800.69 1226.96 ^ g_bank[0].u_bank.g_tag[2].u_tag.u_macro/clk
   slack (VIOLATED) -469.04

Nets that reach a clock pin are now left to the tree. The setup slack after
the tree went from -469 ps to +41.7 ps.

Useful skew
===========

The timing repair after the tree may move register clocks for useful skew
unless told not to. The port registers must stay within 5% of the period
or 30 ps of the mean arrival, so the repair runs with -skip_last_gasp.

Results
=======

The latency and skew of the registers, from the clock report after the
tree (placement wires) and after routing (extracted wires), are given in
the following table. The lead is the registers' mean arrival less the
SRAM's own, at FF.

=============== ============ ============== =========== ================
Level           Stage        Latency SS     Skew SS /   SRAM lead at FF
                             (ps)           FF (ps)     (ps)
=============== ============ ============== =========== ================
shared_icache   tree         205 to 236     30.8 / 27.5 -11.0 to +16.5
shared_icache   routed (18)  206 to 232     26.5 / 29.4 -14.7 to +15.4
checker_tile    tree         333 to 354     20.9 / 20.0 -13.4 to +21.8
checker_tile    routed (19)  314 to 491     176 / 155   -21.1 to +30.5
=============== ============ ============== =========== ================

The cache's tag macros of bank 1 and checker 3's log macros are the ones
clocked after their registers (a lag of up to 21 ps), because their
buffers hang on nets that run long to reach them. Hold at their inputs is
met by delay cells. The routed tile's spread comes from clock nets that
detailed routing took round the log columns.
