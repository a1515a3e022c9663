Trial t32: bench cases for the idle bound at full load
======================================================

The specification allows at most 4 idle cycles per 16-sample block while every engine has work offered. Two situations at full
load were reported to miss it on the RTL of e4f72d8: a reference sample that waits for window room (``m <= S - D + 45``) at the head
of the top's one reference queue holds ``ref_ready`` low for every pair, and engine 0 waits for room in its westward send queue
while the credits that it returns for freed reference entries fill that queue. This trial adds a case for each to the bench, so
that sign-off's goal ``bench_max_block_idle`` judges them. The RTL is not changed.

Sign-off's bench list already holds twelve runs, the most that sign-off accepts, so the cases are two segments at the end of the
``aligned`` case. Each starts with a core reset and offers all 48 pairs in turn from sample 0, with ``rx_valid`` and ``res_ready``
held at 1 and each reference sample offered 0 to 2 cycles after its receive sample (``full_load`` in ``model/cases.py``). A pair at
``d`` = 15 gets it by a ``LOOPSTATE`` write of word 3, with a random ``base`` and ``drift`` 0, before the traffic. The first three
segments of ``aligned`` and their lines are unchanged, and no other case file changes.

.. list-table::
   :header-rows: 1

   * - segment
     - load
     - core cycles
   * - send room
     - every pair at ``d`` = 15, ``CONTROL`` with ``L`` = 0, two samples of a pair in each turn, 8 blocks a pair
     - about 32,700 with the reset and 49 register writes
   * - window room
     - pairs 0, 1, 2, 5, 6, 8, 9, 12, 16, 17, 18, 20, 22, 23, 25, 26, 30, 31, 34, 35, 36, 37, 38 and 45 at ``d`` = 15 (the half
       drawn with seed 6), the others at ``d`` = 0, ``CONTROL`` at its reset value, 3 blocks a pair
     - about 14,000 with the reset and 24 register writes

Results
-------

``signoff run signoff/pcc_bank.toml --only lock,design,bench,goals`` on the RTL of this commit: every run of the bench passes, and
the goals check fails on ``bench_max_block_idle`` alone among the figures that a bench run gives (110 against at most 4). The die
area goal has no figure without a layout. ``--only lock,design,bench`` of ``pcc_engine`` passes.

.. list-table::
   :header-rows: 1

   * - run (seed 1)
     - ``FIGURE block_idle``
     - blocks over 4
   * - ``workload``
     - 2
     - 0
   * - ``single``
     - 0
     - 0
   * - ``aligned``, first three segments
     - 1, 0 and 2
     - 0
   * - ``aligned``, send room
     - 5
     - 1
   * - ``aligned``, window room
     - 110
     - 1
   * - ``aligned``, whole run
     - 110
     - 2 of 1,948

.. code-block:: text

   over the idle bound: engine 0: 5 idle cycles after block 3 of pair 2 (samples 48 to 63), over the specified 4; block 3 of pair 4, next, was complete 1093 cycles before the engine was free
   block_idle of the segment from line 46236: 380 blocks counted, 1 over 4, most 5
   over the idle bound: engine 3: 110 idle cycles after block 0 of pair 47 (samples 0 to 15), over the specified 4; block 1 of pair 39, next, was complete 1705 cycles before the engine was free
   block_idle of the segment from line 58551: 140 blocks counted, 1 over 4, most 110
   FIGURE block_idle 110
   block_cycles 256.1 (mean over 4 engines)
   core cycles 156671

A copy of the bench with monitors inside the RTL, not committed, gave the cause of each. In the send-room segment the last pass of pair 2's
block 3, which needs two entries, found engine 0's send queue with three and then four. In the 16 cycles before, the engine had
pushed six reference credit returns, one every two cycles, and a residual, while forwarded messages took 11 of those link cycles,
and the pass waited 4 cycles. In the window-room segment reference sample 31 of pairs 9, 22 and 23
(``d`` = 15, so it waits until the pair's first residual) stood at the head of the reference queue for 242, 381 and 382 cycles in
turn, and engine 3's next block, of pair 39 at ``d`` = 0, lacked its reference samples. Engine 3 had no header for 101 of its 110 idle
cycles.

The ``aligned`` run grows from 110,011 to 156,671 core cycles. In two runs of sign-off's bench beside each other on the shared
machine, ``aligned`` took 6.8 s before and 9.5 s after, and the twelve runs 40 s or less before and 43 s after. ``make
writeback-lag`` passes, with ``aligned`` at most 5, 5, 3 and 0 cycles over 492 blocks of each pair group, and ``make
writeback-lag-test`` and ``make clip-hold-src`` pass.

Reach of each case
------------------

Both misses depend on timing, so each case was run at other seeds of the bench, alone (the segment as the whole case, from the
power-on reset) and inside ``aligned``. A run fails when ``FIGURE block_idle`` is over 4.

.. list-table::
   :header-rows: 1

   * - case
     - runs over 4
     - most idle cycles
   * - window room, alone, seeds 1 to 12
     - 12 of 12, each after waits for window room
     - 54 to 465
   * - window room, in ``aligned``, seeds 1 to 4
     - 4 of 4
     - 110, 314, 58 and 103
   * - send room, alone after a core reset, seeds 1 to 12
     - 6 of 12
     - 6 to 9
   * - send room, in ``aligned``, seeds 1 to 8
     - 4 of 8
     - 5, 4, 3, 6, 9, 3, 8 and 3

About 1,700 runs went into the choice. For the send room, the three loads of the report at 10 blocks a pair and one sample a pair in
each turn, seeds 1 to 24 each, went over 4 in 0 runs with every loop state at reset (most 4), 0 with ``L`` = 0 (most 4) and 12 with
every pair at ``d`` = 15 and ``L`` = 0 (5 to 13). The last mostly failed in the first block after the power-on reset, and after a core
reset it went over 4 in 0 of 24 runs at 2 blocks a pair and 4 of 12 at 10. Pairs interleaved across the engines, shuffled in each
turn or reversed did not reach the send-room wait. Two samples of a pair in each turn lengthen the bursts of engine 0's reference
samples and gave 8 of 24 at 4 blocks a pair and 6 of 12 at 8. No short load was found that reaches it at every seed, and the case in
the bench is the one at 8 blocks, which fails at seed 1 by 1 cycle.

For the window room, 20 halves at 10 blocks a pair (seeds 1 to 5) failed at every seed for 6 of them. The waits for window room
begin some thousands of cycles into the traffic, so the case needs three blocks a pair. Halves failing at two blocks came first,
but the monitors showed that their idle blocks, at an engine's first block, followed no wait for window room: the engine waited for
reference samples that the top's reference queue, which takes one sample every second cycle, had not yet taken while the receive
port took one a cycle. Those halves were set aside. Of 80 more halves at three blocks a pair (seeds 1 to 3), two failed at all
three seeds after waits for window room. Over seeds 1 to 12 they did so in 10 and 11 runs, against 12 for the half of seed 6, which
was kept.

Not settled
-----------

The send-room case fails at seed 1 by one cycle and at half the seeds tried, so a change of the RTL that moves the timing without
mending the cause may let it pass. The window-room case fails at every seed tried.

The first three segments of ``aligned`` also go over the bound at some other seeds, on engine 0 while a pass waits for send room:
8 and 5 cycles at seed 3, 9 at seed 6, 8 and 5 at seed 7. Sign-off runs seed 1, where they stay at 2 or less.

At the start of traffic with half the pairs at ``d`` = 15, an engine idled up to 671 cycles waiting for reference samples that the
reference queue had not yet taken, because it takes one sample every second cycle while the receive port takes one a cycle and the
bench counts a block as complete at its 16th receive sample. No case holds this, and whether it is a miss of the specification or
of the measure is not decided.

Coverage, mutants and the runs on netlists were not run. ``make clip-hold`` beyond the copy's cases was not run.
