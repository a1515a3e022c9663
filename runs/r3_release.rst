Release 1.2
===========

Release 1.2 is one uninterrupted build of the repository from a clean checkout of commit 0648e59 with an empty build folder, on this
machine at 8 threads:

.. code-block:: sh

   git clone MAIN rel3 && cd rel3 && ln -s /var/cache/humite-rel3 build
   make -j2 RECORD=1 NUM_CORES=8

It is the first build with the second ECO round (``FINAL_VARIANT=eco2``) at both levels. Its tree stage equals release 1.1's. From
12:18 the partition reached its second ECO round at 13:16, the top at 14:33; the partition's sign-off ended at 13:33 (beside the
top's build) and the top's at 15:08 (34 minutes), and the project's own checks at 15:17. Release 1.3 (:doc:`r4_release`) was
started at 13:29 beside it, so from then on the two builds shared the machine's 15 cores.

Partition ``pcc_engine``
------------------------

``SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

Setup +0.310 ns at slow, hold +0.045 ns at fast, power 50.9 mW, IR drop 0.062%, cell area 598,289 um2 (50.0%), 43,432 placed cells.
The first ECO round resized 17 cells and put in 25 hold buffers (its own timing +0.31 and +0.04 ns); the second resized 2 and put in 4
hold buffers, which took the one hold miss of release 1.1 (``u_coef_unit/even_b_enable`` to ``u_coef_even``'s ``B_MEN``), as trial
t8 had.

Top ``pcc_bank``
----------------

``SIGNOFF FAIL pcc_bank (not signed off): 29 passed; failed: clocks``.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 264 s
           fail slew/func/typ_1p20V_25C: 157.93 ps (at most 150), u_rx_staging/data_piece[2]$_DFF_P_/CLK; 3 of 7972 pins over
           fail slew/shift/typ_1p20V_25C: 157.93 ps (at most 150), u_rx_staging/data_piece[2]$_DFF_P_/CLK; 3 of 7972 pins over

Slack passes (func setup +0.318 ns, hold +0.034 ns), and so do electrical, crossings, DRC, LVS, IR (0.050%) and levels. Power
229.0 mW, cell area 889,109 um2 (51.1%), 46,091 placed cells.

The three pins over the limit are ``data_piece[2]``, ``out_engine[0]`` and ``out_engine[1]`` of ``u_rx_staging`` (158, 152 and 152
ps; the group's other two at 148 ps). All five registers hang on one ``sg13g2_buf_4``, ``clkbal_1513``, the leaf buffer that the
tree balance put behind its pads for the direct sinks of ``clknet_2_0__leaf_u_rx_staging/data_clk``. They stand from y = 597 to
1,077 um, a group 566 um wide by half its perimeter. Release 1.1 and trial t9 built the same hub from the partition's first-round
views and left that leaf unpadded on an ``sg13g2_buf_8`` (sign-off's worst register clock slew at typical there: 108 ps). Here the
top was built against the second round's views, its tree differed and the pad took the group. The fix (commit 615c144) gives a
padded group wider than 400 um a leaf buffer for each part (trial t11 in :doc:`t10_sram_clock`).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.310 ns at slow, hold +0.150 ns at slow and +0.011 ns at fast; shift: setup +1.910 ns, hold as func: pass
   * - SRAM read paths
     - 15 of 15 met, worst +0.834 ns (``u_engine3/u_window``): pass
   * - clock arrival
     - ``core_clk`` 3.402 to 4.123 ns at slow, spread 0.721 ns against 0.6, earliest ``u_engine3/u_window`` port B, latest
       ``u_engine1/u_coef_even`` port B: FAIL; fast 0.440 ns; ``ring_clk`` 0.577 ns
   * - clock slew
     - 8 of 47,718 clock pins over 0.5 ns at slow, 4 at typical and fast (``u_coef_even``'s SRAM clock buffers and the split leaves, as
       in release 1.1): FAIL
   * - utilization and plain channels
     - partition 50.0%, top 51.1%: pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - trunk report
     - 541 of 717 partition trunk nets and 1,984 of 2,521 top trunk nets with Metal2 or Metal3 wire beyond pin access: FAIL

Scan shift (``make scan-shift``): all 18 chains of the final netlists pass the 0011 and random patterns (``SCAN PASS``). Four-state
(``make four-state``): ``FOUR-STATE PASS``. The hand-off collection found every view of both levels. ``make`` ended with
``make: *** [Makefile:434: signoff] Error 1``, since the top's sign-off and the project's checks failed. Not run as part of this
build: ``signoff run --release``, the layout pictures and the typical corner of the clock arrival check.
