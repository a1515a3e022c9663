Trial t26: ring port registers at the ring pins, port clock gates split to six flops
====================================================================================

Trial t22 held the register ring's 20 port registers and their 2 clock gates in the column east of ``u_engine3``, with their own
reset net and ring clock branch. It routed clean and passed sign-off but for the 150 ps typical clock-pin slew at the 8 output data
registers, which one ``sg13g2_slgcp_1`` drove without a tree (164 ps). The floorplan check also lost chain 17, because its chain
search followed at most 9 repeaters and the two hops to and from the stack carry 12 and 13. This trial carries t22's placement to
commit 64b8766 and builds the top from release 1.8's partition (variant ``eco``, views and GDS as released), from the top's place
stage through the ECO round, in a folder of its own on 4 threads. The top's synthesis and floorplan are release 1.8's.

Changes
-------

- t22's hooks as they were: the port registers and clock gates fixed in a stack east of ``u_engine3`` for global placement
  (``ring_ports.tcl``, sourced by ``read_registers.tcl`` and released by ``read_registers_release.tcl``), the ring clock's hub tap
  and branch along the channel (``bank_trunk.tcl``), and the hub tap padded against the port registers (``bank_tree_repair.tcl``).
- Port clock gates (``bank_trunk.tcl``): a gate on the branch's net with more than six flops is cloned, and each copy takes a run of
  neighbouring flops of the stack and is placed beside them. A buffer behind the gate would have made the gate's output a trunk net
  in the column, which t22 kept out. Both gates had 8 flops and became two gates of 4, each in the free row among its flops.
- Floorplan check: the chain search follows up to 24 repeaters, with the reason in the script. A hop with 25 buffers added ahead
  of a port register's scan input must fail it (``make check-floorplan-chain-test``,
  ``tests/cases/check_floorplan_long_hop.tcl``).

.. code-block:: text

   ring clock: 44 hub sinks on ring_clk_hub, 6 port sinks on ring_clk_ports at (6651.9, 74.9) um
   ring clock: u_ring_node.u_in.u_gate.u_cell split into 2 gates of at most 4 flops
   ring clock: u_ring_node.u_out.u_port_gate.u_cell split into 2 gates of at most 4 flops
   ring_tap: 4 pads, -0.035 ns left

Figures
-------

Release 1.8's figures come from its sign-off and checks, t22's from its record (release 1.7's partition), and t26's from the top's
sign-off run and the project's checks on the ECO variant, read flat with release 1.8's routed partition.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8
     - t22 try 4
     - t26
   * - ring pins to their registers
     - mean 5,734 um, worst 5,802 um
     - mean 71.7 um, worst 122.3 um
     - mean 77.4 um, worst 129.0 um
   * - global route overflow
     - 0
     - 0
     - 0
   * - setup, hold at global route (flow)
     - n/a
     - +0.30, +0.09 ns
     - +0.40, +0.10 ns
   * - sign-off setup at slow, hold at fast (func)
     - +0.408, +0.032 ns
     - +0.486, +0.044 ns
     - +0.461, +0.057 ns
   * - flat func setup at slow, hold at fast
     - +0.208, +0.018 ns
     - not run
     - +0.208, +0.057 ns
   * - flat shift setup at slow, hold at fast
     - +1.416, +0.018 ns
     - not run
     - +1.564, +0.057 ns
   * - worst flop clock-pin slew at typical (sign-off)
     - 123.9 ps
     - 164.02 ps (8 pins over 150)
     - 101.9 ps
   * - port register clock pins at typical, func (own STA, flat)
     - n/a
     - 164.02 ps
     - 71.8 ps worst, at ``u_out.port_data[7:4]`` and ``u_in.data[3:0]``
   * - worst clock-tree pin at typical (own check, both modes)
     - 0.343 ns
     - not run
     - 0.343 ns; ``ring_clk`` port 0.141 ns (0.097 ns before)
   * - DRC, router violations after the ECO round
     - 0, 0
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 45,988, 886,764 um2
     - 890,450 um2
     - 46,300, 892,396 um2
   * - wire length (sign-off)
     - 2.8192e+06 um
     - 2.9509e+06 um
     - 2.9592e+06 um

Sign-off of the top passes every check but the record, whose figures were written by release 1.8:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 487 s
   PASS  drc          3 of 3 items passed, 1869 s
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 11538, recorded as 11530 (within 0.02)
           fail wire_length_um: 2.9592e+06, recorded as 2.8192e+06 (within 5.64e+04)
   SIGNOFF FAIL pcc_bank (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The equivalence check passes with the cloned gates (``equiv 6 of 6``). The floorplan check passes on the placed and the final
layout, and the search of commit 64b8766 fails on both with ``MISS  chain from scan_in[17] breaks after 3916 flops``. The two hops
carry 12 buffers (``u_ring_reset.stage2`` to ``u_out.port_data[4]``, 5.1 mm) and 13 (``u_in.data[3]`` to ``response[9]``,
5.8 mm), and no delay cells. ``make check-floorplan-chain-test`` fails the check as planted:
``MISS  chain from scan_in[17] breaks after 3932 flops``.

Time per stage
--------------

On 4 threads, beside other builds on the same machine:

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - global and detailed placement
     - 4.5 min
   * - clock tree and tree repair
     - 4.5 min
   * - global route with repair
     - 8.4 min
   * - trunk session (four antenna rounds) and widening
     - 34.3 min
   * - main route (three antenna rounds) and fill
     - 43.8 min
   * - final, sign-off extraction and ECO round (one antenna round)
     - 21.7 min
   * - sign-off of the top
     - 36.6 min

Not run
-------

The top's views (LEF, Liberty), the hand-off, the trunk report, clock skew, SRAM paths, utilization and current density were not
run on this layout, nor scan shift or the four-state simulation. The typical slews of the port registers come from a session of
its own on sign-off's netlists and typical extraction, not from a project check. The record check fails until a release renews
``runs/signoff.csv``.
