Trial t35: reference slots in the pair scheduler
================================================

Up to commit 0fd0d08 the scheduler took reference samples from one queue of four entries in arrival order and checked only its
head. A head short of window room (``m <= S - D + 45``) or of a reference credit stayed there, the queue filled behind it and
``ref_ready`` fell for every pair. In the last full-load segment of ``aligned`` (half the pairs at ``d`` = 15, trial t32) such waits
of pairs at ``d`` = 15 kept reference samples of pairs on other engines out, and engine 3 idled 92 cycles after a block at seed 1.
Sign-off's goal ``bench_max_block_idle`` failed on that figure and stood in ``signoff/pending``.

Fix
---

The queue is replaced by four slots, each with a valid flag. A new sample is written into the lowest free slot. The slots are
checked in turn, starting after the slot checked last, and a check still reads the pair's residual count and ``D`` in one cycle and
decides in the next. A sample is sent when it is within window room, its engine has a reference credit, the distribution's
reference register is free and no older sample of its pair is in another slot. The samples of one pair in the slots have
consecutive indices, so three index bits order them. A sample that waits therefore holds only its own slot, and samples of other
pairs in the other slots are checked and sent past it. The dispatch rule's count of a pair's samples still held and the re-arm's
quiet condition read the slots' pair fields, so both stay exact. The pair found short of window room in a check is the scan
candidate every other turn, as the waiting head was before. The change is in ``pcc_scheduler.sv`` only, and the specification's
"Pair scheduler" and the interface manual's "Reference samples" state the new rule.

No check starts in a cycle with an acceptance. The distribution's reference register is full in the cycle after an acceptance,
and in the first form of the change, which started a check in every cycle, a sample checked then lost its turn to the next slot.
That form took reference samples more slowly at the start of traffic than the old queue (about 95 against 120 in 250 cycles), and
engine 3 idled 57 cycles in the first round of the window-room segment while block 0 of pair 39 lacked its reference samples.

The first forms also kept the pair last found short of window room in a register for the scan. That register and its compare
cost about 60 cells in a synthesis of the scheduler alone, and the bench did no worse without it (table below), so the candidate is
now taken from the failing check itself.

Results
-------

Sign-off's ``size`` check after ``make pcc_bank-synth``, and ``signoff run signoff/pcc_bank.toml --only lock,design,bench,goals``,
on commit 0fd0d08 (before) and on commit ccedb9e (after), which gave the same figures as commit 03dea45. Every run of the
bench passes on both. The goals check errs on ``die_area_um2`` on both, because no layout was made.

.. code-block:: text

   before:
   over the idle bound: engine 3: 92 idle cycles after block 0 of pair 47 (samples 0 to 15), over the specified 4; block 1 of pair 39, next, was complete 1716 cycles before the engine was free
   fail bench_max_block_idle: 92 (at most 4)
   pass cells: 29915 cells (at most 30000), buffers and ties aside; 20000 planned

   after:
   block_idle of the segment from line 46236: 380 blocks counted, 0 over 4, most 0
   block_idle of the segment from line 58551: 140 blocks counted, 0 over 4, most 1
   PASS  bench        16 of 16 items passed, 46 s
   figures: bench_block_idle=1 bench_block_cycles=257
   pass cells: 29953 cells (at most 30000), buffers and ties aside; 20000 planned

.. list-table::
   :header-rows: 1

   * - run (seed 1)
     - ``block_idle`` before
     - ``block_idle`` after
     - longest ``ref_ready`` low, before and after
   * - ``workload``
     - 1
     - 1
     - 1,020, 453
   * - ``stall +res=stall``
     - none printed
     - none printed
     - 597, 367
   * - ``aligned``
     - 92
     - 1
     - 753, 505
   * - ``aligned``, five segments
     - 0, 0, 1, 0 and 92
     - 0, 0, 1, 0 and 1
     - not split
   * - ``ahead``
     - none printed
     - none printed
     - 506, 589
   * - ``single``
     - 1
     - 0
     - 9, 7
   * - ``moves``, ``breach``, ``ring``, ``resets``, ``overflow``, ``index``, ``rearm +test_mode=pulse``
     - none printed
     - none printed
     - 25, 62, 252, 431, 504, 54, 13 before and 13, 67, 400, 357, 463, 54, 9 after

Every longest ``rx_ready`` low stayed within 4 cycles of its former figure but ``overflow`` (112 before, 82 after). Every longest
``ref_ready`` low stays within the interface manual's 4,096 cycles.

The variants, each on the window-room case at other seeds of the bench as well (``aligned`` built and run outside sign-off with
sign-off's command line and ``+seed=N``):

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - ``aligned``, seed 1
     - ``aligned``, seeds 2 to 8
     - seeds 9 to 12
   * - 0fd0d08, one queue in order
     - 29,915
     - 92
     - 88, 56, 314, 83, 66, 103, 585
     - 286, 314, 119, 2
   * - slots, a check started in every cycle
     - not measured
     - 57
     - not run
     - not run
   * - slots, no check in a cycle with an acceptance, register of the waiting pair
     - 30,046
     - 1
     - 4, 2, 3, 26, 2, 4, 2
     - not run
   * - slots, candidate from the failing check (commits 03dea45 and ccedb9e)
     - 29,953 (29,944 at b837e1b)
     - 1
     - 4, 2, 3, 2, 2, 4, 2
     - 9, 2, 1, 2
   * - as 03dea45, with the dispatch rule of trial t34
     - 30,011
     - 2
     - 4, 2, 2, 2, 2, 4, 2
     - not run

Commits b837e1b and 03dea45 differ only in how the slots' pair fields are named, and the size count moved by 9 cells between them.
Units that the change does not touch moved by up to 57 cells from one synthesis to the next, so the margin of 47 cells is small.

The 9 idle cycles at seed 9 are engine 3's after block 0 of pair 38 in the window-room segment. A monitor bound into the
scheduler (not committed) found no sample short of window room before them. Block 0 of pair 41 waited for its reference samples,
which the port takes at most every second cycle while the receive port takes one a cycle at the start of traffic. This is the
start-up wait that trial t32 left undecided, and it is not a wait for window room.

``make four-state``, ``make sim-counters``, ``make writeback-lag`` and ``make clip-hold`` pass on the RTL of commit 03dea45. The
write-back lag in ``aligned`` is at most 6, 4, 3 and 0 cycles over 492 blocks of each pair group. Commit ccedb9e changes only
comments and an assertion's message after it.

``signoff run signoff/pcc_bank.toml --only lock,design,bench,coverage,mutants -j 3`` on the RTL of commit ccedb9e passes. Coverage
passes, and mutants are caught 29 of 30 over all modules and 17 of 20 in control logic (bars 26 and 14), against 29 and 18 in build
r17's sign-off. The survivors are 2, 104, 108 and 109. Survivor 108 is new and is equivalent, and the verification plan gives the
reason for each.

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 163 s
   PASS  mutants      2 of 2 items passed, 881 s
           note: survivor 108 (control): rtl/bank/pcc_scheduler.sv:61: 'pair >= 6'd24' stuck at 0 in 'return 2'd2;', in the logic of u_distribution.reference_engine

Timing at placement
-------------------

``make pcc_bank-report`` (global and detailed placement of the top on the partition's placed views, ``ENGINE_VIEW_SOURCE=3_place``,
slow corner with the derates, ideal clocks and placement parasitics) was run on commit d2b1eca and on 0fd0d08. The change makes the
check's read the top's critical path. The picked slot's pair goes through a four-way select into the collection's residual count
read, which also feeds the collection's count update.

.. list-table::
   :header-rows: 1

   * - placed top
     - worst slack, TNS
     - worst path
     - ``check_residual``, ``count_value``
   * - 0fd0d08
     - +0.93 ns, 0
     - ``u_rxbuf0`` read data to ``u_rx_staging/data0``
     - +1.43 ns, +1.27 ns
   * - d2b1eca
     - +0.32 ns, 0
     - ``u_scheduler/check_slot[0]`` to ``u_collection/count_value[9]``
     - +0.37 ns, +0.32 ns

.. code-block:: text

   worst slack max 0.32
   u_scheduler/check_slot[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1) u_collection/count_value[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)    0.32

The path meets at placement, but about 1 ns of its margin is gone, and the clock tree and routing were not built. Registering the
picked pair one cycle ahead of the read would take the select off the path at the cost of a cycle per check, which was not tried.

Not settled
-----------

The slots remove the wait only while a slot is free. Samples short of window room can still take all four slots, and
``ref_ready`` then falls for every pair. With the same monitor on commit b837e1b, ``aligned`` at seed 1 had the four slots taken for
more than 50 cycles 46 times (longest 332 cycles), and ``workload`` 54 times. In about three of every four cycles of these periods a
check found a sample short of window room, and no check failed on a credit or on the order of a pair's samples. With the dispatch
rule of trial t34 added, ``aligned`` had 26 such periods, all in its segment with every pair at ``d`` = 15, but that variant is 11
cells over the size count. A source that sends one pair's reference samples far ahead, which the stream contract
allows, fills the slots whatever their number.

Not run: timing after the clock tree and routing, runs on netlists, scan shift, equivalence and any layout beyond placement. The
change was not put through the design review.
