Trial t23: scan enable and chain 17's crossing timed in shift, resets asserted in test mode
===========================================================================================

Up to release 1.7 both constraint files held ``scan_en`` at 1 by case analysis in ``shift``, as they hold it at 0 in ``func``. The
scan-enable tree to the 22,371 scan flops was therefore timed only in the flow's own mode, on estimated parasitics, and never at
sign-off. The hold cuts between ``core_clk`` and ``ring_clk`` applied in ``shift`` too, so chain 17's crossing through its lockup
latch was not timed for hold. And the scan-shift simulation held both resets inactive, so nothing tested the reset bypass of test
mode at gate level.

Constraints
-----------

- In ``shift`` only ``test_mode`` is held (at 1). ``scan_en`` keeps its input delays (40% of the 40 ns period outside at the
  partition, 20% at the top) and is timed to every scan flop's enable.
- In ``shift`` the tester drives both clocks in phase from one source. The crossing bounds (``set_max_delay -ignore_clock_latency``
  and ``set_false_path -hold``) end at the data pins of the ring node's capture registers there, 52 pins in all, so chain 17's
  crossing is timed like a path of one clock. ``func`` keeps its clock-to-clock bounds.
- In ``shift`` the budget of ``scan_out[17]``, driven by a ring-clock flop at the end of chain 17, counts from ``ring_clk``. Counted
  from ``core_clk``, whose tree is about 2.3 ns longer, it missed hold on release 1.7's top:

.. code-block:: text

   Startpoint: u_ring_node.response[10]$_DFF_P_ (rising edge-triggered flip-flop clocked by ring_clk)
   Endpoint: scan_out[17] (output port clocked by core_clk)
   ...
             1.689   data arrival time
             3.337   data required time
            -1.647   slack (VIOLATED)

- The crossing check searches ``shift`` with ``scan_en`` at 0 once it is no longer held, and there it found the reset bypass
  (``rst_n`` and ``ring_rst_n`` reaching flops directly with ``test_mode`` at 1): 132 crossings in the partition and 5,648 at the
  top. Each level got a ``[[crossing]]`` entry of scheme ``other`` for ``shift``, as for a test mode that bypasses resets.

Sign-off timing on release 1.7's databases
-------------------------------------------

``signoff run ... --only timing,crossings`` with the new constraints, on release 1.7's final databases in a copy of its folder:

.. list-table::
   :header-rows: 1

   * - figure
     - partition before
     - partition after
     - top before
     - top after
   * - shift setup at slow, fast (ns)
     - +1.407, +3.240
     - +1.407, +3.240
     - +1.387, +5.902
     - +1.387, +5.902
   * - shift hold at slow, fast (ns)
     - +0.244, +0.054
     - +0.244, +0.054
     - +0.208, +0.049
     - +0.208, +0.049
   * - func setup, hold (ns)
     - +0.018, +0.054
     - the same
     - +0.494, +0.049
     - the same
   * - timed endpoints
     - 15,575
     - 19,175
     - 45,164
     - 53,139
   * - port skew (shift, ns; limit 1.2)
     - 0.105
     - 0.206
     - 0.131
     - 0.472 (``ring_clk``, 142 registers)

The worst shift paths are unchanged; the new endpoints are the 3,600 and 7,971 scan enables, with wide margins. OpenSTA on the
routed top with the partitions' views, slow corner: ``scan_en`` to the latest enable +22.10 ns of setup slack, hold +1.46 ns; lockup
latch to the first ring-clock flop +14.39 ns setup and +23.40 ns hold. Flat timing (``make
flat-timing``) gave the same figures before and after: shift setup +1.387 ns at slow and +5.902 ns at fast, hold +0.208 ns and
+0.023 ns; func setup +0.018 ns and +3.214 ns, hold +0.208 ns and +0.023 ns.

Resets in test mode
-------------------

``make scan-shift`` now also loads ones into every chain, stops both clocks, asserts ``rst_n`` alone, ``ring_rst_n`` alone and both
for 160 ns with ``test_mode`` at 1, and shifts out behind a 0011 flush. Each flop must read its reset value where the asserted reset
reaches it and 1 elsewhere; which flops each reset reaches is traced from the netlist with ``test_mode`` at 0. On release 1.7's
final netlists, with both clocks in phase:

.. code-block:: text

   rst_n asserted: 5727 flops reset, 0 set, 16644 kept
   ring_rst_n asserted: 45 flops reset, 0 set, 22326 kept
   both asserted: 5772 flops reset, 0 set, 16599 kept
   reset rst_n: 22371 flops, 5727 bits expected at 0, 0 chains wrong
   reset ring_rst_n: 22371 flops, 45 bits expected at 0, 0 chains wrong
   reset both: 22371 flops, 5772 bits expected at 0, 0 chains wrong
   SCAN PASS

With both clocks in phase, as the tester drives them, the chain without its lockup latch passed too, since the simulation has no
delays, so the bench keeps the ring clock 10 ns after the core clock (release 1.8's build ran its scan shift in phase, and it was run
again with the lag after it). ``make scan-shift-test`` fails on each bad input: the lockup latch removed, a chain link cut, the partition's reset bypass tied
inactive (the netlist form of sign-off's mutant ``pcc_engine`` 14: 130 wrong bits in the ``rst_n`` and both sequences, none in the
shift patterns) and one partition flop's reset pin tied high (``state_pending``, the netlist form of the top's mutant 108). With the
new test in place the coverage exclusion on the reset bypass was removed, and coverage passes without it at both levels (``signoff
run ... --only lock,coverage``). Sign-off's mutant check runs the RTL bench and cannot run this netlist simulation.

Not covered: resets with the clocks running in test mode, and the release timing of the reset in simulation (the netlists run
without delays).
