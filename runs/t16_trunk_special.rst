Trial t16: the held trunk as special wiring
===========================================

Trial t14 (:doc:`t14_trunk_in_flow`) routed the clock trunk first and held it as ordinary wires without guides while the other
nets were routed; the router still worked on the held nets and left some open. t16 holds the trunk's wires as special wiring
instead, which the detailed router reads as fixed shapes of their nets and neither reroutes nor rips up, and puts each net's own
wire back after the route.

Method
------

``flow/scripts/trunk_hold.tcl``:

- ``trunk_to_special`` copies each trunk net's wire (a detached ``dbWire``), writes each of its segments and vias as a box of the
  net's special wiring at its own size, so that the double width stands, removes the wire and marks the net special.
- ``trunk_from_special`` removes the special wiring, clears the mark and attaches the kept wire; it fails unless every trunk net's
  wire then hashes as it did before (``trunk_signature``).
- ``trunk_pins_off`` runs a command with the trunk's pins taken off their nets for the while.
- ``route_around_trunk`` runs pin access and the route, then the antenna rounds, each with pin access again.

All runs below were by hand (``openroad`` through the flow's ``run`` target, one session each), on the partition's trunk-session
database ``5_2_trunk.odb`` (886 trunk nets, every other net without wire), first of the t14 try of commit 1a91882 and then of the
build of this commit, which is the same; 7 or 8 threads.

Findings on the way
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - what the router did
   * - 1
     - trunk as special wiring ahead of global route, then the flow's detailed route
     - violations after each iteration 12,273, 3,297, 3,154, 100, 12, 12, 0: the route converged at the usual pace, with none of
       t14's markers on the trunk. It then crashed while writing the pins' access points back
       (``odb::dbITerm::setAccessPoint`` in ``drt::io::Writer::updateDbAccessPoints``); the database was lost.
   * - 2
     - the same, route with ``-no_pin_access`` (access points as found in the database, from the trunk session), two iterations
     - 12,273 and 3,297, as run 1; no crash; every trunk net's wire as held after it was put back
   * - 3
     - standalone ``pin_access`` with the trunk special
     - the same crash, so it is pin access with special nets that have pins
   * - 4
     - global route and ``pin_access`` with the trunk's own wires in place, then the trunk as special wiring and the route with
       ``-no_pin_access``
     - 17,542, 2,775, 2,404, 550, then 508 at every iteration to the 9th, when it was stopped: 508 Metal Spacing markers that
       each name one trunk net alone, as in t14
   * - 5
     - global route with the trunk's own wires in place, then the trunk as special wiring and the route with ``-no_pin_access``
       (access points from the trunk session), three iterations
     - 10,687, 3,038, 2,724, 31: converging, so the markers of run 4 come from pin access with the trunk's wires in place
   * - 6
     - run 2 to the end, then one antenna round: ``repair_antennas`` (41 nets) and the route with ``-no_pin_access``
     - main route 0 violations; the antenna route aborted (a vector index out of range in ``drt::frPinAccess``), since the new
       diodes have no access points
   * - 7
     - on run 6's main route: ``repair_antennas``, then ``pin_access`` with the trunk's 2,642 pins taken off their nets, the pins
       back, the route with ``-no_pin_access``
     - no crash; 577, 63, 36, 0 violations; 3 nets with antenna violations left for a further round
   * - 8
     - the flow's route stage with the procedures above on the build of this commit (antenna repair with the pins on)
     - main route 12,273, 3,297, 3,154, 100, 12, 12, 0, as run 1; then ``repair_antennas`` crashed in the same writer, called
       from global route's update of its routes (``grt::GlobalRouter::updateDirtyRoutes``), since the router had run in the
       session. Antenna repair now runs with the trunk's pins off their nets too.
   * - 9
     - the route stage as committed, on the same database
     - main route as run 8; antenna rounds of 41 nets (69 diodes) and 6 nets (8 diodes), each route ending at 0 violations; every
       trunk net's wire as held; no net open
   * - 10
     - the top: the same procedures on the trunk session's database of an earlier try (t14, release 1.5's top with the
       partitions' ``clk`` pins on Metal2), each route capped at 10 iterations
     - 2,208 trunk nets held; main route 13,535, 2,784, 2,514, 54, 1, 1, 0; one antenna round (36 nets, 49 diodes), 463, 54, 35, 0;
       every trunk net's wire as held; no net open

   * - 11
     - sign-off of the partition built with run 9's route stage and both ECO rounds (commit 490d665), and sign-off's routing
       check alone on its base and first-ECO variants
     - ``SIGNOFF FAIL pcc_engine: 26 passed; failed: routing, drc, lvs``, with setup +0.075 ns and hold +0.057 ns; routing: 75
       shorts and 183 spacing errors on Metal2 to Metal4 between trunk nets and other nets, already on the base variant; LVS 67
       shorts; DRC M2.b 138, M3.b 3, M4.b 38. The trunk report of the second ECO round's layout was 0 of 875.

Run 11's cause: the router adds rectangles to the trunk's wires at via stacks for minimum area (in the DEF, ``NEW Metal3 TAPER
( 784800 364560 ) RECT ( -570 -100 0 100 )`` on ``clknet_leaf_44_clk_regs``), and the wire's path iterator, from which the special
wiring was written, leaves them out. The main route did not see them and put other nets' wires into them (``_0307_``'s Metal3 at
x = 784.22 to 784.42 um against the rectangle's 784.23 to 784.80 um). ``trunk_patches`` now reads them from the wire's encoding
and writes them into the special wiring too: on the partition's trunk session database 6,368 rectangles beside 5,141 segments
and 10,843 vias, 7 of them on ``clknet_leaf_44_clk_regs`` as in its DEF. Run 10's top layout was made without them and was not
checked by sign-off.

With the rectangles held, the partition's route stage was run again in the same build: main route 12,281, 3,245, 3,075, 71 and
on to 0, two antenna rounds ending at 0, every trunk wire as held. On its routed base variant sign-off's routing check passed (6 of
6 items) and so did LVS (11 of 11), and the trunk report read 875 trunk nets, 0 with a violation.

Both ECO rounds followed in the same build (commit c103d81). Each held all 886 trunk nets, routed the nets that it touched
(278, then 26) with one antenna round, and ended at 0 router violations with every trunk wire as held. Sign-off of the second
round's layout (variant ``eco2``):

.. code-block:: text

   SIGNOFF FAIL pcc_engine (not signed off): 28 passed; failed: slack
   fail setup/func/slow_1p08V_125C: -0.34914 ns (at least 0), u_coef_unit/lane_coef[62]$_SDFF_PP0_/Q to g_lane[1].u_lane/iq[23]$_DFF_P_/D; 2 of 7475 endpoints miss, by 0.5932 ns in all

Routing, LVS, DRC, antenna and parasitics passed. On the path, the second round's fanout repair had put ``fanout12001``, a
``sg13g2_buf_2``, on 14 loads of the coefficient's net (208 fF, 0.657 ns of slew, 0.649 ns of delay), followed by
``g_lane[1].u_lane/place9999``, a ``sg13g2_buf_1`` on 68.6 fF (0.615 ns). The round read +0.02 ns with sign-off's parasitics of
its source and +0.26 ns after its repair, in which the nets that it made are modelled on placement estimates; while reading
sign-off's parasitics it warned that ``place9999`` was no longer on the net that the parasitics gave it (STA-1651). Sign-off of
the first round's layout (variant ``eco``, parasitics and slack only) passed: setup +0.018 ns at slow, hold +0.054 ns at fast.
So the flow's final variant became the first round's (commit eea2c55), and the second round stays as the target
``LEVEL-eco2``.

In run 10 the trunk session had left 20 shorts at the partitions' Metal2 ``clk`` pins (:doc:`t14_trunk_in_flow`), and no route
around the special wiring marked them, so the router appears not to check special wiring against obstructions. The trunk's own
violations are thus those of its session (``route_trunk.tcl`` reports them), and sign-off's routing and layout checks judge the
whole.

Trunk report
------------

The flow's check (``scripts/checks/trunk_report.tcl``, pin access 1 um), run by hand on the layouts of runs 9 and 10:

.. code-block:: text

   875 trunk nets, 0 with a violation. Wire on Metal4 33611.2 um, on Metal5 49780.2 um, on other layers 0.0 um, at pins 747.5 um.
   2206 trunk nets, 0 with a violation. Wire on Metal4 67111.0 um, on Metal5 89049.0 um, on other layers 0.0 um, at pins 1937.3 um.

The first is the partition's routed layout (``5_route.odb``) of the build of this commit, ahead of its ECO rounds; the second the
top's main route of run 10, on an outline whose partitions have the old pin layer, so it shows the method at the top and not the
top of this commit.

The top's four nets into the partitions' ``clk`` pins (t17 to t19)
-------------------------------------------------------------------

After release 1.6, the top's trunk session was run again by hand on its global-route database (``5_1_grt.odb`` of the build,
variants ``t17`` to ``t19``, 6 threads), each with the partition's ``clk`` pin changed in the top's database only, then the trunk
report on the trunk session's layout:

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` pin
     - trunk session
     - trunk report
   * - release 1.6
     - Metal4, 0.2 x 1.0 um, 0.96 um west of the trunk's track
     - 0 violations
     - 4 of 2,436
   * - t17
     - 0.4 x 1.0 um, same centre
     - 0 violations
     - 4 of 2,447: the 0.4 um wire ends at y = 25.40 um and a 0.2 um jog joins the pin
   * - t18
     - 0.2 x 1.0 um, on the trunk's track
     - 0 violations
     - 4 of 2,447
   * - t19
     - 0.4 x 1.0 um, on the trunk's track
     - 0 violations
     - 4 of 2,447: the 0.4 um wire ends at y = 24.98 um and runs on at 0.2 um straight into the pin (bottom edge y = 26.46 um)

The router thus narrows the rule's wire to the default width about 1.5 um ahead of the pin whatever the pin's width and place,
and neither change clears the 4 nets. A wire of the rule's width drawn from the trunk's end into each pin, as a scripted step
after the trunk session, is the fix left to try; it was not written.

Outcome
-------

The held trunk went into the flow (commits 490d665, c103d81 and eea2c55) and release 1.6 (:doc:`r7_release`) was built with it:
both levels pass sign-off, the partition's trunk report passes (0 of 875), and the top's fails on the 4 nets into the partitions'
``clk`` pins, which the router reaches in 0.2 um wire from about 1.8 um away. The top routed at the usual pace with the trunk held
(2,450 nets, main route and antenna round ending at 0 violations).

Not run: the second ECO round's fanout repair was not mended; the stubs of the rule's width into the partitions' ``clk`` pins were
not written; run 10's top layout and t17 to t19 were not judged by sign-off.
