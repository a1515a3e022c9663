Constraints
-----------

Each level has one constraint file that serves both modes (``flow/sdc/pcc_bank.sdc`` and ``flow/sdc/pcc_engine.sdc``). The mode
is taken from the variable ``SIGNOFF_MODE``, which sign-off sets for each mode. The implementation flow sets no mode. It is then timed
with the functional clocks and with ``scan_en`` and ``test_mode`` left free, so that repair also sees the shift paths and fixes their
hold. Sign-off holds the two test inputs by case analysis.

.. list-table::
   :header-rows: 1

   * - mode
     - ``core_clk`` (port ``clk``)
     - ``ring_clk`` (top only)
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 8.695 ns
     - 40 ns
     - 0, 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - 1, 1
   * - flow (no mode)
     - 8.695 ns
     - 40 ns
     - free

Clocks and margins
~~~~~~~~~~~~~~~~~~

Setup uncertainty is 0.26 ns on ``core_clk`` and 1.2 ns on ``ring_clk``, and hold uncertainty is 0.05 ns on both, in every mode.
On-chip variation is 5% early and late on cells and nets. The 4% end-of-life derate is added to the late cell derate, which gives
1.09 on late cell delays, 1.05 on late net delays and 0.95 on all early delays. The timer applies the late derate to the launch clock
and the data path in a setup check and to the capture clock in a hold check, so the aging derate acts on every cell for setup and on
the capture-clock cells for hold.

The maximum transition is 1.0 ns on data and 0.5 ns on clock paths, and the maximum fanout is 20. The library's own fanout limit of 8
binds first. Every input, the clock ports included, is driven by ``sg13g2_buf_4``, and every output is loaded with 0.020 pF. With the
environment variable ``TIMING_VIEWS`` set, the drivers are left out, so that the partition's timing views do not count the clock
port's driver into every arc.

Port budgets
~~~~~~~~~~~~

Each budget is the share of the period outside the block, counted from the mean clock arrival at the block's registers. The minimum
delay is 0 at every port, so each port keeps its own hold check.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - outside, inputs and outputs
   * - top
     - ``rx_*``
     - ``core_clk``
     - 3.9 ns
   * - top
     - ``ref_*``
     - ``core_clk``
     - 4.3 ns
   * - top
     - ``res_*``
     - ``core_clk``
     - 3.5 ns
   * - top
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns
   * - top
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 20% of the period
   * - partition
     - ``dist_*``, ``coll_*``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 60% of the period (5.22 ns in ``func``)
   * - partition
     - ``scan_en``, ``test_mode``
     - ``core_clk``
     - 40% of the period

The top's functional budgets are the specification's, and they are kept in ``shift`` as well. Every link signal is registered on both
sides of a partition edge, so a link path consists of two stretches inside partitions and the gap between them. With 60% outside, each
partition has 40% of the period (3.48 ns) from its register to its pin, and the remaining 20% covers the 15 um gap and the clock skew
between partitions. The partition's scan pins follow the same rule. The test controls reach every scan flop and clock gate, so the
partition keeps 60% of the period inside for their buffer trees. At the top the tester gets 20% of the period, which leaves 40% of
the period to the channel for the scan chains and 20% for the test controls. In ``func`` and ``shift`` the test controls are
constant, so their budgets act in the flow only.

Asynchronous inputs and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets are asserted asynchronously and released through reset synchronizers, and the ring node's handshake is synchronized in
each direction. None of these paths has a real hold or removal check, so hold is cut on each of them with ``set_false_path -hold``.
Each keeps a bounded maximum delay, counted without clock latency, in every mode.

.. list-table::
   :header-rows: 1

   * - paths
     - maximum delay
     - reason for the bound
   * - from ``rst_n``, top
     - 8.695 ns
     - the release reaches every synchronizer in the bank, and in test mode every flop, within one core cycle
   * - from ``rst_n``, partition
     - 4.3 ns
     - about half of the top's bound, which leaves the rest to the channel
   * - from ``ring_rst_n``
     - 20 ns
     - the release reaches the ring synchronizer, and in test mode every ring flop, within half a ring cycle
   * - ``ring_clk`` to ``core_clk`` and ``core_clk`` to ``ring_clk``
     - one core cycle: 8.695 ns in ``func``, 40 ns in ``shift``
     - held data settles before the synchronized handshake can take it

Between the clocks run only the two-flop synchronizers of the request, the acknowledge and the core-reset status, and the held address,
data, command and read data. These are loaded at least one cycle of their own clock before the handshake changes and are taken by an
enable at least two cycles of the other clock later, so one core cycle is a safe bound on every such path. The clocks are kept apart
in ``shift`` as well, where both run at 40 ns and one core cycle is 40 ns. The one scan crossing, at the end of top chain 17, passes a
lockup latch, which gives it half a shift period of hold margin. The bound also covers the path from chain 17's last flop, which is
in the ring domain, to ``scan_out[17]``, whose output delay is the tester's 20% of the shift period. Left at the functional 8.695 ns
in ``shift``, the bound gave that port 0.695 ns from its flop's clock pin, and release 1.0 missed it by 0.109 ns.

The constraints name only ports and clocks, so they read the same on a flat netlist, with the partitions flattened or as macros.
There are no other exceptions, no disabled arcs and no clock groups.

The kit restriction
~~~~~~~~~~~~~~~~~~~

The flow runs on a copy of the platform made at build time (``flow/kit/restrict_kit.sh``), which applies the derates and limits above
after each constraint file, puts the routing tracks of Metal1 to Metal5 on the cells' grid (0.48 um by 0.42 um) and provides the clock
trunk rule. A trunk net drives only buffers, inverters and partition clock pins. It gets double width and double spacing on Metal4 and
Metal5 and is routed on those layers only, and Metal4 is closed over every SRAM. The kit's views and its DRC and LVS decks are
referenced unchanged.
