.. ===========================================================================
.. lite_reset_in_flight.rst : lite reset with AXI4-Lite transfers in flight
.. ===========================================================================

=============================================
Lite reset with AXI4-Lite transfers in flight
=============================================

The ``lite_reset`` run applied its two lite resets only while the AXI4-Lite
port was idle, so the dropped transfer of the interface specification,
section 7.2, was listed as unchecked. A third lite reset of 40 lite cycles
was added to the case. Before it is asserted, a ``WATCHDOG`` write and an
``ID`` read are accepted with their responses held, and an ``ENABLE`` write
and a ``CONFIG`` read are offered behind them. Link records flow and
segments retire while it is asserted, and a write and a read are offered
in the first lite cycle after the release. The sequence and its checks are
described in the verification plan, section 6.2.1.

The sign-off bench was run with ``signoff run signoff/checker_array.toml
--only lock,design,bench -j 4``, and the twelve runs were run one by one in
the four-state simulator on the RTL (seed 1). The ``lite_reset`` run
printed these lines in both:

.. code-block:: text

   BENCH lite reset with transfers in flight: AW, W and AR offered at the assertion 111, 0 handshakes in the entry edges
   BENCH lite reset with transfers in flight: 80 records accepted and 6 retire events during it
   FIGURE cycles 3536
   BENCH PASS

The first version of the phase put the reset behind three segments of 100
instructions. It failed its own requirement of a retire event during the
reset (80 records, no event). With eight segments of 10 instructions before
the reset one segment retired during it, and with sixteen, as committed, 6
did.

The new checks were run in Verilator on three copies of ``lite_regs`` in
the build folder, each with one fault, first with the case as it was
before and then with the new one. The results are given in the following
table.

================================================ ================== ============================================
Copy of ``lite_regs``                            Case before        Case with the third lite reset
================================================ ================== ============================================
port reset leaves ``lite_bvalid`` alone          BENCH PASS         write response of a dropped transfer taken
                                                                    at lite edge 5 of a lite reset
port reset leaves ``lite_rvalid`` alone          BENCH PASS         read response of a dropped transfer taken
                                                                    at lite edge 5 of a lite reset
write ready computed outside the port reset      BENCH PASS         AXI4-Lite transfer accepted at lite edge 6
                                                                    of a lite reset
================================================ ================== ============================================

The run as a whole is summarized in the following table.

=============================== ================== ==================
Figure                          Before             After
=============================== ================== ==================
Records, segments, commits      605, 10, 10        823, 30, 30
Cycles of ``lite_reset``        3,082              3,536
Sign-off bench                  15 of 15 passed    15 of 15 passed
Four-state simulator            12 of 12 passed    12 of 12 passed
=============================== ================== ==================

The cycles before are those of the earlier case under the new testbench.
The model's unit tests (33) pass, and the new one was seen to fail on a
copy of the model whose held write never takes effect. The top's function
checks were then run as the test command runs them (``--only
lock,design,bench,coverage,mutants -j 4``, 9.6 minutes): coverage passed (3
of 3 items), and the mutant check caught 28 of 30 and 18 of 20 with the
four survivors of the verification plan, section 6.4, as before. Only one
timing of the reset against the transfers is applied, and a lite reset
that meets an ``INVALIDATE`` write is not.
