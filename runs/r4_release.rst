Release 1.3
===========

Release 1.3 is one uninterrupted build of the repository from a clean checkout of commit 9f5c361 with an empty build folder, on this
machine at 8 threads:

.. code-block:: sh

   git clone MAIN rel4 && cd rel4 && ln -s /var/cache/humite-rel4 build
   make -j2 RECORD=1 NUM_CORES=8

Against release 1.2 (:doc:`r3_release`) it carries the tree stage of trial t10 (:doc:`t10_sram_clock`): SRAM clock taps chosen from
the clock pins' edge, repeaters on clock inputs more than 250 um from their net, and SRAM clocks padded up to their earliest read
register. From 13:29 the partition reached its second ECO round at 14:21 and the top at 15:38; the partition's sign-off ended at
14:42, the top's at 16:08 (30 minutes), the project's checks at 16:17 and the scan shift, four-state and hand-off steps at 16:21.
Release 1.2 ran beside it until 15:21, so the two builds shared the machine's 15 cores.

Both levels pass sign-off, and every project check passes except the clock trunk report.

Partition ``pcc_engine``
------------------------

``SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

Setup +0.283 ns at slow, hold +0.077 ns at fast; clock skew 0.354 ns, port skew 0.113 ns, mean clock arrival 2.675 ns at slow; power
51.3 mW, IR drop 0.063%, cell area 600,136 um2 (50.1%), 43,582 placed cells. The tree stage chose SRAM clock taps 199, 226 and 127 um
from their buffers and padded with 409 cells for a target of 2.824 ns (release 1.2: 247 cells, 2.734 ns). The routed base read
-0.42 ns of setup with sign-off's parasitics. The first ECO round put in 40 buffers and resized 59 cells for slew, put in 5 buffers
and resized 16 cells for setup, and read +0.29 ns and +0.08 ns; the second resized one cell.

Top ``pcc_bank``
----------------

``SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record``.

Setup +0.366 ns at slow and hold +0.032 ns at fast in ``func``; clock skew 0.533 ns, port skew 0.134 ns; power 230.3 mW, IR drop
0.050%, cell area 884,498 um2 (50.8%), 45,732 placed cells. With the partition's smaller insertion delay in its slow view, the top's
tree stage found the partition's latest register at 3.410 ns against the hub's 3.782 ns, padded the trunk instead of the hub and
balanced with 1,253 cells for a target of 3.719 ns (release 1.2: 1,576 cells, 3.671 ns). The ``u_rx_staging`` group that failed
release 1.2 stayed on the tree builder's ``sg13g2_buf_8`` leaf. The first ECO round put in 22 buffers and resized 14 cells for slew;
the second changed nothing.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.283 ns at slow, hold +0.189 ns at slow and +0.025 ns at fast; shift: setup +1.521 ns at slow and +5.960 ns
       at fast, hold as func: pass
   * - SRAM read paths
     - 15 of 15 met, worst +0.688 ns (``u_engine0/u_window``, and the same in each partition): pass
   * - clock arrival
     - ``core_clk`` 3.703 to 4.214 ns at slow, spread 0.511 ns (release 1.2: 0.721), earliest ``u_loopstate`` port A, latest
       ``u_scheduler/u_dispatched_bank.g_pair[31].stored[4]``; 1.576 to 1.816 ns at fast (0.240 ns); ``ring_clk`` 0.569 and
       0.234 ns; insertion at most 4.214 ns against 5.1: pass
   * - clock slew
     - 0 of 48,412 clock pins over 0.5 ns in either mode at any corner; worst 0.298 ns at slow, at the input of
       ``clkbuf_2_1_0_u_sequencer.address_clk_near`` (release 1.2: 0.867 ns): pass
   * - utilization and plain channels
     - partition 50.1%, top 50.8%: pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - trunk report
     - 666 of 876 partition trunk nets and 1,773 of 2,190 top trunk nets with Metal2 or Metal3 wire beyond pin access: FAIL

Scan shift (``make scan-shift``): all 18 chains of the final netlists pass the 0011 and random patterns (``SCAN PASS``; chain 17,
4,056 flops, 0 wrong bits). Four-state (``make four-state``): ``FOUR-STATE PASS``. The hand-off collection ran last. The trunk
report's first lines and summary are in ``runs/r4_trunk_report.txt``, and the routed levels are pictured in
``runs/pcc_engine_final.png`` and ``runs/pcc_bank_final.png`` (``make LEVEL-final-picture`` in the build's checkout, after the build).

After the build, the floorplan check (``scripts/check_floorplan.tcl``) was run by hand on the final databases of both levels, and then
added to ``make checks`` as ``make floorplan-final``: ``check_floorplan pcc_engine: 0 misses`` and ``check_floorplan pcc_bank: 0
misses`` (outline, macros, keep-outs, utilization, pin sides, routing layers up to Metal5, and all 18 scan chains traced through
their hold buffers).

Not run as part of this build: ``signoff run --release``, and the typical corner of the clock arrival check. Commit 615c144 (a leaf
buffer for each part of a padded group wider than 400 um) came after this build and is not in it (trial t11).
