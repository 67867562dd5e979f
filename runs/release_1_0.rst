.. ===========================================================================
.. release_1_0.rst : the sign-off run of release 1.0
.. ===========================================================================

===========================
Sign-off run of release 1.0
===========================

1. What was run
===============

``make signoff`` was run once on a clean clone of commit ``5022e22``, with
an empty build folder, on the machine of the layout runs (15 cores, 47 GB).
It started at 01:39 and ended at 04:01 (UTC, 22 December 2026), 2 h 21 min
in all. The target rebuilt every level from its RTL to GDS and views
(runs 64 to 66), ran the sign-off command whole on each level in both modes,
the partitions first, then made revision B from revision A's routed top by
its ECO stages and ran the sign-off command whole on it (run 67), and ran
the project's own checks beside it.

The commits after ``5022e22`` change records, documents and the routed
check of continuous integration, not the design or its layout scripts.

2. Verdicts
===========

The verdict of each sign-off run is given in the following table.

=================== ========== ===== ================ ===============================================
Level               Revision   Run   Time             Verdict
=================== ========== ===== ================ ===============================================
``shared_icache``   A and B    65    9 min 20 s       SIGNOFF PASS, 27 passed
``checker_tile``    A and B    64    38 min 9 s       SIGNOFF PASS, 27 passed
``checker_array``   A          66    44 min 1 s       SIGNOFF PASS, 28 passed
``checker_array``   B          67    45 min 53 s      SIGNOFF PASS, 29 passed
=================== ========== ===== ================ ===============================================

Every check that was not applicable is named in the verdict line: ``lock``
(a clean clone has no lock folder beside it to compare; ``signoff lock``
in the working tree gave LOCK PASS, 0 of 3 locked files missing or
changed), ``frozen`` at
revision A, ``antenna``, ``rebuilt``, ``faults`` and ``record``, and
``levels`` at the partitions. The partitions of revision B are revision
A's files. Revision B's ``frozen`` check found no change to placement,
base layers, pins, outline or clock tree against run 66, and its goals
check found one cell added and one removed, the spare flop renamed to
``u_retire_unit.last_timeout``.

.. code-block:: text

   pass  signoff-shared_icache           9m20s  SIGNOFF PASS shared_icache: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
   pass  signoff-checker_tile           38m09s  SIGNOFF PASS checker_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record (exit 0)
   pass  signoff-checker_array          44m01s  SIGNOFF PASS checker_array: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record (exit 0)
   pass  signoff-checker_array_revb     45m53s  SIGNOFF PASS checker_array_revb: 29 passed; not applicable: lock, antenna, rebuilt, faults, record (exit 0)
   27 steps, 0 failed, 2h21m in all

3. Timing
=========

The worst slack of each level at SS and FF, in both modes, is given in the
following table, in ps.

====================== ========= ========= ========= ========= ========= =========
Level                  Setup SS  Setup FF  Hold SS   Hold FF   Setup SS  Hold FF
                       func      func      func      func      shift     shift
====================== ========= ========= ========= ========= ========= =========
``checker_tile``       +15.8     +239.8    +22.7     +8.3      +4,626.2  +8.3
``shared_icache``      +88.4     +235.3    +29.5     +11.5     +4,677.7  +11.5
``checker_array`` A    +4.0      +127.9    +28.5     +10.9     +705.4    +10.9
``checker_array`` B    +4.0      +127.9    +28.6     +11.0     +705.4    +11.0
====================== ========= ========= ========= ========= ========= =========

The link inputs, whose setup missed by 9.7 ps in run 55, met their budget
once the routing ECO step picked its port reference on extracted wires
(record ``top_closure``). The lite phase pin met setup and hold at every
corner in both modes.

4. Layout
=========

The layout figures of each level are given in the following table.

=================== ============ ========== ========== ========= ========= ========
Level               Die (um2)    Start      Overflow   IR VDD    IR VSS    Power
                                 util. (%)  (tracks)   (%)       (%)       (mW)
=================== ============ ========== ========== ========= ========= ========
``checker_tile``    39,758       62.10      28         0.29      0.28      64.01
``shared_icache``   21,116       60.70      3,781      0.43      0.46      84.20
``checker_array``   230,708      79.70      9          1.48      1.91      349.12
=================== ============ ========== ========== ========= ========= ========

The utilization of the top counts the partitions as macros. Every level
ended detailed routing with no violation, and the sign-off DRC and LVS
checks passed at every level. Power is the workload test's at TT.

5. The project's checks
=======================

The project's own checks are given in the following table.

=================================== ========= ===========================================
Check                               Result    Figures
=================================== ========= ===========================================
scan shift, ``shared_icache``       pass      2 chains of 710 flops, 256 bits each
scan shift, ``checker_array``       pass      the top's own 2 chains of 1,961 flops
scan shift, ``checker_tile``        pass      2 chains of 8,028 and 8,027 flops, 26 min
four-state reset check              pass      400 samples, no unknown control output
flat timing                         pass      setup +15.79 ps (SS), hold +22.74 ps (SS)
                                              and +2.19 ps (FF), both modes
spare share, every level            pass      tile 2.04%, cache 2.09%, top 2.08%
floorplan and scan check            pass      0 missed at every level
figures                             pass      utilization, channels 11.970 to 11.976 um,
                                              SLVT tile 9.83%, cache 9.27%, top 18.66%
revision B sources, synthesis       pass
revision B ECO layout               pass      router ended with 0 violations
revision B proof                    pass      equivalent to the patched RTL (3 s)
revision B sign-off                 pass      frozen: 0 changes to placement, base layers,
                                              pins, outline and clock tree
XOR below V1, ``checker_array``     pass      0 differences on 19 layers (150 M1 windows
                                              round new V1 vias, all empty)
XOR below V1, ``checker_tile``      pass      0 differences (one file compared with itself)
XOR below V1, ``shared_icache``     pass      0 differences (one file compared with itself)
spare share, both revisions         pass      tile 2.04% and 2.04%, cache 2.09% and 2.09%,
                                              top 2.08% and 2.01%
=================================== ========= ===========================================

Flat timing read the top's registers at 531 ps (SS) and 356 ps (FF) late
mean, against 505 to 512 ps and 347 to 349 ps in the partitions, and its
port reference at 514.7 ps (SS) and 349.8 ps (FF).

6. Open items
=============

Global routing still ends with overflow at every level, which detailed
routing clears with no violation: tile 28, cache 3,781 and top 9 tracks
over the adjusted capacity, each after three attempts at its cause, and
the top's supply nets have no pins in its database, so the router's own
grid check finds no terminals (sign-off feeds them at the bumps). Both are
listed in ``signoff/pending``. Every slack and power figure rests on the
kit's typical-only SRAM views, derated by sign-off, and is an estimate.

The XOR results are in ``runs/xor_below_v1`` (one CSV per level, written by
``scripts/xor_below_v1.py`` in the run's ``eco-xor`` steps and copied
unchanged).

``make handoff`` was run after the target on the same build and wrote the
33 files of each revision in 1 min 36 s, revision A 1.1 GB and revision B
459 MB of its own, each with a manifest that passed.

This run is the sign-off of release 1.0.
