Trial t22: ring port registers at the ring pins, loop-state write data at its SRAM
===================================================================================

The plan places the register ring's port registers beside the ring pins on the east edge, so that the long wires between the pins
and the hub are not the ports'. Three attempts had failed: a fence around the whole ring node stopped in repair with
``[CRITICAL RSZ-2008] buffering pin _1675_/X: wire step options empty`` (run p12), and holding all 142 ring-domain registers in the
column east of ``u_engine3`` failed legalisation with two gaps and overflowed the south channel in global route with four (p15).
This trial holds the port registers alone there. It was run on a copy of release 1.7's build folder, from the top's place stage,
with release 1.7's partition, on 4 threads.

Changes tried
-------------

- Port registers: the flops that take a ring input through at most two gates, the flops that drive a ring output, and their clock
  gates, found by connection: 20 flops and 2 gates of ``u_ring_node.u_in`` and ``u_ring_node.u_out``. A hook fixes them for global
  placement in a stack in the column east of ``u_engine3``, one flop a row from the top of the channel up (rows 19.68 um wide, every
  fifth row left free, about 125 um high), and releases them after it. The rest of the ring node stays in the hub.
- Their 12 reset pins get a net of their own, from an inverter beside the ring reset mux at the hub to a second inverter at the
  stack, so that the long wire is a two-pin net that the long-wire repair splits. Buffers there were taken out by global placement's
  buffer removal, and kept with dont_touch they stopped repair (``[ERROR RSZ-3006] Failed to insert buffer before loads for net
  ring_domain_rst_n``).
- Ring clock: the ring clock's port drives a tap buffer for the hub's ring registers and a chain of 9 ``sg13g2_buf_16`` along the
  channel to the stack, whose last buffer stands in the channel under it. The stack's clock nets are left out of the tree builder
  (each drives at most 8 pins), and the hub's tap is padded until the hub and the stack line up (4 delay cells).
- Loop-state write data: the 64 flops that drive ``u_loopstate``'s ``A_DIN`` pins (``u_loopstate_store/sram_write_data``, no logic
  between) are fixed in line with their pins, two rows beyond the read registers, for global placement.

Attempts within the trial
-------------------------

.. list-table::
   :header-rows: 1

   * - try
     - ring clock
     - outcome at global route
   * - 1
     - one tree by the tree builder
     - root in the middle of the channel (x about 3,150 um), ring spread 1.274 ns after the tree; 45 overflow, the trunk rule
       dropped on ``clk_hub_1_net`` and 4 ring nets
   * - 2
     - own branch up into the stack
     - 16 overflow, all at the foot of the column, where 56 nets cross from the channel into 30 um of column; 4 ring clock nets
       lost the rule
   * - 3
     - as 2, routing capacity lowered at the column's foot
     - 216 overflow: the adjustment takes capacity away; reverted
   * - 4
     - own branch ending in the channel, stack's clock nets without a tree
     - 0 overflow, no net lost the rule

Figures of try 4
----------------

Release 1.7's figures come from its folder and the same scripts on its ``5_1_grt``; flat figures read the top at global-route
parasitics with release 1.7's routed partition, slow corner unless noted.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - try 4
   * - ring pins to their registers
     - mean 5,674 um, worst 5,740 um
     - mean 71.7 um, worst 122.3 um
   * - setup, hold at global route (flow)
     - +0.49, +0.09 ns
     - +0.30, +0.09 ns (worst in ``u_scheduler``, core clock)
   * - flat func setup, hold at slow; hold at fast
     - +0.018, +0.197; +0.053 ns
     - +0.018, +0.210; +0.056 ns
   * - flat ``ring_clk`` spread at slow, fast
     - 0.543, 0.230 ns
     - 0.420, 0.182 ns
   * - flat ``core_clk`` spread at slow, fast
     - 0.524, 0.180 ns
     - 0.547, 0.193 ns
   * - hub to port registers, setup and hold (``ring_clk``)
     - +36.98, +0.45 ns
     - +31.70, +2.83 ns
   * - ring inputs and outputs (16 ns budgets), setup and hold
     - +18.20, +2.75 ns
     - +20.89, +0.50 ns
   * - ``ring_rst_n`` to the port registers (20 ns bound)
     - +18.09 ns
     - +14.66 ns
   * - ``A_DIN`` write flop to pin
     - mean 356 um, worst 759 um
     - mean 24 um, worst 37 um
   * - hold delay cells on ``A_DIN``
     - 29
     - 64

The 4.4 mm run is now a ``ring_clk`` path between hub and port registers with at least 24 ns of setup slack, and the core clock tree
is about as before.

RSZ-2008
--------

No OpenROAD source is installed. Beside RSZ-2008 the binary holds the messages ``... at round {}, falling back to last valid
options``, ``of which long wire stepping`` and ``cannot find a viable buffering solution ... (no solution meets design rules)``,
among the symbols of its rebuffering (``rsz::Rebuffer``, ``BufferedNet``). The rebuffering that repair runs in timing-driven global
placement walks a long wire in steps and drops every buffer option that breaks the slew, capacitance or fanout limits. Where a step
leaves none, a later round falls back to the options before it, and the first round, which has none to fall back to, stops the run.
In p12 ``_1675_`` was the ``sg13g2_mux2_1`` of the ring reset (``test_mode`` selects ``ring_rst_n`` or the synchronizer), whose
net had 43 loads, split by the fence between the hub and a cluster 5 mm away. That this far branch left no option is a reading of
the messages, not shown by a run. In try 4 the port registers' reset is a net of its own and both repair rounds ended normally.

Route and sign-off of try 4
---------------------------

Try 4 was carried on in the same folder through the route stage, the ECO round and a whole sign-off run of the top, on 4 threads,
beside release 1.8's build. The trunk session and the main route ended at 0 router violations (two antenna rounds), and the ECO
round rerouted 90 nets and ended at 0 (one antenna round). Sign-off passed routing, DRC, LVS, antennas, timing (setup +0.486 ns at
slow, hold +0.044 ns at fast) and IR drop, and failed two checks:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1174 s
           fail slew/func/typ_1p20V_25C: 164.02 ps (at most 150), u_ring_node.u_out.port_data[7]$_DFF_PN0_/CLK; 8 of 7972 pins over
           fail slew/shift/typ_1p20V_25C: 164.02 ps (at most 150), u_ring_node.u_out.port_data[7]$_DFF_PN0_/CLK; 8 of 7972 pins over
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 11546, recorded as 11548 (within 0.02)
           fail wire_length_um: 2.9509e+06, recorded as 2.8226e+06 (within 5.65e+04)
   SIGNOFF FAIL pcc_bank (not signed off): 29 passed; failed: clocks, record; not applicable: frozen, rebuilt, faults

The 8 slow clock pins are the output data registers behind ``u_out``'s clock gate, which try 4 left without a tree so that no
trunk-rule net would enter the column: the gate drives its 8 flops directly, and the plan's rule is a gate driving at most six
flops or a buffer (150 ps at typical). The record check would be renewed with a release. Wire length rose by 4.5%, mostly the
hub-to-stack nets.

Open
----

- The gated ring clock nets in the stack need a buffer or a split gate to meet 150 ps at typical, without bringing a trunk-rule net
  into the column.
- The floorplan check follows at most 8 buffers from one scan flop to the next and fails on chain 17, whose two hops to and from
  the stack carry 12 and 13 repeaters (``MISS chain from scan_in[17] breaks after 3916 flops``). The chain itself is connected.

The loop-state write-data placement went into commit 4ee8e18 and release 1.8. The port registers did not, because they had not been
routed when release 1.8's build began, and the pending row keeps this attempt.
