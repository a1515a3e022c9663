Trial t12: the clock trunk routed last on Metal4 and Metal5
===========================================================

The trunk report fails at both levels: in release 1.3, 666 of the partition's 876 trunk nets and 1,773 of the top's 2,190 have
Metal2 or Metal3 wire beyond 1 um of pin access (:doc:`r4_release`). The earlier attempts were a non-default rule with the clock
layer range at global route (p13 to p15), the trunk nets routed alone first and held with wire type FIXED while the rest was routed
(e4: 239 of 893 nets still failed, since the main route rewired them), and the trunk nets routed afresh from their guides in each ECO
round (releases 1.0 to 1.3). t12 tried the reverse order of e4: every other net keeps its wires, and the trunk nets are routed last,
in a session whose routing layers are Metal4 and Metal5 only.

Run
---

``flow/scripts/trunk_route.tcl`` was run by hand through the flow's ``run`` target with the route stage's settings (``make -C
$FLOW_HOME DESIGN_CONFIG=flow/engine/route.mk ... FLOW_VARIANT=t12a run RUN_SCRIPT=flow/scripts/trunk_route.tcl``,
``TRUNK_SOURCE_DIR`` the base variant's results) on the routed base variant of the partition from the release 1.4 build (commit
b854c6c), 4 threads: the wires of the 886 nets that carry
the trunk rule were removed, global route was run incrementally for them, ``set_routing_layers -signal Metal4-Metal5`` was given
(``detailed_route -bottom_routing_layer`` is refused as deprecated, DRT-0509, and the router takes its range from that setting),
and ``detailed_route`` was run. The script reads no SDC, so the route stage's hook found no clock nets to give the rule to
(``clock trunk rule on 0 nets``); the 886 nets kept the rule that they were given at global route.

Result
------

The router's violation counts after each iteration:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3577.      (iteration 0, 3 min 53 s)
   [INFO DRT-0199]   Number of violations = 2444.      (iteration 1, 4 min 20 s)
   [INFO DRT-0199]   Number of violations = 2421.      (iteration 2, 3 min 12 s)
       Completing 30% with 2339 violations.            (iteration 3, 15 min 50 s in)

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4 Metal5      (after iteration 2)
   Cut Spacing          0      1      0      1      0      0
   Metal Spacing       22      0     38      0   1123     30
   Short               19      1    428      2    724     32

The run was stopped in iteration 3: it was not converging, and each iteration took longer than the one before.

Diagnosis
---------

The layer range of the session binds every net that the router rips up, not only the trunk nets. The via stacks at the trunk pins
land on Metal2 and Metal3 where other nets' wires already lie (428 shorts on Metal3), and the trunk wires at double width and spacing
on Metal4 meet the signal wires there (1,123 spacing and 724 short violations on Metal4). The router can clear those only by moving
the other nets, which in this session may use Metal4 and Metal5 alone. The order of the route therefore cannot hold the trunk nets
to their layers while the other nets keep theirs: either the trunk nets are routed first and then held so that the main route
cannot touch them (as special wiring, which e4 named and which was not tried), or the router needs a layer range of its own for
the trunk nets, which this version's ``detailed_route`` does not offer.

Outcome
-------

No database was kept, and the script is not part of the flow. Trial t13 (:doc:`t13_trunk_first`) then took the other order.
