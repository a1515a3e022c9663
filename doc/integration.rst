Integration notes
=================

These notes are for the chip team that places ``pcc_bank``. Ports and registers are in the interface manual, timing budgets in the
constraints section, and the sizes below are those of the latest placement in the runs table. The block is not signed off. The hand-off
views of runs e3 and p15 have been collected, but no release was made, so every figure here can still move.

Outline and pins
----------------

The block is a rectangle of 6,660.00 x 1,319.64 um (5.05:1). Its long sides face the demodulator array (north) and the delay-line controller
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
     - over the hub region (the western 1,608 um)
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

Hand-off views
--------------

``make handoff`` collects the views of each level in ``build/handoff/pcc_engine`` and ``build/handoff/pcc_bank``. They are taken
from the routed database and the GDS that sign-off checked and from sign-off's own extraction of that database, so they are
collected after sign-off. ``make signoff`` builds both levels, runs sign-off and the project's checks, and then runs
``make handoff-views``, which collects without building anything. The collection stops and names the view when a view or its source
is missing or empty. It also stops when the last sign-off run of a level did not read the database and GDS handed on, and for the
top the partition's LEF, Liberty and GDS, as the file hashes in sign-off's report show. ``make handoff-test`` runs the collection on
copies of the partition's sign-off outputs, with an empty extraction, a missing one, one with a net that the database lacks and a
report of another database, and passes only when each of the four fails.

In the table, ``LEVEL`` is ``pcc_engine`` or ``pcc_bank``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
     - corner or mode
   * - layout
     - ``LEVEL.gds``
     - GDS of the routed database, with the SRAMs and, at the top, the partitions merged in
     -
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the routed database
     -
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` on the routed database with the flow's extraction, one corner a session
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - netlist
     - ``LEVEL.v``
     - ``write_verilog`` on the routed database
     -
   * - netlist with supply pins
     - ``LEVEL_power.v``
     - ``write_verilog -include_pwr_gnd`` on the routed database
     -
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - sign-off's extraction of the routed database
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the level's constraint file read in the mode on the routed database, written back by ``write_sdc``
     - ``func``, ``shift``
   * - clock trunk report
     - ``LEVEL_trunk_report.txt``
     - the trunk report of the routed database (see below)
     -

``build/handoff/kit`` holds the kit-restriction script and the three files that it adds to the platform.

The netlists (``flow/scripts/write_netlists.tcl``) leave out the fill cells and every other cell without a signal pin. The top's
netlist instantiates the four partitions as cells of type ``pcc_engine``. Net and instance names are those of the parasitics. The
three parasitic files are identical except for their capacitance unit (1.12 pF, 1.0 pF and 0.88 pF), which scales every capacitance
for the slow, typical and fast corner.

The constraints of a mode (``flow/scripts/write_mode_sdc.tcl``) are the level's constraint file read with ``SIGNOFF_MODE`` set to
the mode, as sign-off reads it, in a session that holds the routed database, the Liberty of all three corners and the handed-on
parasitics. The session fails on any name in the parasitics that the database lacks. The constraints need neither the mode variable
nor the sign-off helper that the constraint file sources. Clocks are propagated. Port delays count from the clock pin of the
register that lies nearest the mean clock arrival at all three corners (``-reference_pin``). Sign-off picks that register at each
corner alone, so its own constraints differ from these in that pin and nowhere else. Times are in ns and capacitances in pF, the
units of the kit's Liberty.

The timing models are written without port drivers and with zero clock source latency. The partition's three are the ones that the
top's sign-off read. The flow's settings of the top read no typical view of the partition, so the session that writes the top's
typical model is given it explicitly.

The collection was run on copies of the databases and sign-off outputs of runs p13 and p14. Both netlists of each level equal byte
for byte the ones that sign-off wrote of the same database. The partition's netlist, slow parasitics and ``func`` constraints, read
in OpenSTA without the sign-off helper, give sign-off's slow setup and hold slack of run p13 (-0.025 ns and +0.197 ns).

Timing of the top on the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off times the top with each partition as its Liberty view, so its slack leaves out the paths inside the partitions. The flat
timing check (``make flat-timing``) reads sign-off's netlists and extraction of both levels, with the partition's parasitics under
each of ``u_engine0`` to ``u_engine3``, and times the whole bank in each mode at the slow and fast corners.

.. note::

   The figures of this comparison come from the release run. Until that run, the table holds those of run p14 (sign-off of the top
   and the flat timing check on the same databases).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup on the views (ns)
     - setup flat (ns)
     - hold on the views (ns)
     - hold flat (ns)
   * - ``func``, slow
     - +0.406
     - -0.025
     - +0.186
     - +0.186
   * - ``func``, fast
     - +3.454
     - +3.383
     - +0.062
     - +0.044
   * - ``shift``, slow
     - +0.036
     - +0.036
     - +0.186
     - +0.186
   * - ``shift``, fast
     - +0.431
     - +0.431
     - +0.062
     - +0.044

The flat setup miss at slow in ``func`` is the partition's own endpoint (``g_lane[1].u_lane/ei_xq[15]`` in each copy), the same as
in the partition's sign-off. Its hold at fast is 18 ps below what the views give.

Kit restriction
---------------

The flow runs on a copy of the installed IHP SG13G2 platform, which ``flow/kit/restrict_kit.sh`` writes to
``build/kit/ihp-sg13g2``. The copy adds the aging derate, the transition and fanout limits and the clock trunk rule, and puts the
routing tracks on the cells' grid.

.. list-table::
   :header-rows: 1

   * - file in the copy
     - change
     - read by
   * - ``derate.tcl`` (added)
     - 0.95 on early cell and net delays, 1.09 on late cell delays (5% variation and 4% aging), 1.05 on late net delays. Maximum
       transition 1.0 ns, and 0.5 ns on clock paths. Maximum fanout 20.
     - every flow stage after its constraint file, and the project's tree repair, report, timing-view and ECO scripts
   * - ``make_tracks.tcl`` (replaced)
     - Tracks of Metal1 to Metal5 at 0.48 um in x and 0.42 um in y, the site width and row height. The issued pitches are 0.48 um
       on Metal1 and Metal3, 0.42 um on Metal2 and Metal4, and 3.48 by 0.48 um on Metal5. TopMetal1 and TopMetal2 as issued.
     - the floorplan stage
   * - ``clock_rule.tcl`` (added)
     - Rule ``clock_trunk`` with double width and double spacing on Metal4 and Metal5 on every trunk net, the global router's
       clock layers set to Metal4 and Metal5, and Metal4 closed to the global router over each SRAM except 10 um bands along its
       lower and upper edges.
     - the routing hook ``flow/scripts/route_layers.tcl``, before global routing

A trunk net is a clock net whose every load is a buffer, an inverter or the clock pin of a partition. A net that reaches a register,
a latch, a clock gate, an SRAM or a port is a leaf net and keeps the default rule.

Every directory of the platform (``cdl``, ``drc``, ``gds``, ``lef``, ``lib``, ``lvs``, ``verilog``) is a symbolic link to the
installed one, so the views and the DRC and LVS decks are used as issued. The platform's other files are copied unchanged.

The Makefile runs the script before any stage (``make build/kit/ihp-sg13g2/inputs.sha256``), and it can be run by hand with
``FLOW_HOME=/opt/orfs/flow flow/kit/restrict_kit.sh build/kit``. It hashes the installed platform, the three files and itself, and
does nothing when the hash equals the one stored in the copy. Otherwise it builds a new copy beside the old one and checks that the
DRC deck, the LVS deck, the technology LEF and the slow Liberty resolve in it and that its track file is the restricted one. Only
then does the new copy replace the old one.

Clock trunk report
------------------

The trunk report lists every trunk net of a level's routed database (``scripts/checks/trunk_report.tcl``) with its driver, its
number of loads, its wire length on Metal4, on Metal5, on other layers and at pins, its narrowest wire on Metal4 and Metal5 and its
rule's name and spacing. A wire on another layer counts as pin access when it lies within 1 um of a pin of the net. A net fails when
it is not routed, has no non-default rule or one with less than twice the default width or spacing, has a wire narrower than twice
the default width or on another layer beyond pin access, or has Metal4 over an SRAM.

``make trunk-report`` reruns it on both levels after their final stage (``make trunk-report-pcc_engine`` and ``make
trunk-report-pcc_bank`` for one level). Each run writes the report to ``build/checks/trunk_report_LEVEL.txt`` and a summary to
``build/checks/trunk_report_LEVEL.log``, with the length on each layer, the first 20 violations and the count of failing nets, and
fails when a net fails. ``make trunk-report-test`` removes the rule from the partition's trunk nets and must see the report fail.
The summary and the first lines of the report from the release run are kept in ``runs/``.

In runs p13 and p14, 313 of the partition's 519 trunk nets and 938 of the top's 1,292 had Metal2 or Metal3 wire beyond pin access.
