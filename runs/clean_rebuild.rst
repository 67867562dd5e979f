.. ===========================================================================
.. clean_rebuild.rst : every level rebuilt from a clean checkout
.. ===========================================================================

=====================================
Every level from a clean checkout
=====================================

The test command (``make check``) was run once in a fresh clone of the
repository with an empty build folder and an empty ``HOME``, as continuous
integration runs it. It rebuilt every level from synthesis through GDS and
the partitions' views, ran the routed checks, the early sign-off, the
floorplan check and the equivalence of each routed netlist, and beside them
the sign-off command's lock, design, testbench, coverage and mutant checks.
It passed in 43 minutes, with the items of ``signoff/pending`` printed as
listed. The repair after detailed routing had been taken out of the flow
before this run, because run 23 had shown that it won 158 ps in 14 rounds
of several minutes each.

The routed checks printed the following figures.

.. code-block:: text

   checker_tile setup slow worst slack -1331.44 ps
   checker_tile hold slow worst slack 17.65 ps
   checker_tile hold fast worst slack 5.94 ps
   shared_icache setup slow worst slack 26.91 ps
   shared_icache hold slow worst slack 26.18 ps
   shared_icache hold fast worst slack 6.16 ps
   checker_array setup slow worst slack -19.95 ps
   checker_array hold slow worst slack -58.73 ps
   checker_array hold fast worst slack -43.59 ps

The rebuilt figures match runs 19 to 21 within 6 ps at the partitions, so
the layouts rebuild from the committed files. The top came out 7 ps worse
in setup and 9 ps better in hold than run 20, which was made outside the
stage records. The routed netlists of all three levels were proved equal
to their RTL (34 s, 5 s and 7 s), and the function checks gave the same
figures as before: 100% link rate, 100% checker IPC, a rollback latency
of 5 cycles, and 28 of 30 and 18 of 20 mutants caught.

The tile's setup miss and the top's port misses stand in
``signoff/pending``. The top's routed check also listed the unread
AXI4-Lite data and strobe bits and the first stages of the three reset
synchronizers as unconstrained endpoints, and the supply nets as having no
pins or sources; both stand in ``signoff/pending`` too.
