Trial t14: the held trunk in the flow's route stage
===================================================

Trial t13 (:doc:`t13_trunk_first`) routed the partition's clock trunk first and held it by hand. t14 runs the same method as the
flow's route stage (commit 8997bc9): ``flow/scripts/route_trunk.tcl`` routes the trunk-rule nets alone from global route's guides on
Metal4 and Metal5, and ``flow/scripts/route_main.tcl``, in a session of its own, runs global route again, clears the trunk's guides
and routes every other net with the flow's antenna rounds. It ran on a copy of release 1.5's build folder (:doc:`r6_release`), from
each level's global-route database, at 7 threads a level side by side with release 1.6's first minutes. Both levels were stopped
in their main route, so no sign-off ran on t14.

Trunk session
-------------

.. list-table::
   :header-rows: 1

   * - level
     - trunk nets
     - router violations at the end
     - time
   * - ``pcc_engine``
     - 886
     - 0
     - 1 min 24 s
   * - ``pcc_bank``
     - 2,208
     - 20 shorts
     - 4 min 37 s
   * - ``pcc_bank``, partition ``clk`` pin given a Metal4 shape
     - 2,208
     - 0
     - 4 min 47 s (4 threads)

The 20 shorts at the top lie on the four nets into the partitions' ``clk`` pins, five each, on Metal2 to Metal4 at the pins:

.. code-block:: text

   violation type: Short
           srcs: inst:u_engine0 net:clk_trunkww_2_net
           bbox = (2243.3200, 26.4600) - (2243.7200, 26.6600) on Layer Metal4

The partition's ``clk`` pin was a Metal2 shape, 0.2 by 1.0 um, at its south edge, and its abstract blocks Metal1 to TopMetal1 over
the whole outline. With only Metal4 and Metal5 open, the router's one way down to the pin is a via stack at the pin, which lands in
the blockage. The trial added a Metal4 box over the pin in the top's database and routed the trunk again: 0 violations. The
partition's ``clk`` pin is placed on Metal4 from commit 8997bc9 on (``flow/scripts/engine_pins.tcl``).

Main session
------------

Violations after each iteration of the main route:

.. list-table::
   :header-rows: 1

   * - level
     - iterations 0 to 4
     - from then on
   * - ``pcc_engine``
     - 18,377, 2,895, 2,572, 589, 508
     - 508 at every iteration up to the 10th, when it was stopped
   * - ``pcc_bank``
     - 20,988, 3,054, 2,691, 1,069, 1,027
     - 1,027 up to the 8th, stopped

The markers that stand are ``Metal Spacing`` markers that name one trunk net alone (at the top, 1,006 of them and one ``NS Metal``,
with the 20 shorts above). Each lies between two via pads of one trunk net, where the net's 0.4 um wire covers both. An example
on ``clknet_0_u_coll_stop.out_clk``: a via stack at (14.40, 232.26) and a Via4 at (14.64, 231.84), joined by a Metal4 segment of
x = 14.44 to 14.84 um; the marker spans x = 14.50 to 14.54 um, which is where a segment of the default 0.2 um width on the same
centre line would begin. The router thus appears to read the held wires back from the database at the layer's default width. This
is inferred from the geometry and was not confirmed in the router's source. Sign-off's routing check and the layout deck, which read
the real shapes, found no spacing error on the t13 layout, which has the same markers.

Each iteration on these markers took 1.5 to 5 minutes on the partition and 2.4 to 2.8 minutes at the top, against a default end at
iteration 64. The other violations were gone after iteration 4 at both levels. Commit 8478f29 therefore ends each detailed-route call
around the held trunk at iteration 8, in the route stage and in the ECO rounds, and counts the markers left by kind
(``trunk_markers`` in ``flow/scripts/trunk_hold.tcl``); a marker that names any other net is listed in the stage's log.

Not run
-------

Fill, final, the ECO rounds and sign-off on t14's layouts. Release 1.6 (:doc:`r7_release`) runs them from an empty build folder.
