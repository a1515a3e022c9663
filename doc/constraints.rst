Constraints
-----------

Each level has one constraint file that serves both modes (``flow/sdc/pcc_bank.sdc`` and ``flow/sdc/pcc_engine.sdc``). The mode
is taken from the variable ``SIGNOFF_MODE``, which sign-off sets for each mode. The implementation flow sets no mode. It is then timed
with the functional clocks and with ``scan_en`` and ``test_mode`` left free, so that repair also sees the shift paths and fixes their
hold. Sign-off holds ``test_mode`` by case analysis in both modes, and ``scan_en`` in ``func`` only.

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
     - timed, 1
   * - flow (no mode)
     - 8.695 ns
     - 40 ns
     - free

In ``shift`` the resets reach the flops without their synchronizers, so they are timed against the tester's window instead of being
bounded, and the tester's skew between the two clocks is part of the uncertainty between them (section "Resets and clock skew in
shift" below).

Clocks and margins
~~~~~~~~~~~~~~~~~~

Setup uncertainty is 0.26 ns on ``core_clk`` and 1.2 ns on ``ring_clk``, and hold uncertainty is 0.05 ns on both, in every mode.
On-chip variation is 5% early and late on cells and nets. The 4% end-of-life derate is added to the late cell derate, which gives
1.09 on late cell delays, 1.05 on late net delays and 0.95 on all early delays. The timer applies the late derate to the launch clock
and the data path in a setup check and to the capture clock in a hold check, so the aging derate acts on every cell for setup and on
the capture-clock cells for hold.

The two late derates are added (1.05 + 0.04) rather than multiplied (1.05 x 1.04 = 1.092), because the specification gives both as
shares of the nominal delay and the timer keeps a single late cell derate. The product would be 0.2% more pessimistic. On release
1.7's partition it takes the worst setup slack at slow from +0.018 ns to +0.000 ns (OpenSTA on sign-off's netlist and parasitics), so
the partition has no margin left for a stricter reading.

At the top each partition is a timing view, whose clock-to-output arcs come from the partition's latest paths and carry no derates,
and a hold check reads them as well. On release 1.8 hold across the partitions' edges read 57 ps worse flat than on the views at
the fast corner, on arcs of about 1.25 ns. The top's constraints therefore give the views' cells an early cell derate of 0.90 in
place of 0.95, so that the top's repairs and its sign-off keep about 62 ps more hold margin on every path that starts at a
partition's output. A flat reading of the bank has no view cells, and the derate does not apply there.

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

The top's functional budgets are the specification's, and they are kept in ``shift`` as well. In ``shift`` chain 17 ends on a
ring-clock flop, so the budget of ``scan_out[17]`` counts from the mean arrival of ``ring_clk`` there. Counted from ``core_clk``,
whose tree is about 2.3 ns longer, that port missed hold by 1.65 ns on release 1.7's top. Every link signal is registered on both
sides of a partition edge, so a link path consists of two stretches inside partitions and the gap between them. With 60% outside, each
partition has 40% of the period (3.48 ns) from its register to its pin, and the remaining 20% covers the 15 um gap and the clock skew
between partitions. The partition's scan pins follow the same rule. The test controls reach every scan flop and clock gate, so the
partition keeps 60% of the period inside for their buffer trees. At the top the tester gets 20% of the period, which leaves 40% of
the period to the channel for the scan chains and 20% for the test controls. In ``func`` both test controls are constant. In
``shift`` ``test_mode`` is constant and ``scan_en`` is timed with its budget at the shift period, from its port to the scan-enable pin
of every scan flop (16 ns outside at the partition, 8 ns at the top). The clock gates' test enables take ``test_mode | scan_en``,
which ``test_mode`` holds at 1 in shift and capture alike, so no edge of ``scan_en`` reaches them in test.

Asynchronous inputs and the crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets are asserted asynchronously and released through reset synchronizers, and the ring node's handshake is synchronized in
each direction. None of these paths has a real hold or removal check, so hold is cut on each of them with ``set_false_path -hold``.
Each keeps a bounded maximum delay, counted without clock latency. The reset bounds apply in ``func`` and in the flow, and the
crossing bounds in both modes.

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
   * - ``ring_clk`` to ``core_clk`` and back, ``func``
     - 8.695 ns
     - held data settles before the synchronized handshake can take it
   * - ``ring_clk`` to the data pins of the core's capture registers and back, ``shift``
     - 40 ns
     - as in ``func``, at the shift clock's period

Between the clocks run only the two-flop synchronizers of the request, the acknowledge and the core-reset status, and the held address,
data, command and read data. These are loaded at least one cycle of their own clock before the handshake changes and are taken by an
enable at least two cycles of the other clock later, so one core cycle is a safe bound on every such path.

In ``func`` the clocks are asynchronous and the bounds run from clock to clock. They also cover chain 17's scan crossing, which
carries no data there because ``scan_en`` is 0. In ``shift`` the tester drives both clocks in phase from one source, so the bounds
are narrowed to the data pins of the functional capture registers: the first stages of the request synchronizer and of the
acknowledge and core-reset status synchronizers, ``access_address``, ``access_data`` and ``access_write`` in ``u_ring_access``, and
``response`` in ``u_ring_node``. Chain 17's crossing is then timed for setup and hold like a path of one clock, with the tester's
skew between the clocks added (below): from the last core-clock flop to the lockup latch ``scan_lockup_0``, from the latch to the
first ring-clock flop, and from the last ring-clock flop to ``scan_out[17]``.

The constraints name ports, clocks and, in ``shift``, the capture registers' data pins, so they read the same on a flat netlist, with
the partitions flattened or as macros. There are no other exceptions, no disabled arcs and no clock groups.

Resets and clock skew in shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``test_mode`` at 1 the reset synchronizers pass ``rst_n`` and ``ring_rst_n`` straight to the 5,772 flops that have a reset, so
recovery and removal are real in ``shift``. The reset bounds and hold cuts are left out there. Each reset gets input delays instead
that cover the tester's window from the interface manual (section "Test mode"), a change from 10 ns to 30 ns after a rising edge of
its own clock at the pins. Through logic ``rst_n`` also reaches the enables of some clock gates, and those paths are timed with the
same delays. At the top the delays count from the mean clock arrival, as every port budget of the bank does, because the locked
limits give the top's ports no timing from the clock pin. The mean arrival lies between 0 and the specification's 5.1 ns of
insertion after the pin, so a window of 4.9 ns to 30 ns after it covers the tester's. The partition's window is derived from the
tester's at the partition's own clock pin.

.. list-table::
   :header-rows: 1

   * - level
     - port
     - minimum
     - maximum
     - derivation
   * - top, from the mean clock arrival
     - ``rst_n``, ``ring_rst_n``
     - 4.9 ns
     - 30 ns
     - the tester's window, less 5.1 ns of insertion at the earliest and none at the latest
   * - partition, from its ``clk`` pin
     - ``rst_n``
     - 8.0 ns
     - 34.4 ns
     - The latest change adds the 4.4 ns that the top's ``func`` bound leaves to the channel (8.695 ns less 4.3 ns), with no credit
       for the clock trunk. The earliest takes off 2 ns for the trunk ahead of the partition's ``clk`` pin (1.38 ns at slow on release
       1.8), with no credit for the channel's reset delay.

Port entries in both sign-off configurations hold the constraints to these windows, the partition's counted from the clock pin. The top's ``shift``
entries for the ring ports name ``ring_in_*`` and ``ring_out_*``, so that ``ring_rst_n`` falls to its own entry. The crossing check
takes each reset in ``shift`` as an input of its own clock and finds no crossing there, so neither level lists one for that mode.

The tester may skew ``ring_clk`` by up to 1 ns either way from ``clk``. In ``shift`` the skew is added to the capture clock's own
uncertainty on every path between the two clocks (``set_clock_uncertainty -from -to``), which gives 2.2 ns for setup and 1.05 ns for
hold into ``ring_clk``, and 1.26 ns and 1.05 ns into ``core_clk``. This covers chain 17's lockup crossing and the paths from
``scan_en`` to the ring flops. The latter set the limit, because ``scan_en`` counts from ``core_clk`` with a minimum delay of 0. Their
hold slack at fast is +0.900 ns with the skew, so it could grow to about 1.9 ns. The lockup latch alone would allow most of a half
period.

On the databases of the release build of commit c20bd8f (runs table, r10), sign-off's timing of the top with these windows gives,
in ``shift``, recovery +1.840 ns at slow and +6.634 ns at fast, and removal +5.093 ns and +4.956 ns. The partition's own sign-off
of that build gives setup +4.989 ns at slow and hold +0.041 ns at fast in ``shift``, the reset paths among them. Counted from the
pins (the earlier constraints of that commit), release 1.8's databases gave in the flat timing session of ``make flat-timing``:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
   * - recovery from ``rst_n``
     - +5.770 ns
     - +8.347 ns
   * - removal from ``rst_n``
     - +7.488 ns
     - +8.832 ns
   * - recovery from ``ring_rst_n``
     - +7.385 ns
     - +8.280 ns
   * - removal from ``ring_rst_n``
     - +9.225 ns
     - +9.644 ns
   * - lockup latch to the first ring-clock flop, setup and hold
     - +13.396 ns, +22.363 ns
     - +15.941 ns, +20.402 ns

The kit restriction
~~~~~~~~~~~~~~~~~~~

The flow runs on a copy of the platform made at build time (``flow/kit/restrict_kit.sh``), which applies the derates and limits above
after each constraint file, puts the routing tracks of Metal1 to Metal5 on the cells' grid (0.48 um by 0.42 um) and provides the clock
trunk rule. A trunk net lies above the last buffer level: it drives only buffers, inverters, clock gates and partition clock pins.
It gets double width and double spacing on Metal4 and Metal5 and is routed on those layers only, and Metal4 is closed over every
SRAM. The kit's views and its DRC and LVS decks are
referenced unchanged.
