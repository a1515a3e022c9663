Build r25: trunk gate diode in the top's ECO round, derated check arcs in the top's views
===================================================================================

Build r25 continues build r24 in the same build folder. ``make -j2 RECORD=1 NUM_CORES=7 release`` ran at commit cf64d58, and
make found only the top's ECO stamp changed (``eco_trunk_antennas.tcl`` added to the round), so the partition and the top's
route stage are build r24's. The top's views were written after its sign-off, with the derate session of commit 1ac6a06, which
was in the tree by then. The sources are those of commit 0836fd2.

Trunk gate antenna
------------------

Build r24's trunk session found no site for a diode beside ``clkbal_213/A``, and the strict deck of ``make antenna`` read the
gate at 343.6 on Metal4 on the top's final GDS (build r24). The ECO round now ends with ``eco_trunk_antennas.tcl``::

  eco_trunk_antennas: 1 trunk gates over the antenna limit
  eco_trunk_antennas: eco_trunk_diode_0 west of clkbal_213/A on clknet_leaf_61_clk_hub, 1 cells moved
  eco_trunk_antennas: nets to route again: 4
  eco_trunk_antennas: 0 antenna rounds, 0 router violations left
  eco_trunk_antennas: trunk nets whose wires differ from the held ones: 0
  eco_trunk_antennas: 1 diodes; 0 antenna violations left

The diode sits on the site west of the gate, whose input pin lies on its west side. The a21o there moved 15.8 um, and a Metal1
wire drawn into the trunk net's own wire joins the diode's pin to the gate's. The wire lies within 1.0 um of the diode's pin, so
the trunk report counts it as pin access (3,119 trunk nets, 0 with a violation).

``make antenna`` on the top's final GDS, with the metal and gates inside the SRAMs and partitions (deck ran 2,117 s)::

  antenna pcc_bank: 0 gates over a limit

The nets ``u_engine0/dist_in_data[13]`` and ``u_rxbuf1/u_macro/A_ADDR[7]`` are among those under the limit.

Sign-off
--------

::

  SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN pcc_bank (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The open goal is ``bench_max_block_idle`` (721 against at most 4), listed in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - build r24
     - build r25
   * - top setup (ns)
     - +0.393
     - +0.393
   * - top hold (ns)
     - +0.037
     - +0.037
   * - top antenna item
     - FAIL
     - PASS
   * - ``make antenna``, top
     - 2 gates (``clkbal_213``, 343.6)
     - 0 gates
   * - bank views, ``ring_rst`` recovery at fast (gap, margin 0.20)
     - 0.216 ns, FAIL
     - -0.007 ns

Project checks
--------------

``make checks`` fails on one row: the clock arrival spread at slow, 0.606 ns against 0.6 (3.705 to 4.311 ns), as in build r24.
Typical (0.419 ns) and fast (0.340 ns) pass. Every other check passes: flat timing (func setup +0.173 ns at slow, hold +0.026 ns
at fast), clock slew (0 of 51,208 pins over 0.5 ns, worst 0.303 ns at slow), the SRAM read paths (15, 0 failed), utilization
(51.4% and 51.2%), current density, the trunk report, the final floorplan, all 84 rows of the bank views and ``make antenna`` at
both levels.

The spread comes from the partition. In flat timing every engine spreads 0.578 ns from its own clock pin, and the trunk's east
half arrives 0.028 ns after its west half. The latest 85 sinks of each engine (window and coefficient address registers,
``clear_count``, the window SRAM's clock pins) are behind ``clkbuf_2_0_1_clk_regs``. Its net and that of
``clkbuf_2_0_0_clk_regs`` go round the east end of the SRAM stack, since the trunk takes only Metal5 over the SRAMs:

.. list-table::
   :header-rows: 1

   * - net
     - routed (um)
     - direct span (um)
     - load (pF)
   * - ``clknet_2_0_0_clk_regs``
     - 1,479
     - 612
     - 0.227
   * - ``clknet_2_0_1_clk_regs``
     - 1,402
     - 535
     - 0.211

The partition's global route rerun from its clock-tree database, once with the SRAM input diodes and once without, gave guides of
2,052 and 1,973 um for these nets against 1,332 and 1,339 um. That rerun used one thread, not the build's seven, so it does not
reproduce the build's own guides (1,454 and 1,498 um). In the flat session with parasitics kept, ``clkbuf_2_0_1_clk_regs`` as
``sg13g2_buf_16`` in each engine gives 0.545 ns, and together with ``clkbuf_2_0_0_clk_regs`` 0.531 ns; evening out the top's
trunk alone gives at best 0.578 ns. Either needs the partition's routed database changed, and so new partition views and the
top built again, which was not done. Hold at fast and the typical and fast spreads after such a change were not estimated.

Bank views
----------

Each view of the top now has its input check arcs rewritten with the specification's derates by ``view_check_derates.tcl``. At
each corner it matched all 358 check arcs to ``write_timing_model``'s own values within 1 ps before writing the derated ones.
Largest gaps left on build r25's views at slow: 0.376 ns at the hold of ``scan_in`` (chains 0 to 15 end in the partitions,
whose views carry no derates), 0.222 ns at the removal of ``rst_n``, 0.090 ns at the outputs.

Release steps
-------------

``make scan-shift`` (all 18 chains, 22,876 scan flops, each reset in test mode clearing exactly its flops), ``make four-state`` and
the hand-off collection passed in the make. That make then stopped on ``make checks``, so the release steps were run by hand on the
same databases: ``make checks-test`` and ``make scan-shift-test`` passed (every check failed on its bad input, the new
``bank-view-derates-test`` among them), and ``signoff run --release`` gave::

  SIGNOFF FAIL pcc_bank (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS pcc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release fails only on its open goal, since nothing may be open at release.
