Builds r19 and r20: the trunk's last antenna, and the partition with new credit returns
======================================================================================

Build r19 lays out the sources of build r18 with a new session after the top's trunk route that puts antenna diodes beside the
trunk gates that the trunk session leaves unprotected. Build r20 was to lay out the partition with the engine credit returns of
trial t33 and did not pass the partition's global route. Both ran ``make -j2 RECORD=1 signoff`` (r20: ``make RECORD=1
pcc_engine-abstract``) at the pinned 7 threads in a worktree whose build folder under ``/var/cache`` began as a copy of build r18's,
so that stages whose inputs had not changed were not run again. In build r19 the top's synthesis ran again all the same, after
two starts that were stopped, and gave a netlist whose MD5 differs from build r18's, with the same cell counts (32,361 synthesized,
29,915 by the size check); the cause was not found, and the top was built again from that netlist.

Build r19: trunk diodes beside the gates
----------------------------------------

Build r18's top failed the antenna check on one trunk net::

  FAIL  antenna      0 of 1 items passed
        fail nets: 1 nets break an antenna rule: clknet_leaf_73_clk_hub on Metal4 at clkbal_49/A (ratio 239.85, at most 200.00)

The net runs from ``clkbuf_leaf_73_clk_hub`` to four delay cells of the hub branch, spread over 120 um. The trunk session's five
repair rounds each inserted a diode, but ``repair_antennas`` puts a diode at the nearest free site, and in the packed hub those
were 50 to 90 um from ``clkbal_49``. The trunk reached them through Metal5, so the Metal4 that ends on the gate stayed without a
diode. ``flow/scripts/trunk_diodes.tcl``, a session run by the top's trunk hook list after the widening, reads the antenna report,
puts an ``sg13g2_antennanp`` on the site beside each gate that it names, inside the gate's own Metal1 guide, lets the legaliser
move the logic cell under it (16.7 um of moves in all), and routes the diode's net again.

The first version routed the whole trunk again and left two other trunk nets with new antenna violations
(``clknet_5_2_0_clk_hub`` 440.9 and ``clknet_5_20_0_clk_hub`` 410.4 against 200), so that run was stopped. The version of commit
60380e0 routes only the diode's net, with every other trunk net held as special wiring as the main route holds it. Build r19 ran it
from commit aba8b31 (commit 05fb201 with that script), whose partition sources are those of build r18::

  trunk_diodes: trunk_diode_0 beside clkbal_49/A on clknet_leaf_73_clk_hub
  trunk_diodes: 1 diodes placed; 0 antenna violations left; 6 route violations

The six markers were two shorts and four spacing errors between ``clknet_leaf_73_clk_hub`` and held trunk nets, on Metal4. The main
route keeps the trunk as it finds it, and sign-off found the short at the leaf buffer's output::

  PASS  antenna      1 of 1 items passed
  FAIL  routing      4 of 6 items passed
        fail shorts: 1 shorts: clknet_0_u_stream_counter/u_reference_bank.g_pair[12].pair_clk to clknet_leaf_73_clk_hub on Metal4 at 1384.800 545.445 um
  FAIL  lvs          11 of 12 items passed
  SIGNOFF FAIL pcc_bank (not signed off): 28 passed; failed: routing, lvs

Every other item of the top passed, DRC among them: setup +0.283 ns at slow and hold +0.051 ns at fast in ``func`` on the
partitions' views, setup +1.841 ns in ``shift``; 53,149 timed endpoints, 232 under an exception; clock skew 0.393 ns, port skew
0.262 ns, worst flop clock slew 110.2 ps at typical; 230.2 mW; IR drop 0.050%; 46,844 placed cells, 897,937 um2 of cells; 29,915
cells by the size check's count; mutants 29 of 30 and control 18 of 20. The partition's sign-off in this build gave ``SIGNOFF PASS
pcc_engine: 29 passed`` (setup +0.270 ns, hold +0.080 ns, mutants 26 of 30), on the partition of build r18. The sign-off script
counted the partition as failed, because its status file was left from a run that had been stopped; the log of the run says PASS.

Two more versions of the script were tried on build r18's trunk database alone (``/var/cache``, not in a build). Keeping the held
nets' guides and routing the whole trunk again after the diode's net stopped with DRT-0218 (guides not connected for ``clk`` and
several pad nets). Routing the diode's net together with the 144 trunk nets whose guides come within 20 um of it, the rest held,
left no antenna violation and no short but six spacing markers between trunk nets on Metal4. That version is commit 821ac49.

Build r20: partition with the engine's credit returns outside the send queue
-----------------------------------------------------------------------------

Commit c6af210 takes the engine's credit returns out of its westward send queue (trial t33). No cell of the MAC band changed, but
the partition's global route ended with 12 overflowed tiles after 30 extra iterations (GRT-0116), and at a band density of 0.53
(commit d7de142) with 172. Every overflowed tile of the second run lies between x 300 and 600 um and y 1,000 and 1,200 um, at the
pin edge of ``u_coef_odd`` (its lower edge at y 1,145 um), where lane 1 and the coefficient unit meet:

.. list-table::
   :header-rows: 1

   * - run
     - MAC band density
     - overflowed tiles (Metal2, 3, 4, 5)
   * - r17 (e4f72d8)
     - 0.54
     - 0 after 5 iterations
   * - r20 (c6af210)
     - 0.54
     - 12 (1, 1, 5, 5) after 30
   * - r20, second try (d7de142)
     - 0.53
     - 172 (17, 7, 118, 30) after 30

A taller band does not relieve that edge, so commit 37881e4 sets the density back to 0.54. The partition's routability at the
coefficient SRAM's pins is open, and the RTL of trial t33 is not laid out.

Build r19b: the diode's net routed with its neighbours
------------------------------------------------------

Build r19's folder was copied and ``make -j2 RECORD=1 signoff`` run again from commit 6d46610 (05fb201 with
``trunk_diodes.tcl`` of 821ac49), which redid the top from its route stage::

  trunk_diodes: round 1 routes 1 diode nets and 144 trunk nets around them
  trunk_diodes: 1 diodes in 1 rounds; 0 antenna violations left; 6 route violations
  pass  signoff_pcc_engine
  SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
  pass  checks

The six spacing markers of the trunk session did not reach sign-off's routing or DRC. Top setup +0.266 ns at slow, hold +0.051 ns
at fast, setup +1.887 ns in ``shift``; 46,842 placed cells; mutants 29 of 30; the trunk report finds 0 of 3,261 trunk nets with a
violation. ``make scan-shift`` and ``make four-state`` of this build had not ended when this record was written, and
``checks-test``, ``scan-shift-test`` and the hand-off were not run on it. On build r19's databases ``make checks-test`` passed
every check's bad input and ``make scan-shift-test`` ran its bad inputs to the expected failures.
