.. ===========================================================================
.. rtl_vectors.rst : vectors declared from bit 0
.. ===========================================================================

===========================
Vectors declared from bit 0
===========================

1. Sign-off report
==================

The sign-off command's ``rtl`` check on ``checker_tile`` pairs the RTL's
registers with the netlist's by name. It numbers the bits of a vector
declared with a low index above 0 from 0, while the netlist keeps the
declared indices. In the last whole run of the tile (run 30), 2,292 of
15,933 registers had differing next states and 384 on each side had no
partner, on vectors such as ``f1_pc[31:2]``, ``targets[e][31:2]`` and
``tags[e][TAG_MSB:TAG_LSB]``. The row ``checker_tile:rtl`` in
``signoff/pending`` gives the same figures.

2. Change
=========

The design's coding rule is now that every vector is declared from bit 0.
A word address is ``[29:0]``, not ``[31:2]``. The RTL was changed after
freeze for this reason alone, with no change of function and with every
name kept. The pins of ``checker_tile``, ``shared_icache`` and
``checker_array`` are unchanged. The AXI4-Lite address ports of
``checker_array`` stay ``[11:0]``, and the top passes bits 11 to 2 to the
register block as a word offset. No vector of ``shared_icache`` or
``rtl/common`` had a low index above 0.

The renumbered vectors are listed in the following table.

============================ ================================================ ================= =================
Module                       Vectors                                          Before            After
============================ ================================================ ================= =================
``checker_core``             ``f1_pc``, ``f2_pc``, ``d_pc``, ``ex_link``,     ``[31:2]``        ``[29:0]``
                             ``f2_predicted_target``,
                             ``d_predicted_target``,
                             ``ex_predicted_target`` (registers)
``checker_core``             ``ex_target`` (register)                         ``[31:1]``        ``[30:0]``
``checker_core``             ``ex_pc`` (register)                             ``[15:2]``        ``[13:0]``
``checker_core``             ``fetch_addr`` (port), ``sequential_pc``,        ``[31:2]``        ``[29:0]``
                             ``taken_pc``, ``fallthrough_pc``,
                             ``predict_target``, ``d_link``, ``next_pc``
``checker_core``             ``jump_target``                                  ``[31:1]``        ``[30:0]``
``checker_alu``              ``jump_target`` (port)                           ``[31:1]``        ``[30:0]``
``checker_slice``            ``fetch_addr``                                   ``[31:2]``        ``[29:0]``
``l0_icache``                ``fetch_addr`` (port)                            ``[31:2]``        ``[29:0]``
``branch_target_buffer``     ``targets``, ``write_target`` (registers),       ``[31:2]``        ``[29:0]``
                             ``target``, ``update_target`` (ports)
``branch_target_buffer``     ``tags``, ``write_tag`` (registers)              ``[15:6]``        ``[9:0]``
``branch_target_buffer``     ``write_index`` (register), ``lookup_index``     ``[5:2]``         ``[3:0]``
``branch_target_buffer``     ``lookup_pc``, ``update_pc`` (ports)             ``[15:2]``        ``[13:0]``
``lite_regs``                ``lite_awaddr``, ``lite_araddr`` (ports),        ``[11:2]``        ``[9:0]``
                             ``ADDR_*`` (parameters)
============================ ================================================ ================= =================

The buffer's ``INDEX_LSB``, ``INDEX_MSB``, ``TAG_LSB`` and ``TAG_MSB``
became ``INDEX_W`` (4) and ``TAG_W`` (10). Of the tile's 15,920 synthesized
registers, 3,756 are renumbered.

3. Equivalence
==============

The new RTL of each changed level was synthesized with 4 threads and the
netlist was proved equal both to the frozen RTL (commit ``63c840f``) and to
the new RTL, with the project's equivalence job (``make
equiv-frozen-<level>`` and ``make equiv-<level>``, see ``tools/``). The
registers are matched freely, but by name first. The tile's netlist
therefore goes into the frozen comparison with the old bit numbers put back
into its names by renaming rules, which change no connection. Only exit 0
passes.

The runs are listed in the following table.

===================================== ============================= ==== ========= ================
Run                                   Netlist                       Exit Wall time Verdict
===================================== ============================= ==== ========= ================
``equiv-frozen-checker_tile``         new, no renaming rules        2    538 s     no answer
``equiv-frozen-checker_tile``         new, renaming rules           0    53 s      equivalent
``equiv-checker_tile``                new                           0    22 s      equivalent
``equiv-frozen-fault-checker_tile``   new, gate pins exchanged      1    85 s      not equivalent
``equiv-frozen-checker_tile``         mutant RTL, old ``[9:6]``     2    808 s     no answer
``equiv-frozen-checker_array``        new                           0    3 s       equivalent
``equiv-checker_array``               new                           0    2 s       equivalent
``equiv-frozen-fault-checker_array``  new, gate pins exchanged      1    13 s      not equivalent
===================================== ============================= ==== ========= ================

Without the renaming rules, 1,224 registers found no partner and the search
ended with no answer. The mutant run took a copy of the new RTL in which
``l0_icache`` still read its line index from ``fetch_addr[9:6]``, the kind of
slip that this change could make. It failed the check, but by ending with
no answer rather than with a trace.

4. Synthesis
============

The frozen RTL and the new RTL were both synthesized with 4 threads. The
results are given in the following table, where the area is that of both.

================= ============ =========== ================ =============== ==========
Level             Cells before Cells after Registers before Registers after Area (um2)
================= ============ =========== ================ =============== ==========
``checker_tile``  77,163       77,163      15,920           15,920          23,365.0
``checker_array`` 10,907       10,907      3,895            3,895           1,723.0
================= ============ =========== ================ =============== ==========

The flow's own count, which the run table gives, leaves out 13 cells of
the tile and 6 of the top (77,150 and 10,901). Both cell reports are the
same line for line. The top's netlists are the
same text, and the tile's netlist with the renaming rules applied is the
same text as the frozen one.

5. Function checks and open items
=================================

The sign-off command's ``lock``, ``design`` and ``bench`` checks at the top
gave ``design`` 14 of 14 and ``bench`` 15 of 15, with a link rate of
100%, a checker IPC of 100% and a rollback latency of 5 cycles. ``lock``
had no lock folder to compare in this working tree and was not applicable.

The ``rtl`` check was not run. The early run holds lock, SDC, constraints,
exceptions and taps only, so the check needs a whole run on a new layout.
The row ``checker_tile:rtl`` stays in ``signoff/pending`` until such a run
passes. The four-state reset check, coverage and mutants were not run on
the new RTL, and ``shared_icache`` was not synthesized again, since none
of its files changed.
