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

10. Second trial on the new top
===============================

The trial was run again on the top's routed database from the new
floorplan and the new synthesis (190,136 cells), with the partitions'
views and GDS of the same build. Before the ECO, the script's timing gives
-6.1 ps setup at SS and +27.7 ps and +9.8 ps hold at SS and FF for the
whole design.

10.1 Failure
------------

The ready script stopped before it changed anything:

.. code-block:: text

   ready_threshold: 73 gates in the cone of ready, 14 of them only in it
   Error: respin.tcl, 88 ready_threshold: compare _11717_ lacks guard u_dispatcher.discard

10.2 Cause
----------

The script took the last nets of ready's own gates that depend on the free
count and the guards alone, and required each to be "fewer than T free and
no guard set". The new synthesis builds ready's next state in another way,
as the following table shows.

============ ============ ======================================================
Net          Cell         Function
============ ============ ======================================================
``_11717_``  OA211x2      free count < 3, without guards
``_11718_``  AND5x1       free count < 2, no rollback or discard, and no
                          body record written (bits 2 to 9 clear from two
                          AND4 gates, and bit 1 clear from its flop)
``_11719_``  AO21x1       ``_11717_`` and the body-record write term, or
                          ``_11718_``
============ ============ ======================================================

The guards of "fewer than 3" enter only through the body-record write
term, which already excludes rollback and discard. "Fewer than 2" has no
net of its own, because its three count inputs (``_09183_``, ``_09184_``
and free count bit 1) meet the record decode and the guards (``_08983_``)
in one AND5. Both AND4 gates also drive logic outside ready's cone, so they
cannot be cut. The script saw ``_11717_`` as the only compare, found no
guard in it and stopped.

10.3 Fix
--------

``ready_threshold.tcl`` now cuts at gate pins. It finds the gates of
ready's cone where a net that depends on the free count and the guards
alone enters logic that depends on anything else, and stops if such a gate
also drives logic outside ready's cone. Each of these gates is evaluated
from the Liberty functions over every value of the 10-bit count, of the
guards that its compare nets read and of its other input nets, which are
taken as free. For each value of the guards and the other inputs the
output must be constant or a threshold of the count at 2 or 3, and both
limits must be found in the cone. A pin whose net alone is such a compare
takes the compare moved by 8. The other compare pins of the gate are
joined on one new compare, chosen among "fewer than 10" and "fewer than
11", with or without the guards and in either polarity. The choice is
accepted only if the rewired gate gives the moved function for every
pattern, and the script stops if none does.

On the new top the script made the cuts given in the following table.

================ ============= =========================== =====================
Gate             Pins          Old nets                    New net
================ ============= =========================== =====================
``_18715_``      ``A1``        ``_11717_``                 ``eco_ready_below11``
``_18714_``      ``C D E``     ``_09183_ _09184_ _03789_`` ``eco_ready_below10``
================ ============= =========================== =====================

The new compares are built without guards, because the cut gates keep
theirs. The free count's bit 1 flop and the two AND4 gates keep their
other loads.

The script was also run on the previous top's database, on which the
first trial ran. It made the first trial's cuts (``remap14002/A2`` and
``remap14002/B``) with the guarded compares, from 12 spares of the same
kinds. The timing of its touched paths
matched section 5 to the tenth of a picosecond.

Two bad inputs were given to the script. On revision B's own database it
reads the new compare as a threshold of 11 and stops. On a scratch copy of
the new top, in which one spare's input was moved onto ``_11718_``, the
AND5 drives logic outside ready's cone and the script stops there. The two
messages were:

.. code-block:: text

   ready_threshold: _18715_ (AO21x1_ASAP7_75t_L) compares the free count with 11, wanted one of 2 3
   ready_threshold: the free count enters _18714_, which also drives logic outside ready's cone, so no safe cut exists

10.4 Results
------------

The ready change took 11 spare gates from the three ``ready`` clusters,
2.0 to 3.9 um from the cut pins, which lie about (48.3, 201.9) um. The
spares used are given in the following table.

========== ============================================= =================== =============
Part       Spares                                        Cluster             Distance (um)
========== ============================================= =================== =============
Ready      5 NAND2, 2 NOR2, 2 AOI21, 1 OAI21, 1 inverter ``ready``           2.0 to 3.9
Flop       1 SDFHx1                                      ``held_cause2``     2.1
Next state 2 NOR2, 2 NAND2, 1 AOI22, 4 inverters         ``held_cause0``     0.5 to 1.1
                                                         and ``held_cause2``
Read bit 8 1 NOR2, 1 AOI21, 1 inverter                   ``read_mux0``       0.4 to 1.1
========== ============================================= =================== =============

The NOR2 for "bits 8 and 9 clear" has both inputs on one net, which makes
it the inverter that the unguarded compare needs. The ``read_mux`` cluster
now lies beside ``lite_rdata[8]`` and served the read path.

64 nets lost their wires and were routed again. The detailed router
started from 2 metal spacing violations on M2 and ended with 0 after its
second iteration. No M1 wire was drawn, the antenna check found no
violation, and all 190,136 cells kept their master and place. A second
run on 3 threads gave the same DEF to the byte.

The slack of the touched paths is given in the following table, in ps.

============================== ======= ======= ======= ======= ======= =======
Endpoint (D pin)               Setup A Hold SS Hold FF Setup B Hold SS Hold FF
============================== ======= ======= ======= ======= ======= =======
``u_dispatcher.log_ready``     +155.5  +117.7  +54.4   +155.5  +117.7  +54.4
``u_retire_unit.last_timeout`` --      --      --      -92.6   +28.6   +7.2
``u_lite_regs.lite_rdata[8]``  +379.3  +158.2  +69.5   +338.8  +117.7  +51.3
Whole design                   -6.1    +27.7   +9.8    -92.6   +27.7   +7.2
============================== ======= ======= ======= ======= ======= =======

Every path through a new net of the ready change meets setup at SS by at
least +212.1 ps and hold at FF by at least +133.3 ps. The status flop
misses setup by 92.6 ps (section 10.5).

The XOR below V1 against the base GDS found no difference on any of the
19 layers. The 145 boxes on M1 that hold changed V1 via instances gave an
empty flattened XOR.

The equivalence with the patched RTL was run as in section 7, with the new
synthesis stage files as hints. The results are given in the following
table.

======================================== ======== ======== ==================
Netlist against the patched RTL          Exit     Time (s) First difference
======================================== ======== ======== ==================
revision B (both changes)                0        6        --
revision A                               1        60       ``lite_rdata[8]``
ready threshold change alone             1        100      ``lite_rdata[8]``
timeout status change alone              1        59       ``log_ready``
======================================== ======== ======== ==================

10.5 Open
---------

The status flop misses setup at SS by 92.6 ps. Its path runs from
``rollback_q`` through the checker multiplexer to the net that drives the
``last_cause[2]`` D pin, which has only +15.4 ps of its own (+15.4 to
+57.7 ps over the four cause bits). In the new netlist no inverter drives
the cause D pins, so the decode takes three spare inverters and adds four
levels (117.5 ps) after that net. The spare flop's clock arrives with the
cause flops' clock (522.2 ps, against 522.1 to 522.4 ps), so no other
spare flop would do better. A decode from the cause D pins cannot meet
setup here. It would have to be taken before the last multiplexer stage,
or the base would have to leave about 120 ps of setup margin at the
``last_cause`` D pins. ``timeout_status.tcl``
was not changed in this trial.

The ``ready`` site has 1 of its 6 NAND2 left after this trial. The guarded
compares of the first trial took all 6, so a netlist that needs both forms
would take stand-ins from the other clusters.

The equivalence and the XOR were not run on the previous top's database
with the new script. The sign-off command and the testbench were not run
on revision B, as in section 9.

11. Third trial on the top of run 53
=====================================

The top's routed database of run 53, with the wider M7 and mesh straps
that its IR drop asked for, was taken through the same trial with
``make eco-rtl eco-trial eco-gds eco-xor`` on three threads. The scripts
found their cuts and spares as in the second trial: 11 spares of the
three ``ready`` clusters, 2.6 to 4.6 um from the cut pins at
(49.2, 201.9) um, the spare flop ``spare_held_cause0_sdfhx1_0`` 0.9 um
from the held cause at (38.1, 127.7) um with 9 gates within 1.6 um, and 3
gates of ``read_mux0`` within 1.4 um of bit 8's read-data flop at
(38.0, 107.9) um. The retire unit, the lite registers and the dispatcher's
ready flop now all lie in the west strip, and no spare was further than
4.6 um from its cut.

.. code-block:: text

   respin: 65 nets to route again
   respin: 0 router violations
   respin: 189289 cells, each with its master and place of revision A
   xor: PASS no difference on 19 layers below V1

Every net of the ready change meets setup by 188 ps or more at SS and
hold by 141 ps or more at FF. The status flop's next state misses setup
at SS by 54.4 ps, through the decode of the cause flops' D pins
(``eco_status_cause3_n``, ``eco_status_next``), for the reason that
section 10.5 gives; its hold (+24.1 ps at FF) and the read path (+354 ps)
meet. The equivalence was not run again on this database. The status
bit's setup stays open for the respin: either its flop takes the cause
from the cause flops' outputs a cycle later, which the patched RTL and
the specification would then state, or the base leaves that margin at the
cause flops' D pins.
