Trial t14: the held trunk in the flow's route stage
===================================================

Trial t13 (:doc:`t13_trunk_first`) routed the partition's clock trunk first and held it by hand. t14 runs the same method as the
flow's route stage (commit 8997bc9): ``flow/scripts/route_trunk.tcl`` routes the trunk-rule nets alone from global route's guides on
Metal4 and Metal5, and ``flow/scripts/route_main.tcl``, in a session of its own, runs global route again, clears the trunk's guides
and routes every other net with the flow's antenna rounds. It ran on a copy of release 1.5's build folder (:doc:`r6_release`), from
each level's global-route database, at 7 threads a level, beside the tries of a build below. Both levels were stopped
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
partition's ``clk`` pin was placed on Metal4 in commits 8997bc9 to 1a91882 (``flow/scripts/engine_pins.tcl``) and set back
to Metal2 with the rest of the flow (below).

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
iteration 64. The other violations were gone after iteration 4 at both levels. Commit 8478f29 ended each detailed-route call around
the held trunk at iteration 8, in the route stage and in the ECO rounds, and counted the markers left by kind (``trunk_markers`` in
``flow/scripts/trunk_hold.tcl``).

Tries of a build with the held trunk
------------------------------------

A build of each commit below was started with ``make -j2 RECORD=1 NUM_CORES=8``, the first from an empty build folder and each later
one on the same folder from the stage that its change touched. None reached the ECO rounds.

.. list-table::
   :header-rows: 1

   * - commit
     - stopped in
     - finding
     - change in the next commit
   * - 8997bc9
     - partition main route
     - the iteration times above
     - 8478f29: each route around the held trunk ends at iteration 8; markers counted by kind
   * - 8478f29
     - partition main route, first antenna round
     - the antenna round gave diodes to 7 trunk nets, which then had to be routed afresh on every layer, and its route doubled
       the markers to 1,003, at about 2 minutes an iteration
     - a06404b: the trunk session repairs the trunk's antennas on Metal4 and Metal5 (on release 1.5's partition it found the same 7
       nets, put in 10 diodes and then 1, and ended clean); antenna-round routes end at iteration 3
   * - a06404b
     - partition route stage, ``design has unrouted nets`` after one antenna round (39 nets, 63 diodes)
     - the held-trunk comparison read every trunk net as changed, since the Tcl binding returns ``dbWire getLength`` as a pointer,
       and the open nets were not named
     - 6a822b6: the comparison hashes the wire's encoding (0 changed on the t13 layout, 1 after one net's wire is removed); open
       nets are listed
   * - 6a822b6
     - the same place
     - 9 held trunk nets open (ODB-0232: ``u_coll_stop.out_clk``, ``clknet_leaf_47_clk_regs`` and seven more), with no router marker
       on any net but a held trunk net's; on the t13 layout the same repair and two routes in a session without global route left
       none open
     - 1a91882: antenna rounds in a session of their own (``flow/scripts/route_antenna.tcl``)
   * - 1a91882
     - sign-off's extraction of the routed base variant ahead of the first ECO round
     - the antenna session's route changed the wire of one held trunk net, ``clk``, and left it open: ``1 of 43335 loaded nets have
       no or partial parasitics (unrouted or open?): clk``
     - none; the flow was set back (below)

On the try of 1a91882 the main route's layout (``5_2_main.odb``, ahead of the antenna session) gave a clean trunk report on the
partition, run by hand with the flow's check (first lines in ``runs/t14_trunk_report.txt``):

.. code-block:: text

   875 trunk nets, 0 with a violation. Wire on Metal4 33611.2 um, on Metal5 49780.2 um, on other layers 0.0 um, at pins 747.5 um.

Held trunk put back after the antenna round (t15)
--------------------------------------------------

On the main route's layout of the try of 1a91882, the antenna session was run once more by hand (variant ``t15``) with a detached
copy of every held trunk wire taken at its start and put back on each trunk net that the round changed (``trunk_keep`` and
``trunk_restore`` in ``flow/scripts/trunk_hold.tcl``, now called by ``route_antenna.tcl``). The round changed one net, ``clk``,
which was put back, and the session ended with every net routed. Fill, the final stage and the trunk report (0 of 875) followed,
then sign-off on the base variant for the layout checks alone
(``signoff run signoff/pcc_engine.toml -D variant=t15 --only parasitics,routing,lvs,antenna,drc``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 43335 loaded nets have no or partial parasitics (unrouted or open?): clk
   FAIL  routing      4 of 6 items passed
         fail opens: 1 of 43403 signal nets open: clk (port clk on Metal4 at 620.160 0.500 um does not reach clkbuf_0_clk/A)
         fail rules/Min_Area/Metal4: 1 in .../routing/violations.txt: clk at 620.160 55.440 um
   FAIL  lvs          10 of 11 items passed
         fail opens: 1 opens: clk is in 2 pieces, the smallest with the port clk (620.16, 0.50)
   FAIL  drc          3 of 4 items passed
         fail rule/M4.d: 1 of 'Min. Metal4 area (um2) = 0.144' at (620.16, 55.44) in pcc_engine

Every failure is on ``clk`` alone. Its wires in the three databases show where it broke. After the trunk session ``clk`` has a Metal4
segment from (619.96, 0.84) to (620.36, 55.64), from the port up to a Via4 at y = 55.4 um. After the main route that segment is gone
and the rest of the net is as before, so the copy that t15 put back was already open. The main route, which had no guides for
``clk``, thus removed a piece of a held net and could not route it again. That is taken to be what left the 9 nets open in the try
of 6a822b6 too: the router works on the held nets where it marks its same-net spacing, though it does not route them. It was not
confirmed in the router's source.

Outcome
-------

The trunk routed first and held passes the trunk report on the partition's main route, but each route around the held trunk, the
main route included, rewrote held trunk nets (every one of the 886 by their encoding) and left some of them open (9 in one try,
``clk`` in the next). Why the router works on nets that have no guides was not found. With the time
left for a build of both levels, the route stage, the ECO and the partition's ``clk`` pin were set back to those of commit b6ee88c,
which release 1.5 built and signed off. The scripts stay in the repository as trial scripts (``route_trunk.tcl``, ``route_main.tcl``,
``route_antenna.tcl``, ``trunk_hold.tcl``), not called by the flow, and the route stage and ECO that call them are those of commit
1a91882. A next try would keep the trunk session's own wires (not those of the session before) and
put them back after every later route, the main route's included, then show by sign-off's routing and layout checks that no other
net's wire crosses them; it would need the partition's ``clk`` pin on Metal4 for the top.

Trial t16 (:doc:`t16_trunk_special`) replaced this hold: its commit removed ``route_antenna.tcl`` and the guide-clearing,
marker-counting and wire-restoring procedures of ``trunk_hold.tcl`` named above, which remain in commits 1a91882 and 8c0a44f.

Not run
-------

The ECO rounds and the timing and electrical checks of sign-off on any layout with the held trunk, and every step at the top after
the trunk session.
