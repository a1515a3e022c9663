Trial t31: loop-state write-back after the last residual
========================================================

The interface manual (section "Requests that meet", row "loop-state SRAM") says that a block's loop-state write-back can come
before its last residual leaves ``res_``, and at most 480 core cycles after it for pairs 0 to 11, 170 for pairs 12 to 23, 60 for
pairs 24 to 35 and 8 for pairs 36 to 47. These figures were written before the engine's send queue of five and the 80-sample window
ring (commit 0eaf898), and had not been measured since.

``make writeback-lag`` builds the bank testbench with ``WRITEBACK_LAG`` defined, which adds a monitor of ``res_`` and of the
loop-state SRAM. The monitor counts each pair's residuals in blocks of 16 and takes as the write-back the cycle in which
``u_loopstate`` is given a write of a saved loop state, so ring writes, breach count updates and clearing are left out. A pair's
write-backs are matched to its blocks in order. The lag is the write-back's cycle less the cycle of the block's last residual, so a
write-back that comes first counts negative. A block over its group's bound, a write-back never seen, an edge event outside its
pair's write-back, or a group with residuals and no block measured gives an ``ERROR`` line and fails the target. Without the
define the bench is the one that sign-off runs.

Results
-------

The target ran on the RTL of commit e4f72d8 with seed 1: the twelve runs of sign-off's bench list and the counters case, with
their own ``res_ready`` patterns. All cases except ``overflow`` and ``rearm`` write ``LOOPSTATE`` over the ring. Every case passed
the bench and the monitor. The table gives the most lag in core cycles and, in parentheses, the blocks measured.

.. list-table::
   :header-rows: 1

   * - case
     - pairs 0 to 11
     - pairs 12 to 23
     - pairs 24 to 35
     - pairs 36 to 47
   * - bound in the interface manual
     - 480
     - 170
     - 60
     - 8
   * - ``workload``
     - 2 (384)
     - 1 (384)
     - 3 (384)
     - 0 (384)
   * - ``stall`` (``res_ready`` low for 20,000 cycles)
     - 5 (120)
     - 2 (120)
     - 1 (120)
     - 0 (120)
   * - ``aligned``
     - 3 (360)
     - 4 (360)
     - 3 (360)
     - 0 (360)
   * - ``ahead``
     - 0 (93)
     - 0 (8)
     - 0 (30)
     - 0 (30)
   * - ``single``
     - 0 (36)
     - 0 (36)
     - 1 (36)
     - 0 (36)
   * - ``moves``
     - 2 (156)
     - 0 (156)
     - 1 (156)
     - 0 (156)
   * - ``breach``
     - 1 (18)
     - 0 (17)
     - 0 (15)
     - no traffic
   * - ``ring``
     - 1 (20)
     - 0 (10)
     - no traffic
     - 0 (10)
   * - ``resets``
     - 1 (62)
     - 2 (53)
     - 0 (63)
     - 0 (53)
   * - ``overflow``
     - 2 (79)
     - 3 (67)
     - 1 (67)
     - 0 (67)
   * - ``index``
     - 0 (260)
     - no traffic
     - no traffic
     - no traffic
   * - ``rearm``
     - 0 (29)
     - 0 (35)
     - 0 (12)
     - 0 (30)
   * - ``counters``
     - 3 (1024)
     - 3 (1020)
     - 2 (1020)
     - 1 (1020)
   * - seeds 2 to 5, the twelve runs of sign-off's list
     - 7
     - 5
     - 3
     - 0

.. code-block:: text

   stall: writeback_lag: pairs 0 to 11: 120 blocks, most 5 (pair 3 block 0), least -31, over 480: 0
   aligned: writeback_lag: pairs 12 to 23: 360 blocks, most 4 (pair 20 block 10), least 0, over 170: 0
   counters: writeback_lag: pairs 36 to 47: 1020 blocks, most 1 (pair 42 block 7), least -31, over 8: 0

The bounds hold in all 9,436 blocks of seed 1 and the 21,377 of seeds 2 to 5, so the manual is left as it stands. The earliest
write-back came 43 cycles before its block's last residual (``counters``). In the RTL the engine pushes the saved loop state into its
send queue one cycle after the block's last residual, and the collection writes it within a few cycles of its arrival while the
residual still passes the residual queue and the output port. Only forwarded messages, which go first on the westward link, can
separate the two, and the runs show at most 7 cycles of that.

The target takes 3 min 14 s with four runs at a time (43 s to build, 93 s for ``counters`` alone), so it is not in CI.

Bad input
---------

``make writeback-lag-test`` runs the ``aligned`` case with ``+writeback_limits=480,0,60,8``. The bench passes, and the monitor
fails 142 of the 360 blocks of pairs 12 to 23, as it must. The test took 59 s and 75 s in two runs.

.. code-block:: text

   ERROR writeback_lag cycle 15159: pair 13 block 0: write-back lags its last residual by 3, over the bound of 0 for pairs 12 to 23
   writeback_lag: pairs 12 to 23: 360 blocks, most 4 (pair 20 block 10), least 0, over 0: 142
   WRITEBACK LAG FAIL (164 errors)

Not checked
-----------

The runs sample the bench's traffic and ``res_ready`` patterns. They do not show that no pattern gives a longer lag, and nothing here
derives the manual's figures. The monitor ran on RTL only, not on netlists. ``counters`` ran with seed 1 only. Sign-off's bench was
not run again, since its source is unchanged without the define. ``make sim-counters`` builds it without the define and passes.
