Trial t21: trunk spacing measured and kept, nets into clock gates under the rule
================================================================================

Until release 1.7 the trunk report measured each trunk net's layers and width on the layout but took its spacing from the rule's
definition, and it called every net that reaches a clock gate a leaf net. Both readings were wrong.

The report now also measures, for every trunk wire on Metal4 and Metal5 outside pin access, the clearance to every other shape on
the same layer: other nets' wires and vias, special wiring and its vias, cell, macro and partition obstructions, block obstructions
and other nets' pins. It fails on any clearance under the rule's spacing (0.42 um on both layers). A clock gate is a level of the
tree, so the net into it lies above the last buffer level, and the report now takes buffers, inverters, clock gates (by their Liberty
attribute ``clock_gating_integrated_cell``) and partition clock pins as the loads of a trunk net.

Release 1.7 against the extended report
---------------------------------------

Run with ``openroad`` on release 1.7's final databases (``eco`` variant), read only:

.. code-block:: text

   82 trunk nets drive clock gates. Their wire on other layers: Metal2 175.6 um, Metal3 420.8 um.
   Worst clearance: 0.220 um (0.420 um required) on Metal5 at (954.480, 564.690), net clkbal_9_net to signal wire u_receive_queue.g_entry\[12\].value\[23\].
   132 clearance violations (signal wire 62, signal via 56, trunk via 4, power via 10), over 4368 trunk wire shapes measured against 116892 shapes in 7.3 s.
   957 trunk nets, 107 with a violation: FAIL

   495 trunk nets drive clock gates. Their wire on other layers: Metal2 1236.9 um, Metal3 3030.9 um.
   504 clock gates, 1 of them drive registers directly (0 of these also buffers): u_ring_node.u_command_gate.u_cell.
   Worst clearance: 0.220 um (0.420 um required) on Metal5 at (996.240, 72.870), net clknet_leaf_1_ring_clk to signal wire reference_q\[0\].
   456 clearance violations (signal wire 244, signal via 148, trunk wire 8, trunk via 26, power via 29, power strap 1), over 10935 trunk wire shapes measured against 161736 shapes in 8.9 s.
   2930 trunk nets, 517 with a violation: FAIL

Two causes show. The nets into clock gates (82 in the partition, 495 at the top) had no rule and ran on Metal2 to Metal5 at the
default width and spacing, and every one of them failed. On the nets that had the rule, 55 violations in the partition and 53 at the
top remained, all to signal wires and vias at 0.235 to 0.418 um. The trunk session routes the trunk alone and keeps its spacing, but
the main route and the ECO round route every other net around the trunk held as special wiring, and the router keeps only the
layer's default spacing to special wiring. Sign-off's routing check does not see this either: it notes that nets with a
non-default rule are held to the LEF's spacing, not to the rule's.

Fix
---

- ``flow/kit/clock_rule.tcl``: a trunk net's loads may be clock gates too, found by their clock pin, which Liberty marks as a clock
  but not as a register's clock. The rule then goes on the nets into the gates, and the trunk session routes them on Metal4 and
  Metal5.
- ``flow/scripts/trunk_hold.tcl``: while the trunk is held as special wiring, each of its Metal4 and Metal5 segments that does not
  lie within the pin access distance (``TRUNK_PIN_ACCESS``, 1 um, as in the report) of one of its net's pins carries a second box of
  the net's special wiring, grown by the rule's spacing less the default (0.21 um). Other nets then keep the rule's spacing from the
  trunk. The boxes go with the special wiring when the nets get their own wires back.

Runs
----

The fix was run by hand in a copy of release 1.7's build folder, with the new kit script copied into the kit, on 8 threads for the
partition and 4 then 8 for the top, from each level's global route through the route stage, the final stage, the ECO round and a
whole sign-off run. The top used release 1.7's partition views.

.. list-table::
   :header-rows: 1

   * - figure
     - partition, release 1.7
     - partition, t21
     - top, release 1.7
     - top, t21
   * - nets under the rule
     - 886
     - 968
     - 2,451
     - 2,946
   * - trunk session
     - 0 violations
     - 0 violations, 2 antenna rounds
     - 0 violations
     - 0 violations, 2 antenna rounds
   * - spacing boxes while held
     - none
     - 4,789
     - none
     - 12,457
   * - main route
     - 2 antenna rounds, 0 violations
     - 2 antenna rounds, 0 violations
     - 1 antenna round, 0 violations
     - 1 antenna round, 0 violations
   * - ECO round
     - 278 nets rerouted, 0 violations
     - 272 nets rerouted, 0 violations
     - 102 nets rerouted, 0 violations
     - 85 nets rerouted, 0 violations
   * - trunk report, final
     - 107 of 957 fail
     - 0 of 957, worst clearance 0.420 um
     - 517 of 2,930 fail
     - 0 of 2,930, worst clearance 0.420 um
   * - sign-off setup, hold
     - +0.018, +0.054 ns
     - +0.208, +0.058 ns
     - +0.494, +0.049 ns
     - +0.483, +0.045 ns

The trunk wires came back exactly as held after each route, and the main route's iterations ran as in release 1.7 (partition
8,619, 3,182 and 2,973 violations in the first three iterations, against 8,364, 3,245 and 3,071). The partition's sign-off passed
every check but the record check, whose recorded setup slack (+0.018 ns) and timed endpoints (15,575, before ``scan_en`` was timed
in shift) no longer fit:

.. code-block:: text

   fail setup_slack_ns: 0.20829, recorded as 0.017785 (within 0.174)
   fail timed_endpoints: 19175, recorded as 15575 (within 312)
   SIGNOFF FAIL pcc_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The top's sign-off passed routing, DRC, LVS and every timing check, and failed only the record check (timed endpoints and exceptions,
for the same reason) and the levels check, which reads the partition's verdict:

.. code-block:: text

   SIGNOFF FAIL pcc_bank (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults

The database of this trial is not a release. The fix went into commit b59c6f7, and release 1.8 builds it from an empty folder.
