Runs
====

Each row is a flow run that decided something. Timing is at slow_1p08V_125C with the project's SDC, 9% late cell derate and 0.26 ns
of setup uncertainty. Before the clock tree is built, clocks are ideal and wires are placement estimates, so placed figures are only a
guide to routed ones. SRAM timing uses the kit's Liberty views. Area is standard-cell area over the core less macros, halos and plain
channels.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells, area
   * - p1
     - 4fd58ec
     - pcc_engine
     - global placement refused (GPL-0301)
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - over 100% of the planned 1,070 x 970 um
   * - p2
     - fd7901e
     - pcc_engine
     - detailed placement
     - -0.10
     - -3.86
     - not run
     - not run
     - not run
     - 39,780 cells, 540,813 um2, 49.7%
   * - p2
     - fd7901e
     - pcc_bank
     - detailed placement
     - -5.37
     - -743
     - not run
     - not run
     - not run
     - 51,296 cells, 956,243 um2, 53.0%
   * - p3
     - f191b98
     - pcc_engine
     - detailed placement
     - +0.89
     - 0.00
     - not run
     - not run
     - not run
     - 39,767 cells, 540,706 um2, 49.7%
   * - p3
     - f191b98
     - pcc_bank
     - detailed placement
     - +0.12
     - 0.00
     - not run
     - not run
     - not run
     - 51,249 cells, 955,586 um2, 53.0%
   * - p4
     - a7fbaf3
     - pcc_bank
     - detailed placement
     - -0.96
     - -6.97
     - not run
     - not run
     - not run
     - 40,652 cells, 791,494 um2, 43.9%
   * - p5
     - ce517ee
     - pcc_bank
     - detailed placement
     - +0.67
     - 0.00
     - not run
     - not run
     - not run
     - 40,464 cells, 789,251 um2, 43.8%
   * - p6
     - 339ba5a
     - pcc_engine
     - global route refused (GRT-0116); timing after the tree
     - +0.94
     - 0.00
     - +0.06 slow, +0.05 fast
     - 2,001
     - not run
     - 42,477 cells, 620,188 um2, 57.0%
   * - p7
     - 4820ff5
     - pcc_engine
     - GDS and a whole sign-off run (25 checks passed)
     - -0.55
     - -6.50
     - -0.08 fast
     - 0
     - 0
     - 42,941 cells, 619,820 um2, 56.9%
   * - p8
     - a38b5c5
     - pcc_engine
     - ECO on p7, not used (partial clock parasitics)
     - n/a
     - n/a
     - -0.26 slow
     - n/a
     - 0
     - n/a
   * - p9
     - a38b5c5
     - pcc_engine
     - GDS and whole sign-off runs (25 checks passed), recorded
     - -0.33
     - -1.68
     - -0.009 fast
     - 0
     - 0
     - 43,216 cells, 625,025 um2, 57.4%
   * - p10
     - a38b5c5 and the top's tree scripts of the next commit
     - pcc_bank
     - global route refused: the tie cells of u_engine3's east link pins stood in the channel and their nets ran up the
       0.96 um between the partition and the die edge; the row now ends two gaps short of the core edge
     - +0.31
     - 0.00
     - +0.05
     - 7,876
     - not run
     - not read
   * - p11
     - 18c6b25
     - pcc_bank
     - global route, detailed route started; timing at global route
     - +0.26
     - 0.00
     - +0.06
     - 0
     - not run
     - not read
   * - p12
     - 7263138, trunk nets renamed on the database
     - pcc_bank
     - GDS and a whole sign-off run (25 checks passed), recorded
     - +0.017
     - 0.00
     - +0.023
     - 0
     - 0
     - 44,568 cells, 929,851 um2, 52.0%
   * - p13
     - af8128d
     - pcc_engine
     - GDS and a whole sign-off run (OPEN on two pending rows), recorded
     - -0.025
     - -0.03
     - +0.036
     - 0
     - 0
     - 43,099 cells, 622,479 um2, 57.4%
   * - p14
     - af8128d
     - pcc_bank
     - GDS and a whole sign-off run (28 checks passed, electrical failed), recorded
     - +0.036
     - 0.00
     - +0.062
     - 0
     - 0
     - 44,573 cells, 931,379 um2, 52.1%
   * - e1
     - ffb7a85 (before its F1 fix)
     - pcc_engine
     - tree on the revised outline, MAC band at 43%; stopped in global route
     - -1.69 (after the tree)
     - -8.94
     - +0.05
     - not read
     - not run
     - 616,500 um2 at the tree
   * - e2
     - ffb7a85
     - pcc_engine
     - MAC band at 68%; global route did not converge, stopped
     - -0.10 (after the tree)
     - -0.12
     - +0.05
     - not removed after 60 rounds
     - not run
     - not read
   * - e3
     - 41a145c
     - pcc_engine
     - GDS and a whole sign-off run (FAIL on clocks, OPEN on slack and electrical), recorded
     - -0.075
     - -0.12
     - -0.056
     - 0
     - 0
     - 44,460 cells, 626,264 um2, 52.3%
   * - e4
     - scratch checkout of 41a145c
     - pcc_engine
     - e3 from global route with the trunk routed first; GDS, no sign-off run
     - not run
     - not run
     - not run
     - 0
     - 0 (router)
     - as e3
   * - p15
     - fe0f143
     - pcc_bank
     - GDS on e3's partition and a whole sign-off run (FAIL on levels, OPEN on electrical), recorded
     - +0.084
     - 0.00
     - +0.054
     - 0
     - 0
     - 47,933 cells, 957,091 um2, 55.0%
   * - e5
     - 0190772 (ECO stage, first form)
     - pcc_engine
     - ECO on e3's routed database with sign-off's parasitics; sign-off's routing, parasitics, LVS and timing checks read
     - -0.078
     - not read
     - -0.068 (partial parasitics)
     - 0
     - 83 open clock nets, 176 minimum-area errors
     - e3 with 44 buffers and 19 diodes more
   * - e6
     - scratch, eco.tcl of 0190772 with trunk nets routed afresh
     - pcc_engine
     - ECO on e3's routed database; sign-off's routing, parasitics, LVS, DRC, antenna and timing checks read
     - -0.044
     - -0.08
     - pass
     - 0
     - 0
     - e3 with 44 buffers and 2 diodes more
   * - c1 to c5
     - scratch checkouts between 0190772 and 468eb1e
     - both
     - tree stage only, on e3's and p15's placements (buf_8 roots, spread leaves split, scan chains in tree order)
     - +0.01 (partition, placement parasitics)
     - 0.00
     - +0.05
     - not run
     - not run
     - partition 594,470 um2 at the tree (e3 612,616), top 885,552 um2 (p15 930,666)
   * - r1 (release 1.0)
     - b7749fa, resumed at 4a61d6d
     - pcc_engine
     - clean-checkout build to GDS with the ECO stage and a whole sign-off run (FAIL on slack, clocks and electrical), recorded
     - +0.123
     - 0.00
     - -0.012
     - 0
     - 0
     - 43,881 cells, 605,082 um2, 50.5%
   * - t1
     - scratch, b8792fa's tree stage
     - pcc_engine
     - tree stage and global route on release 1.0's placement (buffers placed along the tree)
     - +0.02 (placement parasitics)
     - 0.00
     - +0.05
     - 0
     - not run
     - 247 pad cells (release 1.0: 379), register arrivals at global route 0.427 ns apart (0.686)
   * - t2
     - scratch, b8792fa's tree stage
     - pcc_bank
     - tree stage to the ECO on release 1.0's placement and partition views; sign-off's slack, electrical and clocks
     - -0.308 (shift, ``scan_out[17]``)
     - -0.31
     - +0.029
     - 0
     - not run
     - clocks pass; ``A_DIN[1]`` 1.069 ns behind an ECO ``buf_1``
   * - t3
     - b8792fa
     - pcc_engine
     - tree stage to the ECO (release 1.0's ECO) on release 1.0's placement, whole sign-off run
     - -0.234
     - -0.52
     - +0.043
     - 0
     - 0
     - 43,432 cells, 597,743 um2; clocks pass; 18 slew pins
   * - t4
     - scratch (ECO second repair pass)
     - pcc_engine
     - ECO on t3's routed base
     - -0.245
     - -0.55
     - +0.042
     - 0
     - not run
     - electrical and clocks pass
   * - t5
     - scratch (one repair pass on estimates and parasitics)
     - pcc_engine
     - ECO stopped, EST-0104
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - t6
     - scratch (t4 with 0.3 ns setup margin)
     - pcc_engine
     - ECO on t3's routed base
     - -0.174
     - -0.34
     - +0.048
     - 0
     - not run
     - electrical and clocks pass
   * - t7
     - 262bb17's ECO
     - pcc_engine
     - ECO on t3's routed base
     - +0.153
     - 0.00
     - +0.038
     - 0
     - not run
     - slack, electrical and clocks pass
   * - r2 (release 1.1)
     - 262bb17
     - pcc_engine
     - clean-checkout build to GDS with one ECO round and a whole sign-off run (FAIL on slack), recorded
     - +0.195
     - 0.00
     - -0.003
     - 0
     - 0
     - 43,424 cells, 598,166 um2, 50.0%
   * - r2 (release 1.1)
     - 262bb17
     - pcc_bank
     - as above, top (FAIL on levels only)
     - +0.392
     - 0.00
     - +0.049
     - 0
     - 0
     - 46,148 cells, 889,831 um2, 51.1%
   * - t8
     - 262bb17's ECO, second round
     - pcc_engine
     - second ECO round on r2's partition, whole sign-off run: SIGNOFF PASS
     - +0.310
     - 0.00
     - +0.045
     - 0
     - 0
     - 598,290 um2
   * - t9
     - 262bb17's ECO, second round
     - pcc_bank
     - second ECO round on r2's top with t8's partition views, whole sign-off run: SIGNOFF PASS
     - +0.392
     - 0.00
     - +0.049
     - 0
     - 0
     - 46,149 cells, 889,840 um2
   * - t10
     - 9f5c361's tree stage
     - pcc_engine
     - SRAM clock taps from the pins' edge, repeaters over 250 um, no SRAM lead; on r2's placement, routed base variant with
       sign-off's parasitics, partition alone: clock slew 0.306 ns (0.784 before), arrival spread 0.380 ns (0.626 before)
     - 0.00 (tree stage)
     - 0.00 (tree stage)
     - +0.04 (tree stage)
     - not read
     - not run
     - 409 pad cells (247 before)
   * - r3 (release 1.2)
     - 0648e59
     - pcc_engine
     - clean-checkout build to GDS with two ECO rounds and a whole sign-off run: SIGNOFF PASS, recorded
     - +0.310
     - 0.00
     - +0.045
     - 0
     - 0
     - 43,432 cells, 598,289 um2, 50.0%
   * - r3 (release 1.2)
     - 0648e59
     - pcc_bank
     - as above, top: FAIL on clocks (register clock slew at typical, 3 pins up to 158 ps)
     - +0.318
     - 0.00
     - +0.034
     - 0
     - 0
     - 46,091 cells, 889,109 um2, 51.1%
   * - r4 (release 1.3)
     - 9f5c361
     - pcc_engine
     - clean-checkout build to GDS with two ECO rounds and a whole sign-off run: SIGNOFF PASS, recorded
     - +0.283
     - 0.00
     - +0.077
     - 0
     - 0
     - 43,582 cells, 600,136 um2, 50.1%
   * - r4 (release 1.3)
     - 9f5c361
     - pcc_bank
     - as above, top: SIGNOFF PASS; own checks pass but the trunk report
     - +0.366
     - 0.00
     - +0.032
     - 0
     - 0
     - 45,732 cells, 884,498 um2, 50.8%
   * - t11
     - 615c144's tree balance
     - pcc_bank
     - tree stage on r3's placement, padded groups wider than 400 um split, then routed without ECO: sign-off's clocks pass
       (register clock slew 108.76 ps at typical)
     - +0.19 (tree stage)
     - 0.00 (tree stage)
     - +0.05 (tree stage)
     - not read
     - not run
     - 1,578 pad cells (1,576 before)
   * - t12
     - b854c6c, trunk_route.tcl
     - pcc_engine
     - trunk nets routed last on Metal4 and Metal5 alone, on the routed base variant of release 1.4: detailed route not
       converging (3,577 violations after iteration 0, 2,421 after iteration 2), stopped
     - not read
     - not read
     - not read
     - not read
     - 2,421 (stopped)
     - 886 trunk nets rerouted
   * - r5 (release 1.4)
     - b854c6c
     - pcc_engine
     - clean build to GDS, two ECO rounds: SIGNOFF PASS, figures as r4
     - +0.283
     - 0.00
     - +0.077
     - 0
     - 0
     - 43,582 cells, 600,136 um2, 50.1%
   * - r5 (release 1.4)
     - b854c6c
     - pcc_bank
     - as above, top: SIGNOFF PASS; own checks fail on clock slew (3 pins, 0.527 ns), flat spread (0.680 ns) and the trunk report
     - +0.399
     - 0.00
     - +0.043
     - 0
     - 0
     - 45,749 cells, 884,654 um2, 50.8%
   * - t13
     - b854c6c, trunk_first.py
     - pcc_engine
     - trunk routed first on Metal4 and Metal5, then held without guides while the rest was routed, on r5's routed base variant:
       trunk report 0 of 876; sign-off routing, LVS and parasitics pass, antenna (no repair), DRC (no fill cells), setup and
       slew (base variant, before the ECO) fail
     - -0.361
     - not read
     - +0.059
     - 0
     - 520 (router's markers on trunk nets)
     - 599,310 um2
   * - r6 (release 1.5)
     - b6ee88c
     - pcc_engine
     - build from the tree stage on, on a copy of r5's build folder: SIGNOFF PASS, figures as r5
     - +0.283
     - 0.00
     - +0.077
     - 0
     - 0
     - 43,582 cells, 600,136 um2, 50.1%
   * - r6 (release 1.5)
     - b6ee88c
     - pcc_bank
     - as above, top: SIGNOFF PASS; every own check passes but the trunk report (666 of 876, 1,782 of 2,192); flat spread
       0.513 ns at slow, 0.237 ns at fast
     - +0.384
     - 0.00
     - +0.035
     - 0
     - 0
     - 45,756 cells, 884,618 um2, 50.8%
   * - t14
     - 8997bc9 to 1a91882
     - pcc_engine
     - trunk routed first and held in the route stage: trunk report of the main route's layout 0 of 875; the routes around the
       held trunk left trunk nets open (9, then ``clk``; sign-off's routing, LVS and extraction fail on ``clk`` alone, t15), so no try
       reached the ECO rounds; the flow set back to b6ee88c's
     - not read
     - not read
     - not read
     - 0
     - 508 (router's markers on trunk nets)
     - not read
   * - t14
     - 8997bc9
     - pcc_bank
     - trunk session alone on release 1.5's global-route database: 20 shorts at the partitions' Metal2 ``clk`` pins, 0 with a Metal4
       pin shape; main route stopped at iteration 8 (1,027 markers on trunk nets)
     - not read
     - not read
     - not read
     - 0
     - 20 (trunk), 1,027 (main)
     - not read
   * - t16
     - 490d665 (then c103d81)
     - pcc_engine
     - route stage of the build of the commit: trunk session 0 violations; main route and 2 antenna rounds end at 0; every
       trunk wire as held, no net open; trunk report of the routed layout 0 of 875. Sign-off of 490d665's two ECO rounds failed
       routing, LVS and DRC (the held trunk lacked the router's rectangles); with them (c103d81) routing and LVS passed and the
       second round missed setup by 0.349 ns (``eco2``), the first round met it (+0.018 ns)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - t16
     - the same procedures, by hand
     - pcc_bank
     - main route around the held trunk on t14's top trunk session (partition ``clk`` pins on Metal2), routes capped at 10
       iterations: 0 violations after the main route and one antenna round; trunk report 0 of 2,206
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - r7 (release 1.6)
     - eea2c55
     - pcc_engine
     - build from an empty folder, in five starts as the flow changed (t16): SIGNOFF PASS; trunk report 0 of 875; final variant
       ``eco``
     - +0.018
     - 0.00
     - +0.054
     - 0
     - 0
     - 43,678 cells, 600,628 um2, 50.2%
   * - r7 (release 1.6)
     - eea2c55
     - pcc_bank
     - as above, top: SIGNOFF PASS; every own check passes but the trunk report (4 of 2,436: the nets into the partitions'
       ``clk`` pins); flat spread 0.468 ns at slow, 0.180 ns at fast
     - +0.491
     - 0.00
     - +0.039
     - 0
     - 0
     - 46,001 cells, 887,109 um2, 51.0%
   * - t17 to t19
     - eea2c55, by hand
     - pcc_bank
     - top's trunk session again with the partitions' ``clk`` pin 0.4 um wide, on the trunk's track, or both (top's database
       only): 0 violations each, trunk report 4 of 2,447 each (the wire narrowed about 1.5 um ahead of the pin)
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - t20 build 1
     - 8166fa0
     - pcc_bank
     - top rebuilt from its route stage in a copy of release 1.6's folder, with the trunk's default-width segments ahead of the
       partitions' ``clk`` pins widened: ``make checks`` passes, trunk report 0 of 2,436; SIGNOFF FAIL on routing (1 Metal4
       spacing, ``clk_trunkwe_2_net`` 0.20 um from ``u_engine1``); scan shift stopped by hand, four-state and hand-off not run
     - +0.491
     - 0.00
     - +0.039
     - 0
     - 0
     - 46,001 cells, 887,109 um2, 51.0%
   * - t20 build 2
     - 900b20f
     - pcc_bank
     - as build 1, the wide parts kept 0.5 um from the pin's cell: SIGNOFF PASS; every own check passes, trunk report 0 of 2,436
     - +0.491
     - 0.00
     - +0.039
     - 0
     - 0
     - 46,001 cells, 887,109 um2, 51.0%
   * - r8 (release 1.7)
     - 900b20f
     - pcc_engine
     - build from an empty folder in one start: SIGNOFF PASS, every figure as in release 1.6; trunk report 0 of 875; final
       variant ``eco``; ``signoff run --release`` after the build: PASS, 30 passed
     - +0.018
     - 0.00
     - +0.054
     - 0
     - 0
     - 43,678 cells, 600,628 um2, 50.2%
   * - r8 (release 1.7)
     - 900b20f
     - pcc_bank
     - as above, top: SIGNOFF PASS; every own check passes, trunk report 0 of 2,435; flat spread 0.451 ns at slow, 0.180 ns at
       fast; ``signoff run --release`` after the build: PASS, 31 passed
     - +0.494
     - 0.00
     - +0.049
     - 0
     - 0
     - 46,012 cells, 887,207 um2, 51.0%
   * - t21
     - b59c6f7
     - pcc_engine
     - release 1.7's partition rebuilt by hand from global route with the nets into clock gates under the trunk rule and spacing
       boxes around the held trunk: trunk report 0 of 957, worst clearance 0.420 um (release 1.7: 107 of 957); sign-off passes all
       but the record check
     - +0.208
     - 0.00
     - +0.058
     - 0
     - 0
     - 43,665 cells, 600,635 um2, 50.2%
   * - t21
     - b59c6f7
     - pcc_bank
     - as above, top on release 1.7's partition views: trunk report 0 of 2,930 (release 1.7: 517); sign-off passes all but record
       and levels
     - +0.483
     - 0.00
     - +0.045
     - 0
     - 0
     - 887,160 um2
   * - t22
     - 757cf33 and a placement patch
     - pcc_bank
     - ring port registers held east of ``u_engine3``, own reset net and ring clock branch, in a copy of release 1.7's folder:
       global route 0 overflow on the fourth try; routed and ECO round at 0 violations; SIGNOFF FAIL on clocks (150 ps typical
       clock-pin slew, 8 pins at 164 ps) and record
     - +0.486
     - 0.00
     - +0.044
     - 0
     - 0
     - 890,450 um2
   * - r9 (release 1.8)
     - 4ee8e18
     - pcc_engine
     - build from an empty folder in one start: SIGNOFF PASS; trunk report 0 of 968 (commit 788e78b); final variant ``eco``;
       ``signoff run --release`` after the build: PASS, 30 passed
     - +0.208
     - 0.00
     - +0.058
     - 0
     - 0
     - 43,665 cells, 600,635 um2, 50.2%
   * - r9 (release 1.8)
     - 4ee8e18
     - pcc_bank
     - as above, top: SIGNOFF PASS; every own check passes, trunk report 0 of 2,860; flat spread 0.595 ns at slow, 0.225 ns at
       fast; ``signoff run --release`` after the build: PASS, 31 passed
     - +0.408
     - 0.00
     - +0.032
     - 0
     - 0
     - 45,988 cells, 886,764 um2, 51.0%
   * - t25
     - 54249ee
     - both levels
     - two clean builds side by side (paths, one environment variable), through both ECO rounds and views: equal stage by stage,
       final netlists and DEFs with the same MD5 sums; partition sign-off of build A: SIGNOFF PASS, 30 passed
     - +0.158
     - 0.00
     - +0.041
     - 0
     - 0
     - 43,644 cells in the partition
   * - t26
     - 64b8766 and the ring hooks
     - pcc_bank
     - ring port registers beside the ring pins, port clock gates split to six flops, on release 1.8's partition: sign-off passes
       all but the record; worst typical flop clock slew 101.9 ps
     - +0.461
     - 0.00
     - +0.057
     - 0
     - 0
     - 46,300 cells, 892,396 um2
   * - r10
     - c20bd8f
     - pcc_engine
     - release build from an empty folder: SIGNOFF PASS (29 passed; ``--release``: 30 passed); same sums as a second build and as
       t25
     - +0.158
     - 0.00
     - +0.041
     - 0
     - 0
     - 43,644 cells, 600,204 um2, 50.1%
   * - r10
     - c20bd8f
     - pcc_bank
     - as above, top: SIGNOFF FAIL on lock only (reset windows of ``shift`` timed from the pins; mended in 0152a0d, whose lock,
       timing and crossing checks pass on these databases); flat spread 0.574 ns, clock slew 0.261 ns; bank views over their
       margins in 3 rows
     - +0.411
     - 0.00
     - +0.050
     - 0
     - 0
     - 46,755 cells, 897,440 um2, 51.6%
   * - r11
     - d558f23
     - pcc_engine
     - release 1.9 from an empty folder: SIGNOFF PASS (29 passed; ``--release``: 30 passed); same sums as a second build and as
       r10
     - +0.158
     - 0.00
     - +0.041
     - 0
     - 0
     - 43,644 cells, 600,204 um2, 50.1%
   * - r11
     - d558f23
     - pcc_bank
     - as above, top: SIGNOFF PASS (30 passed; ``--release``: 31 passed); every project check passes, bank views within their
       margins in all 72 rows; flat spread 0.574 ns
     - +0.411
     - 0.00
     - +0.050
     - 0
     - 0
     - 46,755 cells, 897,440 um2, 51.6%
   * - t27
     - 0467d11
     - pcc_engine
     - detailed placement of the RTL trial of the hold area for reference samples and a send queue of five, release 1.9's flow
       settings; f631b14 at the same stage: -2.08 ns, 40,708 cells, 550,375 um2
     - -2.88
     - -41.86
     - not run
     - not run
     - not run
     - 43,563 cells, 590,462 um2
   * - r12a
     - 7aaf9ee
     - pcc_engine
     - release build stopped in global route: overflow over ``g_lane[1]`` not cleared in four rounds, trunk rule taken off five clock
       nets (GRT-0273)
     - -0.99 (placed)
     - -8.13 (placed)
     - not run
     - overflow
     - not run
     - 56% design utilization at placement
   * - t28
     - 7aaf9ee
     - pcc_engine
     - one site of cell padding in global placement; stopped at the tree for its placed timing
     - -3.90 (placed)
     - -54.76 (placed)
     - not run
     - not run
     - not run
     - 56% design utilization at placement
   * - t29
     - 7aaf9ee
     - pcc_engine
     - placement density 0.58 (committed as d4f4d82): global route with no overflow after 9 extra iterations, no rule removed; its
       folder went on as r12
     - -0.81 (placed)
     - -2.09 (placed)
     - not run
     - 0
     - not run
     - 56% design utilization at placement
   * - r12
     - d4f4d82
     - pcc_engine
     - release build in t29's folder: partition SIGNOFF OPEN (28 passed; open: mutants, 25 of 30); the machine was shut down during
       the top's sign-off, and the folder was lost
     - +0.091
     - 0.00
     - +0.057
     - 0
     - 0
     - 43,469 cells, 598,585 um2
   * - r13
     - 2265308
     - pcc_engine
     - release 1.10 from an empty folder: SIGNOFF OPEN (28 passed; open: mutants, 25 of 30; ``--release``: FAIL on mutants);
       every figure as r12
     - +0.091
     - 0.00
     - +0.057
     - 0
     - 0
     - 43,469 cells, 598,585 um2, 50.0%
   * - r13
     - 2265308
     - pcc_bank
     - as above, top: SIGNOFF OPEN (28 passed; open: levels, goals, ``bench_max_block_idle`` 164); every project check passes,
       bank views 84 of 84 rows; flat spread 0.485 ns
     - +0.190
     - 0.00
     - +0.035
     - 0
     - 0
     - 46,828 cells, 899,928 um2, 51.7%
   * - t30
     - 0eaf898
     - pcc_engine
     - clock tree of the 80-sample window ring and a send queue of five (flow of release 1.10); bench ``block_idle`` 2; detailed
       placement -0.41 ns (r13: -0.81 ns)
     - -0.74
     - -19.40
     - not run
     - not run
     - not run
     - 35,177 synthesized cells; design area with SRAMs 906,145 um2 at detailed placement (r13: 891,270)
   * - r14
     - a1bc505
     - pcc_engine
     - global route stopped: overflow under ``u_coef_odd`` (100 tiles at the fifth extra iteration, over 1,000 at the 25th), trunk
       rule off 12 clock nets; the window unit's lane registers had fallen out of the MAC band
     - not read
     - not read
     - not read
     - over 1,000
     - not run
     - band 558,456 um2 for 28,222 cells
   * - r15
     - c028147
     - pcc_engine
     - band list mended; the machine was shut down during global route and the folder was lost
     - not read
     - not read
     - not read
     - not read
     - not run
     - band 567,818 um2 for 28,350 cells
   * - r16
     - c028147
     - pcc_engine
     - global route failed (GRT-0116) after four rounds of 30 extra iterations, trunk rule taken off clock nets
     - not read
     - not read
     - not read
     - 27
     - not run
     - not read
   * - r17
     - e4f72d8
     - pcc_engine
     - MAC band density 0.54 (tried beside r16 in a folder of its own, 5 extra iterations): SIGNOFF PASS (29 passed)
     - +0.270
     - 0.00
     - +0.080
     - 0
     - 0
     - 44,437 cells, 617,183 um2, 51.6%
   * - r17
     - e4f72d8
     - pcc_bank
     - as above, top: SIGNOFF FAIL (29 passed; failed: crossings, chain 17 ended on ``u_ring_node.request``); bank views 83 of 84
       rows (``res_ready`` setup at slow 0.302 ns against 0.30); every other project check passes; flat spread 0.440 ns
     - +0.356
     - 0.00
     - +0.034
     - 0
     - 0
     - 46,933 cells, 898,651 um2, 51.6%
   * - r18
     - a84f557
     - pcc_engine
     - chain ends mended, built on a copy of r17's folder: partition SIGNOFF PASS with r17's netlist and DEF
     - +0.270
     - 0.00
     - +0.080
     - 0
     - 0
     - 44,437 cells, 617,183 um2, 51.6%
   * - r18
     - a84f557
     - pcc_bank
     - top sign-off not seen to its end: crossings pass, antenna fails (``clknet_leaf_73_clk_hub``, ratio 239.85 against 200);
       bank views 82 of 84 rows; flat spread 0.480 ns
     - +0.270 (flat)
     - 0.00
     - +0.055 (flat)
     - 0
     - not read
     - 46,845 cells, 897,945 um2, 51.6%
   * - r19
     - aba8b31
     - pcc_engine
     - 05fb201 with the trunk diode session of 60380e0, on a copy of r18's folder: partition SIGNOFF PASS (29 passed), r17's
       partition
     - +0.270
     - 0.00
     - +0.080
     - 0
     - 0
     - 44,437 cells, 617,183 um2, 51.6%
   * - r19
     - aba8b31
     - pcc_bank
     - top SIGNOFF FAIL (28 passed; failed: routing, lvs): antenna clean, one short between ``clknet_leaf_73_clk_hub`` and a held
       trunk net from the diode net's route; checks: trunk report fails on that short, bank views 84 of 84; flat spread 0.480 ns
     - +0.283
     - 0.00
     - +0.051
     - 0
     - 0 (1 short in routing)
     - 46,844 cells, 897,937 um2, 51.6%
   * - r19b
     - 6d46610
     - pcc_bank
     - r19 again from the top's route stage with the diode session of 821ac49: partition SIGNOFF PASS, top SIGNOFF PASS (30
       passed), ``make checks`` pass; scan shift and four-state not seen to their end
     - +0.266
     - 0.00
     - +0.051
     - 0
     - 0
     - 46,842 cells, 897,934 um2, 51.6%
   * - r20
     - c6af210
     - pcc_engine
     - engine credit returns outside the send queue: global route failed (GRT-0116) after 30 extra iterations
     - not read
     - not read
     - not read
     - 12
     - not run
     - not read
   * - r20
     - d7de142
     - pcc_engine
     - MAC band density 0.53: global route failed (GRT-0116) after 30 extra iterations, all tiles at ``u_coef_odd``'s pins
     - not read
     - not read
     - not read
     - 172
     - not run
     - not read
   * - r21a
     - 6d988ee
     - pcc_engine
     - MAC band fenced as one box at 0.54: no cell over ``u_coef_odd`` after global placement, global route clean after 11 extra
       iterations; partition SIGNOFF PASS (29 passed)
     - +0.234
     - 0.00
     - +0.031
     - 0
     - 0
     - 44,246 cells, 614,844 um2
   * - r21b
     - 6d988ee, band density 0.50
     - pcc_engine
     - as r21a with a band of 504.53 um: global route clean after 6 extra iterations, detailed route 0 violations; stopped after
       the views, not signed off
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
   * - r21a
     - ef5b638, top views of 4a3b8d8
     - pcc_bank
     - global route clean after 29 extra iterations, route and ECO 0 violations, no trunk diode needed; SIGNOFF PASS (30 passed);
       project checks pass with the top's views written from sign-off's extraction
     - +0.177
     - 0.00
     - +0.031
     - 0
     - 0
     - 32,445 synthesized cells, 906,354 um2
   * - t36
     - RTL of ef5b638, cases of this trial
     - pcc_bank
     - two full-load segments added to ``aligned``, simulation only: sign-off's goal ``bench_max_block_idle`` 714 (at most 4)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - t37
     - 9a9c77b
     - pcc_bank
     - receive port slowed to the reference port's rate while it leads by 32 samples, scheduler mends M1 and M2; simulation only:
       ``bench_max_block_idle`` 1,464 (at most 4), all in the block-wise segment; 8 to 128 slots in simulation do not mend it
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r22
     - c046a7b
     - pcc_engine
     - from an empty folder: byte for byte build r21a's partition; SIGNOFF PASS (29 passed)
     - +0.234
     - 0.00
     - +0.031
     - 0
     - 0
     - 44,246 cells, 614,844 um2
   * - r22
     - c046a7b
     - pcc_bank
     - global route clean after 31 extra iterations; SIGNOFF FAIL on size (30,042 of at most 30,000), goal open; make checks
       fails on the bank views' removal of ``rst_n``; scan shift and four-state pass
     - +0.377
     - 0.00
     - +0.065
     - 0
     - 0
     - 32,518 synthesized cells, 908,002 um2
   * - r22b
     - 34760d0
     - pcc_bank
     - decoded-select reads of the stream counter, size count 28,530 at synthesis; global route overflow around
       ``u_stream_counter`` not cleared in 58 extra iterations, a clock net's rule dropped; change reverted
     - not read
     - not read
     - not read
     - not cleared
     - not run
     - not read
   * - t38
     - 4df91b2
     - pcc_bank
     - held header of design review M4 and the stream counter's and-or reads; simulation and synthesis only:
       ``make block-idle`` 422 to 721 in the block-wise segment (at most 4); top's size count 27,530 at synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r23
     - efc2710
     - pcc_engine
     - rebuilt for the views' ``rst_n`` arcs, placement unchanged; SIGNOFF PASS (29 passed)
     - +0.234
     - 0.00
     - +0.031
     - 0
     - 0
     - 44,246 cells, 614,844 um2
   * - r23
     - efc2710
     - pcc_bank
     - global route clean after 29 extra iterations; SIGNOFF FAIL on a stale pending row of the size count (27,530 of at most
       30,000), goal open; make checks fails on one bank-views row (``ring_rst_n`` recovery at fast); scan shift, four-state and
       the hand-off collection pass
     - +0.447
     - 0.00
     - +0.032
     - 0
     - 0
     - 44,539 cells, 889,686 um2
   * - r24
     - 57485f1
     - pcc_engine
     - rebuilt with diodes at its SRAM inputs (200); SIGNOFF PASS (29 passed); ``make antenna`` 0 gates over a limit
     - +0.140
     - 0.00
     - +0.035
     - 0
     - 0
     - 44,431 cells, 616,130 um2
   * - r24
     - 783cc97
     - pcc_bank
     - diodes at its SRAM and partition inputs (318), global route clean after 21 extra iterations; route left one trunk antenna
       violation (``clkbal_213/A``, 340.6 on Metal4); SIGNOFF FAIL on antenna, goal open; ``make antenna`` 2 gates (343.6); make checks
       fails on antenna, clock spread at slow (0.606 ns) and one bank-views row
     - +0.393
     - 0.00
     - +0.037
     - 0
     - 0
     - 44,728 cells, 890,901 um2
   * - r25
     - cf64d58
     - pcc_bank
     - build r24's route with the ECO round run again and a diode west of ``clkbal_213``; SIGNOFF OPEN (29 passed, goal open);
       ``make antenna`` 0 gates over a limit; make checks fails only on the clock spread at slow (0.606 ns); bank views 84 of 84
       on derated check arcs
     - +0.393
     - 0.00
     - +0.037
     - 0
     - 0
     - 44,729 cells, 890,907 um2
   * - r26
     - 87fd4b0
     - pcc_bank
     - build r24's route with the ECO round run again and ``clk_trunkw_2`` one size down; SIGNOFF OPEN (29 passed, goal open);
       make checks passes, flat clock spread at slow 0.594 ns; ``make antenna`` 0 gates over a limit
     - +0.393
     - 0.00
     - +0.037
     - 0
     - 0
     - 44,729 cells, 890,885 um2

Records: :doc:`p1_area`, :doc:`p3_test_controls`, :doc:`p4_top_area`, :doc:`p6_engine_cts`, :doc:`p7_engine_route`
(p7 and p8), :doc:`p9_engine_signoff`, :doc:`p12_first_full_pass` (p12 to p14), :doc:`e1_outline` (e1 to e4 and p15), :doc:`e5_eco` (e5, e6, c1 to c5 and the release trial), :doc:`r1_release` (release 1.0), :doc:`t1_tree_eco` (t1 to t9), :doc:`r2_release` (release 1.1), :doc:`t10_sram_clock` (t10 and t11), :doc:`r3_release` (release 1.2), :doc:`r4_release` (release 1.3), :doc:`t12_trunk_last` (t12), :doc:`r5_release` (release 1.4), :doc:`t13_trunk_first` (t13), :doc:`r6_release` (release 1.5), :doc:`t14_trunk_in_flow` (t14), :doc:`t16_trunk_special` (t16 to t19), :doc:`r7_release` (release 1.6), :doc:`t20_trunk_widen` (t20), :doc:`r8_release` (release 1.7), :doc:`t21_trunk_spacing` (t21), :doc:`t22_ring_ports` (t22), :doc:`t23_test_mode` (t23, sign-off timing and scan shift on release 1.7's databases), :doc:`t24_repeat` (t24, detailed placement only), :doc:`r9_release` (release 1.8), :doc:`t25_repeat` (t25), :doc:`t26_ring_ports` (t26), :doc:`r10_release` (build r10), :doc:`r11_release` (release 1.9), :doc:`t27_hold_area` (t27, RTL trial), :doc:`r12_release` (r12a, t28, t29, r12 and release 1.10, r13), :doc:`t30_window_ring` (t30), :doc:`r14_release` (r14 to r18), :doc:`r19_build` (r19 and r20), :doc:`t31_writeback_lag` (t31, simulation only), :doc:`t32_idle_cases` (t32, simulation only), :doc:`t33_send_room` (t33, simulation only), :doc:`t34_reference_wait` (t34, RTL trial, simulation and synthesis only), :doc:`t35_reference_side` (t35, RTL change, simulation and synthesis only), :doc:`r21_build` (r21a, r21b), :doc:`t36_full_load_cases` (t36, simulation only), :doc:`t37_start_of_load` (t37, simulation only), :doc:`r22_build` (r22, r22b), :doc:`t38_held_header` (t38, simulation and synthesis only), :doc:`r23_build` (r23), :doc:`r24_build` (r24), :doc:`r25_build` (r25), :doc:`r26_build` (r26). Setup and hold of p7 to p9, p12 to p15 and e3
are sign-off's, on extracted parasitics, with the partition timed by its views at the top. Utilization is standard-cell area
over the free area: 1,088,707 um2 of the partition up to p9, and from p12 on the utilization check's 1,084,655 um2 in the
partition and 1,788,958 um2 at the top, and on the revised outline (e3, p15) 1,197,178 um2 and 1,740,090 um2.
