.. ===========================================================================
.. route_check_frozen.rst : route check of the last route, exact frozen spares
.. ===========================================================================

===============================================================
Route check of the last detailed route, and exact frozen spares
===============================================================

1. What was run
===============

Two checks did less than the requirements ask. The route check of
continuous integration counted the violations of the flow's first detailed
route, and revision B's frozen table exempted every spare scan flop of the
top. Both were corrected in the flow and the sign-off configuration alone,
with no change to RTL, constraints or layout settings, and were run again
on the layouts as they stand.

``make signoff`` was run on a clean clone of commit ``1de3859`` with an
empty build folder, on 15 cores, from 22:58 on 22 December to 01:31 on 23
December 2026 (UTC), 2 h 33 min. It rebuilt every level (runs 68 to 70)
and signed off each one. Its ``eco-sources`` step failed, because revision
B's bench patch no longer applied to the test cases' read-me, which the
route check's bad inputs had changed (section 4). The patch was rebased in
commit ``d8cf471``, and revision B's lane of the target
(``make signoff-lane-revision-b``: sources, patched synthesis, ECO layout,
proof, whole sign-off run, XOR and spare shares) was run again in the same
clone and build on that commit (run 71). The continuous-integration flow
was run by ``.ci/run`` on a clean clone with an empty HOME (section 5).

2. Route check
==============

2.1 Cause
---------

The routing step's hook (``flow/common/route_eco.tcl``) routes again after
the flow's detailed route: its repair rounds, the tie cells, the top's
routed repair and up to two more detailed-route calls, each with a report
of its own. The route check read ``5_route_drc.rpt``, which the flow writes
before the hook runs. A violation left by the hook's last route therefore
passed continuous integration, and a violation of the first route that the
hook cleared failed it.

2.2 Fix
-------

The hook deletes ``5_route_final_drc.rpt`` when it starts and copies the
report of its last detailed route to that name when it ends, or the flow's
own report where it routed nothing again. The route check counts that
file. Each violation in the router's report is a type line followed by a
bounding box, and the check refuses a report in which the two counts
differ. A missing report fails the check.

In runs 68 to 70 the report kept at each level is given in the following
table.

=================== ================================ =================== ==========
Level               Last detailed route              First route         Kept
=================== ================================ =================== ==========
``checker_tile``    ``5_route_eco_drc.rpt``          0 violations        0
``shared_icache``   ``5_route_eco_drc.rpt``          0 violations        0
``checker_array``   ``5_route_eco_drc_routed.rpt``   0 violations        0
=================== ================================ =================== ==========

2.3 Seen to fail
----------------

The route check was run on the routed cache of a build of the same commit,
with ``ROUTE_DRC_REPORT`` naming each bad input in
``tests/cases/route_check`` and once a file that does not exist. It exited
with 1 each time, and with 0 on the level's own report.

.. code-block:: text

   route_check: 0 router DRC violations in 5_route_final_drc.rpt             (own report, exit 0)
   FAIL shared_icache routing: 1 router DRC violations in one_violation.rpt  (exit 1)
   FAIL shared_icache routing: no_boxes.rpt not read, 2 violation types and 1 boxes  (exit 1)
   FAIL shared_icache routing: no report of the last detailed route (.../missing.rpt)  (exit 1)

3. Revision B's frozen table
============================

3.1 Cause
---------

The frozen table of ``signoff/checker_array_revb.toml`` kept placement,
base layers, pins, outline and clock tree, with ``except`` set to
``spare_*_sdfhx1_*`` and ``u_retire_unit.last_timeout*``. The first pattern
covers the spare scan flop of every spare cluster of the top, so a later
ECO could move any of them, or take one off its clock leaf, unseen.

3.2 Fix
-------

The timeout change of the respin records the spare flop that it renames,
and ``flow/eco/respin.tcl`` writes both names to
``frozen_except.toml`` beside revision B's database. The sign-off
configuration includes that file and has no ``except`` of its own. In
runs 70 and 71 the ECO chose the same flop.

.. code-block:: text

   # frozen_except.toml : written by flow/eco/respin.tcl
   [frozen]
   except = ["spare_c004_sdfhx1_0", "u_retire_unit.last_timeout$_SDFFE_PP0P_"]

3.3 Probes
----------

The frozen check alone (``--only frozen``) was run on two copies of run
71's revision B DEF, each with one change to a spare flop that the ECO did
not use, once with the exact names and once with the earlier patterns. The
results are given in the following table.

================================================ ============== ==================
Copy of the DEF                                  Exact names    Earlier patterns
================================================ ============== ==================
``spare_c000_sdfhx1_0`` moved one site (54 nm)   FAIL           PASS
``spare_c000_sdfhx1_0`` taken off its clock leaf FAIL           PASS
================================================ ============== ==================

.. code-block:: text

   fail placement: 1 changes: spare_c000_sdfhx1_0 (was 36.396 79.38 MY, is 36.45 79.38 MY)
   fail clock_tree: 1 changes: spare_c000_sdfhx1_0 (was on clkbuf_leaf_78_clk.Y, is on )

The goals check's ``cells_moved`` figure also counts the moved flop (1), so
a whole run with the earlier patterns would have failed on the move, but
not on the clock leaf (``cells_moved`` 0).

4. Results
==========

The verdict of each run is given in the following table.

=================== ========== ===== ============ ===============================================
Level               Revision   Run   Time         Verdict
=================== ========== ===== ============ ===============================================
``shared_icache``   A and B    69    9 min 58 s   SIGNOFF PASS, 27 passed
``checker_tile``    A and B    68    39 min 13 s  SIGNOFF PASS, 27 passed
``checker_array``   A          70    50 min 8 s   SIGNOFF PASS, 28 passed
``checker_array``   B          71    46 min 18 s  SIGNOFF PASS, 29 passed
=================== ========== ===== ============ ===============================================

Every slack, area, overflow, IR drop and power figure of runs 68 to 70
equals that of runs 64 to 66 (record ``release_1_0``), and the sign-off
command's record step wrote the same figures to ``runs/signoff.csv``. The
project's own checks of the first target run passed: scan shift at every
level (the tile's in 33 min 15 s), the four-state reset check, flat timing
(setup +15.79 ps at SS, hold +22.74 ps at SS and +2.19 ps at FF), the spare
shares, the floorplan and scan check and the figures. The first target run
ended with 27 steps and 1 failed (``eco-sources``). Its revision B sign-off
also passed, on sources patched without the read-me's hunk; that run is
not counted.

Revision B's lane on commit ``d8cf471`` is given in the following excerpt
of its summary.

.. code-block:: text

   pass  eco-sources                     0m02s  exit 0
   pass  eco-synth                       0m05s  exit 0
   pass  eco-layout                      0m44s  exit 0
   pass  eco-equiv                       0m06s  exit 0
   pass  signoff-checker_array_revb     46m18s  SIGNOFF PASS checker_array_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record (exit 0)
   pass  eco-xor-shared_icache           0m12s  exit 0
   pass  eco-xor-checker_tile            1m12s  exit 0
   pass  eco-spares-checker_tile         0m10s  exit 0
   pass  eco-spares-shared_icache        0m03s  exit 0
   pass  eco-spares-checker_array        0m07s  exit 0
   pass  eco-xor-checker_array           2m09s  exit 0

Run 71's frozen check passed 6 of 6 items, with one placement and two
clock tree changes allowed by the two names, and its goals found 1 cell
added, 1 removed, 0 moved and 0 resized, with 74 nets routed again. Its
setup at SS is +4.0 ps and its hold +28.6 ps (SS) and +11.0 ps (FF), as in
run 67. The XOR found no difference on the 19 layers below V1 at any level,
and its CSV for the top equals the committed one in ``runs/xor_below_v1``
below the header. Revision B's top keeps 2.01% of its cell area in spares.

5. Continuous integration
=========================

``.ci/run`` was run on a clean clone of commit ``d8cf471`` with an empty
HOME and an empty build folder, on the same machine while revision B's
lane ran. ``make check`` ended with ``layout checks: exit 0, function
checks: exit 0`` after 13 min 20 s. The route check of each level read the
report kept by the routing step, and the top's supply terminals were the
only listed finding.

.. code-block:: text

   route_check: 0 router DRC violations in 5_route_final_drc.rpt   (checker_tile)
   checker_tile setup slow worst slack 7.89 ps
   route_check: 0 router DRC violations in 5_route_final_drc.rpt   (shared_icache)
   shared_icache setup slow worst slack 74.07 ps
   route_check: 0 router DRC violations in 5_route_final_drc.rpt   (checker_array)
   checker_array setup slow worst slack 4.58 ps
   LISTED checker_array terminals VDD: PSM-0025
   route_check: checker_array passed

6. Left open
============

The stage digests include the flow's ``RESULTS_DEF`` and ``RESULTS_V``,
whose values depend on which result files exist. A second ``make`` of a
finished level therefore finds its floorplan out of date and rebuilds it
from there. A build from an empty folder, as in continuous integration and
the release run, checks each stage once and is not affected.
