.. ===========================================================================
.. signoff_runs.rst : whole sign-off runs of the first full pass
.. ===========================================================================

=====================================
Whole sign-off runs of the first pass
=====================================

First runs
==========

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
-----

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
----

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
---

The top's first whole run stopped on two configuration faults, which were
fixed and the run repeated: the cache's constant AXI4 fields crossed into
the top's register slice unlisted (they have no arc in the cache's timing
view), and the AXI4-Lite response codes and ignored input bits were not
listed as constant or unread. A later run was ended by the machine's
memory limit while another level's run and the flat timing shared it. The
last run's items are these:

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

That run was stopped before its ``drc``, ``levels`` and ``record``
checks had reported, so its verdict was not printed.

Second runs
===========

The tile's layout (run 30) was taken through a whole run again with its
``rtl`` row in the pending list, and the cache and the top were laid out
again with a tie cell for each constant output (runs 39 and 40, record
``tie_cells``) and run whole, each with ``--record``. The verdicts are
given in the following table.

=============== ========== ============================================== ======
Level           Verdict    Failing or open checks                         Run
=============== ========== ============================================== ======
checker_tile    OPEN       rtl (tool item, same figures as before)        30
shared_icache   PASS       none                                           39
checker_array   not given  slack open (finding L1); lvs failed on a stale 40
                           pending row; drc, levels and record unreported
=============== ========== ============================================== ======

.. code-block:: text

   SIGNOFF OPEN checker_tile (not signed off): 26 passed; open: rtl; not applicable: frozen,
     antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS shared_icache: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
     goals, faults, record

The tile's and the cache's figures equal those of the first runs: tile
setup +31.2 ps at SS, hold +6.1 ps at FF, drop 0.293%, skew 20.0 ps,
insertion 281 ps, power 64.0 mW, 27 of 30 mutants (15 of 20 in control);
cache setup +90.3 ps, hold +13.7 ps at FF, drop 0.354%, skew 28.2 ps,
insertion 216.6 ps, 29 of 30 mutants (17 of 20). The cache's structure
check now lists 19 constant outputs, each on a tie cell of its own.

The top's run reported these checks before the record was written:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        30 of 36 items passed
           fail hold/func/SS: -0.035155 ns (at least 0), lite_phase to u_lite_clocking.phase_q$_DFF_P_/D;
                1 of 9233 endpoints miss
           fail hold/func/FF: -0.033193 ns (at least 0), lite_phase to u_lite_clocking.phase_q$_DFF_P_/D
   PASS  clocks       16 of 16 items passed
   PASS  power        3 of 3 items passed
           note: each checker_tile counts with the 64.04 mW of its own run
           note: each shared_icache counts with the 84.18 mW of its own run
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      5 of 5 items passed
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row checker_array:lvs: remove the row

The two shorts through the cache are gone: every item of the LVS
comparison passed, and the check failed only because the pending list
still held the row for those shorts when the run started; the row has
been removed. Setup passes at every corner; hold misses on the lite phase
pin alone, by 35.2 ps at SS and 33.2 ps at FF (finding L1). The drop from
the bump points is 1.73% on VDD and 1.53% on VSS (limit 2.0%), now with
each tile's power taken from its own run. The ``drc`` check had written
611 windows of the top's GDS and finished 187 of them after about 80
minutes on six cores, so it would have needed about three hours more;
the run's ``levels`` and ``record`` checks come after it. A second whole
run, started with the stale row removed, was stopped after its first 35
minutes for the same reason. The levels check cannot pass in any case
while the tile's run is OPEN.

Third runs
==========

The layouts of runs 30 (tile), 39 (cache) and 40 (top) were built again
from the committed scripts with ``make gds views`` in an empty build
folder on a new machine, and each level was taken through a whole run
again with ``--record``: the tile (``-j 4``) and the cache (``-j 3``) side
by side, then the top (``-j 12``) once both had ended, so that its power,
IR and levels checks read the partitions' own runs. The partitions'
figures written to ``runs/signoff.csv`` are the same as the second runs'
to the last digit, and so are the top's slack, setup and hold, so the
rebuilt layouts time as before. The top's run is the first to reach its
``drc``, ``levels`` and ``record`` checks; it wrote the top's figures to
``runs/signoff.csv``. An earlier attempt at these runs, on another
machine, gave the same partition figures and verdicts but was cut off
when that machine was shut down during the top's ``drc`` check. The
verdicts are given in the following table.

=============== ========== ============================================== ======
Level           Verdict    Failing or open checks                         Run
=============== ========== ============================================== ======
checker_tile    OPEN       rtl (tool item, same figures as before)        30
shared_icache   PASS       none                                           39
checker_array   OPEN       slack (hold on lite_phase, finding L1);        40
                           levels (the tile's run is OPEN)
=============== ========== ============================================== ======

.. code-block:: text

   SIGNOFF OPEN checker_tile (not signed off): 26 passed; open: rtl; not applicable: frozen,
     antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS shared_icache: 27 passed; not applicable: frozen, antenna, rebuilt, levels,
     goals, faults, record
   SIGNOFF OPEN checker_array (not signed off): 27 passed; open: slack, levels; not applicable:
     frozen, antenna, rebuilt, faults, record

The top's checks after routing reported these items:

.. code-block:: text

   PASS  ir           2 of 2 items passed
           drop/VDD: 1.727 % (at most 2), 12.1 mV at u_icache (89.76, 527.097)
           drop/VSS: 1.5346 % (at most 2), 10.7 mV at u_icache (89.568, 527.097)
   PASS  routing      5 of 5 items passed
           opens: 0 of 23600 signal nets open; rules: 0 violations; shorts: 0 shorts
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed, 5395 s
           note: the deck ran on 611 of the die's 3055 windows; --seed draws others
           note: 616757 markers lie in 15 rules that stock blocks break too, and are not judged
   OPEN  levels       1 of 2 items passed
           fail checker_tile: build/signoff/checker_tile/report.json says OPEN [open: listed at
                the block's level]
   PASS  goals        3 of 3 items passed
   figures: ... power_mw=350.21 period_ns=0.851 setup_slack_ns=0.011204
            hold_slack_ns=-0.035155 timed_endpoints=18704 exceptions=6 excepted_endpoints=12

The top's slack check is open on the lite phase pin alone, by 35.2 ps at
SS, 34.7 ps at TT and 33.2 ps at FF, in both modes, under its pending row
(finding L1); setup passes at every corner (+11.2 ps at SS). Its power
check counted each tile at the 64.04 mW and the cache at the 84.18 mW of
their own runs, 350.21 mW in all, and the drop from the bump points is
1.73% on VDD and 1.53% on VSS (limit 2.0%). The levels check is open
because the tile's run is OPEN on its ``rtl`` tool item; it passes for the
cache. The DRC deck ran on 611 windows, a fifth of the die, as the command
draws them; the other windows were not checked. The tile's run took 60
minutes on four cores, the cache's 17 on three and the top's 90 on
twelve.

The tile's ``rtl`` check was tried again, as a tool item, and gave the
same 2,292 differing and 384 unpartnered registers. Its register list
also names the branch target buffer's ``tags``, declared with a low index
above 0 too: in each entry of each checker, bits 12 to 15 of the netlist's
tag and bits 30 and 31 of its target have no partner, nor have bits 0 to 3
of the RTL's tag and bits 0 and 1 of its target (6 bits, 16 entries and 4
checkers: the 384 on each side).

Fourth runs
===========

The fourth runs took the layouts of this closure: the tile narrowed to
62% and with its vectors declared from bit 0 (run 51), the cache with
every second M5 strap over its bands taken out (run 52), and the top
redrawn with the cache in a column east of the tile rows, ``lite_phase``
on the west edge's ``clk`` budget and the wider M7 and mesh straps (run
53). The tile (``-j 4``) and the cache (``-j 3``) ran side by side with
``--record``, then the top (``-j 12``). The verdicts are given in the
following table.

=============== ========== ============================================== ======
Level           Verdict    Failing or open checks                         Run
=============== ========== ============================================== ======
checker_tile    PASS       none                                           51
shared_icache   PASS       none                                           52
checker_array   FAIL       drc (M7.W.2, the widened M7 straps); slack     53
                           (only the L1 pending row, which nothing fails
                           under any more)
=============== ========== ============================================== ======

.. code-block:: text

   SIGNOFF PASS checker_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record
   SIGNOFF PASS shared_icache: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record
   SIGNOFF FAIL checker_array (not signed off): 27 passed; failed: drc, slack; not applicable:
     frozen, antenna, rebuilt, faults, record

The tile's ``rtl`` check passes (6 of 6 items), and the command reports
that nothing fails under its former pending row, which was removed. Its
setup slack fell from +31.2 to +15.8 ps at SS, on a path from checker 1's
write-back register ``wb1_result[17]``, and hold is +8.3 ps. Whether the
0.8 um taken from each band's logic costs that slack was not examined. Its die is 39,758 um2 (goal at most 39,800). The
cache's setup is +88.4 ps and its hold +3.3 ps (from +13.7 ps), and its
own drop rose with the thinner straps over its bands from 0.35% to 0.43%
on VDD and 0.46% on VSS (limit 0.5%).

The top's run reached every check. Every timing item of its slack check
passes, in both modes and at every corner: setup +1.7 ps at SS (from
``log_valid`` to its capture flop), hold +10.8 ps, and the lite phase pin,
which now takes the west edge's ``clk`` budget of 553 ps, meets both. The
check fails only on its pending row for finding L1:

.. code-block:: text

   FAIL  slack        36 of 37 items passed
           fail pending/*: nothing fails under the pending row checker_array:slack: remove the row
   FAIL  drc          3 of 4 items passed
           fail rule/M7.W.2: 208 of 'Max. horizontal width of M7 : 640nm' at (184.28, 203.51)
           note: the deck ran on 468 of the die's 2337 windows; --seed draws others
   PASS  ir           2 of 2 items passed
           drop/VDD: 1.33 % (at most 2), 9.31 mV at u_icache (519.83, 286.857)
           drop/VSS: 1.7013 % (at most 2), 11.9 mV at u_icache (519.638, 286.857)
   PASS  levels       2 of 2 items passed
   PASS  goals        4 of 4 items passed
           die_area_um2: 2.3071e+05 (at most 2.4e+05)

The row was removed. The DRC deck found the M7 straps, widened from 0.544
to 0.8 um for the IR drop, over the rule's maximum width of 0.64 um; the
technology LEF gives M7 no maximum width, so the grid generator had
accepted them. The straps were set to 0.64 um and the top laid out again
(section below). Power is 349.5 mW, the port skew at SS 35.6 ps (limit
42.55 ps), and the mutants 28 of 30 and 18 of 20. The levels check passes,
since both partitions' runs pass. The run took 100 minutes on twelve
cores, beside the project's test command and flat timing.

Flat timing of the four cases (``scripts/flat_timing.py`` on the sign-off
runs' netlists and parasitics) met setup at SS, +15.8 ps inside the tile
and +42.6 ps on the ports, and hold at SS (+6.8 ps), and missed hold at FF
on the link inputs by 2.36 ps (total -43.2 ps):

.. code-block:: text

   Startpoint: log_data[1] (input port clocked by clk)
   Endpoint: u_dispatcher.capture_data[1]$_DFF_P_
                                    -2.36   slack (VIOLATED)

   top flop late mean/spread       548/48 (SS)   359/18 (FF)
   u_tile0 flop late mean/spread   508/26 (SS)   350/23 (FF)
   port reference clk (ps)         508.40 (SS)   346.80 (FF)

The top's own registers arrive about 40 ps after the tiles' at SS and 12 ps
at FF. The balance after the tree estimated them 6 ps late, from placed
wires; with the routed clock wires the partitions' clock pins came out
about 25 ps earlier and the top's registers later. The port budgets count
from the array's mean arrival, which the tiles set, so the link's capture
flops, clocked later, need more delay for hold in the flat view than in
the top's own run, where they pass. Balancing on the routed clock (a
buffer ahead of each partition's clock pin in the routing ECO step) is the
fix, and it was not made in these runs.

Runs 54 and 55
--------------

With the M7 straps at the rule's 0.64 um (run 54), detailed routing and
its repair ended 136 ps short with slew faults, and the layout was not
signed off. With them back at 0.544 um and the 2 um mesh kept (run 55, the
top of the committed scripts), the sign-off command's power, IR, routing,
slack and DRC checks were run with ``--only`` and their own output folder;
the whole run was not repeated.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.009735 ns (at least 0), log_data[45] to
                u_dispatcher.capture_data[45]$_DFF_P_/D; 35 of 9236 endpoints miss,
                by 0.1275 ns in all
   PASS  power        3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed   (VDD 1.48 %, VSS 1.91 %)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 468 of the die's 2337 windows; --seed draws others
           note: 529883 markers lie in 15 rules that stock blocks break too, and are not judged

Hold passes (+13.2 ps), and the power is 349.0 mW. The setup miss lies
on the link inputs. Each of them passes an input
buffer and three hold cells (about 185 ps at SS) before its capture flop,
whose clock arrives about 75 ps before the reference register that the
budget counts from (early and late derates included). The layout flow's
own extraction read +2.2 ps after its repair, so its hold padding left
sign-off 12 ps short. Run 53, with the same floorplan, met the same paths
by +1.7 ps. The miss is listed in ``signoff/pending``; limiting the hold
padding of the link inputs to what sign-off needs, or aiming the flow's
repair at sign-off's figures, is the next step.
