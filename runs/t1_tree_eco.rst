t1 to t9: the tree placed along its levels, the ECO's repair passes and rounds, and the shift-mode crossing bound
=================================================================================================================

Trials t1 to t7 follow release 1.0's misses to their causes, and t8 and t9 release 1.1's. Each ran in a scratch checkout on release 1.0's own placements
(commit 4a61d6d's databases), with the scripts of commit b8792fa or of the change named, at 3 to 8 threads, and was judged by
``signoff run`` on the routed result (``--only slack,electrical,clocks`` unless stated) or by the project's own timing session
(OpenSTA with sign-off's Liberty, parasitics and derates, called "own timing" below). Their databases were not kept.

What release 1.0 showed
-----------------------

Sign-off's slow-corner clock path into ``u_dist_stop.take_payload[16]`` (the partition's latest register, 3.514 ns against a mean of
2.988 ns) went through this stretch of the partition's main tree::

     Fanout      Cap     Slew    Delay     Time   Description
          2    0.361    0.177    0.167    0.836 ^ clkbuf_1_0_1_clk/X (sg13g2_buf_8)
                        0.725    0.370    1.207 ^ clkbuf_2_0_0_clk/A (sg13g2_buf_8)
          1    0.080    0.107    0.372    1.578 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_8)

``clkbuf_1_0_1_clk`` stood at (420, 741) um, its load ``clkbuf_2_0_0_clk`` at (696, 559) beside the root, and that buffer's only load
``clkbuf_2_0_1_clk`` at (381, 336). The tree stage had moved each buffer more than 100 um from the middle of its loads to that middle,
one at a time in the order of the netlist, so a buffer judged before its load moved was left behind: the tree ran out from the root,
back to it and out again. At placement estimates that net carried 0.083 pF and the arrival at ``clkbuf_2_0_0_clk/A`` was 0.831 ns;
routed it carried 0.361 pF and the arrival was 1.207 ns. The same stretch gave the flat clock-slew check its 0.725 ns pins (one in each
partition) and put the input stage's gated branch, which the balancing step had padded by 0.8 ns on placement estimates, 0.5 ns
after the mean: the partition's port skew (0.526 ns) and its hold misses at ``dist_in_data`` follow from it.

The partition's 35 slew pins (up to 1.385 ns) sat on three nets driven by ``fanout12029``, ``fanout12039`` and ``fanout12044``,
``sg13g2_buf_1`` cells that the ECO's repair had added. With sign-off's parasitics read, repair_design warns EST-0027 and models the
nets that it makes with no wire, so it takes the smallest buffer: ``fanout12044`` at (610, 242) um drove loads 530 um away.

At the top, ``u_loopstate``'s ``A_CLK`` pad buffer (``clkbal_1567``) stood at (2, 25) um and the pin at (387, 106): the balancing step
put a pad chain at the middle of the sinks' instance origins, and an SRAM's origin is its corner. ``scan_out[17]`` has 0.695 ns from
its flop's clock pin in shift mode: the crossing bound of 8.695 ns less the output delay of 20% of the 40 ns shift period.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - level, change
     - result
   * - t1
     - partition, tree stage only: buffers placed along the tree (``flow/scripts/tree_place.tcl``)
     - 207 buffers moved; balancing target 2.734 ns (release 1.0: 3.038 ns), 247 pad cells (379); at global route the register
       arrivals spread 0.427 ns in own timing (release 1.0 0.686 ns)
   * - t2
     - top on release 1.0's partition views: tree stage of b8792fa (tree placement, pads at the clock pins, scan-port buffers at the
       ports), routed, release 1.0's ECO
     - clocks pass; func hold +0.029 ns; ``A_CLK`` within its limit, its pad at (387, 121) um; shift output setup -0.308 ns at
       ``scan_out[17]``, whose flop now drove 112 fF to a port buffer at the port (0.651 ns) and that buffer 0.352 ns; after the
       ECO, ``A_DIN[1]`` 1.069 ns and ``A_DIN[5]`` 0.768 ns against 0.595 ns, each behind an ``sg13g2_buf_1`` repeater that the ECO
       had added (``wire24191``, ``wire24194``); before the ECO no SRAM pin was over
   * - t3
     - partition, b8792fa through routing, release 1.0's ECO, a whole sign-off run
     - 26 checks pass (DRC, LVS, equivalence, IR among them); clocks pass (port skew 0.173 ns, skew 0.314 ns, mean arrival
       2.585 ns); hold +0.043 ns at fast; setup -0.234 ns on 3 endpoints (``u_window_unit.filter_sample[22]`` to
       ``g_lane[1].u_lane/iq[22]``); 18 slew pins up to 1.374 ns; 43,432 cells, 597,743 um2 (release 1.0: 43,881 and 605,082);
       before the ECO, own timing on sign-off's parasitics gave register arrivals of 2.629 to 2.970 ns (release 1.0's routed
       base: 2.916 to 3.681 ns)
   * - t4
     - t3's routed base, ECO with a second repair_design pass on placement estimates, then sign-off's parasitics read again
     - electrical and clocks pass; hold +0.042 ns; setup -0.245 ns on the same 3 endpoints. The ECO read +0.105 ns after its repair:
       the trunk nets, routed afresh, clock ``iq[22]`` 0.11 ns earlier, and the path now runs through ``wire11929``, an
       ``sg13g2_buf_1`` repeater of the first pass that drives 96 fF (0.61 ns)
   * - t5
     - as t4, with every net estimated before sign-off's parasitics are read, for a single repair pass
     - stopped: repair_design ends with EST-0104 (inconsistent parasitics state); repair_timing takes that mix (t4)
   * - t6
     - t4 with 0.3 ns of setup margin
     - the ECO read +0.283 ns after its repair; sign-off -0.174 ns on the same 3 endpoints, ``wire11929`` driving 101 fF; hold
       +0.048 ns; electrical and clocks pass
   * - t7
     - t6 with no ``sg13g2_buf_1`` among the ECO's buffers (commit 262bb17)
     - slack, electrical and clocks pass: setup +0.153 ns, hold +0.038 ns at fast
   * - t8
     - partition: a second ECO round (262bb17's ``eco.tcl``) on release 1.1's ECO database, with sign-off's parasitics of it
       (:doc:`r2_release`)
     - the round read setup +0.20 ns and hold -0.00 ns, put in 4 hold buffers and resized 2 cells, and rerouted 31 nets and the 726
       trunk nets; a whole sign-off run on the result: ``SIGNOFF PASS pcc_engine: 29 passed`` (setup +0.310 ns, hold +0.045 ns,
       598,290 um2, 50.9 mW)
   * - t9
     - top: a second ECO round on release 1.1's top ECO database, with the partition's views from t8
     - the round read setup +0.39 ns and hold +0.05 ns, put in 1 buffer for slew and rerouted 1 net and the 2,563 trunk nets; a whole
       sign-off run with the partition's t8 database and views: ``SIGNOFF PASS pcc_bank: 30 passed`` (levels among them; setup
       +0.392 ns, hold +0.049 ns, 889,840 um2, 229.0 mW)

t8 and t9 ran by hand in one scratch folder on copies of release 1.1's databases: the ECO round with the flow's ``eco.tcl``, the
partition's three timing views with ``write_views.tcl``, one session a corner, and then ``signoff run`` on each level, the partition
first, with ``--record`` into the scratch checkout. The project's own checks (flat timing, flat skew, clock slew, trunk report, scan
shift, four-state) were not run on t8 and t9. The Makefile's ``LEVEL-eco2`` stage, written after t8, runs the same steps; no build
through it has been run.

Fixes
-----

- ``tree_place.tcl`` (commit b8792fa): a buffer with two loads or more, or with loads that are not tree buffers, goes to the middle of
  its loads, the deepest first, counting a chain of single-load repeaters at its far end; the chains then stand at even steps on the
  line from their driver. Both levels.
- ``tree_balance.tcl``: pads stand at the middle of the clock pins, not of the instances.
- ``scan_reorder.tcl``: the scan-port buffers are a procedure, called at the top as well after the chains are restitched. An output
  port's buffer (``sg13g2_buf_8``) stands beside the cell that drives the port (t2).
- ``eco.tcl`` (commit 262bb17): the second repair pass (t4), 0.3 ns of setup margin (t6) and no ``sg13g2_buf_1`` among the ECO's
  buffers (t6).
- ``Makefile``: a second ECO round (``LEVEL-eco2``, variant ``eco2``, now the default ``FINAL_VARIANT``) on the first round's
  result with sign-off's parasitics of it (t8).
- ``pcc_bank.sdc``: the crossing bound is one core cycle of the mode, 40 ns in shift, as its reason in the constraints document
  says. Left at 8.695 ns, it bounded ``scan_out[17]``'s shift path to 0.695 ns.

Not changed: the ECO still routes every trunk-rule clock net afresh (run e5 left 83 of them in two pieces when they kept their
wires), which moves clock arrivals by about 0.1 ns between the ECO's timing and sign-off's; ``u_loopstate``'s write-data drivers
stand about 500 um from its ``A_DIN`` pins, which lie along the SRAM's 700 um bottom edge, and only the ECO's repair holds those
nets under the SRAM's slew limit.
