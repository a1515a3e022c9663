Build r23: the held header, the stream counter's and-or reads and the partitions' reset arcs laid out
=====================================================================================================

Build r23 lays out the sources of trial t38 (the held header of design review M4, the stream counter's reads as and-or trees) with
the partition's timing views keeping ``rst_n``'s recovery and removal arcs. ``make -j2 RECORD=1 NUM_CORES=7 release`` ran in the
checkout at commit efc2710, at the pinned 7 threads, in a build folder that began empty this session.

Partition
---------

The change of the partition's constraint file touched only the timing views' session, but its content stamp rebuilt the partition
from synthesis. Placement was unchanged. Its views now carry ``rst_n`` arcs (slow: setup -0.399 ns, hold 2.212 ns). Sign-off::

  SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.234 ns, hold +0.031 ns, as in build r22.

Top
---

Two faults of the flow showed on the way and were mended before the run that is recorded:

- The clock tree stage stopped on the ring clock's port net::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'ring_branch_1/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net ring_clk

  The branch to the ring port registers had its first repeater 566 um from the port (at x = 2,122 um against 1,557).
  The branch now starts with a buffer beside the port (commit ab11e7b, ``bank_trunk.tcl``).
- Placement left the ring node's registered copies of its ``ready`` and ``valid`` outputs (``u_in.ready_q``, ``u_out.valid_q``) in
  the channel at x = 4,216 and 5,910 um. The tree builder cloned the hub tap for them and the hub's ring clock spread to 1.6 ns.
  Held in the port stack instead, they drew the skid buffer's flops to the east edge while its clock gates stayed at x = 120 um, and
  the ring spread was about 1.0 ns. They are now held at the hub's south-east corner beside the hub tap (commit efc2710,
  ``ring_ports.tcl``). The tree repair then read the ring clock at 1.425 to 1.824 ns in the hub and 1.544 to 1.758 ns at the ports.

The global route cleared its overflow at extra iteration 29 and kept every clock rule. Sign-off::

  FAIL  size         2 of 3 items passed, 6 s
          fail pending/cells: nothing fails under the pending row pcc_bank:size:cells: remove the row
  OPEN  goals        2 of 3 items passed, 0 s
          fail bench_max_block_idle: 721 (at most 4)
  SIGNOFF FAIL pcc_bank (not signed off): 28 passed; failed: size; open: goals; not applicable: frozen, rebuilt, faults, record

The size count is 27,530 cells against at most 30,000 (build r22: 30,042). The item failed only on the stale pending row, which
is removed. Setup +0.447 ns, hold +0.032 ns, 225.2 mW.

Project checks
--------------

``make scan-shift``, ``make four-state`` and the hand-off collection passed. ``make checks`` failed on one row of the bank views::

  ring_rst   setup       1.666      1.885      0.219      0.200  ring_rst_n         FAIL

The removal of ``rst_n`` passes at every corner (gaps 0.138, 0.216 and 0.096 ns at typ, slow and fast, against margins of 0.95,
1.42 and 0.68). Other figures: flat func setup +0.262 ns at slow, hold +0.031 ns at fast; flat shift setup +1.374 ns; clock spread
0.538 ns (core) and 0.514 ns (ring) at slow; worst tree pin slew 0.308 ns; utilization 51.3% and 51.1%; trunk 0 of 1,098 and 0 of
3,329 nets with a violation; all 15 SRAM read paths met.

.. list-table::
   :header-rows: 1

   * - figure
     - build r22
     - build r23
   * - top's size count
     - 30,042
     - 27,530
   * - top setup, hold (ns)
     - +0.377, +0.065
     - +0.447, +0.032
   * - global route, extra iterations
     - 31
     - 29
   * - bank views rows over margin
     - 3 (``rst_n`` removal)
     - 1 (``ring_rst_n`` recovery at fast)

Not run
-------

The make stopped after ``make signoff`` failed, so ``make checks-test``, ``make scan-shift-test`` and ``signoff run --release`` were
not run on build r23, nor ``make boundary-timing``. The ``ring_rst_n`` gap was not traced.
