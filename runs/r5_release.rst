Release 1.4
===========

Release 1.4 is one uninterrupted build of the repository from a clean checkout of commit b854c6c with an empty build folder, on this
machine at 8 threads:

.. code-block:: sh

   git clone MAIN rel5 && cd rel5 && ln -s /var/cache/humite-rel5 build
   make -j2 RECORD=1 NUM_CORES=8

Against release 1.3 (:doc:`r4_release`) it carries commit 615c144: a padded leaf group wider than 400 um gets a leaf buffer for each
part, behind pads shared at the middle of the whole group. The build ran from 17:06 to 19:46: the partition reached its second ECO
round at 17:55 and its sign-off ended at 18:10; the top reached its second ECO round at 19:03 and its sign-off ended at 19:32, the
project's checks at 19:40 and the scan shift, four-state and hand-off steps at 19:46. Trials t12 and t13 ran beside it on 4 threads.

Both levels pass sign-off; the project's clock slew, clock arrival and trunk checks fail.

Partition ``pcc_engine``
------------------------

``SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

Every figure equals release 1.3's: setup +0.283 ns at slow, hold +0.077 ns at fast, clock skew 0.354 ns, port skew 0.113 ns, cell
area 600,136 um2, 43,582 placed cells, 51.3 mW, IR drop 0.063%. The partition's tree stage padded the same 409 cells for the same
target of 2.824 ns: none of its padded groups is wider than 400 um, so commit 615c144 changes nothing there.

Top ``pcc_bank``
----------------

``SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record``.

Setup +0.399 ns at slow and hold +0.043 ns at fast in ``func``; clock skew 0.614 ns, port skew 0.461 ns (release 1.3: 0.533 and
0.134); 230.3 mW, IR drop 0.050%, cell area 884,654 um2, 45,749 placed cells.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.283 ns at slow, hold +0.177 ns at slow and +0.022 ns at fast; shift: setup +1.534 ns at slow and +5.961 ns
       at fast: pass
   * - SRAM read paths
     - 15 of 15 met: pass
   * - clock arrival
     - ``core_clk`` 3.701 to 4.381 ns at slow, spread 0.680 ns: FAIL; 1.576 to 1.853 ns at fast (0.276 ns); the latest pin
       ``u_scheduler/s1_engine[1]`` at both corners
   * - clock slew
     - 3 of 48,412 clock pins over 0.5 ns at slow in both modes: ``clkbal_797/A`` and ``clkbal_798/A`` 0.527 ns, ``clkbal_796/X``
       0.526 ns: FAIL
   * - utilization, current density, floorplan on the final layouts
     - pass
   * - trunk report
     - 666 of 876 partition trunk nets and 1,780 of 2,193 top trunk nets with Metal2 or Metal3 wire beyond pin access: FAIL

Scan shift, four-state and the hand-off collection pass.

Diagnosis
---------

``clkbal_796`` is an ``sg13g2_dlygate4sd2_1`` at (1238.9, 593.5) um on ``clknet_4_12_0_clk_hub_regs``. It is the shared pad of a
padded group of two hub registers, ``u_scheduler/s1_engine[1]`` at (1121.3, 389.3) and
``u_collection/g_queue[1].u_queue.read_pointer[0]`` at (1333.4, 793.8), 617 um apart by half-perimeter. 615c144 split the group into
one part for each register, gave each part an ``sg13g2_buf_4`` (``clkbal_797`` and ``clkbal_798``, at the registers), and left the
pads at the middle of the whole group, so that the weak delay cell drove both buffers over about 410 um of wire: 0.527 ns of slew,
and the latest register clock in the flat arrivals, 0.17 ns after release 1.3's latest.

Fix: commit b6ee88c gives each part its own pads as well, at the part's middle, so that the net's own buffer drives the wire to the
parts (release 1.5, :doc:`r6_release`).
