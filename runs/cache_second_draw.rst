.. ===========================================================================
.. cache_second_draw.rst : survivors of the cache's second mutant draw
.. ===========================================================================

====================================
Survivors of the cache's second draw
====================================

The sign-off command draws the cache's mutants from the text of each
expression, so a repeated run gives the same draw, and ``--seed N`` gives
another. The default draw, run again with ``signoff run
signoff/shared_icache.toml --only lock,design,bench,mutants -j 4``, gave the
four survivors that the verification plan, section 6.4, already explains.
The second draw that the plan named without its seed (26 of 30 caught)
was found again with ``--seed 2``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 138 s
           note: survivor 14 (all): rtl/icache/axi_read_master.sv:86: u_axi.turn stuck at 0 in 'turn <= ~chosen;'
           note: survivor 15 (all): rtl/icache/icache_bank.sv:204: bit 13 of a constant inverted in '(state == STATE_CLEAR) ? '0 : tag_fill_word'
           note: survivor 16 (all): rtl/icache/axi_read_master.sv:86: u_axi.chosen stuck at 1 in '~chosen'
           note: survivor 29 (all): rtl/icache/axi_read_master.sv:92: rst_n_q stuck at 1 in 'send & rst_n & ~reset'
           note: survivor 90 (control): rtl/icache/axi_read_master.sv:44: u_axi.address_ready stuck at 1
           note: survivor 95 (control): rtl/icache/shared_icache.sv:53: g_bank[0].u_bank.u_plru.reset stuck at 0
           note: survivor 104 (control): rtl/icache/icache_bank.sv:266: 'beat_count == 2'd0' stuck at 1
           note: survivor 106 (control): rtl/icache/icache_bank.sv:73: g_bank[0].u_bank.pending stuck at 0

Each survivor was traced through the RTL of the cache and of the top in
front of it. Mutants 14 and 16 change only the order of two bursts
requested together, which the interface specification leaves free. Mutants
15, 95 and 104 change state that no lookup reads: the tag bits of an invalid
way, the reset value of a tree that four fills rewrite before it is read,
and touches that repeat the first one. Mutants 29, 90 and 106 change the
cache's behaviour only for inputs that the top never gives it: an address
request in the cycle after the cache's reset, a low ready from the top's
address slice while the cache sends, and a fill request while a bank is
busy or blocked. The reasons stand in the verification plan, section 6.4.

Mutant 106 was first taken for a gap, because a request that arrives during
an invalidate must wait (interface specification, section 9.5). A phase was
added to ``caches`` with four walking segments and an ``INVALIDATE`` write
at eight delays after them. The mutant's bench still passed on it, because
the fill fabric holds every grant while the invalidate sequence runs, and
the phase was removed. The three claims for mutants 29, 90 and 106 were
then watched with print statements in a copy of the cache's RTL, through
all twelve runs in the four-state simulator. None of the conditions
occurred, where a control print in the same copy counted 350 bank requests
and 156 address sends in ``caches``. Both banks waited at one send, in
``caches``.

Mutant 29 would also show after a reset pulse of one cycle if the top's
slice did not hold the cache's ready low. The testbench cannot apply such a
pulse: a copy of ``core_reset`` with its second reset cut to one cycle
failed on the unchanged RTL at once (``log_ready high while the core domain
is in reset``), because the port monitor counts its windows from the pin.

No test was added, so the figures did not change. They are given in the
following table.

=============================== ================== ==================
Draw                            Before             After
=============================== ================== ==================
Default, all modules            29 of 30           not run again
Default, control logic          17 of 20           not run again
Seed 2, all modules             26 of 30           26 of 30
Seed 2, control logic           16 of 20           16 of 20
=============================== ================== ==================

Both seed 2 runs were made with the ``lite_reset`` case of the lite reset
with transfers in flight. Gate-level simulation and coverage were not run.
