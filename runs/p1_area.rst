p1 and p2: the planned outline cannot hold the design
=====================================================

The first placement of ``pcc_engine`` used the planned partition of 1,070 x 970 um. Global placement stopped with GPL-0301, because the cells needed more than the
free area beside the memories. That run's log was not kept.

The first synthesis gave 34,140 cells in the partition (3,595 flip-flops, 1,510 of the cells ABC buffers) and 41,819 at the top with
the partitions as black boxes (9,248 flip-flops). The plan assumed 16,000 and 10,000 cells at about 20 um2 each. IHP flip-flops take
49 um2, or 63.5 um2 once scan replaces them, and the per-pair state of 48 pairs, the input queues of the engines and the registered
links need them. The largest users in the partition were the receive queue (768 flip-flops), the reference queue (576), the westward
queue (288) and the header queue (194). At the top they are the per-pair counts, pointers and registers (about 6,900) and the
residual queues (968).

Two changes followed. The engine's receive and reference queues were cut from 32 and 16 entries to 16 and 8 (3c4771a), which the
credit round trip of about 50 cycles allows: ``block_cycles`` stayed at 257 in the workload run. The outlines were then revised from
the placement (run p2), keeping the partition's width so that the row step and the link pin heights stay as planned:

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - p2
   * - ``pcc_engine`` outline
     - 1,070 x 970 um
     - 1,070.40 x 1,384.32 um
   * - ``pcc_engine`` placed cells
     - 16,000, about 320,000 um2
     - 39,780, 540,813 um2, 49.7% (target 52%)
   * - ``pcc_bank`` outline
     - 5,150 x 1,000 um
     - 5,905.92 x 1,414.14 um (4.2:1)
   * - ``pcc_bank`` placed cells
     - 10,000, about 215,000 um2
     - 51,296, 956,243 um2, 53.0% (target 54%)

The top's synthesized count is over 1.5 times its planned 20,000 cells, so sign-off's size check will fail there until the top's
per-pair state is made smaller. That item is open.

In p2 every setup violation at both levels started at ``scan_en`` (WNS -0.10 ns in the partition, -5.37 ns at the top). The
functional paths had +0.92 ns and +0.49 ns. Run p3 records the fix.
