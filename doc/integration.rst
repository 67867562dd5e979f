.. ===========================================================================
.. integration.rst : what chip integration needs from the checker array
.. ===========================================================================

==============================================
Saitama-CHK checker array: integration
==============================================

1. Design
=========

The checker array is one hard block, ``checker_array``. The chip has one
copy for each of its eight main cores. It contains four instances of the
``checker_tile`` partition and one of the ``shared_icache`` partition,
which chip integration does not open. The block runs on one clock,
``clk``, at 1.175 GHz (851 ps) at the SS corner (0.63 V, 100 C), with an
AXI4-Lite clock divided from it inside the block. It is built in ASAP7,
routes its signals on M2 to M7 and has its supply mesh on M8 and M9.

Two revisions are delivered. Revision A is the base layout, for the current
main-core stepping. Revision B is a metal-only respin of the top level for
the next stepping (section 10). Both have the same outline, pins and
partitions.

Both revisions are signed off at every level: one ``make signoff`` run
from a clean checkout gave SIGNOFF PASS for every level of revision A and
for revision B's top (release record). The items still open are listed in
section 12.

The figures below name the layout run that gave them (records under
``runs/``). Revision A's views come from the tile of run 64, the cache of
run 65 and the top of run 66, and revision B's top from run 67, all made by
one ``make signoff`` run from a clean checkout (release record).

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 567.756 x 406.35 um (230,708 um2), with its
core 1.08 um inside the die on every side. The partitions are placed in it
as given in the following table (lower-left corner in um, from the
floorplan document, section 5.2).

=============== ================= ========= ========= ============ ==================
Instance        Partition         x         y         Orientation  Size (um)
=============== ================= ========= ========= ============ ==================
``u_tile2``     ``checker_tile``  41.080    1.080     MX           202.824 x 196.02
``u_tile3``     ``checker_tile``  255.874   1.080     MX           202.824 x 196.02
``u_tile0``     ``checker_tile``  41.080    209.070   R0           202.824 x 196.02
``u_tile1``     ``checker_tile``  255.874   209.070   R0           202.824 x 196.02
``u_icache``    ``shared_icache`` 470.668   176.820   R0           95.958 x 220.05
=============== ================= ========= ========= ============ ==================

2.2 Pins
--------

The pins stand on three edges, as the pin script of the top places them:
the log link, retire outputs, clock, lite clock phase and core reset on the
west edge, facing the record channel between the tile rows; the AXI4 read
port on the north edge over the middle half of the cache; the AXI4-Lite
port, its reset and the scan pins on the south edge. The east edge has no
pin. West pins are on M4 and north and south pins on M5. The positions in
the following table were read from the hand-off LEF of revision A (run 66),
and revision B's LEF gives the same. A position is the distance along the
edge from the die's south-west corner.

============================================== ======= ===== ======= ==================
Ports                                          Edge    Layer Count   Position (um)
============================================== ======= ===== ======= ==================
``retire_commit``, ``retire_rollback``,        west    M4    18      181.356 to 182.988
``retire_segment``
``log_valid``, ``log_data``, ``log_ready``     west    M4    130     192.300 to 259.116
``clk``                                        west    M4    1       201.132
``lite_phase``                                 west    M4    1       205.068
``rst_n``                                      west    M4    1       313.068
``axi_ar*``, ``axi_r*``                        north   M5    182     494.700 to 542.604
``lite_*`` (AXI4-Lite)                         south   M5    106     0.780 to 59.916
``lite_rst_n``                                 south   M5    1       53.868
``scan_in``, ``scan_out`` 0 to 7, 10 and 11    south   M5    20      3.084 to 51.948
``scan_en``                                    south   M5    1       284.844
``scan_in``, ``scan_out`` 8 and 9              south   M5    4       470.700 to 470.988
============================================== ======= ===== ======= ==================

The ports and their functions are specified in the interface specification
(Saitama-CHK checker array: interface).

3. Clocks
=========

The block takes one clock pin. The clocks of the two modes are given in the
following table.

============ ========================================= ========= ======= ===========
Clock        Source                                    Period    Mode    Uncertainty
============ ========================================= ========= ======= ===========
``clk``      port ``clk``                              851 ps    func    25 ps setup,
                                                                         8 ps hold
``lite_clk`` ``u_lite_clocking.u_gate.u_icg/GCLK``,    1702 ps   func    as ``clk``
             edges 1, 2 and 5 of ``clk``
``clk``      port ``clk``, from the tester             10 ns     shift   as above
============ ========================================= ========= ======= ===========

``lite_clk`` is generated inside the block, synchronous to ``clk``, and
every path between the two is timed. The AXI4-Lite master must run on a
clock at half the rate of ``clk``, in step with it, and drive
``lite_phase`` as section 5 states. Timing is signed off with 5% on-chip
variation (early 0.95, late 1.05) on cells and wires.

The top's clock tree starts at the ``clk`` pin and is balanced against the
partitions' internal insertion delay. The figures script gives these
insertion delays and skews at SS: top 494.5 ps and 34.7 ps, tile 291.0 ps
and 24.8 ps, cache 193.0 ps and 25.7 ps (README, targets table). The port
budgets of section 4 count from the registers' arrival, not from the
``clk`` pin.

4. Port budgets
===============

Every budget is an input or output delay counted from the clock's arrival
at the block's own registers, not at the ``clk`` pin. The constraints take
that arrival at the top-level register nearest the mean arrival of the
top's own registers of the clock, which the hand-off SDC names as the
``-reference_pin`` of every delay. The top's registers are balanced to
the partitions', and flat timing of runs 64 to 66 found their late mean
arrival at 531 ps (SS) and 356 ps (FF), against 505 to 512 ps and 347 to
349 ps in the partitions. In both revisions (runs 66 and 67) the reference
register is ``u_fill_fabric.rsp_data_q[49]$_DFF_P_`` for ``clk`` and
``u_lite_regs.watchdog[13]$_DFFE_PP_`` for ``lite_clk``. An input with a budget of 553 ps must therefore arrive at
its pin no later than 553 ps after the clock edge reaches that register,
and an output with a budget of 400 ps must reach its pin at least 400 ps
before the next edge there. Every minimum delay is 0 ps, so an input must
also hold until the clock edge reaches that register.

The budgets of the functional mode are given in the following table. The
time left inside the block is the period less the budget and the 25 ps
setup uncertainty.

================== ======== ========= ======================= =========== =============
Interface          Edge     Clock     Ports                   Budget (ps) Inside (ps)
================== ======== ========= ======================= =========== =============
Log link           west     clk       inputs and output       553         273
Lite clock phase   west     clk       input                   553         273
Retire             west     clk       outputs                 400         426
AXI4 read          north    clk       inputs and outputs      425         401
AXI4-Lite          south    lite_clk  inputs and outputs      680         997
Scan pins          south    clk       inputs and outputs      85          741
================== ======== ========= ======================= =========== =============

The ports are modelled as driven by a ``BUFx2_ASAP7_75t_R`` and loaded by
5 fF, with a maximum transition of 320 ps. The scan pins carry no data in
the functional mode. Every link input and ``lite_phase`` is captured in a
flop beside its pin, and ``log_ready`` leaves straight from a flop. No
path runs from an input pin to an output pin: the top's timing views have
no combinational arc.

The resets are asynchronous and reach only two-flop synchronizers. Their
wires are held to one period (851 ps) from the pin, regardless of clock
latency, and they have no hold check.

5. Lite clock phase
===================

``lite_phase`` tells the block which ``clk`` edges are edges of the
AXI4-Lite master's clock. It comes from the chip's clock controller, which
also drives ``clk``, so its pin stands beside ``clk`` at the west edge, and
it is timed against ``clk`` with the west edge's input budget of 553 ps
(design review, finding L1).

``lite_phase`` is registered once on ``clk``. While the synchronized
``lite_rst_n`` is asserted, the lite clock divider follows it, so that
``lite_clk`` rises at ``clk`` edge ``k + 2`` for every edge ``k`` at which
``lite_phase`` is sampled high. The clock controller must drive
``lite_phase`` high at the ``clk`` edges at which the master's clock rises.
While the divider follows, a stuck or glitching ``lite_phase`` stretches
one lite cycle at most, and never stops the lite clock or runs it at full
rate. After the lite reset the divider only toggles and ``lite_phase`` is
not read. A core reset does not touch the divider.

In the whole sign-off runs of both revisions (runs 66 and 67),
``lite_phase`` met setup and hold at every corner in both modes.

6. Resets
=========

Each reset is active low, asynchronous at its pin and synchronized by two
flops in its own domain on assertion and on release. The clocks must run
during reset. ``rst_n`` must be held low for at least 4 ``clk`` cycles and
``lite_rst_n`` for at least 4 ``lite_clk`` cycles (8 ``clk`` cycles), so
that the handshake outputs of each reset's ports are low before its pin is
released. Shorter pulses are not allowed. The port handshake flops
(``log_ready`` and the AXI4 and AXI4-Lite ready and valid outputs) enter
reset one cycle before the logic behind them and leave it one cycle after,
so no port accepts a transfer while the logic behind it is in reset.

The effect of each reset alone is given in the following table (interface
specification, section 7).

=============== ================================================ ==================================
Reset           Resets                                           Left running
=============== ================================================ ==================================
``rst_n``       the core domain: dispatcher, checkers, caches,   the lite clock divider and the
                retire unit. Segments, records and fills in      AXI4-Lite registers; transfers in
                flight are dropped with no retire event, and     progress complete. Registers held
                both caches are invalidated before any fetch.    in the core domain read their
                It is also the reset of the main core's link     reset values.
                sender and the AXI4 read port's ARESETn.
``lite_rst_n``  the AXI4-Lite registers (ARESETn of the          the core domain; checking goes on
                AXI4-Lite port). A transfer in progress is       with every checker enabled and
                dropped, and ``ENABLE`` and ``WATCHDOG`` return  ``WATCHDOG`` at its reset value
                to their reset values.
=============== ================================================ ==================================

The testbench checks that ``log_ready``, ``axi_arvalid`` and ``axi_rready``
are low from the 5th ``clk`` edge of a core reset until the 3rd edge after
its release, that ``axi_rready`` is high from the 8th edge after release,
and that the AXI4-Lite handshake outputs are low from the 5th ``lite_clk``
edge of a lite reset until the 3rd ``lite_clk`` edge after its release.
Its runs ``core_reset`` and ``lite_reset`` apply each reset alone in
mid-traffic, with an access in the first cycle after each reset ends. At
power-on the testbench holds both resets for 40 cycles, and the shortest
core reset it applies is 6 cycles.

7. Scan
=======

Every flop except the synchronizers' is a scan flop. The chains are
stitched by location within each level, and each has its own pair of
top-level pins. The chains are given in the following table, with the
lengths of the stitched layouts.

=========== =================== ========== =========
Chains      Level               Length     Run
=========== =================== ========== =========
0 to 7      ``checker_tile``,   8,028 and  64
            two per tile        8,027
8 and 9     ``shared_icache``   710 each   65
10 and 11   ``checker_array``   1,961 each 66
=========== =================== ========== =========

In the ``shift`` mode ``scan_en`` is high, ``clk`` comes from the tester
at 10 ns, and the lite clock gate is held open so that the AXI4-Lite
registers shift on every ``clk`` edge. Every other pin is driven and
strobed by the tester at mid-period (5 ns budgets). ``scan_en`` is low in
the functional mode. It reaches every register of the block, so its pin is
at the middle of the south edge. The scan outputs carry no function outside
the shift mode. The reset synchronizers are not scan flops. No test
patterns are delivered.

8. Power
========

8.1 Supply
----------

The block has one supply, VDD and VSS, with no power domain. The
partitions carry their supply on M1 to M5, with their supply pins on M5
straps, which the top's M6 straps join. The top's grid is given in the
following table (floorplan document, section 7.2).

======= ============= ============ ==========================================
Layer   Width (um)    Pitch (um)   Use
======= ============= ============ ==========================================
M6      0.288         2.16         straps over the whole die, onto the M5 pins
M7      0.544         5.4          straps over the whole die
M8, M9  2.0           10           mesh, one pair of straps per pitch
======= ============= ============ ==========================================

The block is fed from the chip's bumps onto its M9 mesh. The top's supply
nets have no pins in its database, but the hand-off LEF gives every shape
of the top's grid as the VDD and VSS pin shapes. The sign-off
of the block takes each rail's bumps 16 um wide and 50 um apart, the two
rails staggered by 25 um, with bump centres at (38.58 + 50i, 38.58 + 50j) um
for VDD (88 bumps) and (13.58 + 50i, 13.58 + 50j) um for VSS (96 bumps)
within the die, each feeding the M9 strap of its rail at points 4 um apart.
The feed points are listed in ``signoff/checker_array.power.toml``. The
drops below hold for this bump map only.

8.2 Drop and power
------------------

The static drop limit of 2.5% per rail is shared out between the levels,
because their drops add: 0.5% inside a partition, from its M5 pins, and
2.0% at the top, from the bumps to the partition pins. The measured drops
are given in the following table (sign-off IR check).

=============== ========= ========= ========= ====================
Level           VDD (%)   VSS (%)   Limit (%) Run
=============== ========= ========= ========= ====================
checker_tile    0.29      0.28      0.5       64
shared_icache   0.43      0.46      0.5       65
checker_array   1.48      1.91      2.0       66
=============== ========= ========= ========= ====================

The worst drop of the top added to the worst of a partition gives at most
2.37% (VSS), within the 2.5% limit. The power of the whole block on
the testbench's workload is 349.1 mW at sign-off (run 66), of which each
tile counts 64.0 mW (run 64) and the cache 84.2 mW (run 65). Each SRAM is
charged 2.5 mW (256x128) or 1 mW (smaller) on top of the power that its
Liberty view gives.

9. Views and corners
====================

``make handoff`` writes the views of every level and revision into
``build/handoff/REVISION/LEVEL``, and ``make handoff-revision_a`` or
``make handoff-revision_b`` one revision. The files of each level are
given in the following table.

=============================== ===================================================
File                            Contents
=============================== ===================================================
``LEVEL.gds``                   layout; the top's contains the partitions'
``LEVEL.lef``                   abstract, written from the routed level
``LEVEL_slow.lib``              timing view at SS, 0.63 V, 100 C
``LEVEL_typical.lib``           timing view at the kit's TT corner
``LEVEL_fast.lib``              timing view at the kit's FF corner
``LEVEL.v``                     final netlist of the routed level
``LEVEL_slow.spef``,            parasitics, one file per corner
``LEVEL_typical.spef``,
``LEVEL_fast.spef``
``LEVEL_func.sdc``,             constraints of each mode as applied to the
``LEVEL_shift.sdc``             routed level, with the reference pins resolved
``manifest.txt``                SHA-256, size and origin of each file (one per
                                revision)
=============================== ===================================================

Each timing view is written in a session of its own, with only its
corner's libraries loaded, from the functional constraints without their
driving cells, so that no port arc includes a slow-corner driver. The views
are of the functional mode. The shift mode is timed from the netlist,
SPEF and shift SDC. The partitions' views are those on which the top was
built and timed at sign-off.

The kit gives one extraction rule file for every corner, so the three SPEF
files of a level describe the same wires. They were extracted in separate
sessions and differ only where a pin's node falls elsewhere on its wire, or
in the sixth digit of a value. The top's SPEF holds its own nets, and each
partition instance takes its partition's SPEF.

Setup is signed off at SS and hold at SS and FF. The sign-off slack check
also reports the TT corner.

10. Spare cells and the respin
==============================

Every level holds spare cells: gates, tie cells and scan flops that sit on
``clk`` leaves and in the scan chains, spread over the level. Their shares
of the cell area, measured with ``scripts/spare_share.py`` on the final
layouts, are given in the following table.

=============== ============ ============ ========== ========= =================
Level           Spare area   Cell area    Share (%)  Flops     Layout
                (um2)        (um2)
=============== ============ ============ ========== ========= =================
checker_tile    265.7        13,021.3     2.04       135       run 64
shared_icache   23.7         1,134.3      2.09       12        run 65
checker_array   65.0         3,118.3      2.08       33        run 66
checker_array   62.7         3,118.3      2.01       32        run 67 (B)
=============== ============ ============ ========== ========= =================

Revision B changes only the top, and only on layers from V1 up: no cell is
added or moved, and spare cells are rewired. It makes two changes:

1. ``log_ready`` drops when the filling log has fewer than 10 free records
   instead of 2 (``READY_THRESHOLD``), because the next stepping sends its
   9-record checkpoint without a pause.
2. A sticky status bit, bit 8 of the ``ROLLBACK`` register (reserved and 0
   in revision A), records whether the last rollback came from a timeout.

The link rule of each revision is in the interface specification, section
4.3. The partitions' files in revision B are revision A's, byte for byte,
and the manifest marks them so. Revision B's top is made from revision A's
routed top by the ECO stages of ``make eco`` (in ``make signoff``, run 67).
The ready change cuts the old compares at gate pins and builds the new ones
from 11 spare gates beside them. The status bit is a spare scan flop on a
``clk`` leaf in the record channel, renamed to the patched RTL's register
``u_retire_unit.last_timeout``, whose next state is decoded from the cause
where the checker multiplexer makes it, with spare gates beside the flop.
Revision B counts 23 rewired gates and the flop as used (2.01% left). The
router re-routed only the touched nets, from V1 up, and ended with no
violation. The ECO'd netlist was proved equal to the patched RTL, the XOR
of every layer below V1 against revision A found no difference at any
level, and revision B's own sign-off run (with its frozen checks of
placement, base layers, pins, outline and clock tree) gave SIGNOFF PASS.
The status flop's setup at SS is +27.7 ps in the ECO's own timing.

11. Figures that are estimates
==============================

The SRAM views of the kit are typical-only, and the same view is read at
every corner. Sign-off derates them by 10% (clock-to-output 218 ps, 240 ps
derated; setup and hold 50 ps, 55 ps derated), and the partitions'
hand-off SDC files carry those derates. The following figures rest on
these views and are estimates:

* every setup and hold slack of the partitions and of the top, and flat
  timing across the hierarchy;
* the power of 349.0 mW and every IR drop, which count each SRAM's
  Liberty power.

The cell counts, areas, pin positions, spare shares and chain lengths do
not depend on them.

12. Open items
==============

The items in the following table are open. Both are listed in
``signoff/pending`` with their causes.

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Item
     - Figure
     - Source
   * - Global routing overflow
     - tile 28, cache 3,781 and top 9 tracks over the adjusted capacity,
       which detailed routing clears with no violation, after three
       attempts at each level's cause
     - runs 64 to 66; record ``top_closure``
   * - Top's supply pins
     - the top's supply nets have no terminals in its database, so the
       router's grid check finds none; sign-off feeds them at the bump
       points of section 8.1
     - ``signoff/pending``
