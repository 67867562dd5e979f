.. ===========================================================================
.. tile_mutant_survivors.rst : the tile's mutant survivors after the vectors
.. ===========================================================================

=========================================
Tile mutant survivors after the vectors
=========================================

Declaring every vector of the tile from bit 0 moved the sign-off command's
mutant draw of the tile, because the draw follows the text of each
expression. The draw was run again in this working tree with ``signoff run
signoff/checker_tile.toml --only lock,design,bench,mutants -j 2``. It gave
the same mutants, verdicts and figures as the last whole sign-off run of
the tile, with eight survivors. Only the run that caught each mutant
differed in some rows.

1. Survivors
============

Each survivor was traced through the tile's RTL. The verdicts are given in
the following table, where slice k of tile t is checker 4t+k.

============================================ ================================================
Survivor                                     Verdict
============================================ ================================================
13: ``active`` stuck at 1 in the clock       cannot be caught: a free-running slice clock
enable of slice 0                            changes only state that is loaded again before
                                             it is read
14: clock gate test enable of slice 1        cannot be caught, as 13
stuck at 1
23, 104: ``target_differs`` stuck at 0 in    new test: a jump line rewritten with new
``taken_redirects`` (slices 1 and 0)         targets, run on checkers whose buffer holds the
                                             old ones
95: write pointer bit 7 stuck at 0 on the    new test: a body of 400 records on every
hold path (slice 2)                          checker, whose tail sets bits 8 and 7
98: ``rst_n`` stuck at 1 in the phase and    new test: resets of 6 cycles in the head load
step reset (slice 3)                         of checker 3, then no burst for 400 cycles
99: ``ex_predicted`` stuck at 0 in the       new test: a branch that stops being taken,
buffer update (slice 3)                      measured at full rate on every checker
106: ``pipeline_live`` stuck at 1 in the     cannot be caught: the stale divide ends within
divider clear (slice 0)                      the next segment's head load
============================================ ================================================

The reasons are given in full in the verification plan, section 6.4.

The long logs were first written with 300 records a body. Mutant 95 still
survived, because the tail was then written from position 309, whose bit 7
is clear, and a body sent at full rate never lets the pointer hold. With
400 records the tail starts at position 409. The resets of ``core_reset``
were placed at four waits after the tail. Separate copies of the case with
a single wait each were run against mutant 98 in the sign-off command's
mutant bench. Waits of 0, 2, 6, 10 and 18 cycles caught it, and waits of
26, 30, 34 and 40 did not, which fits a reset that still holds the
checker as its load ends.

2. New checks on broken copies
==============================

Each new check was run in the four-state simulator on a copy of one RTL
file in the build folder, with one fault that every slice shares, first
with the cases as they were and then with the new ones. The results are
given in the following table.

============================================= ============ =================================================
Copy                                          Cases before Cases after
============================================= ============ =================================================
``log_writer``: bit 7 of the write pointer    BENCH PASS   ``last_free``: underflow (cause 8) where a commit
cleared in every cycle it holds                            is expected
``checker_core``: a predicted jump            BENCH PASS   ``last_free``: tail PC (cause 11) where a commit
redirected only on a buffer miss                           is expected
``checker_core``: no buffer update unless     BENCH PASS   ``last_free``: 120 cycles for 60 instructions
the transfer is taken
``checker_core``: phase and step without      BENCH PASS   ``core_reset``: 1 AXI4 burst where none is
the core reset (power-on value kept)                       allowed
============================================= ============ =================================================

The same four checks also failed in Verilator on mutants 95, 23 and 104,
99 and 98 of the sign-off command's mutant bench.

3. Figures
==========

All twelve runs passed in the sign-off bench at the top (``signoff run
signoff/checker_array.toml --only lock,design,bench -j 2``, 15 of 15
items) and, one by one, in the four-state simulator on the RTL (seed 1).
``python3 tests/cases/make_cases.py --check`` passed. The figures before
and after are given in the following table.

=============================== ================== ==================
Figure                          Before             After
=============================== ================== ==================
Mutants, all modules            27 of 30           28 of 30
Mutants, control logic          15 of 20           19 of 20
Survivors                       13, 14, 23, 95,    13, 14, 106
                                98, 99, 104, 106
``last_free`` records           5,467              13,091
``last_free`` cycles            98,066             145,292
``core_reset`` records          316                435
``core_reset`` cycles           1,740              3,784
=============================== ================== ==================

The records are those accepted at the pins, as the run prints them.

The top's function checks were run on the new cases as well (``--only
lock,design,bench,coverage,mutants -j 2``). Coverage passed (3 of 3 items),
and the top's mutant check caught 28 of 30 and 18 of 20 with the four
survivors of the verification plan, section 6.4, as before. The cache's
default draw (``signoff/shared_icache.toml``, ``--only
lock,design,bench,mutants -j 2``) caught 29 of 30 and 17 of 20, also with
the survivors given there. Gate-level simulation was not run.
