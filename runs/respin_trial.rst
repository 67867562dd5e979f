.. ===========================================================================
.. respin_trial.rst : trial ECO of revision B on the routed top
.. ===========================================================================

=========================================
Trial ECO of revision B on the routed top
=========================================

1. What was run
===============

Revision B's two changes were made by script on a copy of the routed
revision A top, before base sign-off, to find out whether the base spare
plan serves them. The copy's setup and hold figures (+5.2 ps and -32.3 ps
at SS with extracted wires) are within 0.1 ps of run 40's. The RTL change is
``eco/revision_b.patch``. The ECO is ``flow/eco/respin.tcl``, which reads
the routed database, sources ``ready_threshold.tcl`` and
``timeout_status.tcl`` and routes the touched nets again. It ran in the
layout tool on 3 threads through ``make eco-trial`` (``eco/eco.mk``), with
the flow's router seed. Runs on 3 and on 2 threads gave the same DEF to
the byte.
The GDS was merged by ``make eco-gds`` with the flow's merge script, and
the layers below V1 were compared by ``scripts/xor_below_v1.py``.

Every cell is found by query. Registers are found by their RTL names, and
spares by their wiring (every input on a tie net, the output driving at
most a scan input), nearest first to the logic they serve. Copies of a
register's value behind buffers and inverters are used where one of the
wanted polarity runs nearer than the flop itself.

2. Ready threshold
==================

The script takes the fan-in cone of ``u_dispatcher.log_ready`` (92 gates)
and keeps the 26 gates whose every load lies in that cone. Among their
outputs it looks for the last nets that depend only on the free count,
``discard`` and ``rollback_q``, and evaluates each one from the Liberty
functions over every value of its support. It found the two compares of
revision A, and moved their loads to new nets.

============ ====================================== ===================== ====================
Net          Function found                         Cut pin               New net
============ ====================================== ===================== ====================
``net13927`` free count < 2, no rollback or discard ``remap14002/A2``     ``eco_ready_below10``
``net13928`` free count < 3, no rollback or discard ``remap14002/B``      ``eco_ready_below11``
============ ====================================== ===================== ====================

The new compares take 12 spare gates: 6 NAND2, 2 NOR2, 2 AOI21, 1 OAI21
and 1 inverter (bit 3 of the free count has no true copy). All 12 came
from the three ``ready`` clusters, 1.5 to 2.7 um from the cut pin. The
compares sit beside the free count, about 240 um from the ready flop at
the west pins, which the new gates do not reach. The two gates that drove
the old compares stay in place and now drive nothing.

Run again on revision B's own database, the script reads the new nets as
"fewer than 10" and "fewer than 11" from the Liberty functions and stops,
because it finds no compare at 2. The status script stops there too, on
its own net names. A first version of the reader varied only the bits in a
net's support, and read "fewer than 10" as "fewer than 9" on a net that
ignores bit 0. It now varies every bit of the count.

3. Timeout status bit
=====================

The spare flop nearest the held cause (``spare_held_cause0_sdfhx1_0``,
0.7 um away) was checked to hang on a ``clk`` leaf with no clock gate in
between, to have a driven scan input and to drive the next scan input,
and was renamed
``u_retire_unit.last_timeout$_SDFFE_PP0P_``. The suffix is taken from the
``last_cause`` flops, which have the same reset and enable.

The cause is decoded from the D pins of the four ``last_cause`` flops,
which carry the rollback's cause while ``rollback_q`` is high. A first
trial decoded it in four levels and missed setup by 9.5 ps. The spare flop's
clock arrives about 60 ps before the cause flops' launch clock, and the
cause arrives late through the checker multiplexer. The decode now takes
the complement at the input of the inverter that drives two of the D pins
and selects with an AOI22, three levels in all, which gave +33.6 ps. The
flop's output net is renamed ``eco_status_last_timeout_n``.

The read path ORs ``lite_arready & read_select[5] & last_timeout`` into the
D pin of ``u_lite_regs.lite_rdata[8]``. That flop loads ``read_value`` only
while ``lite_arready`` is high, so the bit appears on ``ROLLBACK`` reads
alone.

The spares used are given in the following table.

========== ===================================== =================================== =============
Part       Spares                                Cluster                             Distance (um)
========== ===================================== =================================== =============
Flop       1 SDFHx1                              ``held_cause0``                     0.7
Next state 2 NOR2, 2 NAND2, 1 AOI22, 2 inverters ``held_cause0`` and ``held_cause2``  0.4 to 1.5
Read bit 8 1 NOR2, 1 AOI21, 1 inverter           grid cluster ``c002``               28.0 to 28.4
========== ===================================== =================================== =============

The ``read_mux`` cluster, which the base plan places for this change, was
not used. It is anchored on the read select flops at about (36, 112) um,
while the read-data flop that the change cuts into is at (248, 164) um,
215 um away. The grid cluster that served instead is there by chance.

4. Routing
==========

64 nets lost their wires and were routed again between M2 and M7, with
vias into cell pins held inside the pin shapes on M1. The detailed router
started from 29 violations and ended with 0 after its second iteration, in
5 s. No M1 wire was drawn (0 um on M1, as in revision A). The router also
moved 15 neighbouring nets on M2 to M7 to make way, and two of them got V1
vias at other places on their pins. The XOR (section 6) shows that none of
this changed M1. The antenna check found no violation, as in revision A.

After the route the script compares every cell's master, place and
orientation with those it read, and stops on any difference. All 410,814
cells matched. A scratch run that moved one spare inverter by 0.054 um
stopped there with an error.

5. Timing
=========

Slack was taken with the flow's settings: the routed SDC, propagated
clocks and extraction with the platform's rules, setup at SS, hold at SS
and FF. The figures of revision A (before the ECO) and revision B are
given in the following table, in ps.

============================== ======= ======= ======= ======= ======= =======
Endpoint (D pin)               Setup A Hold SS Hold FF Setup B Hold SS Hold FF
============================== ======= ======= ======= ======= ======= =======
``u_dispatcher.log_ready``     +18.2   +291.6  +176.8  +18.2   +291.6  +176.8
``u_retire_unit.last_timeout`` --      --      --      +33.6   +114.1  +50.1
``u_lite_regs.lite_rdata[8]``  +214.6  +140.4  +70.8   +95.1   +215.6  +105.9
Whole design                   +5.2    -32.3   -32.6   +5.2    -32.2   -32.5
============================== ======= ======= ======= ======= ======= =======

The worst setup path to ``log_ready`` does not pass the new compares,
whose paths have +113.9 ps. Every functional path through a net that the
ECO made meets setup at SS by at least +33.6 ps and hold at FF by at least
+50.1 ps (``timing_new_nets.rpt``). The scan link from the new flop to the
next flop of its chain, which revision A had already, holds by +23.1 ps
at FF. The hold miss of the whole design is revision A's own and lies on
no touched path. Slew, capacitance and the sign-off corners and modes were
not checked in this trial.

6. XOR below V1
===============

``scripts/xor_below_v1.py`` reads the kit's layer properties and layer map
at run time. The map names the routing stack, and V1 with every via and
metal above it is left out. Every other layer of either file is compared:
the device layers, contacts, V0, M1, the implants and the markers. Each
file's cells are compared first, cell by cell and layer by layer, and the
flattened XOR is then taken inside the boxes that hold every instance or
shape that differs.

The runs of the script are given in the following table.

====================================== ======== ==========================================
Files compared                         Exit     Result
====================================== ======== ==========================================
revision A against revision A          0        no difference on 19 layers
revision A against one inverter moved  1        14 of 19 layers differ
revision A against the trial           0        no difference on 19 layers
missing file, missing top cell         2        fails before comparing
====================================== ======== ==========================================

The moved copy was made by ``tests/move_cell_gds.py``, which shifts the
first ``INVx1_ASAP7_75t_R`` of the top by 0.216 um. That showed 30 XOR
shapes on the fin layer, 14 on LISD, 6 on M1 (0.019 um2) and 6 text
differences on M1.PIN, among others. On the trial, 181 boxes on M1 held
changed V1 via instances, and their flattened XOR was empty. A flat XOR of
M1 and of the fin layer over the whole die, tiled, also found nothing.

7. Equivalence
==============

The routed revision B netlist was compared with the patched RTL by the
project's equivalence setup (``tools/equiv``), run on a copy of the
project whose ``rtl/`` is the patched one, with the synthesis stage files
of revision A as hints. The result is given in the following table.

======================================== ======== ========
Netlist against the patched RTL          Exit     Time (s)
======================================== ======== ========
revision B (both changes)                0        7
revision A                               1        43
ready threshold change alone             1        41
timeout status change alone              1        51
======================================== ======== ========

The proof holds for every power-up state with ``scan_en`` at 0, with the
partitions compared at their pins. Scan shift, clock-domain crossings and
glitches are not covered. The partial databases fail at ``lite_rdata[8]``
and at ``log_ready`` respectively, so each change is seen by the check.
They were made before the status flop's output net was renamed.

8. What the base must change
============================

The ``read_mux`` site of the base spare plan must be anchored on
``u_lite_regs.lite_rdata`` (bit 8), not on ``u_lite_regs.read_select``.
One cluster is enough: the read path used 1 NOR2, 1 AOI21 and 1 inverter.
The ``ready`` and ``held_cause`` sites served as planned. The three
``ready`` clusters gave 12 of their 39 gates, all 6 of their NAND2 among
them, and the three ``held_cause`` clusters 7 of their 39 gates and 1 of
their 3 flops. The ``ready`` site has no NAND2 left, so a netlist that
maps the compares differently may need gates from farther away. Nothing
else in the base plan or the revision A RTL needs to change.

Where no spare of a gate's own kind is left within 25 um, the script takes
a stand-in whose other inputs the spare plan ties out of the function: an
AOI21 or AOI22 for a NAND2, an OAI21 or OAI22 for a NOR2, a NAND2 or NOR2
for an inverter. A scratch run that barred every NAND2 spare built both
changes from stand-ins, and its netlist was proved equivalent to the
patched RTL (exit 0 in 6 s). It needed gates up to 34.3 um away and missed
setup at ``log_ready`` by 35.2 ps, which shows how little the ``ready``
site has to spare.

9. Not done
===========

Revision B has no sign-off configuration yet, so the sign-off command was
not run on it. The reference model still holds a ready threshold of 2, and
the testbench was not run on the patched RTL.
