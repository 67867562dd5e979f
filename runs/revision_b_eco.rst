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
checker multiplexer in the channel beside the tiles, about 200 um away,
and on this top bit 3 reaches the ``last_cause[3]`` D pin at 1,257 ps
through a buffer that drives 18.8 fF. The rollback's gating enters that
multiplexer at its first stage, so every net of it settles only after
``rollback_q`` has crossed to the channel and back. The trial's decode
added a spare inverter on each late D net and three more levels of gates
after it.

2.2 Fix
-------

``timeout_status.tcl`` now builds the next state in two gates from the
bits that arrive last, and needs no spare inverter:

* ``upper = ~(cause3 & cause2)`` (NAND2)
* ``lower = ~(cause0 & ~(holding | cause1))`` (NOR2, NAND2)
* ``keep = ~(holding & ~(in_reset | last_timeout_n))`` (NOR2, NAND2)
* ``D = ~((upper | lower) & keep)`` (OAI21)

Here ``holding`` is the complement of ``rollback_q`` and ``in_reset`` that
of the core reset. While ``rst_n`` is low the cause D pins are 0, so the
bit clears. Bit 3 enters the NAND2's B pin and the NAND2 the OAI21's A2
pin, which gave 3.3 ps more than the other order.
The ECO runs that led there are given in the following table, with the
status flop's setup slack at SS on the flow's settings.

==== ================================================================= ============
Run  Next state                                                        Setup (ps)
==== ================================================================= ============
E1   trial decode, each bit taken at the start of its buffer chain      -48.3
E2   two-gate decode above, bit 3 on the A pins                         +5.6
E3   as E2, bit 3 on the B and A2 pins (revision B as delivered)        +8.9
E4   bit 3 from a multiplexer of 15 spare AOI22 and OAI22 on the        -2,200.3
     channel's cause flops, selected by ``decided_checker``
==== ================================================================= ============

E1 took the complement of bit 3 from the multiplexer's last OR5, which
then drove the 200 um wire itself (27.7 fF, 162 ps). E4 was the
formulation that decodes before the checker multiplexer. It hung x1
spares with long wires on the sixteen cause flops' outputs and on the
select copies, so the ``last_cause`` D pins themselves fell to -763 ps,
and it was dropped. A version of it would need a spare buffer at each
cause flop, which the channel's clusters do not have.

2.3 Spares and slack
--------------------

The spares that revision B uses are given in the following table. The
distances are from the centroid of the cells that each part serves.

=========== ============================================== ============== ==============
Part        Spares                                         Cluster        Distance (um)
=========== ============================================== ============== ==============
Ready       5 NAND2, 2 NOR2, 2 AOI21, 1 OAI21, 1 inverter  ``ready0-2``   1.9 to 4.1
Status flop 1 SDFHx1 (``spare_held_cause1_sdfhx1_0``)      ``held_cause`` 1.9
Next state  3 NAND2, 2 NOR2, 1 OAI21                       ``held_cause`` 0.2 to 1.2
Read bit 8  1 NOR2, 1 AOI21, 2 inverters                   ``read_mux0``  0.6 to 1.9
=========== ============================================== ============== ==============

The slack of the touched paths, from ``respin.tcl`` with the flow's
settings (routed SDC, propagated clocks, the platform's extraction rules),
is given in the following table in ps. Revision A's figures are taken
from the same database before the edits.

=============================== ======= ======= ======= ======= ======= =======
Endpoint (D pin)                Setup A Hold SS Hold FF Setup B Hold SS Hold FF
=============================== ======= ======= ======= ======= ======= =======
``u_dispatcher.log_ready``      +172.5  +142.0  +64.4   +165.1  +142.0  +64.4
``u_retire_unit.last_timeout``  --      --      --      +8.9    +73.0   +33.9
``u_lite_regs.lite_rdata[8]``   +411.5  +155.4  +68.5   +366.7  +140.4  +60.5
``u_retire_unit.last_cause[0]`` +84.2   +97.8   +54.8   +70.6   +126.2  +70.4
``u_retire_unit.last_cause[1]`` +109.1  +240.0  +121.0  +91.9   +241.5  +122.6
``u_retire_unit.last_cause[2]`` +115.1  +223.0  +112.7  +98.1   +224.0  +114.0
``u_retire_unit.last_cause[3]`` +73.7   +198.8  +99.5   +68.0   +200.1  +101.0
Whole design                    -13.8   +33.7   +13.6   -13.8   +33.7   +13.6
=============================== ======= ======= ======= ======= ======= =======

The cause flops lose 5.7 to 17.2 ps to the decode's loads and keep at
least +68.0 ps. Every net of the ready change meets setup by 183.5 ps or
more and hold at FF by 141.4 ps or more. The whole design's setup miss is
revision A's own, at the link inputs. The sign-off command's timing of the
same database (section 5), with its own extraction and 5% OCV, gives the
status flop +17.8 ps of setup at SS, +71.8 ps of hold at SS and +33.2 ps
at FF.

The status bit meets setup, but not with the +20 ps that was aimed for.
Two gates after the last cause bit are the least that a decode of the D
pins can take, and the rest of the path is the buffered wire from the
channel.

2.4 Routing
-----------

63 nets lost their wires and were routed again from M2 to M7. The
detailed router started from 5 violations and ended with 0 after its
third iteration. The antenna check found none, and all 188,774 cells kept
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
revision B                                0        2 to 3    --
revision A                                1        24        ``lite_rdata[8]``
ready threshold change alone              1        23        ``lite_rdata[8]``
timeout status change alone               1        41        ``log_ready``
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
``checker_array`` 0       no difference on 19 layers; 181 windows on M1
                          around the new V1 vias, each with an empty XOR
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
``checker_array`` 2.11%       2.04%       408 gates, 32 flops (21 gates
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
lock         N/A     no lock folder beside the work tree; in a copy of the
                     project beside a copy of the lock folder it passed
frozen       PASS    6 of 6; ``except`` allowed 1 placement and 2 clock tree
                     changes
parasitics   PASS    3 of 3
electrical   PASS    13 of 13
slack        FAIL    setup at SS -9.5 ps at ``log_data[45]``, 32 of 9,237
                     endpoints, revision A's own miss
corners      PASS    11 of 11
clocks       PASS    16 of 16
sdc          PASS    20 of 20
constrained  PASS    19 of 19
exceptions   PASS    3 of 3
levels       PASS    2 of 2
goals        FAIL    the four respin goals pass (1 cell added, 1 removed, 0
                     moved, 0 resized, 66 nets rerouted); the top's four
                     locked goals had no figure, because their checks were
                     not run
============ ======= ==========================================================

The verdict was SIGNOFF FAIL. The top's pending row for the link inputs'
setup is keyed to ``checker_array`` and does not cover this
configuration, so the miss fails it. The function checks, the checks of
the layout and DRC were not run on revision B.

6. Open
=======

* The status flop has +8.9 ps of setup at SS on the flow's settings and
  +17.8 ps in the sign-off timing, short of the +20 ps aimed for.
* Revision B's design file and its patched testbench are not part of this
  record, so the bench, coverage, mutants and gate-level checks of
  revision B have not run.
* Revision B inherits revision A's setup miss at the link inputs and
  everything else that ``signoff/pending`` lists for the top, and needs
  rows of its own there (``checker_array_revb:...``) to be judged OPEN
  rather than FAIL.
