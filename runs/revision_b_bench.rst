.. ===========================================================================
.. revision_b_bench.rst : revision B testbench runs on both RTL revisions
.. ===========================================================================

=====================================
Revision B testbench runs
=====================================

1. What was run
===============

Revision B's sources were built from the committed patches with ``make -f
Makefile -f eco/sources.mk eco-bench-check``, which also ran the model's 39
unit tests (all passed), ``make_cases.py --check`` (12 revision A cases
unchanged) and ``make_cases.py --check --revision B`` (``revb_timeout``,
and the 11 kept revision A cases written identically under the revision B
rules).

Both benches were run with the sign-off command on a scratch configuration
in the build folder that includes ``signoff/checker_array.limits.toml``,
names the design file and lists the three SRAM macros (without them the RTL
does not elaborate). The command line was ``signoff run CONFIG --only
lock,design,bench -j 2 --out build/signoff_revb_bench`` for revision B and
the same with ``designs/checker_array.json`` and its own folder for
revision A. The lock check found nothing to compare in this checkout and
was not applicable. The twelve revision B runs were also run in the
four-state simulator (seed 1, one run per thread, two at a time).

2. Results
==========

The runs and their results on each RTL are given in the following table.
Revision A's RTL ran its own bench, except where the revision B bench is
named. Cycles are those of the ``FIGURE cycles`` line, and the times are
Verilator's wall times in the sign-off runs.

======================= ======================= ======================= ========= ========== ==========
Run                     Revision A RTL          Revision B RTL          Cycles    A (s)      B (s)
======================= ======================= ======================= ========= ========== ==========
``workload``            pass                    pass                    7,370     0.065      0.068
``mismatch``            pass                    pass                    16,378    0.087      0.097
``timeout``             pass                    fails, not run on B     4,974     0.027      --
``revb_timeout``        fails as required (B    pass                    10,526    --         0.057
                        bench)
``younger``             pass                    pass                    8,886     0.042      0.046
``last_free``           pass                    pass                    145,292   0.586      0.615
``core_reset``          pass                    pass                    3,784     0.020      0.021
``lite_reset``          pass                    pass                    3,536     0.024      0.028
``lite_cause``          pass                    pass                    2,421     0.016      0.015
``caches``              pass                    pass                    19,914    0.130      0.132
``rollback_positions``  pass                    pass                    4,326     0.024      0.029
``random``              pass                    pass                    12,436    0.065      0.067
``cache_ways``          pass                    pass                    196,676   0.717      0.785
======================= ======================= ======================= ========= ========== ==========

Each kept run took the same number of cycles on both revisions. The
sign-off results are given in the following table.

=============================== ==================== ====================
Figure                          Revision A           Revision B
=============================== ==================== ====================
``design``                      14 of 14 passed      14 of 14 passed
``bench``                       15 of 15 passed      15 of 15 passed
Bench simulation time           1.78 s               1.95 s
Whole command (wall)            20.0 s               21.7 s
``link_rate_pct``               100                  100
``checker_ipc_pct``             100                  100
``rollback_latency_cycles``     5                    5
Four-state simulator            not run here         12 of 12 passed
=============================== ==================== ====================

The workload figures are measured as before: the link rate over the nine
segments of the rate window, the IPC from ``PERF`` after the warmed loop,
and the rollback latency of the marked tail PC failure. Counted by the
revision B model, no log of ``workload`` falls below 239 free records, and
no log of any kept case below 103 (``last_free``), so none of them comes
near the threshold of 10. The four-state runs took 2.3 s for all twelve.

The top's coverage and mutant checks were also run on revision B
(``--only coverage,mutants -j 2``, 16.5 minutes). Coverage passed with 3 of
3 items. The mutant check caught 28 of the 30 mutants drawn over all
modules and 18 of the 20 in control logic, as on revision A, and its four
survivors are those of the verification plan, section 6.4 (divider
``clear``, the cache's ``axi_rready``, the burst arbiter's turn and the
invalidate pulse in bank 0). The draw included the new sticky bit's set
condition stuck at 0 (mutant 0), which ``revb_timeout`` caught.

3. Seen to fail
===============

Each new check was run on an input where it must fail, with the revision B
bench. The copies of the RTL and the changed cases were made in the build
folder and are not committed. The results are given in the following
table.

========================================== ============================= ==================================================
Input                                      Run                           First error
========================================== ============================= ==================================================
revision A RTL                             ``revb_timeout``              ``ROLLBACK`` reads ``0002000d``, expected
                                                                         ``0002010d``, and the bit check against the
                                                                         expected list (timeout bit 0 after cause 13)
revision A RTL                             ``revb_timeout`` with the     ``log_ready`` 1 after 16 idle cycles at 9 free,
                                           status reads masked to        expected 0
                                           ``0xFFFF000F``
revision B RTL with ``READY_THRESHOLD``    ``revb_timeout``              register record 1 refused at the tail that ends
11                                                                       at position 510
revision B RTL, ``last_timeout`` without   ``revb_timeout``              ``ROLLBACK`` reads ``00000100`` inside a core
its reset                                                                reset
revision B RTL, ``last_timeout`` set by a  ``revb_timeout``              ``ROLLBACK`` reads ``0001010b``, expected
timeout and never cleared by a rollback                                  ``0001000b``
revision B RTL whose lite registers mask   ``revb_timeout``,             ``revb_timeout``: ``0000000d`` read after the
bit 8 after a lite reset until a           ``lite_reset``                lite reset, expected ``0000010d``;
rollback of another cause                                                ``lite_reset`` passes
revision B RTL, case with two records      ``revb_timeout`` (scratch)    record 2 of a ``NO_PAUSE`` run refused
under ``NO_PAUSE`` after the record that
leaves 9 free
revision B RTL, case with the first core   ``revb_timeout`` (scratch)    ``ROLLBACK`` read inside a core reset ended after
reset cut to 12 cycles                                                   the release
revision B RTL                             ``timeout`` (revision A       register record 1 refused at the tail started
                                           case)                         with 9 free
========================================== ============================= ==================================================

The ``NO_PAUSE`` input also shows the rule of the interface specification,
section 4.3: the first record after the one that left 9 free was accepted,
and the second was refused. The model's new unit tests were seen to fail
on copies of the model with a revision B threshold of 9, a status bit
never set, a hang kept through a core reset, a record accepted while ready
is held low, no free-checker condition for ``NO_PAUSE``, and a level that
ignores discarding and counts one record less.

4. Not checked
==============

* An overflow rollback cannot be made on revision B, so its effect on the
  status bit is not seen.
* The cycle in which a rollback changes the status bit, and the one record
  that the link may still take after a body record that leaves 9 free, are
  not part of the committed case.
* The revision B gate-level runs, the sign-off configuration with its
  layout checks, and the equivalence of the ECO netlist were not run here.
