.. ===========================================================================
.. protocol_model.rst : model checks of the log link protocol
.. ===========================================================================

==================================================
Saitama-CHK checker array: log link protocol model
==================================================

1. Design
=========

The ordering and replay rules of the log link are checked in two Murphi
models under ``model/murphi``. The message model follows the records,
checkpoints, segment closes, results, commits, rollbacks and the start flag
between the sender, the dispatcher, the checkers and the retire unit, with
every component acting atomically and the links between them lagging by any
amount. The pipeline model steps the dispatcher and the retire unit one clock
edge at a time, with every flop of both units as a state variable, and is
the reference from which ``dispatcher.sv`` and ``retire_unit.sv`` are
written. Both models run the sender of the main core beside the array and
check its view of every retire event.

Both models are scaled down as shown in the following table. The checkpoint
keeps at least two register records, so that the hold of ready both inside
the checkpoint and at its last record is exercised, and the log keeps room
for one or two body records.

====================== ============ ============ =====================
Quantity               Block        Message      Pipeline
====================== ============ ============ =====================
Checkers               16           2            3 (2 for one run)
Register records       8            2            2 (3 for one run)
Log records            512          8            7 (8 for revision B,
                                                 9 for the two-checker
                                                 run)
Ready threshold A / B  2 / 10       2 / 4        2 / 4
Segment IDs            2^16         4            4
Status delay (cycles)  5            any          2
====================== ============ ============ =====================

Three checkers are the smallest array in which a rollback can meet an open
checkpoint, because with two the next header waits for the oldest segment
to retire. The status delay of the pipeline model is scaled with the
checkpoint (five cycles against nine records in the block, two against
three in the model), so that a stale result can still meet a new
allocation of the same checker.

2. Message model
================

2.1 Contents
------------

The model ``link_protocol.m`` has the following parts.

=================== ========================================================
Part                Behaviour
=================== ========================================================
Sender              body records, headers with the start flag, register
                    records; counts its segments and its free records;
                    completes an accepted checkpoint after a rollback
Dispatcher          discard mode, register count, free count, busy mask,
                    tags, lowest free choice, head and tail writes, close
Checkers            log contents, run, pass or fail, result with its tag
Status path         each checker's result reaches the retire unit after
                    any delay
Close messages      queue from the dispatcher to the retire unit
Retire unit         order queue, commit, rollback, abort, release
Retire events       queue of two from the retire unit to the sender
=================== ========================================================

A record that arrives where its kind is not expected is an error (a
register record taken as a header, or a header taken as a register), and so
is a retire event that the sender does not expect.

2.2 Timing taken from the pipeline model
----------------------------------------

The message model assumes three facts that the pipeline model checks cycle
by cycle. The sender starts at most one checkpoint after the dispatcher has
begun to discard and before it sees the rollback. A new allocation of a
checker waits until that checker's status has reached the retire unit,
which takes five cycles against the nine of a checkpoint. Starts and aborts
reach a checker in the order in which they leave the top.

2.3 Left out
------------

Changes of the enable mask, reset in mid-traffic, the header fields written
by the dispatcher, failure causes and the performance counters are not
modelled. An earlier version of the model with three checkers took 839 s
for 37 million states, so the model keeps two.

3. Pipeline model
=================

3.1 Contents
------------

One rule of ``dispatch_pipeline.m`` is one clock edge. Its parameters choose
what the sender offers at the pins (nothing, a body record, a header or a
register record) and, for each running checker, whether it goes on, passes
or fails. The state holds these flops.

================ ===========================================================
Unit             Flops
================ ===========================================================
Dispatcher       ``log_ready``, capture, discard, register count, free
                 count, current and closing checker, closing segment ID,
                 tail room, segment ID, busy, tags, choice and its valid
                 bit, close outputs (``push_*``)
Retire unit      order queue, decision flops (commit, rollback, decided
                 checker, segment), release mask, pin flops
Checkers         run state, result flop, status pipe to the retire unit
================ ===========================================================

Checkers are seen at the outputs of the top. A record write, a start and an
abort cross the same two stages (the channel stage and the tile's input
flop), so a write is compared with starts and aborts in the cycle in which
they leave the top, and a status change reaches the retire unit a fixed
number of cycles after the start or abort that caused it.

The sender is registered: it sees a retire pin at the edge after the pin
flop is loaded, and its next offer is the earliest that can reflect it.

3.2 Left out
------------

The enable mask is constant with every checker enabled. The data word of
a record, the header fields and the record index are not modelled, and
neither are reset in mid-traffic, failure causes and the performance
counters. Revision B runs with a threshold of one record more than a
checkpoint (4 for three records), as 10 is for nine in the block.

4. Properties
=============

Both models check the properties in the following table.

=============== ===========================================================
Property        Check
=============== ===========================================================
Ownership       a checker holds at most one segment (filling, closing,
                closed or queued) and is busy while it does; a running
                checker is busy; a header never takes a busy checker; no
                head, body or tail record is written while its checker
                runs
Data            at its start a segment's log holds its own head, exactly
                its own body records in order, and its full tail; the body
                count equals the count in the tail's header
Order           every retire event names the sender's oldest unretired
                segment, so segments retire in order and the IDs agree with
                the sender's count; commit and rollback are never high
                together; a retired result belongs to the queued allocation
Framing         a register record is never taken as a header or body
                record, and the reverse
Deadlock        from every reachable state ``log_ready`` can rise again
                (``liveness``); the message model also fails on a state
                with no enabled rule
=============== ===========================================================

The pipeline model also carries cover points that must be reached: a
rollback at the pins, a rollback inside a checkpoint, a segment closed in
the cycle of a rollback, an overflowed segment at the head of the queue, a
stale result of another tag at the head, and a header that takes the last
free checker.

5. Results
==========

The passing runs below form ``make model``. They were run with two threads,
and times are wall-clock times of the check alone. Every cover point was
reached in each pipeline run.

====================== ======== ================================ ========= ========
Run                    Model    Configuration                    States    Time (s)
====================== ======== ================================ ========= ========
``protocol_a``         message  revision A                       21,488    < 1
``protocol_overflow``  message  revision A, checkpoints started  31,008    < 1
                                short of a checkpoint
``protocol_b``         message  revision B, no pause             14,016    < 1
``pipeline_a``         pipeline revision A                       506,786   82
``pipeline_overflow``  pipeline revision A, checkpoints started  704,338   90
                                short of a checkpoint
``pipeline_b``         pipeline revision B, no pause             375,346   70
``pipeline_two``       pipeline revision A, two checkers, three  2,522     < 1
                                register records
====================== ======== ================================ ========= ========

Each broken rule of section 6 fails as shown in the following table. The
state count at the failure depends on the search order, so it varies with
the number of threads.

================================== ================================================ =========
Target                             Failure                                          States
================================== ================================================ =========
``broken-sender-body``             deadlock                                         84
``broken-pipeline-sender-body``    liveness of ready violated                       403,490
``broken-sender-flush``            framing lost                                     103
``broken-segment-ids``             retire event out of segment order                964
``broken-no-tag``                  result of another allocation retired             842
``broken-pipeline-no-tag``         result of another allocation retired             2,627
``broken-abort-head``              result of another allocation retired             2,516
``broken-no-hold``                 deadlock                                         9
``broken-no-hold-b``               register record refused, sender does not pause   7
``broken-pipeline-no-hold``        liveness of ready violated                       31
``broken-pipeline-count-offered``  register record refused, sender does not pause   47
``broken-pipeline-late-push``      liveness of ready violated                       524,514
================================== ================================================ =========

6. Counterexamples
==================

Each rule below was removed or broken once, and the model found the failure
shown. Each case stays in the Makefile as a target that is expected to fail.

6.1 Body record at the revision B threshold
-------------------------------------------

Target ``broken-sender-body`` (message model) and
``broken-pipeline-sender-body`` (pipeline model). A revision B sender sends a
body record with exactly ``READY_THRESHOLD`` free records. The log is then
one short of the threshold, ready falls, and the sender may not start a
checkpoint, so the link stops (a deadlock in the message model, ready
never rising again in the pipeline model). Answer: the revision B sender rule of the
interface, which forbids the body record at exactly 10 free.

6.2 Sender that drops its checkpoint on a rollback
--------------------------------------------------

Target ``broken-sender-flush``. A rollback arrives after a header is
accepted. The sender drops the rest of the checkpoint and sends its start
header, which the dispatcher, still counting register records, takes as a
register record, so framing is lost. Answer: the sender completes every
checkpoint whose header was accepted before it sends its start header, and
the dispatcher keeps counting register records through a rollback.

6.3 Segment IDs counted from the rollback
-----------------------------------------

Target ``broken-segment-ids``. The dispatcher clears its segment count at
the rollback and counts every header after it, the discarded ones too. A
header that the sender sends before it sees the rollback is discarded,
the start header then opens segment 1 while the sender counts 0, and the
next commit names the wrong segment. Answer: each start header opens
segment 0, and only headers accepted while a segment is filling add one,
on both sides.

6.4 Results without the allocation tag
--------------------------------------

Targets ``broken-no-tag`` and ``broken-pipeline-no-tag``. A checker that
committed keeps its pass level until its next start reaches it. Its next
segment is queued a cycle after the start leaves the top and is the oldest
at once, so the retire unit commits it on the old level. Answer: every
result is taken only with the tag of the queued allocation, and the tag
toggles at each allocation.

6.5 Failing checker not aborted
-------------------------------

Target ``broken-abort-head``, found while the message model was first run.
An overflowed segment is never started, so its checker still shows the
result of its allocation before last. After the rollback of that segment,
the same checker is allocated again with the same tag value and its new
segment retires on the stale result. Answer: a rollback aborts every
checker, the failing one included, which clears every stale result.

6.6 Ready not held during a checkpoint
--------------------------------------

Targets ``broken-no-hold`` (message model, revision A, deadlock),
``broken-no-hold-b`` (message model, revision B, a register record refused
while the sender does not pause) and ``broken-pipeline-no-hold`` (pipeline
model, two checkers and three register records, liveness violated). A
header takes the last free checker, ready falls inside the checkpoint, the
closing segment never receives its last tail record, and with two enabled
checkers nothing can free a checker again. Answer: ready is held as
section 7.1 states.

6.7 Ready counting the record at the pins
-----------------------------------------

Target ``broken-pipeline-count-offered``. If ready's next state counts the
record that may be taken at the pins in the current cycle, a revision B
header sent with exactly 10 free records drops ready for its first
register record, which the revision B sender sends without pause, so it is
lost. Answer: section 7.1.

6.8 Close in flight at a rollback
---------------------------------

Target ``broken-pipeline-late-push``. The dispatcher sees the rollback one
cycle after the retire unit decides it, so a segment closed in that cycle
is still pushed. If the retire unit queues it, it waits for a result that
the abort has cleared, its checker is never released, and ready stays low.
Answer: the retire unit flushes its queue one cycle after the rollback
decision, together with a push that arrives in that cycle, and releases
every flushed checker.

7. Decisions
============

7.1 Ready
---------

``log_ready`` is loaded from a flop whose next state depends on flops only.
The record that may be taken at the pins in the current cycle is not
counted, because its kind is not known before it is captured. The next
state is high in either of these cases:

* two or more register records of an accepted header are still due
  (counted after the record in the capture flops), or the last one is due
  and ``log_ready`` is low, so that it cannot be the record taken now;
* the log being filled has at least ``READY_THRESHOLD`` free records after
  the captured record (in discard mode this term is true), some enabled
  checker is free, and the registered choice is valid.

The free count moves to the new log when a header is captured. A high
ready therefore leaves at least ``READY_THRESHOLD - 1`` free records for
the record after it. In revision B this is exactly a checkpoint, and a
header sent with 10 free records is followed by ready high for its first
register record. The last register record is not held while ready is
high, because a record taken after it may be a header that finds no free
checker.

In revision A a body record that leaves one free record can therefore
still be followed by one more record before ready falls.

The interface states the free-count term as a count after the record
accepted in the current cycle. Read literally, that term would need the
kind of the record at the pins in ready's input cone, or it would refuse
the first register record of a revision B checkpoint sent at 10 free
(section 6.7). The timing above is the one the RTL implements and the one
the top-level testbench must expect.

7.2 Allocation
--------------

The lowest free choice is registered and computed from the busy mask and
the enable mask of the cycle before, which is the mask that ready saw. A
header accepted under a high ready therefore finds a valid choice, because
between the two cycles a checker can only be released. The choice is not
bypassed after an allocation, since the next header comes at least nine
records later.

7.3 Rollback
------------

At a rollback the dispatcher enters discard mode and releases the filling
checker, and the closing checker if a checkpoint is open. The captured
record is then only counted. ``seg_abort`` goes to every checker one cycle
after ``rollback``, so that it leaves the top after the last record write
and after any ``seg_start`` of a segment closed before the dispatcher saw
the rollback. ``rec_*``, ``seg_start`` and ``seg_abort`` must cross the same
number of stages to the checkers.

7.4 Retire
----------

The retire unit decides from its queue head and the checker status in one
cycle and loads the decision flops only. The queue moves, the checkers are
released and the held status is loaded one edge later, from the decision
flops, together with the pins. No decision is taken in that cycle, so the
unit retires at most one segment every second cycle, against at least
eighteen cycles between two segment closes. A rollback flushes the queue,
a push that arrives in the same cycle included, and releases the failing
checker and every flushed one.

7.5 Close
---------

``seg_start`` and ``push_valid`` leave the dispatcher in the same cycle as
the last tail write. An overflowed segment is pushed with
``push_overflow`` and never started. A start header closes no segment, so
its closing checker and closing segment fields are written as zero.

7.6 Latencies
-------------

The latencies of the two units are given in the following table, counted
in clock edges. Edge 0 is the edge at which the record is accepted, or the
last edge before the result appears at the retire unit's inputs.

============================================== ===== ======================================
Event                                          Edge  Outputs loaded
============================================== ===== ======================================
record accepted at the pins                    0     capture flops
                                               1     ``rec_data``, ``rec_index`` and
                                                     ``rec_*_we`` of that record
last tail record accepted at the pins          1     ``seg_start``, ``push_*``
checker result at the ``seg_*`` inputs         1     decision flops, ``rollback``
                                               2     ``retire_commit``, ``retire_rollback``,
                                                     ``retire_segment``, ``release_mask``,
                                                     ``seg_abort``, held status
============================================== ===== ======================================

8. Cases for the top-level testbench
====================================

Each counterexample becomes a case of the top-level testbench, as listed
in the following table.

==== ============================================= =====================================
Case Stimulus                                      Expected
==== ============================================= =====================================
P1   revision A sender, a checkpoint started at    every register record accepted
     exactly 9 free records                        without a refused cycle
P2   a header that takes the last free checker,    ready high for all eight register
     checkers slow to finish                       records; ready low afterwards until
                                                   a commit frees a checker
P3   two enabled checkers, many zero-body          no deadlock; every segment commits
     segments                                      in order
P4   rollback while a checkpoint is open; the      the checkpoint's register records are
     sender completes it, then sends its start     discarded; the start header opens
     header, whose register values carry the       segment 0; no false segment
     header code
P5   a rollback, a header sent before the sender   the segment after the start header is
     sees it, then a second rollback               0, 1, ... and the second rollback
                                                   names the sender's segment
P6   a checker commits and is allocated again at   the new segment waits for its own
     once; its previous pass level still visible   result
P7   an overflowed segment (checkpoint started     rollback with cause 14; the next
     with fewer than 9 free) on a checker that     segment on that checker retires on
     passed two allocations before                 its own result
P8   a segment closes in the cycle of a rollback   that segment neither commits nor
     decision and in the cycle after               blocks the queue; its checker is
                                                   allocated again later
P9   revision B only: a header sent with exactly   all register records accepted in the
     10 free records, no pause                     eight cycles after the header
==== ============================================= =====================================

9. Running
==========

``make model`` runs ``make -C model/murphi all``, which builds and checks
the passing runs of section 5 and fails if any of them finds an error,
misses a cover point or runs past five minutes. Output goes to
``build/protocol/model``. The targets ``broken-*`` of section 6 each rebuild
the model with one rule broken, and each is expected to fail. ``THREADS``
sets the number of checker threads (two by default).
