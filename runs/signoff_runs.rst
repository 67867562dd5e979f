.. ===========================================================================
.. signoff_runs.rst : whole sign-off runs of the first full pass
.. ===========================================================================

=====================================
Whole sign-off runs of the first pass
=====================================

Each level was taken through a whole sign-off run, in the func and shift
modes at every corner, on the layouts of runs 30 (tile), 35 (cache) and 36
(top), partitions first. Each run was made with ``--record``, which wrote
its figures to ``runs/signoff.csv``. The verdicts are given in the
following table.

=============== ========== ========================================== ==================
Level           Verdict    Failing or open checks                     Run
=============== ========== ========================================== ==================
shared_icache   PASS       none                                       35
checker_tile    FAIL       rtl (tool: register pairing by name)       30
checker_array   FAIL       lvs (2 shorts), slack open (finding L1)    36
=============== ========== ========================================== ==================

Cache
=====

The cache passed every check, among them slack, electrical, IR, DRC, LVS,
equivalence, crossings, gate-level simulation and mutants:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS shared_icache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup slack is +90.3 ps at SS and hold slack +13.7 ps at FF (+33.5 ps at
SS); the drop is 0.354% on VDD and 0.324% on VSS at the tag macros (limit
0.5%); the clock skew is 28.2 ps and the insertion delay 216.6 ps at SS;
29 of 30 mutants were caught (17 of 20 in control). A whole run on run
28's cache, with M5 straps every 4.32 um, had failed on its drop (0.83% on
VDD) and on the mutants (21 of 30, before the ``cache_ways`` run). A run on
run 33's cache was stopped once its electrical check had failed on the
slew of two nets that detailed routing had detoured (407 ps against 320),
which the repair after detailed routing now fixes (run 35).

Tile
====

The tile passed 26 checks and failed one, ``rtl``, whose row was then
added to the pending list with a reason that starts with ``tool:``:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 2292 of 15933 registers' next states differ from the RTL:
                g_slice[0].u_slice.u_checker.f2_predicted_target[10], ...
           note: 384 registers of the RTL have no partner: ...u_branch_target_buffer.targets[15][1], ...
   SIGNOFF FAIL checker_tile (not signed off): 26 passed; failed: rtl

The check pairs registers by name. It names the bits of a vector declared
with a low index above 0 (``f1_pc[31:2]``, each ``targets`` entry
``[31:2]``) from 0, while the netlist keeps the declared indices, so the
pairs it compares are shifted by two bits: ``targets[3][2]`` to
``[29]`` are reported as differing, the RTL's ``[0]`` and ``[1]`` have no
partner, and nor have the netlist's ``[30]`` and ``[31]``. The routed tile
is proved equal to its RTL by the project's equivalence run, which pairs
registers by behaviour. The first whole run of this layout was stopped
once its slack check had failed on a pending row that no longer had a
miss under it; the row was removed and the run repeated.

Setup slack is +31.2 ps at SS and hold slack +6.1 ps at FF (+17.2 ps at
SS); the drop is 0.293% on VDD and 0.173% on VSS (limit 0.5%); the clock
skew is 20.0 ps and the insertion delay 281 ps at SS; 27 of 30 mutants
were caught (15 of 20 in control); the power on the workload is 64.0 mW,
42.7 mW of it in the SRAMs.

Top
===

The top's first whole run stopped on two configuration faults, which were
fixed and the run repeated: the cache's constant AXI4 fields crossed into
the top's register slice unlisted (they have no arc in the cache's timing
view), and the AXI4-Lite response codes and ignored input bits were not
listed as constant or unread. A later run was ended by the machine's
memory limit while another level's run and the flat timing shared it. The
complete run's items are these:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        30 of 36 items passed
           fail hold/func/SS: -0.034048 ns (at least 0), lite_phase to u_lite_clocking.phase_q$_DFF_P_/D;
                1 of 9233 endpoints miss
           fail hold/func/FF: -0.026899 ns (at least 0), lite_phase to u_lite_clocking.phase_q$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      5 of 5 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 2 shorts: _03897_ to _03901_ to _03902_ to _03903_,
                _03898_ to _03899_ to _03900_ to _03904_

Setup slack is +1.4 ps at SS in the func mode; hold misses on the lite
phase pin alone, by 34.0 ps at SS and 26.9 ps at FF, in both modes (design
review, finding L1), which the pending list holds open. The drop from the
bump points is 1.66% on VDD and 1.49% on VSS (limit 2.0%).

LVS found two shorts between top nets. The nets are the cache's constant
AXI4 outputs (``axi_arburst``, ``axi_arlen`` and ``axi_arsize`` bits), and
inside the cache all bits of one value hang on one shared tie cell, so the
cache's GDS joins what the top's netlist keeps apart. Each constant output
of the cache needs a tie cell of its own; that needs the cache and the top
laid out again, and is listed in the pending list.
