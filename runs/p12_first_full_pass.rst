p12 to p14: the first whole sign-off runs of the top, and the partition's sample registers
=========================================================================================

p12: the top routed and signed off once
---------------------------------------

p12 is the detailed route of p11's top (commit 7263138) on the partition of p9. The router ended without violations and
without antenna violations. The GDS merge then stopped, because the top's settings gave the merge no GDS of the partition:

.. code-block:: text

   [ERROR] LEF Cell 'pcc_engine' has no matching GDS/OAS cell. Cell will be empty.

The merge was repeated with the partition's GDS added on the command line, which the top's settings now name. Sign-off's
netlist reader then refused the database, because each buffer of the clock trunk and each pad of its branches had an output
net of its own name:

.. code-block:: text

   ERROR: Cannot add cell `\clk_hub_1' because a signal with the same name was already created

The 19 nets were renamed with a ``_net`` suffix on the routed database in a scratch session, and the trunk and branch scripts
now name their nets so. The whole sign-off run (``signoff run signoff/pcc_bank.toml --record``) then gave 25 passed checks,
DRC, LVS, routing, IR, slack, clocks, gatesim and mutants among them, and five failed:

.. list-table::
   :header-rows: 1

   * - check
     - p12 figure
     - cause and fix
   * - structure
     - lockup latch ``scan_lockup_0`` not listed
     - the latch that the stitching puts ahead of the ring-clock flops of chain 17; now listed under ``[[allow]]``
   * - crossings
     - ``u_ring_node.response[4]`` to ``scan_out[17]`` unlisted
     - the entry named ``response[3]``, but which ring-domain flop ends chain 17 depends on placement; the entry now names
       every register into ``scan_out`` in functional mode
   * - rtl
     - ``u_engine0/dist_in_data[80:77]`` differ in cycle 0 of random runs
     - the four low bits of a header's start are zero in every message, so synthesis dropped their link registers, which
       the RTL starts at random values; the distribution no longer registers them (RTL change)
   * - electrical
     - 28 pins over 1.0 ns at slow, worst ``ring_out_data[3]`` 3.793 ns; ``u_loopstate`` ``A_DOUT[14]`` 74.47 fF against 64
     - the ring port nets ran 5.9 mm along the channel on one buffer each, since global placement keeps out of the channel
       and left its buffers in the hub; nets over 800 um are now split after placement, and the slew margin at global route
       is 40%; 17 nets of the receive staging were 1 to 8% over
   * - levels
     - the partition's run says FAIL
     - follows the partition

Setup slack was +0.017 ns and hold +0.023 ns on sign-off's extracted parasitics, with the partition timed by its views. Power
was 250.6 mW on the workload, with 56.11 mW for each partition. The project's own checks on p12 with the partition of p9
(``make checks``, with sign-off's netlists):

.. code-block:: text

   flat timing func slow   setup -0.332 (the partition's own miss of p9), hold 0.112
   flat timing func fast   setup  3.353, hold 0.016
   clock skew func slow    core_clk 22189 pins  2.340 3.033 3.635  spread 1.295  FAIL (spread)
   clock skew func fast    core_clk             1.063 1.378 1.636  spread 0.573  pass
   clock slew slow         4 of 42479 clock pins over 0.500 ns (u_engine*/clkload62/A, 0.545 ns)
   current density         0 segments and vias over 0.85 of the limit, both levels
   utilization             pcc_engine 57.6% (target 52%), pcc_bank 52.0% (target 54%), channels pass
   trunk report            pcc_engine 334 of 519 trunk nets, pcc_bank 951 of 1303, with wires off Metal4 and Metal5
   scan shift              all 18 chains, 0011 and random patterns, no wrong bit

The trunk report counts every clock net above the last buffer level, and the router reaches their pins on Metal2 and Metal3
over more than the 1 um that the report allows for pin access. The rule is not enforced by the router's layer range on those
nets, which is open.

p13: the partition with its sample registers in the MAC band
-------------------------------------------------------------

The window unit's lane sample registers (``filter_sample``, ``update_sample``) joined the MAC band for global placement, so
that they stand beside the multipliers they drive and their own inputs cross the east column from registers. The queue
counts of the engine were given the queues' widths. Timing at the stages, slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - p9
     - p13
   * - setup after the tree, flow estimate
     - +0.54 ns
     - +0.84 ns
   * - setup, hold at global route
     - +0.20, +0.04 ns
     - +0.35, +0.10 ns
   * - sign-off setup WNS, func, slow
     - -0.332 ns, 17 endpoints
     - -0.025 ns, 1 endpoint
   * - sign-off hold WNS
     - -0.009 ns
     - +0.036 ns
   * - data slew over 1 ns, slow
     - 61 pins, worst 1.398 ns
     - 7 pins, worst 1.251 ns (``stack_buffer_35/A``)
   * - flop clock-pin slew at typical
     - 168.5 ps at one flop
     - within 150 ps
   * - standard-cell area, wire, power
     - 625,025 um2, 1,979,243 um, 56.1 mW
     - 622,479 um2, 1,852,100 um, 55.2 mW

The remaining setup miss runs from ``u_loop_state.error[12]`` to a multiplier input of lane 1. Sign-off's verdict is OPEN
on the pending rows for slack and electrical, and the run was recorded.

p14: the top on the partition of p13
------------------------------------

p14 rebuilds the top from synthesis on p13's views, with the frozen RTL, the partition's GDS in the merge, the renamed trunk
nets, nets over 800 um split after placement (92 long wires, 151 buffers) and 40% of slew margin at global route. Setup was
+0.07 ns after the tree and +0.24 ns at global route, hold +0.05 and +0.10 ns; detailed routing ended without violations in
25 minutes on 8 threads. The ring output nets now leave their last buffer about 730 um from the east pins.

A first attempt fenced the ring port registers in the column east of ``u_engine3``, beside the ring pins, for global
placement. Its timing-driven repair stopped on the ring reset net, which then spanned the hub and the column:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin _1675_/X: wire step options empty

The fence was dropped, and the port registers stay with the ring node in the hub.

Its whole sign-off run (``signoff run signoff/pcc_bank.toml --record``) gave 28 passed checks, DRC, LVS, rtl, structure,
crossings, slack, clocks, IR, gatesim and mutants among them:

.. code-block:: text

   figures: synth_cells=32236 cell_area_um2=9.3138e+05 wire_length_um=2.5397e+06 power_mw=247.06 setup_slack_ns=0.035684 hold_slack_ns=0.062015
   SIGNOFF FAIL pcc_bank (not signed off): 28 passed; failed: electrical; open: levels

Electrical failed on three hub nets 1.5 to 17 ps over the 1 ns slew limit and on two read-data outputs of ``u_loopstate`` at
83.75 and 88.83 fF against 64 fF. The run started before the pending row for these was written, so it reads FAIL and not OPEN.
Levels is open because the partition's run is OPEN. IR drop was 0.065% of the 0.8% share. The project's own checks on p13 and
p14:

.. code-block:: text

   flat timing func slow   setup -0.025 (-0.100 in all, the partition's endpoint in each copy), hold 0.186
   flat timing func fast   setup  3.383, hold 0.044
   flat timing shift       setup 0.036 slow, 0.431 fast; hold 0.186 slow, 0.044 fast
   clock skew func slow    core_clk 22185 pins  2.367 3.134 3.483  spread 1.115  FAIL (spread)
   clock skew func fast    core_clk             1.090 1.425 1.595  spread 0.505  pass
   clock slew              0 of 42565 clock pins over 0.500 ns, every corner and mode
   current density         0 segments and vias over 0.85 of the limit, both levels
   utilization             pcc_engine 57.4% (target 52%), pcc_bank 52.1% (target 54%), channels pass
   trunk report            pcc_engine 313 of 519 trunk nets, pcc_bank 938 of 1292, with wires off Metal4 and Metal5
   scan shift              all 18 chains, 0011 and random patterns, no wrong bit
   four-state              no control output unknown after reset

Slow-corner setup of every memory's read paths, flat, in func mode (``make sram-paths``):

.. list-table::
   :header-rows: 1

   * - memories
     - worst slack (ns)
     - endpoint
   * - ``u_engine*/u_window`` (512x32), each of the four
     - +0.720
     - ``u_window_unit.b_word[17]``
   * - ``u_engine*/u_coef_even``, ``u_coef_odd`` (256x32)
     - +1.831 to +1.906
     - ``u_coef_unit/even_word_q[6]``, ``odd_word_q[6]``
   * - ``u_rxbuf0``, ``u_rxbuf1`` (512x32)
     - +1.492, +1.489
     - ``u_rx_staging/data0[0]``, ``data1[13]``
   * - ``u_loopstate`` (64x64)
     - +2.159
     - ``u_loopstate_store/state_data[0]``

The earliest flat arrivals are the SRAM clocks, which the hub tree sets ahead of their read registers, and the latest are
registers in ``u_engine0``.
