p6: the partition's clock tree and a first global route
=======================================================

``pcc_engine`` now goes on from detailed placement through the clock tree (``make pcc_engine-cts``) and global route
(``make pcc_engine-groute``). The tree is built with leaves of at most six sinks within 50 um and a buffer every 100 um, so that the
kit's fanout limit of 8 holds and each clock gate drives a single buffer. Timing is repaired after the tree in the stage's POST_CTS_TCL
hook, with the SDC read again on the built tree, at the slow and fast corners together and with a hold margin of 0.05 ns. Figures
below come from ``make pcc_engine-tree-report``, one session for each corner with placement parasitics.

The first tree used the tool's defaults for the SRAMs. The tree builder put them on one tree with the 82 clock gates and balanced it
against the registers with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 88 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 256 sinks.
   [INFO CTS-0036]  inserted 98 delay buffers

``u_window`` was then clocked at 3.075 ns and the register that takes its read data at 2.121 ns, which left the window read +0.06 ns
at the slow corner. The plan wants SRAM clock pins no later than their output registers. The hook now moves both clock pins of each
SRAM onto the nearest net of the ungated tree whose driver switches 0.1 to 0.6 ns before the earliest of its read registers and that
stays within the fanout limit. The window read is still the worst path, now with +0.94 ns.

The first tree also left 131 of 1,190 clock buffers more than 100 um from their loads, up to 737 um. The tree builder had placed them
over the SRAM stack, and legalisation moved them to the nearest row on its far side. Their flops saw 0.39 ns of clock slew at the
typical corner, against 150 ps at sign-off. The hook moves such buffers to the middle of their loads before legalisation. The worst
flop clock pin is then at 0.108 ns at typical. The clock pins of ``u_coef_odd`` are at 0.154 ns, because its clock net carries eight
loads over a long wire.

.. list-table::
   :header-rows: 1

   * - figure
     - placed (ideal clock)
     - first tree
     - p6
   * - setup WNS / TNS, slow
     - +0.89 / 0 ns
     - +0.06 / 0 ns
     - +0.94 / 0 ns
   * - hold WNS, slow / fast
     - not run
     - +0.10 / +0.05 ns
     - +0.06 / +0.05 ns
   * - setup WNS, fast / typical
     - not run
     - +2.26 / +1.82 ns
     - +2.25 / +1.80 ns
   * - flop clock-pin slew, typical (worst)
     - not run
     - 0.395 ns
     - 0.108 ns (SRAMs 0.154 ns)
   * - SRAM clock arrival, slow
     - not run
     - 2.579 to 3.075 ns
     - 2.170 to 2.478 ns
   * - clock arrival at flops and SRAMs, slow
     - not run
     - 2.326 to 3.075 ns (mean 2.536)
     - 2.170 to 3.012 ns (mean 2.557)
   * - hold buffers
     - none
     - 1,207
     - 1,173
   * - cells
     - 39,770
     - 42,504
     - 42,477
   * - standard-cell area, utilization
     - 540,706 um2, 49.7%
     - 620,585 um2, 57.0%
     - 620,188 um2, 57.0%
   * - global-route overflow
     - not run
     - 1,901
     - 2,001

Utilization is on the floorplan check's free area of 1,088,707 um2. The tree adds 1,312 clock buffers (58,892 um2, every leaf an
``sg13g2_buf_16``) and 215 clock inverters. The hold buffers take about 19,000 um2. About 240 of them lead to SRAM inputs, whose
Liberty hold time is 0.95 ns at the slow corner, about 460 to scan inputs (the flow leaves ``scan_en`` free) and the rest to data
inputs.

The arrival spread over flop and SRAM clock pins is 0.84 ns at slow, 0.59 ns at fast and 0.64 ns at typical, against the plan's
0.6 ns. The insertion delay is at most 3.01 ns at slow, within the plan's 5.1 ns. report_clock_skew gives 1.80 ns of setup skew at
slow, because it pairs a clock gate's clock pin (0.99 ns) with a flop (2.53 ns). The gated branches are not balanced with each other,
so the clock-gate pins spread over 1.32 ns at slow.

Global route stops with overflow:

.. code-block:: text

   Metal2           94534         53980           57.10%             0 /  1 / 288
   Metal4          230226         67658           29.39%             0 /  1 / 1712
   Metal5          301259         58727           19.49%             1 /  0 /  1
   Total           801357        263560           32.89%             1 /  2 / 2001
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflow is vertical, in gcells over ``u_window`` and ``u_coef_even`` (x 7 to 576 um, y 425 to 806 um), where neither Metal2
nor Metal4 has capacity left. Forty nets cross the stack there, 38 of them data nets of ``g_lane[0]`` and ``g_lane[1]`` and two
nets of the tree of ``g_lane[0]``'s ``product_clk``. Each has pins both south of ``u_window`` and north of ``u_coef_even``. For example,
the placement's repair buffer ``g_lane[0].u_lane/place8198`` at y = 385.6 um drives a gate at y = 858.1 um. A detour round the east
end of the memories adds up to 1,400 um, and the router takes the overflow instead. The crossings come from global placement, which puts the
lanes' logic on both sides of the stack. The trunk rule's closure of Metal4 over the SRAMs is not the cause: without it the
overflow was the same (1,901 on the first tree).

The layout after the tree, with the SRAM stack against the west edge, is shown below (``make pcc_engine-cts-picture``).

.. image:: pcc_engine_cts.png
   :width: 60%

Next steps, in order:

- Keep each lane's logic on one side of the SRAM stack (a region for each lane, or a stack that leaves a vertical channel), then
  route again. This is a floorplan change.
- Split the two clock-tree root buffers that drive 16 loads (``clkbuf_0_u_coll_stop.in_clk``, ``clkbuf_0_u_dist_stop.out_clk``),
  for example with a CTS_BUF_DISTANCE of 50 um. The kit's limit is 8.
- Balance the gated branches and bring the arrival spread under 0.6 ns. Give the tree a smaller buffer list than ``sg13g2_buf_16``
  for the leaves, and tap ``u_coef_odd`` from a shorter net.
- Repair at global route (SKIP_INCREMENTAL_REPAIR is 1 in this stage) once the overflow is gone, and repair antennas after it.

Not run: detailed routing, repair at global route, antenna repair (the stage stopped before it), timing at global route, extraction
and sign-off. With two corners loaded ``clock_trunk_nets`` got two library cells for each master and stopped with STA-2201, which p6
worked round in its hook. The rule now takes the first cell itself (0512be6). A rerun from that commit applied it without the error
(``clock trunk rule on 574 nets``) and was stopped during global route's extra iterations, so its overflow was not read.
