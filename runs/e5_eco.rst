e5 and e6, c1 to c5: the ECO stage and the smaller tree
=======================================================

Runs e5 and e6 are the ECO stage (``flow/scripts/eco.tcl``) on e3's routed partition, with sign-off's own parasitics of e3.
Trials c1 to c5 rebuild only the clock-tree stage (``4_1_cts`` and the repair session) on the placements of e3 and p15, and were
judged there. Each was run on this machine at 4 to 8 threads.

ECO on e3
---------

The first ECO read the SDC before the parasitics. The port budgets take their reference register from the mean clock arrival when
the SDC is read, and without parasitics the session took a register whose clock arrives 0.5 ns after the mean, so the session saw -0.38 ns where sign-off saw -0.075 ns. It also
kept the route stage's margins (0.4 ns setup, 0.1 ns hold) and was stopped after it had put in 351 hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off on the result (slow unless stated)
   * - e3
     - none (base)
     - setup -0.075 ns (3 endpoints), hold -0.056 ns at fast (7), 51 slew pins up to 1.289 ns, 4 register clock pins at 208 ps at
       typical; DRC, LVS pass
   * - e5
     - parasitics ahead of the SDC, margins 0.03 ns and 10%: 31 buffers and 16 resized for slew, 2 resized for setup, 13 hold
       buffers; 433 nets rerouted
     - LVS and routing fail: 83 clock nets under the trunk rule in two pieces (for example ``clknet_leaf_0_clk``), 64 Metal4 and 112
       Metal5 minimum-area errors on them; parasitics fail on the same 83 nets
   * - e6
     - as e5, unchanged cells held LOCKED during legalisation (90 nets rerouted), and every net under the trunk rule (917) routed
       afresh from its guides
     - parasitics, antenna, routing, LVS and DRC pass; hold passes at every corner; setup -0.044 ns on 3 endpoints
       (``u_window_unit.filter_sample[22]`` to ``g_lane[1].u_lane/iq[22]``); 9 slew pins up to 1.384 ns, one beside an antenna
       diode; the 4 clock pins unchanged (no tree change in an ECO)

The router rewired the trunk nets in e5 although no cell on them had moved: their wires differ from e3's and connect the same pins.
In e6 the session reported +0.08 ns setup before routing, and the reroute moved a few long lane paths by about 0.1 ns. The margins of
the ECO were therefore raised to 0.1 ns for setup and 20% for slew and capacitance before the release run.

Clock-tree trials
-----------------

The tree builder gives each net behind a clock gate a tree of its own, with its own root buffer, 499 in the partition and 1,826 at the
top, all ``sg13g2_buf_16`` while that was the root buffer. The chains were stitched by location before the tree existed, so four links
in five joined flops on different leaf nets, and hold repair after the tree put most of its delay cells on scan data inputs (617
of the 1,007 hold buffers in e5's database, which are e3's and 13 more, drive only scan data inputs). Trials c1 to c3 rebuilt the partition's tree on e3's placement, c4 and
c5 the top's tree on p15's placement. Areas are standard-cell area after the tree stage, without fill.

.. list-table::
   :header-rows: 1

   * - trial
     - root buffer
     - spread leaves split
     - scan order
     - hold buffers put in
     - cell area (um2)
   * - e3 (partition)
     - buf_16
     - no
     - location
     - 813
     - 612,616
   * - c1
     - buf_16
     - 8 leaves
     - location
     - 817
     - not measured
   * - c2
     - buf_16
     - 8 leaves
     - tree walk (2,946 links between leaf nets before, 838 after)
     - 532
     - 608,677
   * - c3
     - buf_8
     - 8 leaves
     - tree walk
     - 488
     - 594,470
   * - p15 (top)
     - buf_16
     - no
     - location
     - 551
     - 930,666
   * - c4
     - buf_8
     - no
     - location
     - 505
     - 889,205
   * - c5
     - buf_8
     - no
     - tree walk (6,845 links between leaf nets before, 1,914 after)
     - 275
     - 885,552

Setup after the tree stage stayed met in every trial (placement parasitics). c3 and c5 were taken into the flow
(``flow/scripts/scan_reorder.tcl``, the leaf split in ``flow/scripts/tree_repair.tcl``, ``-root_buf sg13g2_buf_8`` at both levels).
The leaf split is judged only after routing, in the release run below.

Release trial on 6a7d6d5
------------------------

The first clean-checkout build with the ECO and the smaller tree (``make RECORD=1`` from an empty build folder, commit 6a7d6d5) was
stopped once the partition's sign-off, run beside it, had read its ECO database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass at every corner and mode (the pending row then failed, as nothing failed under it)
   * - clocks
     - pass: no register clock pin over 150 ps at typical, with the 8 spread leaves split
   * - electrical
     - 27 pins up to 1.148 ns of slew at slow: a ``sg13g2_buf_1`` fanout buffer that the ECO had put on 12 loads (clock-gate
       enables and 4 antenna diodes), which the kit's footprint rule kept from growing
   * - equiv, rtl
     - fail: 1 output (``coll_out_data[25]``) and 98 registers differ from the synthesized netlist and the RTL
   * - routing, LVS, antenna, parasitics, bench, coverage
     - pass

The equivalence failure came from the scan reorder. Moving ``scan_out[0]`` to the chain's new last flop left the old net, which
still drove ``coll_out_data[25]`` through a buffer, with the name ``scan_out[0]``, and the netlist then read that net as the port.
The port now moves alone and the old net is renamed. On the same placement the tree stage then passed sign-off's equivalence check
(``--only equiv`` on the tree-stage database). The ECO now sizes cells across footprints.
