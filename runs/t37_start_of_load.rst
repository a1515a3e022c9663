Trial t37: the start of full load, the scheduler's slot faults, and more reference slots
=========================================================================================

Trial t36 left two segments of ``aligned`` over the idle bound on build r21a's sources: the start of full load with a second half
of the pairs at ``d`` = 15, and a block-wise source. This trial mends the first and the scheduler faults M1 and M2 of the design
review, and measures whether more reference slots would mend the second.

Start of full load
------------------

The reference port takes a sample at most every other cycle, because the stream counter's reference lane lends its read of the
pair counts to the scheduler's scan in the other cycles. The receive port took a sample in every cycle while the staging had a free
piece. From a core reset, with ``rx_valid`` held at 1, the staging filled at one sample a cycle and the reference samples of every
pair fell hundreds of cycles behind their receive samples. An engine that had run its pairs at ``d`` = 15, whose block 0 needs one
reference sample, then had no block with its reference samples.

Commit ccc00c6 counts the receive transfers less the reference transfers over all pairs (``stream_lead`` in ``pcc_bank.sv``, 0 to
63), and while the count is 32 or more the receive port takes a sample at most every other cycle. The receive port then follows the
reference port's rate at the start of full load and keeps its full rate when the reference samples keep up, as in the segment with
receive samples offered in about 30% of cycles. A first try that took receive samples every other cycle at all times mended the
start of full load but gave 94 idle cycles in that segment at seed 11, since a 30% offer met by a ready of every other cycle falls
below the engines' 25%.

Scheduler faults
----------------

Commit 9a9c77b frees a slot whose sample is accepted for a sample that arrives in the same cycle, and makes the assertion fire on
any sample that finds no free slot (M2). The waiting pair's turn as scan candidate now stays due until a check of it has failed
(M1), so a check that fails at one phase of the turns still reaches it. ``make scheduler-slots``::

  delay 0: slots 1111, cycles 400, failing window checks 200, waiting pair taken as candidate 200
  delay 1: slots 1111, cycles 400, failing window checks 200, waiting pair taken as candidate 200
  delay 2: slots 1111, cycles 400, failing window checks 200, waiting pair taken as candidate 200
  delay 3: slots 1111, cycles 400, failing window checks 200, waiting pair taken as candidate 200
  sent 5 of 5, queue_count 0, slots 0000

Results
-------

``make block-idle`` on commit 9a9c77b, the most idle cycles after a block in each segment of ``aligned``:

.. list-table::
   :header-rows: 1

   * - seed
     - segments 1 to 5
     - start of full load
     - block-wise source
   * - 1 to 12
     - 0 to 3
     - 1 to 2
     - 1,464, 483, 1,485, 230, 814, 790, 503, 644, 409, 698, 653, 385

On build r21a's sources the start of full load gave 115 to 230, and the fifth segment 9 at seed 9. ``signoff run
signoff/pcc_bank.toml --only lock,design,bench,coverage,mutants,goals`` on the same commit passed bench, coverage and mutants, and
failed the goal ``bench_max_block_idle`` at 1,464 (seed 1), in the block-wise segment::

  over the idle bound: engine 1: 1310 idle cycles after block 5 of pair 23 (samples 80 to 95), over the specified 4; block 6 of pair 12, next, was complete 1442 cycles before the engine was free
  over the idle bound: engine 2: 1464 idle cycles after block 5 of pair 34 (samples 80 to 95), over the specified 4; block 6 of pair 24, next, was complete 737 cycles before the engine was free
  longest ref_ready low while offered: 1773 cycles

A simulation-only print of each failing window check (not part of the sources) shows, at seed 1, samples 110 to 127 of pair 8
short of window room from core cycle 192,132 to 194,161, and samples of pair 10 for 653 cycles after them. A second trace of the
scheduler found why pair 8's oldest unrun block waited: every header credit that engine 0 freed in that time fell on a
round-robin turn of the scan and went to another pair of engine 0 (design review M4).

More reference slots
--------------------

On build r21a's sources, a copy of the scheduler with the slot count as a parameter (simulation only, not kept) gave the same
figures as the sources at four slots, and then, for the block-wise segment at seeds 1 to 12:

.. list-table::
   :header-rows: 1

   * - slots
     - most idle cycles, block-wise source
     - worst of the other segments
   * - 4
     - 178 to 2,323
     - 115 to 230
   * - 8
     - 2 to 723
     - 144 to 238
   * - 16
     - 0 to 974
     - 117 to 219
   * - 32
     - 0 to 251
     - 71 to 217
   * - 64
     - 2 to 7
     - 74 to 252
   * - 128
     - 1 to 11
     - 1 to 304

Every count filled all its slots in the block-wise segment. At four slots the slots held samples 46 to 49 of pair 10 (``S`` = 0,
``D`` = 0) while engine 0 served pairs 0, 11 and 9, and ``ref_ready`` stayed low for about 1,300 cycles. At 64 slots the samples
had window room, but the round-robin pick mostly found a sample that was not its pair's oldest, and a pair's first block got its
reference samples a few cycles late. Each slot costs about 110 cells by hand count (not synthesized), against a margin of 47 in
the top's size count. More slots therefore do not mend the block-wise source, which stays open (``signoff/pending``).

Not run: the slot experiment on the present sources, and any change against the block-wise miss in the sources.
