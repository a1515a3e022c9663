Trial t36: two more segments of full load in the bench
======================================================

Sign-off's bench judged the idle bound on the full-load segments of ``aligned`` at seed 1 only, and build r21a passed it (most 1
idle cycle after a block). Two loads that the stream contract allows still missed the bound on the same sources, so both were added
to ``aligned`` as segments of their own (``model/cases.py``, ``full_load``), each from a core reset with ``rx_valid`` and
``res_ready`` held at 1 and each reference sample offered 0 to 2 cycles after its receive sample:

- the start of full load, with a second random half of the pairs at ``d`` = 15 (seed 15 of the half), 3 blocks a pair. The
  halves of seeds 7 to 18 were tried at bench seed 1 in this order, and seed 15 was the first whose segment went over the bound;
- a block-wise source, two whole blocks of a pair in each turn, every loop state at reset, 10 blocks a pair.

No source of the design changed.

Results
-------

``signoff run signoff/pcc_bank.toml --only lock,design,bench,goals`` on the RTL of build r21a with the new cases::

  PASS  bench        16 of 16 items passed, 48 s
          note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
  FAIL  goals        1 of 3 items passed, 0 s
          fail bench_max_block_idle: 714 (at most 4)

The goals check errs on ``die_area_um2`` as well, because the run reads no layout. From the ``aligned`` log at seed 1::

  over the idle bound: engine 3: 230 idle cycles after block 0 of pair 36 (samples 0 to 15), over the specified 4; block 0 of pair 37, next, was complete 841 cycles before the engine was free
  block_idle of the segment from line 63186: 140 blocks counted, 1 over 4, most 230
  over the idle bound: engine 1: 714 idle cycles after block 3 of pair 23 (samples 48 to 63), over the specified 4; block 4 of pair 12, next, was complete 1428 cycles before the engine was free
  block_idle of the segment from line 67797: 476 blocks counted, 3 over 4, most 714
  longest ref_ready low while offered: 712 cycles

``make block-idle`` (``aligned`` at seeds 1 to 12), blocks over the bound and the most idle cycles in each of the two segments:

.. list-table::
   :header-rows: 1

   * - segment
     - blocks over 4, seeds 1 to 12
     - most idle cycles, seeds 1 to 12
   * - start of full load, second half at ``d`` = 15
     - 1 at every seed
     - 230, 161, 130, 203, 184, 209, 122, 202, 115, 204, 217, 129
   * - block-wise source
     - 3, 5, 8, 3, 6, 4, 2, 6, 5, 5, 6, 3
     - 714, 939, 2323, 601, 768, 178, 868, 551, 767, 736, 2059, 756

The first five segments gave the figures of build r21a's record again, 9 at seed 9 in the fifth.

In the block-wise segment the blocks over the bound follow blocks of pairs 23, 35 and 47 on engines 1 to 3, whose next blocks
(pairs 12, 24 and 36) had been complete for up to 1,428 cycles. The cause was not traced. The four reference slots can all hold
samples short of window room, and ``ref_ready`` then falls for every pair (trial t35), which fits this pattern. The cause of the 230 cycles at the start of full load was not traced either. Its block is a block 0, and the reference
port takes a sample at most every second cycle while the receive port takes one a cycle.

Not run: the bench on netlists, mutants and coverage with the new cases, and any change of the sources against either miss.
