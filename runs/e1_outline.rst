e1 to e4 and p15: both levels on the outline of about 5:1
=========================================================

Runs e1 to e3 build ``pcc_engine`` on the revised outline of 1,240.32 x 1,288.98 um (the specification, physical design), from
the synthesis of run p13. Before them, the clock tree was tried on p13's own placement, so that the tree's buffers and the new
balancing step could be judged without the new outline.

Clock tree trials on p13's placement
------------------------------------

The tree builder, left to choose, reported ``Root buffer is sg13g2_buf_16`` and ``Sink buffer is sg13g2_buf_16`` and used 1,140
buf_16 (51,710 um2) for 3,600 flops, 8.6% of the partition's cell area. The same placement was given other buffers, then the
project's tree report was run at the slow corner (``report_tree.tcl``, placement parasitics):

.. list-table::
   :header-rows: 1

   * - tree buffers
     - clock buffer area (um2)
     - flop clock arrivals (ns)
     - spread (ns)
     - setup after repair (ns)
   * - buf_16 throughout (p13)
     - 56,032
     - 2.205 to 2.714
     - 0.509
     - +0.84
   * - root buf_16, levels buf_8, leaves buf_4
     - 41,938
     - 2.407 to 3.030
     - 0.623
     - not run
   * - root buf_8, levels and leaves buf_4
     - 24,106
     - 2.896 to 3.825
     - 0.929
     - +0.65
   * - buf_16, buf_8, buf_4 with the balancing step
     - 41,938
     - 2.909 to 3.181
     - 0.272
     - +0.74

The second row was taken. The balancing step (``flow/scripts/tree_balance.tcl``) pads early branches with delay cells: 82 gated
branches at their gate's input, then 139 leaf groups behind a leaf buffer of their own, 322 cells in all. Its first version counted
its own delay cells as clock sinks and padded ahead of them again, which spread the flops over 3.406 ns. The SRAM clocks were then
padded to 0.1 ns ahead of the latest register. After the floorplan review (F3) each SRAM is padded to 0.1 ns ahead of its own
earliest read register instead, which left ``u_window`` at 2.746 ns against flops from 2.909 ns (0.435 ns over all pins).

Runs on the new outline
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - MAC band
     - placement's routing estimate
     - after the tree (slow, placement parasitics)
     - global route
   * - p13 (old outline)
     - 442,148 um2, 70.6%
     - 13.4% of tiles overflowed
     - setup +0.84 ns
     - 5 extra rounds, no overflow
   * - e1
     - 722,296 um2, 43.2%
     - not read
     - setup -1.69 ns (82 endpoints), hold +0.05 ns
     - stopped
   * - e2
     - 460,152 um2, 67.8%
     - 16.7% of tiles overflowed
     - setup -0.10 ns, hold +0.05 ns, flops spread 0.232 ns, all clock pins 0.308 ns
     - stopped after two sets of 30 rounds
   * - e3
     - 567,818 um2, 55.0%
     - 16.0% of tiles overflowed
     - setup 0.00 ns, hold +0.05 ns
     - converged; routed to GDS with no violations

e1 sized the MAC band for the same density as the rest of the partition. Its worst path ran from ``u_coef_unit/lane_coef[8]``
through a lane buffer in the corner east of ``u_coef_odd`` to ``g_lane[0].u_lane/qi[15]``, with nets of 0.13 to 0.15 pF inside
one multiplier:

.. code-block:: text

     1    0.131    0.864    0.772    6.901 ^ g_lane[0].u_lane/_11115_/Y (sg13g2_a21oi_2)
     ...
                                     -1.688   slack (VIOLATED)

The floorplan review found the cause of the far buffer (F1): the band is two boxes, and the release step clamped every buffer that
placement had added to a lane into the first box that the database returns, the corner. The lanes had also spread over the larger
band. Both were changed for e2: the release step takes the nearest box, and the band is sized for a density of its own, 68%.

e2 met setup within 0.10 ns after the tree, and its clock spread over all 3,606 clock pins was 0.308 ns at slow. Global routing did
not converge: after 30 extra rounds the router began to drop the non-default rule of clock nets one at a time and start again.

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 30/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_u_coef_unit\/odd_out_clk

It was stopped after the ninth such net. The trunk rule now holds 917 nets against 520 in p13, since every delay cell of the
balancing step drives a buffer, and placement's own routing estimate was already worse than p13's (16.7% of tiles overflowed
against 13.4%). e3 sized the band for 55% and is otherwise e2. Placement's estimate improved only to 16.0%, so the band's density is not the only
cause, but global routing converged, with setup +0.40 ns and hold +0.09 ns on its parasitics (after repair with the 0.4 ns margin),
and detailed routing ended without violations. Its whole sign-off run (``signoff run signoff/pcc_engine.toml --record``) gave
SIGNOFF FAIL with 26 checks passed, DRC, LVS, antennas, IR, rtl, gatesim, mutants and the die-area goal among them:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 51 pins over; worst g_lane[0].u_lane/_18574_/B 1.289 ns (at most 1)
   OPEN  slack        36 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.074526 ns (at least 0), dist_in_valid to u_dist_stop.u_in_gate.u_cell/GATE
         fail hold/func/fast_1p32V_m40C: -0.056066 ns (at least 0), u_sequencer.block_m[5]$_DFF_P_/Q to u_sequencer.r1_m[5]$_DFF_P_/D
   FAIL  clocks       8 of 10 items passed
         fail slew/func/typ_1p20V_25C: 207.94 ps (at most 150), u_sequencer.write_base[0]$_DFF_P_/CLK; 4 of 3600 pins over
   PASS  goals        1 of 1 items passed

The clock slew miss was not on the pending list when the run started, so the verdict reads FAIL. Its cause is one leaf buffer of
``u_sequencer.u_write_gate`` at (571.7, 332.6) that drives five flops from (336.9, 249.5) to (743.5, 684.2): the sequencer's
registers spread over the sparser link and control band. The utilization check gives 52.3% (626,264 um2 over 1,197,178 um2 of
open rows) against 52%. Against p13 the clock tree is 14,800 um2 smaller, but repair buffers grew by 9,600 um2 and hold buffers
by 6,900 um2, and the balancing step's cells add about 7,000 um2.

e4: the clock trunk routed first
--------------------------------

The detailed router takes no layer range from a net's guides or from the global router's clock range
(``set_routing_layers -clock``): in p13 it joined the pins of 313 of 519 trunk nets on Metal2 and Metal3 across global-routing cells
whose guides were Metal5 only. e4 repeated e3 from global route with the trunk nets routed alone first, in a session of their own,
with the signal range narrowed to Metal4 and Metal5 and every other net set aside, and then held with wire type FIXED while the rest
was routed. The scripts were run from a scratch checkout and are not in the flow.

.. list-table::
   :header-rows: 1

   * - database
     - trunk nets
     - with Metal2 or Metal3 beyond pin access
     - Metal2 and Metal3 wire (um)
   * - e3, 6_final
     - 905
     - 640
     - 6,203
   * - e4, after the trunk pass
     - 912
     - 0
     - 0
   * - e4, 5_route
     - 893
     - 239
     - 5,829

The trunk pass itself routed without violations and left no Metal2 or Metal3 wire. The main route then rewired trunk nets despite
their FIXED wire type, and its antenna rounds (32 nets, two rounds to none) added diodes, which turn some trunk nets into leaf nets
(893 against 912). A second detailed route in the trunk session, after antenna repair, stopped in the router's guide processing
(``drt::io::GuideProcessor::coverPins``, signal 6), so the trunk session routes once. Holding the trunk wires as special wiring
during the main route is the next attempt; it was not tried.

The top
-------

The top was first taken through the tree on e2's placed partition in a scratch build, with the partition's insertion delay given as
2.9 ns: the TopMetal1 pitch was taken from the partition's pins (62.760 um, offset 6.600 um), the 128 SRAM read registers were held at
their pins and released, the hub's balancing step padded 490 gated branches and 346 leaf groups (1,269 cells for a target of
4.095 ns), and setup after the tree was +0.40 ns, hold +0.04 ns.

On e3's routed partition the ring node's 142 registers on ``ring_clk`` were also held beside the ring pins, in the column east of
``u_engine3``. Legalisation after the tree failed on two of them with one a row in a column of two gaps, and on four ring-clock buffers
with one every second row (``[ERROR DPL-0036] Detailed placement failed``). In a column of four gaps the tree passed, but global
route did not converge: the crossing's held signals now ran the length of the south channel beside the trunk, and the router began
to drop the trunk's rule (``GRT-0273`` on ``clk_trunk_net``, ``clk_hub_1_net`` and 15 more). The ring registers went back to the hub,
with the column of two gaps, for the top's run of record (p15).

p15: the top on e3's partition
------------------------------

p15 is the top from synthesis (commit fe0f143) on e3's routed partition. Global route converged, with setup +0.08 ns and hold +0.06 ns
on its parasitics after repair, and detailed routing and the antenna rounds ended without violations. Its whole sign-off run
(``signoff run signoff/pcc_bank.toml --record``) gave SIGNOFF FAIL with 28 checks passed, DRC and LVS among them, electrical open and levels failed on the partition's FAIL. Slack and clocks pass at the top with the partition's views, and
capacitance now passes: the SRAM read registers held at their pins took the loop-state outputs from 88.83 fF (p14) to within the
64 fF limit. Electrical stays open on 5 hub pins up to 1.113 ns of slew beside ``u_rxbuf1``.

The project's checks on the routed hierarchy:

.. list-table::
   :header-rows: 1

   * - check
     - p14 (old outline)
     - p15 (on e3)
   * - flat timing, setup at slow (func)
     - -0.025 ns
     - -0.044 ns (TNS -0.183), the partition's endpoints
   * - flat timing, hold at fast
     - +0.044 ns
     - -0.045 ns (TNS -0.712), the partition's endpoints
   * - flat clock spread, core_clk at slow and fast
     - 1.115 and 0.505 ns
     - 0.831 and 0.434 ns, latest 4.425 ns
   * - flat clock spread, ring_clk at slow
     - 0.507 ns
     - 0.617 ns
   * - clock slew at every tree pin
     - none over 0.5 ns
     - 4 pins at 0.545 ns at slow (``delaybuf_57_core_clk/A`` in each partition), none at typical or fast
   * - SRAM read paths at slow
     - worst +0.720 ns
     - worst +0.505 ns (``u_rxbuf1``)
   * - utilization, partition and top
     - 57.4% and 52.1%
     - 52.3% and 55.0%
   * - trunk report, partition and top
     - 313 of 519, 938 of 1,292 nets
     - 640 of 905, 1,979 of 2,665 nets
   * - current density, scan shift, four-state
     - pass
     - pass

The top's tree builder, given buf_8 and buf_4 for its levels and leaves, still gave each of its gated nets a buf_16 root (1,826 of
them, 82,827 um2), because the hub's tree is built net by net from a list; its clock buffers fell only from 125,466 to 103,800 um2.
The hub's balancing step added 1,732 cells, most of them delay cells (about 30,000 um2). Together with the repair buffers that
is 957,091 um2 of cells, 55.0% of the open rows.

The trunk report of p15 (``make trunk-report``), its summary lines at both levels, lengths in um:

.. code-block:: text

   pcc_engine   Metal4 36910.7   Metal5 57041.0   other  6202.7   access  804.8   905 trunk nets, 640 with a violation: FAIL
   pcc_bank     Metal4 59976.5   Metal5 85447.0   other 18793.8   access 2213.9   2665 trunk nets, 1979 with a violation: FAIL
   violation  u_ring_node.address_low_clk: 1.88 um on Metal2 at (976.7, 133.88)
   violation  u_ring_node.data_high_clk: 2.12 um on Metal3 at (946.46, 145.64)

``make handoff-views`` then collected all 13 views of each level from e3 and p15 and the extraction that their sign-off runs judged
(the hash check passed at both levels). No release was made from them.

Not run on e3: an ECO on the routed database.
