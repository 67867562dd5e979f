.. ===========================================================================
.. early_signoff.rst : early sign-off of the constraints
.. ===========================================================================

=================================
Early sign-off of the constraints
=================================

The first early sign-off run of the cache, on its placed DEF, failed two
checks. Its lines:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 3 exceptions match no path in any mode: set_false_path
         at constraints/shared_icache_func.sdc:107
   FAIL  sdc          15 of 20 items passed
         fail driver/func: clk: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]]
         gives its driver
         fail input_delay/shift: axi_arready, axi_rdata[0], axi_rdata[100] and 189
         more: no [[timing.port]] gives input_ns

The false path cut ``scan_out`` in the functional mode, but the RTL ties
``scan_out`` low until the chains are stitched, so it matched nothing. It
was replaced by an output delay of half the period, as every other port
has, and the top's scan pins were given a tenth of the period, because the
chains pass through the top into the partitions. The clock's driver and
the shift mode's port delays had no budget in the configuration, so each
partition's configuration now gives the clock's driver and a shift-mode
budget of half the 10 ns period for every port.

The top needed the same two additions, with its own budget for the scan
pins in the functional mode (a tenth of the period).

The results before and after are given in the following table. Each
``PARTIAL`` passes all five groups that an early run judges (lock,
placement taps, exceptions, constrained endpoints and SDC limits).

=============== ============================ ===================================
Level           Before                       After (run)
=============== ============================ ===================================
shared_icache   FAIL (sdc, exceptions)       PARTIAL (3), PARTIAL with scan (7)
checker_tile    not run                      PARTIAL (5)
checker_array   FAIL (sdc)                   PARTIAL on stand-in logic (6)
=============== ============================ ===================================

The early run leaves out slack, clock latencies, reference pins and what
each port delay counts from, which only the whole run judges.
