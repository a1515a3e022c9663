Trial t33: send room of engine 0 at full load
=============================================

At full load after reset, with every pair at ``d`` = 15 and ``L`` = 0, engine 0 idled 5 to 8 cycles after some blocks, against the
specification's bound of 4. The bench reported it as, for example::

  over the idle bound: engine 0: 8 idle cycles after block 3 of pair 4 (samples 48 to 63), over the specified 4; block 3 of pair 5,
  next, was complete 3605 cycles before the engine was free

Cause
-----

The last pass of a block reserves two entries of the engine's westward send queue (residual and saved loop state) and starts only
when ``send_free`` covers them. Up to commit 5d855aa the coll stop pushed a credit return into the same queue for every freed
reference entry, since reference credits were not batched. Engine 0 sends its own messages only in link cycles without a forwarded
message, so in a burst of reference writes its queue filled with credit returns, and the last pass waited until two of them had left.
A probe on the sequencer's start condition (outside the repository) found every such wait in engine 0, in the bench runs and in the
full-rate runs below alike.

Fix
---

The credit counters of the coll stop are now the credit return's own entry. The credits due stay in the counters and leave as one
message in a link cycle that carries no forwarded message and finds the send queue empty, and the counters then restart from the
entries freed in that cycle. The queue holds only residuals and saved loop states, so a credit return never takes room that a pass
needs. The batching of receive credits (four, or with another credit) stays. The message format is unchanged. A credit return can
now carry up to the whole queue depths, which the top's counters already hold (the first return after reset carries them), and the
distribution's assertion on credits above the queue depths held in every run. A probe at the end of every run below found the top
holding 2 header, 16 receive and 8 reference credits for each engine and the engines holding none, so no credit was lost.

The change is in ``pcc_engine_coll_stop.sv``: the credit path into the queue and its term in the free count go, and the output
register takes the credit message as a third source. Yosys' quick synthesis of the partition (``tests/engine/lint.sh cells``) gives
24,185 cells against 24,166 before at two lanes (16,543 against 16,498 at one lane).

Results
-------

Sign-off's twelve bench runs, on the RTL of commit 5d855aa (before) and of the fix (after), both with the start-condition probe.
"Send waits" counts cycles in which a pass had everything but send room. Every run passed the bench in both.

.. list-table::
   :header-rows: 1

   * - run
     - block_idle before
     - block_idle after
     - send waits before
     - send waits after
     - longest ``ref_ready`` low, before and after
   * - ``workload``
     - 2
     - 1
     - 1
     - 0
     - 798, 1,020
   * - ``stall +res=stall``
     - not measured
     - not measured
     - 8
     - 0
     - 599, 597
   * - ``aligned``
     - 2
     - 1
     - 0
     - 0
     - 799, 753
   * - ``single``
     - 0
     - 1
     - 0
     - 0
     - 8, 9
   * - the other eight runs
     - not measured
     - not measured
     - 0
     - 0
     - at most 688, at most 506

``single``'s 1 is on the residual port: the first passes of its blocks start 256 or 257 cycles apart in both versions (sequencer
probe), and the bench takes a block's start from its residuals at ``res_``. The longest ``rx_ready`` low changed by at most 4 cycles
in every run but ``stall`` (19,026 and 19,090 cycles, with ``res_ready`` low for 20,000). Reference samples waited for a reference credit at the top in fewer cycles than before (``workload`` 1,035
against 1,122, ``aligned`` 862 against 1,163), because merged returns take fewer link cycles. Every figure stays within the interface
manual's 4,096 cycles.

Full-rate runs after reset, generated outside the repository with the classes of ``model/cases.py``: all 48 pairs in turn, 10 blocks
each from sample 0, an echo of one tap at a delay of 10 to 30 samples, and the pace line ``P 64 2 0`` (receive samples offered in
every cycle, each reference sample 0 to 2 cycles after its receive sample). They ran as case ``aligned``, which holds ``res_ready`` at
1, with bench seeds 1 to 14. All 42 runs passed the bench before and after.

.. list-table::
   :header-rows: 1

   * - loop states and ``CONTROL``
     - block_idle before (runs over 4)
     - block_idle after (runs over 4)
     - send waits before
     - send waits after
   * - at reset
     - 3 (0 of 14)
     - 0 (0 of 14)
     - 58
     - 0
   * - at reset, ``L`` = 0
     - 4 (0 of 14)
     - 1 (0 of 14)
     - 52
     - 0
   * - ``d`` = 15 for every pair, ``L`` = 0
     - 8 (8 of 14)
     - 1 (0 of 14)
     - 171
     - 0

Sign-off's ``lock``, ``design`` and ``bench`` checks pass on the fix at both levels (``bench_block_idle`` 1, ``bench_block_cycles``
257). ``make engine-test`` passes before and after (lint clean at both lane counts, every run passes, block cycles within 0.5 of
their former values).

With a send queue of four and the fix, every run above also passed with no send wait and the same figures, but engine 0's queue and
reservations then reached all four entries (fewest free 0), against four of five with the queue of five. The queue stays at five.

Not run: coverage, gate-level simulation and the flow. The top's mutants were not run on the fix.
