.. ===========================================================================
.. flat_timing.rst : flat timing of the whole array
.. ===========================================================================

================================
Flat timing of the whole array
================================

The array was timed flat (``make flat-timing``) from the final netlists and
extracted SPEFs of the whole sign-off runs of runs 30, 35 and 36: 387,078
leaf cells, the top SDC, propagated clocks and 5% OCV, each partition's
SPEF read by ``-path`` and joined to the top nets at its pins. Setup is
judged at SS and hold at SS and FF. The worst slack of each group at SS in
the func mode is given in the following table (ps).

======================= ======== ========== ======= ======
Group                   Setup    Endpoints  Hold    Worst
======================= ======== ========== ======= ======
Inside the tiles        +31.19   130,744    +20.30  --
Inside the cache        +90.30   3,969      +34.72  --
Top to partition        +61.64   1,409      +138.89 --
Partition to top        +33.17   1,000      +144.52 --
Inside the top          +6.72    6,320      +23.96  --
Ports                   -5.58    624        -33.62  yes
======================= ======== ========== ======= ======

No path runs from one partition to another without a top register. The
worst paths are these:

.. code-block:: text

   setup  u_tile0/g_slice[3]...f1_pc[2]  -> u_tile0/g_slice[3]...f1_pc[31]        +31.19
   setup  log_data[27] (input)            -> u_dispatcher.capture_data[27]         -5.58
   hold   lite_phase (input)              -> u_lite_clocking.phase_q               -33.62

Inside the levels, flat timing agrees with each level's own run (tile
+31.2 ps, cache +90.3 ps). The port budgets count from the mean clock
arrival over every register of the array here, and the reference register
that the SDC's helper chose lies in a tile (482 ps at SS), where the top's
own run took a top register (about 437 ps), so flat port slack is shifted:
the link inputs, which meet setup in the top's own run, miss by 5.6 ps
here. The lite phase pin misses hold in both (design review, finding L1).
The clock reaches every register of the array between 401 and 502 ps at
SS. Three endpoints are bounded by a maximum delay alone: the reset
synchronizers' first stages.

At FF, hold is met inside the tiles (+6.11 ps), the cache (+13.71 ps), the
top (+8.20 ps) and across the partition pins (+54.20 ps and more), and the
lite phase pin misses by 19.85 ps. The shift mode meets setup everywhere
(+752.9 ps at the ports at SS) and has the same hold figures as the func
mode. The verdict of each case is given in the following table (ps).

=============== ========= ========= ========= =========
Case            SS func   SS shift  FF func   FF shift
=============== ========= ========= ========= =========
Setup WNS       -5.58     +752.89   +57.11    +805.97
Hold WNS        -33.62    -33.62    -19.85    -19.85
=============== ========= ========= ========= =========

Setup at FF is shown only. Every case linked all 387,078 cells and
annotated every driver with a load. Each case took 16 to 18 minutes on
two threads and about 7.1 GB.

Second flat run
===============

The same script was run again on the second whole sign-off runs, whose
layouts are runs 30 (tile), 39 (cache, a tie cell for each constant
output) and 40 (top): 387,419 leaf cells. No top net is now joined to
more than one partition port. The worst slack of each group at SS in the
func mode, and at FF for hold, is given in the following table (ps).

======================= ======== ========== ========= =========
Group                   Setup    Endpoints  Hold (SS) Hold (FF)
======================= ======== ========== ========= =========
Inside the tiles        +31.19   130,744    +20.30    +6.11
Inside the cache        +90.30   3,969      +34.72    +13.71
Top to partition        +28.73   1,409      +93.32    +32.88
Partition to top        +17.25   1,003      +129.19   +57.72
Inside the top          +16.48   6,316      +26.64    +8.92
Ports                   -7.88    625        -17.96    -21.79
======================= ======== ========== ========= =========

.. code-block:: text

   setup  lite_phase (input)      -> u_lite_clocking.phase_q        -7.88
   setup  log_data[63] (input)    -> u_dispatcher.capture_data[63]  -5.45
   hold   lite_phase (input)      -> u_lite_clocking.phase_q       -17.96 (SS), -21.79 (FF)

The port budgets count here from a tile register (472.38 ps at SS, 314.72
ps at FF), where the top's own run counts from a top register, so the
port slack is shifted as before: the lite phase pin, which meets setup in
the top's own run, misses it flat by 7.9 ps, and some link inputs miss by
up to 5.5 ps (51.3 ps of negative setup slack in all). The shift mode
meets setup (+736.2 ps at the ports at SS) and has the same hold figures.
The run exits with an error because slack is negative. Each case took 15
to 19 minutes on two threads and about 7.1 GB.

Third flat run
==============

The script was run again (``make flat-timing``) on the third whole
sign-off runs, whose layouts were built again from the committed scripts
in an empty build folder on a new machine (runs 30, 39 and 40). Every
figure of the table above came out the same, setup -7.88 ps at the ports
(TNS -51.27 ps) and +16.48 ps inside the top at SS, hold -17.96 ps (SS)
and -21.79 ps (FF) at the lite phase pin and +6.11 ps inside the tiles at
FF, and the run again exited with an error because slack is negative.
Each case took 500 to 532 seconds on two threads and about 7.1 GB, with
two cases at a time and nothing else running.
