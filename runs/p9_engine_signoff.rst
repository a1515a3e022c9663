p9: the partition after the flow's fixes, and its sign-off
=========================================================

p9 (commit a38b5c5) reruns the partition from the clock tree with the fixes that p7's sign-off called for: clock buffers over eight
loads split and scan ports buffered right after the tree, and repair at global route to margins of 0.4 ns (setup), 0.1 ns (hold), 30%
(slew) and 20% (capacitance). The top's checkers no longer judge the first clock edge in reset (commit cc831c4), so the gate-level
runs, which wrap the top's RTL round the partition's netlist, now pass.

.. code-block:: text

   clock buffers split: 4
   scan port buffers: 7
   [INFO RSZ-0032] Inserted 340 hold buffers.
   worst slack max 0.20
   worst slack min 0.04
   Total           801357        279586           34.89%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - p7
     - p9
   * - checks passed
     - 25 (failed: gatesim, slack, electrical, record)
     - 25 (failed: slack, clocks, electrical, record)
   * - setup WNS, func, slow
     - -0.554 ns, 28 endpoints
     - -0.332 ns, 17 endpoints
   * - hold WNS, fast
     - -0.083 ns, 19 endpoints
     - -0.009 ns, 1 endpoint (``scan_in[2]``)
   * - data slew over 1 ns, slow
     - 144 pins, worst 1.535 ns
     - 61 pins, worst 1.398 ns
   * - clock fanout over 8
     - 4 buffers
     - none
   * - unbuffered ports
     - 5
     - none
   * - flop clock-pin slew, typical
     - passed
     - 168.5 ps at ``u_window_unit.filter_sample[28]`` (150 ps)
   * - clock skew (sign-off's figure)
     - not read
     - 0.809 ns
   * - power, IR drop
     - 55.9 mW
     - 56.1 mW, 0.093%
   * - standard-cell area, wire
     - 619,820 um2, 1,966,658 um
     - 625,025 um2, 1,979,243 um
   * - DRC, LVS, antennas, routing, gatesim
     - passed, passed, passed, passed, failed
     - all passed

The remaining setup misses are all on the samples from the window unit into the lanes (``update_sample`` and ``filter_sample``), which
cross to the MAC band through the east column. The slew misses are on the same long nets, among them the buffers that carry the
stack crossings (``stack_buffer_72``). Both come from one cause: the sample registers stand in the south band, about 1 mm of wire from
the multipliers that they feed. The fix is to place them at the band's edge of the east column or to give the crossing a register
stage; neither was made in this run. The clock-pin slew miss is a flop hung on a leaf buffer far from its neighbours (the same kind
of case as ``write_base[2]`` in p7). The hold miss is a 9 ps path from ``scan_in[2]`` through its new port buffer.

DRC ran on the kit's deck with the SRAMs as black boxes, and density was not checked, since the block is not filled.
