.. ===========================================================================
.. revision_b_eco.rst : revision B's ECO as make stages, and its sign-off
.. ===========================================================================

===================================
Revision B's ECO and its sign-off
===================================

1. What was run
===============

Revision B was made from the routed top that the main build held on
21 December at 23:10 (188,774 cells), with that build's partition views
and GDS, by the make stages of ``eco/eco.mk``. The layout tool ran on 3
threads with the flow's router seed. The stages and what each writes are
given in the following table.

================ ================================================================
Target           Result
================ ================================================================
``eco-rtl``      the patched RTL in ``build/revision_b/rtl``
``eco-synth``    the patched RTL's synthesis, which the sign-off's equivalence
                 check and the proof's hints read
``eco-layout``   revision B's database, DEF, netlist and GDS (``respin.tcl``,
                 which sources ``ready_threshold.tcl`` and
                 ``timeout_status.tcl``, then the GDS merge)
``eco-equiv``    the routed revision B netlist proved equal to the patched RTL
``eco-xor``      one CSV a level under ``build/revision_b/xor``
``eco-spares``   both revisions' spare shares under ``build/revision_b/spares``
``eco``          all of the above in order
================ ================================================================

Each stage stops with an error when an input is missing. This was seen
once for each of them.

.. code-block:: text

   eco: missing .../build/nothing/6_final.odb                              (eco-trial)
   eco: missing .../build/nothing/checker_array/checker_array_final.def    (eco-gds)
   equiv: missing .../build/nothing/checker_array_final.v                  (eco-equiv)
   xor: FAIL no file .../build/nothing/checker_array/6_final.gds           (eco-xor, exit 2)
   spare_share: cannot read .../checker_array_final.def                    (eco-spares, exit 2)

Two runs of ``eco-trial`` wrote the same DEF to the byte.

2. Status bit timing
====================

2.1 Cause
---------

On run 53's top the trial's decode missed setup by 54.4 ps at SS
(``respin_trial``, section 11). The cause D pins are driven from the
checker multiplexer in the channel beside the tiles, about 200 um from
the cause flops. Bits 1 to 3 end in x2 inverters at about (165, 198) um
and bit 0 in an AND3 at (86, 198) um, and repair buffered each of them
over that distance. On this top bit 3 reaches its D pin at 1,257 ps. The
rollback's gating enters the multiplexer at its first stage, so every net
of it settles only after ``rollback_q`` has crossed to the channel and
back. The trial's decode was built beside the cause flops, at the end of
those wires, and added four levels of spare gates after them.

2.2 Fix
-------

``timeout_status.tcl`` now takes each cause bit where it is made and
decodes it in the channel:

* Bits 3 to 1 are taken at the start of their chains of buffers and
  inverters, in true polarity (the x2 inverters' outputs).
* Bit 0 is taken at the input of its last gate that alone gives the bit
  while ``rollback_q`` and ``rst_n`` are high. The script finds it by
  evaluating that gate's Liberty function over every value of its other
  inputs, which may depend only on ``rollback_q``, the core reset and the
  cause flop itself. On this top it is the AND3 of the rollback, the
  overflow flag and the multiplexed bit, which is 0 without a rollback.
* The spare flop nearest the four bits' drivers becomes the status flop,
  and the decode takes spares beside it, so that the multiplexer's own
  gates drive the long wires and no spare x1 gate drives far.
* ``upper = ~(cause3 & cause2)``, ``lower = ~(cause0 & ~cause1)``,
  ``keep = ~(~rollback & rst_n & last_timeout)`` and
  ``D = ~((upper | lower) & keep)`` (NAND2, inverter and NAND2, NOR2 and
  NAND2 with an inverted ``rollback_q``, OAI21).
* A spare buffer beside the flop drives the status value to the read
  path at the west edge.

While ``rst_n`` is low the cause bits are 0, so the bit clears. The ECO
runs that led there are given in the following table, with the status
flop's setup slack at SS on the flow's settings.

==== ================================================================= ============
Run  Next state                                                        Setup (ps)
==== ================================================================= ============
E1   trial decode, each bit taken at the start of its buffer chain      -48.3
E2   two gates after the cause D pins, at the cause flops               +5.6
E3   as E2 with the late bit on the NAND2's B pin                       +8.9
E4   bit 3 from a multiplexer of 15 spare AOI22 and OAI22 on the        -2,200.3
     channel's cause flops, selected by ``decided_checker``
E5   decode in the channel, each gate beside its latest input           -338.2
E6   decode in the channel beside the status flop (revision B)          +38.1
==== ================================================================= ============

E1 took the complement of bit 3 from the multiplexer's last OR5, which
then drove the 200 um wire itself (27.7 fF, 162 ps). E2 and E3 could not
pass +20 ps, because two gates follow the last bit's arrival at the end
of its wire. E4 was the formulation that decodes before the checker
multiplexer. It hung x1 spares with long wires on the sixteen cause
flops' outputs and on the select copies, so the ``last_cause`` D pins
themselves fell to -763 ps, and it was dropped. In E5 a spare x1 inverter
and NAND2 drove 95 um (28.9 fF and 15.2 fF).

2.3 Spares and slack
--------------------

The spares that revision B uses are given in the following table. The
ready change's distances are from the cut pins, the status flop's from
the centroid of the four cause bits' drivers at (145.6, 198.6) um, and
the decode's from the status flop.

=========== ============================================== ============== ==============
Part        Spares                                         Cluster        Distance (um)
=========== ============================================== ============== ==============
Ready       5 NAND2, 2 NOR2, 2 AOI21, 1 OAI21, 1 inverter  ``ready0-2``   1.9 to 4.1
Status flop 1 SDFHx1 (``spare_c004_sdfhx1_0``)             ``c004``       16.8
Next state  3 NAND2, 1 NOR2, 1 OAI21, 2 inverters          ``c004``,      0.7 to 6.3
                                                           ``c014``
Read bit 8  1 buffer at the flop, then 1 NOR2, 1 AOI21     ``c004``,      1.4, then 0.6
            and 2 inverters at ``lite_rdata[8]``           ``read_mux0``  to 1.9
=========== ============================================== ============== ==============

The slack of the touched paths, from ``respin.tcl`` with the flow's
settings (routed SDC, propagated clocks, the platform's extraction rules),
is given in the following table in ps. Revision A's figures are taken
from the same database before the edits.

=============================== ======= ======= ======= ======= ======= =======
Endpoint (D pin)                Setup A Hold SS Hold FF Setup B Hold SS Hold FF
=============================== ======= ======= ======= ======= ======= =======
``u_dispatcher.log_ready``      +172.5  +142.0  +64.4   +172.5  +142.0  +64.4
``u_retire_unit.last_timeout``  --      --      --      +38.1   +182.1  +78.5
``u_lite_regs.lite_rdata[8]``   +411.5  +155.4  +68.5   +366.4  +172.4  +73.5
``u_retire_unit.last_cause[0]`` +84.2   +97.8   +54.8   +55.4   +97.8   +54.8
``u_retire_unit.last_cause[1]`` +109.1  +240.0  +121.0  +87.7   +244.4  +125.0
``u_retire_unit.last_cause[2]`` +115.1  +223.0  +112.7  +91.3   +229.0  +117.8
``u_retire_unit.last_cause[3]`` +73.7   +198.8  +99.5   +62.0   +204.6  +103.8
Whole design                    -13.8   +33.7   +13.6   -13.8   +33.7   +13.6
=============================== ======= ======= ======= ======= ======= =======

The worst path to the status flop now starts at ``decided_checker[0]``
and runs through bit 0's multiplexer. The cause flops lose 11.7 to
28.8 ps to the decode's loads and keep at least +55.4 ps. Every net of
the ready change meets setup by 183.9 ps or more and hold at FF by
141.6 ps or more. The whole design's setup miss is revision A's own, at
the link inputs. The sign-off command's timing of the same database
(section 5), with its own extraction and 5% OCV, gives the status flop
+44.6 ps of setup at SS, +178.6 ps of hold at SS and +74.3 ps at FF.

2.4 Routing
-----------

64 nets lost their wires and were routed again from M2 to M7. The
detailed router started from 34 violations and ended with 0 after its
sixth iteration. The antenna check found none, and all 188,774 cells kept
their master, place and orientation.

3. Equivalence
==============

``make eco-equiv`` proves the routed revision B netlist equal to the
patched RTL with the equivalence tool, with ``scan_en`` held at 0 and the
partitions compared at their pins. The hints are the patched RTL's own
synthesis stage files. With revision A's, the search paired no registers
and ended with no answer after 50 to 52 s (exit 2), which the target
reports as a failure. The runs are given in the following table.

========================================= ======== ========= =========================
Netlist against the patched RTL           Exit     Time (s)  First difference
========================================= ======== ========= =========================
revision B                                0        2         --
revision A                                1        23        ``lite_rdata[8]``
ready threshold change alone              1        21        ``lite_rdata[8]``
timeout status change alone               1        38        ``log_ready``
========================================= ======== ========= =========================

4. XOR below V1 and spare shares
================================

``make eco-xor`` compares each level's revision A and revision B GDS below
V1. Revision B changes the top alone, so a partition's revision B GDS is
its revision A file. The target says so, and the script reports that both
names lead to one file and marks each CSV row with ``same_file``. The
results are given in the following table.

================= ======= =================================================
Level             Exit    Result
================= ======= =================================================
``checker_tile``  0       no difference on 19 layers (one file)
``shared_icache`` 0       no difference on 19 layers (one file)
``checker_array`` 0       no difference on 19 layers, and each of the 180
                          windows on M1 around the new V1 vias gave an
                          empty XOR
================= ======= =================================================

A copy of the cache's GDS with one ``INVx1_ASAP7_75t_R`` moved by
0.216 um (``tests/move_cell_gds.py``) failed with 14 of 19 layers
different (exit 1).

``make eco-spares`` runs ``scripts/spare_share.py`` with
``--rewired-used``, which counts a ``spare_`` cell as logic once a signal
input leaves its tie or, for a gate, its output drives a load. A flop is
judged by its data input alone, because its scan output may pass hold
buffers. The shares are given in the following table.

================= =========== =========== ===================================
Level             Revision A  Revision B  Spares in revision B
================= =========== =========== ===================================
``checker_tile``  2.04%       2.04%       1,755 gates, 135 flops (unchanged)
``shared_icache`` 2.10%       2.10%       156 gates, 12 flops (unchanged)
``checker_array`` 2.11%       2.04%       406 gates, 32 flops (23 gates
                                          rewired, 1 flop renamed)
================= =========== =========== ===================================

5. Sign-off configuration
=========================

``signoff/checker_array_revb.toml`` includes the top's limits and bump
files. Its ``[files]`` are the patched synthesis and the ECO's DEF and
GDS. Its ``[frozen]`` table starts from revision A's routed DEF and keeps
placement, base layers, pins, outline and clock tree, and ``except``
allows the status flop's new name. M1 is not listed under ``layers``. A
first run with it failed on 58 changes, each a new V1 via into a cell pin,
which the check counts as a change of M1. M1 is covered by the XOR
instead. The configuration's own targets are goals on the frozen check's
figures: no cell moved or resized, and at most one added and one removed,
which is the status flop's new name.

The configuration was read by ``signoff validate`` without error. A
scratch copy, pointed at a stand-in design file in the build folder (the
top's file list under ``build/revision_b/``), was run with ``--only
lock,frozen,levels,timing -j 3``, and once with ``--only frozen,goals``.
The partitions' own sign-off reports, which the levels check reads, were
copied from the main build. The results are given in the following table.

============ ======= ==========================================================
Check        Result  Remark
============ ======= ==========================================================
lock         N/A     no lock folder beside the work tree, but it passed in a
                     copy of the project beside a copy of the lock folder
frozen       PASS    6 of 6, with 1 placement and 2 clock tree changes
                     allowed by ``except``
parasitics   PASS    3 of 3
electrical   PASS    13 of 13
slack        FAIL    setup at SS -9.5 ps at ``log_data[45]``, 32 of 9,237
                     endpoints, revision A's own miss (the status flop
                     meets setup by +44.6 ps)
corners      PASS    11 of 11
clocks       PASS    16 of 16
sdc          PASS    20 of 20
constrained  PASS    19 of 19
exceptions   PASS    3 of 3
levels       PASS    2 of 2
goals        FAIL    the four respin goals pass (1 cell added, 1 removed, 0
                     moved, 0 resized, 91 nets rerouted), and the top's
                     four locked goals had no figure, because their checks
                     were not run
============ ======= ==========================================================

The verdict was SIGNOFF FAIL. The top's pending row for the link inputs'
setup is keyed to ``checker_array`` and does not cover this
configuration, so the miss fails it. The function checks, the checks of
the layout and DRC were not run on revision B.

6. Open
=======

* Revision B's design file and its patched testbench are not part of this
  record, so the bench, coverage, mutants and gate-level checks of
  revision B have not run, nor have its equiv, rtl, layout and DRC checks
  in the sign-off command. The scan shift simulation and the four-state
  reset check were not run on revision B either.
* Revision B inherits revision A's setup miss at the link inputs and
  everything else that ``signoff/pending`` lists for the top, and needs
  rows of its own there (``checker_array_revb:...``) to be judged OPEN
  rather than FAIL.
* The status flop now stands in the channel, 16.8 um from the centroid of
  the cause bits' drivers and about 120 um from the retire unit, which the
  plan's respin site beside the held cause does not foresee. The
  ``held_cause`` spares stay unused.
