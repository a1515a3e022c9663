Release 1.1
===========

Release 1.1 is one uninterrupted build of the repository from a clean checkout of commit 262bb17 with an empty build folder, on this
machine at 8 threads:

.. code-block:: sh

   git clone MAIN rel2 && cd rel2 && ln -s /var/cache/humite-rel2 build
   make -j2 RECORD=1 NUM_CORES=8

``make`` built both levels to GDS with one ECO round (``FINAL_VARIANT=eco``, the default at that commit), signed off the partition
beside the top's build and then the top, ran the project's own checks, the scan shift and four-state simulations, and collected the
hand-off views. It ran 182 minutes, from 08:22; the top's sign-off ended at 11:08 (partition to its ECO 45 minutes, top to its ECO
1 hour 20 minutes, partition sign-off 13 minutes, top sign-off 37 minutes).

Against release 1.0 it carries the tree placed along its levels, SRAM clock pads at the clock pins, scan-port buffers at the top
beside their drivers, the ECO's second repair pass on placement estimates with no ``sg13g2_buf_1`` and 0.3 ns of setup margin, and
the shift-mode crossing bound of one shift period (trials t1 to t7 in :doc:`t1_tree_eco`).

Partition ``pcc_engine``
------------------------

``SIGNOFF FAIL pcc_engine (not signed off): 28 passed; failed: slack``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.195 ns at slow; hold -0.003 ns at fast on 1 of 7,473 endpoints, in func and shift:
       ``u_coef_unit/even_b_enable`` to ``u_coef_even/u_macro/B_MEN``
   * - clocks
     - pass: port skew 0.190 ns, skew 0.343 ns, mean arrival 2.611 ns at slow (release 1.0: 2.988), register clock slew 85 ps at
       typical
   * - electrical
     - pass
   * - equiv, rtl, bench, coverage, gatesim, mutants (90% and 95%)
     - pass
   * - DRC, LVS, antenna, routing, parasitics, grid, IR (0.062%), power (50.9 mW), goals
     - pass

The routed base read -0.10 ns of setup and -0.02 ns of hold with sign-off's parasitics. The ECO put in 36 buffers and resized 59
cells for slew in its first pass and 2 buffers in its second, resized 17 cells and put in 2 buffers for setup and put in 25 hold
buffers; its own timing then read +0.31 ns and +0.04 ns. The one miss is an SRAM enable at the fast corner, whose SRAM view is at
-55 C: the path has two delay cells, and the SRAM's clock comes through ``u_coef_even_u_macro_clkbuf`` with 0.488 ns through that
buffer at fast, fed over a long wire. Sign-off's slack after the reroute was 0.033 ns below the ECO's own.

Cell area 598,166 um2 (release 1.0: 605,082), 43,424 placed cells, 50.0% of the 1,197,178 um2 of open rows, wire 2,134,295 um.

Top ``pcc_bank``
----------------

``SIGNOFF FAIL pcc_bank (not signed off): 29 passed; failed: levels``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: func setup +0.392 ns at slow and hold +0.049 ns at fast; shift setup +1.904 ns (``scan_out[17]`` under the bound of
       one shift period, behind its own ``sg13g2_buf_8``)
   * - electrical
     - pass (``u_loopstate``'s pins within the SRAM's slew limit)
   * - clocks, crossings, equiv, rtl, bench, coverage, gatesim, mutants
     - pass
   * - DRC, LVS, antenna, routing, parasitics, grid, IR (0.050%), macros, power (229.0 mW), goals
     - pass
   * - levels
     - fails, since the partition's report says FAIL

The tree stage moved 142 buffers along the tree, put 2 buffers on scan ports and padded with 1,609 cells for a target of 3.679 ns
(release 1.0: 1,568 cells, 3.962 ns). The routed base read +0.39 ns and +0.02 ns; the ECO put in 23 buffers for slew and 1 hold buffer.
Cell area 889,831 um2, 46,148 placed cells, 51.1% of 1,740,090 um2 of open rows.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.195 ns at slow, hold +0.161 ns at slow and -0.003 ns at fast (TNS -0.013, the partition's endpoint in each
       partition); shift: setup +1.904 ns, hold as func: FAIL
   * - SRAM read paths
     - 15 of 15 met, worst +0.829 ns (``u_engine3/u_window``)
   * - clock arrival
     - ``core_clk`` 3.405 to 4.134 ns at slow, spread 0.729 ns against 0.6 (release 1.0: 1.204), earliest ``u_engine3/u_window``
       port B, latest ``u_engine1/u_coef_even`` port B; ``ring_clk`` spread 0.578 ns: FAIL
   * - clock slew
     - 8 of 47,792 clock pins over 0.5 ns at slow: the input of ``u_coef_even_u_macro_clkbuf`` in ``u_engine3`` (0.867 ns) and of
       ``clkbuf_2_1_0_u_sequencer.address_clk_near`` in each partition (0.553 ns); at fast and typical the four SRAM clock buffers
       of ``u_coef_even`` (0.617 and 0.727 ns): FAIL
   * - utilization and plain channels
     - partition 50.0%, top 51.1%; widest plain channels 22.0 and 26.5 um: pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - trunk report
     - 544 of 717 partition trunk nets and 2,015 of 2,550 top trunk nets with Metal2 or Metal3 wire beyond pin access: FAIL

Scan shift (``make scan-shift``): all 18 chains of the final netlists pass the 0011 and random patterns (``SCAN PASS``; chain 17,
4,056 flops, 0 wrong bits). Four-state (``make four-state``): no control output unknown after reset (``FOUR-STATE PASS``). The
hand-off collection found every view of both levels (``make handoff``). The build's ``make`` ended with exit 2, as neither level
passes. Its trunk report's first lines and summary are in ``runs/r2_trunk_report.txt``, and the routed levels are pictured in
``runs/pcc_engine_final.png`` and ``runs/pcc_bank_final.png`` (``make LEVEL-final-picture`` in the build's checkout, after the build).

Not run as part of this build: ``signoff run --release`` (neither level passes).
