Integration notes
=================

These notes are for the chip team that places ``pcc_bank``. Ports and registers are in the interface manual, timing budgets in the
constraints section, and the sizes below are those of the latest placement in the runs table. The block is not signed off, and the
hand-off views (GDS, LEF, Liberty, routed netlist, SPEF) do not exist yet, so every figure here can still move.

Outline and pins
----------------

The block is a rectangle of 5,905.92 x 1,414.14 um. Its long sides face the demodulator array (north) and the delay-line controller
(south). Pins are on Metal2 (north and south edges) and Metal3 (east and west edges), on the routing tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - place
   * - west
     - ``rx_``
     - beside the receive staging, between ``u_rxbuf0`` and ``u_rxbuf1``
   * - north
     - ``res_``
     - over the hub region (the western 1,533 um)
   * - south
     - ``ref_``
     - under the hub region
   * - south
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - ``clk`` at the middle of the row of partitions, between ``u_engine1`` and ``u_engine2``, the others beside it
   * - south
     - ``scan_in[4e+3:4e]``, ``scan_out[4e+3:4e]``
     - under partition ``e``
   * - south
     - ``ring_clk``, ``ring_rst_n``, ``scan_in[17:16]``, ``scan_out[17:16]``
     - under the hub region
   * - east
     - ``ring_in_``, ``ring_out_``
     - at the south channel

The south channel (26.46 um high under the partitions) and the gaps between partitions (14.88 um) are plain: they hold only the clock
trunk, ring, reset, scan and test wires and their buffers. The partitions use Metal1 to Metal5, so nothing of the chip can be routed
over them.

Power
-----

The block's supply pins are TopMetal2 straps across the whole outline (5.0 um wide, 90.72 um pitch), for ``VDD`` and ``VSS``. The
chip grid should join them along their length. The static IR drop allowed inside the block is 0.8% at the top and 1.2% in each
partition, so the chip may drop no more than what is left of the 2% per rail up to these pins.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``ring_clk`` (25 MHz) are asynchronous, and the only crossing is inside the register-ring node. Each level
synchronizes ``rst_n`` and ``ring_rst_n`` itself, so both may be driven asynchronously. Their minimum lengths are four cycles of their
own clocks. After ``rst_n`` the block clears its SRAMs and holds its ports until ``STATUS`` bit 0 is set. Insertion delay from the
``clk`` pin is planned at 5.1 ns or less, with 0.6 ns of skew over every register and SRAM clock pin.

Test
----

The 18 scan chains run from ``scan_in`` to ``scan_out``: chain ``4e+c`` is chain ``c`` of engine ``e`` and chains 16 and 17 are the
top's, with the ring-domain flip-flops at the end of chain 17 behind a lockup latch. Shift with ``scan_en`` and ``test_mode`` at 1
and both clocks at 40 ns. ``test_mode`` opens every clock gate and passes the raw reset pins through the reset synchronizers, so a
chip-level reset must be held inactive while shifting.

SRAMs
-----

The 15 SRAMs are the kit's, with their BIST ports tied inactive. There is no memory test access from the block's ports.
