Integration notes
=================

These notes are for the chip team that places ``pcc_bank``. Ports and registers are in the interface manual (Interface of the
paired-carrier canceller bank), the limits in the specification (Humite-PCC specification). The present build is build r26
(runs table, r26: the RTL of commit 0836fd2, the flow of commit 87fd4b0). The partition passed sign-off, and the top passed every
item but its goal on the throughput bound with a block-wise source (runs table, t38), so the design is not signed off. The open
items are in the README and in ``signoff/pending``. The clock arrivals come from build r26. The figures of the sections on timing on
the partition's views and on the bank's own views, estimates and the trunk report come from release 1.8 (runs table, r9), and the
others from release 1.3 (runs table, r4), unless a figure names another run.

Outline and pins
----------------

The block is a rectangle of 6,660.00 x 1,319.64 um (5.05:1), with its origin at the lower left corner. Its long sides face the
demodulator array (north) and the delay-line controller (south). Every signal pin is a 0.2 x 1.0 um rectangle at the edge, on Metal2
on the north and south edges and on Metal3 on the east and west edges, centred on a routing track. The LEF obstructs Metal1 to
TopMetal2 over the whole outline, so nothing of the chip can be routed over the block. Its obstruction reaches 0.21 um above the
outline (to y = 1,319.85 um), an effect of ``write_abstract_lef -bloat_occupied_layers``.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - place (um, along the edge from the lower left corner)
   * - west
     - Metal3
     - ``rx_i``, ``rx_pair``, ``rx_q``, ``rx_ready``, ``rx_start``, ``rx_valid``
     - y = 735.42 to 762.30, beside the receive staging between ``u_rxbuf1`` and ``u_rxbuf0``
   * - north
     - Metal2
     - ``res_i``, ``res_pair``, ``res_q``, ``res_ready``, ``res_start``, ``res_valid``
     - x = 773.28 to 834.72
   * - south
     - Metal2
     - ``ref_i``, ``ref_pair``, ``ref_q``, ``ref_ready``, ``ref_valid``
     - x = 781.92 to 826.08
   * - south
     - Metal2
     - ``ring_clk``, ``ring_rst_n``, then ``scan_in[16]``, ``scan_in[17]``, ``scan_out[16]``, ``scan_out[17]``
     - x = 1,556.64 and 1,561.44, then 1,566.24 to 1,580.64, at the hub's east edge
   * - south
     - Metal2
     - ``scan_in[4e+3:4e]`` and ``scan_out[4e+3:4e]`` of engine ``e``
     - x = 2,205.12 to 2,219.52 and 2,253.12 to 2,267.52, plus 1,255.20 for each engine, beside the engine's clock pin
   * - south
     - Metal2
     - ``rst_n``, ``test_mode``, ``scan_en``, ``clk``
     - x = 4,112.16, 4,116.96, 4,121.76 and 4,126.56, between ``u_engine1`` and ``u_engine2``
   * - east
     - Metal3
     - ``ring_in_data``, ``ring_in_ready``, ``ring_in_valid``, ``ring_out_data``, ``ring_out_ready``, ``ring_out_valid``
     - y = 2.10 to 18.06, at the south channel

The south channel (26.46 um high under the partitions) and the gaps between partitions (14.88 um) are plain and hold only the clock
trunk, ring, reset, scan and test wires and their buffers.

Power
-----

The block's supply pins are TopMetal2 straps across the whole width (x = 0.96 to 6,659.04 um), 5.0 um wide at a pitch of 90.72 um, 15
for ``VSS`` starting at y = 5.28 um and 15 for ``VDD`` starting at y = 14.28 um. The chip grid should join them along their length.
Inside, the grid is Metal1 rails, TopMetal1 straps of 4.0 um at a pitch of 62.76 um (the partitions' supply pins and the top's straps
in line with them), and Metal5 straps of 1.8 um at 12.0 um over the SRAMs.

The static IR drop allowed inside the block is 0.8% at the top and 1.2% in each partition, so the chip may drop no more than what is
left of the 2% per rail up to these pins. Sign-off found 0.050% at the top, fed at the TopMetal2 pins, and 0.063% in the partition,
fed at its TopMetal1 pins.

Clocks
------

``clk`` (115 MHz) and ``ring_clk`` (25 MHz) are asynchronous, and the only crossing is inside the register-ring node. ``clk`` enters
at x = 4,126.56 um on the south edge and ``ring_clk`` at x = 1,556.64 um. Both pins are driven in the constraints by ``sg13g2_buf_4``.
The table gives the late arrivals at every register and SRAM clock pin of the bank, measured from the block's clock pin with the
partitions' trees inside, with the derates of the constraints, as the clock arrival check (``make clock-skew``) reads them at the slow,
fast and typical corners, in build r26.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - first arrival (ns)
     - mean (ns)
     - last arrival (ns)
     - skew (ns)
   * - ``clk``, slow_1p08V_125C
     - 3.731
     - 3.948
     - 4.324
     - 0.594
   * - ``clk``, fast_1p32V_m40C
     - 1.592
     - 1.707
     - 1.925
     - 0.333
   * - ``clk``, typ_1p20V_25C
     - 2.361
     - 2.503
     - 2.765
     - 0.404
   * - ``ring_clk``, slow_1p08V_125C
     - 1.512
     - 1.791
     - 1.942
     - 0.431
   * - ``ring_clk``, fast_1p32V_m40C
     - 0.626
     - 0.754
     - 0.883
     - 0.257
   * - ``ring_clk``, typ_1p20V_25C
     - 0.940
     - 1.123
     - 1.263
     - 0.324

Both ends of the ``clk`` spread lie inside the partitions at every corner. The earliest pins are lane registers of the MAC band,
and the latest is a register of the clear counter (``clear_count``) next to the window SRAM, behind the partition's
``clkbuf_2_0_1_clk_regs``, whose net goes round the east end of the SRAM stack. The specification asks for an insertion delay of
5.1 ns or less and 0.6 ns of skew, and both are met at every corner, the skew at slow by 6 ps. No clock tree pin exceeds 0.5 ns of
slew in either mode at any corner (worst 0.303 ns at slow, at the input of ``u_engine0/u_coef_odd_u_macro_clkbuf_repeater1``). The
structure of the tree is given in the specification, section "Clock tree".

Port budgets
------------

A budget is the share of the period outside the block, for inputs and outputs alike. It counts from the mean clock arrival at the
block's registers, and the minimum delay is 0 at every port. Every input is driven by ``sg13g2_buf_4`` and every output loaded with 20
fF. ``shift`` keeps the functional budgets of the data ports, with both clocks at 40 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``rx_valid``, ``rx_start``, ``rx_pair``, ``rx_i``, ``rx_q``, ``rx_ready``
     - ``clk``
     - 3.9 ns of 8.695 ns
     - 3.9 ns of 40 ns
   * - ``ref_valid``, ``ref_pair``, ``ref_i``, ``ref_q``, ``ref_ready``
     - ``clk``
     - 4.3 ns
     - 4.3 ns
   * - ``res_valid``, ``res_start``, ``res_pair``, ``res_i``, ``res_q``, ``res_ready``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16 ns of 40 ns
     - 16 ns of 40 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 1.739 ns (20%)
     - 8.0 ns (20%)
   * - ``scan_en``
     - ``clk``
     - held at 0
     - 8.0 ns (20%), timed to every scan flop
   * - ``test_mode``
     - constant
     - held at 0
     - held at 1
   * - ``rst_n``
     - none in ``func``, ``clk`` in ``shift``
     - at most 8.695 ns to every reset synchronizer, no hold check
     - 4.9 ns to 30 ns, recovery and removal timed
   * - ``ring_rst_n``
     - none in ``func``, ``ring_clk`` in ``shift``
     - at most 20 ns to the ring reset synchronizer, no hold check
     - 4.9 ns to 30 ns, recovery and removal timed

In ``shift`` the reset window covers the tester's, which changes each reset from 10 ns to 30 ns after a rising edge of its clock at
the pins (interface manual, "Test mode"), for any insertion delay within the specification's. ``scan_out[17]`` is driven by a
ring-domain flop at the end of chain 17. In ``shift`` its budget counts from the mean arrival of
``ring_clk``, which launches it, and in ``func`` it falls under the bound between the two clocks.

Resets
------

Each level synchronizes ``rst_n`` and ``ring_rst_n`` itself (asynchronous assert, synchronous release through two flops), so both may
be driven asynchronously. The testbench's resets case applies each at its minimum length, alone and together, and passed in the
sign-off runs of both levels.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves
   * - ``rst_n``
     - 4 core cycles (35 ns)
     - The control state of the core domain (valid bits, counts, queue pointers and the registers of the interface manual) at once.
       After the release the engines clear their coefficient and window SRAMs (256 core cycles) and the top clears the loop-state
       SRAM. Every port but the ring holds ready and valid low until ``STATUS`` bit 0 is set.
     - The ring domain, which runs on and answers register requests with an error response while ``rst_n`` is low. The read data and
       response status of the register handshake. Data registers behind a valid bit.
   * - ``ring_rst_n``
     - 4 ring cycles (160 ns)
     - The ring domain, that is the framing, the ring port registers and the ring side of the register handshake. ``ring_in_ready`` and
       ``ring_out_valid`` are low while it is asserted.
     - The core domain and all traffic on the other ports. The held address, data and command of the register handshake, so a
       request cut short is done in full or not at all.

Test
----

The 18 scan chains run from ``scan_in`` to ``scan_out``. Shift with ``scan_en`` and ``test_mode`` at 1 and both clocks at 40 ns,
driven in phase from one source: chain 17 crosses from ``clk`` to ``ring_clk`` through a lockup latch, and the constraints time that
crossing as a path of one clock in ``shift``. ``test_mode`` opens every clock gate and passes the raw reset pins through the reset
synchronizers, so a chip-level reset must be held inactive while shifting, and ``rst_n`` or ``ring_rst_n`` at 0 in test mode puts
every flop of its domain that has a reset to its reset value at once. ``make scan-shift`` shifts 0011 and random patterns through all
18 chains of the final netlists (40 ns cycles, the ring clock 10 ns after the core clock, which only the lockup latch tolerates),
and then asserts each reset alone and both together with
``test_mode`` at 1 and checks every flop.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flops in each
     - contents
   * - 0 to 15
     - ``scan_in[4e+c]``, ``scan_out[4e+c]``
     - 900
     - chain ``c`` of engine ``e``
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - 3,915
     - top, core domain
   * - 17
     - ``scan_in[17]``, ``scan_out[17]``
     - 4,056
     - top, core domain, then the ring-domain flops behind the lockup latch ``scan_lockup_0``

SRAMs
-----

The 15 SRAMs are the kit's, with their BIST ports tied inactive. There is no memory test access from the block's ports. Their timing
comes from the kit's Liberty views, whose fast view is at -55 C (``fast_1p32V_m55C``) against -40 C for the standard cells
(``fast_1p32V_m40C``). The flow, sign-off and the project's checks pair the two at the fast corner, so every SRAM figure at the fast
corner is for -55 C. The slow (125 C) and typical (25 C) views match the standard cells'.

Antennas
--------

Every input of a hardened block has an antenna diode (``sg13g2_antennanp``) placed just outside the block beside its pin. This
covers the inputs of the partition's three SRAMs and, at the top, the inputs of its three SRAMs and four partitions. Inside the
partition a diode also stands beside each gate that an input port drives, and at the top beside each gate that a partition's output
drives. The router's antenna repair reads only abstracts, which leave out an SRAM's own wire behind a pin (up to 41% of the
cumulative limit) and give no figures for a partition, so these diodes are placed before global route
(``flow/scripts/macro_diodes.tcl``, ``port_diodes.tcl`` and ``partition_diodes.tcl``). An input driven only by a tie cell has no
diode, because each tie cell is placed beside the pin it drives. The links between neighbouring partitions have none either,
because each joins an output pin to the facing input pin across the 14.88 um gap and its driver joins it from below. Clock trunk
nets are repaired in their own route session. A trunk gate that session leaves over the limit gets a diode on the site west of it
in the top's ECO round, joined to the gate's pin by Metal1 (``flow/scripts/eco_trunk_antennas.tcl``).

``make antenna`` runs on each level's final GDS, which includes the metal and gates inside the SRAMs and partitions. It uses
the kit's antenna deck, edited at run time so that a diode or driver counts only from the layers that join it by then. The
installed deck counts a diode joined through any layer, so it passes a gate that had no protection while its lower metal was
etched. In build r26 neither level's final GDS (ECO variant) has a gate over a limit.

No diode is placed for the bank's own input pins, and the router's antenna repair counts only the bank's own wire behind them.
The chip's wire to each input pin must be protected at the chip level.

Estimates
---------

These figures rest on typical-only data or on abstract views, and are estimates:

- Parasitics. The kit's extraction rules are nominal only. Sign-off's slow and fast extraction are the nominal one with its
  capacitance scaled by 1.12 and 0.88, so every slow and fast figure of timing, slew and clock arrival rests on it.
- Power (51.2 mW a partition, 230.5 mW for the bank), static IR drop and supply current density are at the typical corner only, with
  the workload's activity from a simulation without cell delays, so glitch power is left out. The IR drop is static, with ideal
  supplies at each level's own pins, and the top counts each partition with the power of the partition's own run.
- The 150 ps limit on register clock pins is checked at the typical corner only.
- The top's sign-off times each partition by its Liberty timing view (setup +0.408 ns, hold +0.032 ns). The flat timing check below
  gives +0.208 ns and +0.018 ns.
- DRC and LVS of the top treat the partitions and the SRAMs as black boxes, and those of the partition its SRAMs. Sign-off's
  antenna check reads the same abstracts. Antenna figures that include the blocks' own metal and gates come from ``make
  antenna`` (section "Antennas").
- SRAM timing at the fast corner is at -55 C (section "SRAMs").

Hand-off views
--------------

``make handoff`` collects the views of each level in ``build/handoff/pcc_engine`` and ``build/handoff/pcc_bank``. They are taken from
the routed database and the GDS that sign-off checked and from sign-off's own extraction of that database, so they are collected after
sign-off. ``make signoff`` builds both levels, runs sign-off and the project's checks, and then runs ``make handoff-views``, which
collects without building anything. The collection stops and names the view when a view or its source is missing or empty. It also
stops when the last sign-off run of a level did not read the database and GDS handed on, and for the top the partition's LEF, Liberty
and GDS, as the file hashes in sign-off's report show. ``make handoff-test`` runs the collection on copies of the partition's sign-off
outputs, with an empty extraction, a missing one, one with a net that the database lacks and a report of another database, and passes
only when each of the four fails.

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
     - ``write_timing_model`` on the routed database, without derates, one corner a session, with the flow's extraction in the
       partition and sign-off's extraction of that corner at the top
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

The constraints of a mode (``flow/scripts/write_mode_sdc.tcl``) are the level's constraint file read with ``SIGNOFF_MODE`` set to the
mode, as sign-off reads it, in a session that holds the routed database, the Liberty of all three corners and the handed-on
parasitics. The session fails on any name in the parasitics that the database lacks. The constraints need neither the mode variable
nor the SDC procedures of the sign-off command that the constraint file sources. Clocks are propagated. Port delays count from the clock pin of the register
that lies nearest the mean clock arrival at all three corners (``-reference_pin``). Sign-off picks that register at each corner alone,
so its own constraints differ from these in that pin and nowhere else. Times are in ns and capacitances in pF, the units of the kit's
Liberty.

The timing models are written without port drivers and with zero clock source latency. The partition's three are the ones that the
top's sign-off read. The flow's settings of the top read no typical view of the partition, so the session that writes the top's
typical model is given it explicitly. The bank's own models need the margins of section "Timing on the bank's own views" at its
ports.

``make handoff-views`` collected all 13 views of each level in releases 1.3, 1.7 and 1.8, and the hash check passed at both levels.
From release 1.8 on it also writes ``build/handoff/final.md5``, the MD5 sums of both levels' final netlists and DEFs, and
``build/handoff/MD5SUMS`` over every collected file, so that a rebuild can be compared with a release. The
comparisons of the collected views were made on copies of runs p13 and p14 and were not repeated on later runs. There both netlists of
each level equalled byte for byte the ones that sign-off wrote of the same database, and the partition's netlist, slow parasitics and
``func`` constraints, read in OpenSTA without the sign-off command's SDC procedures, gave sign-off's slow setup and hold slack of run p13 (-0.025 ns and
+0.197 ns).

Timing of the top on the partition's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's timing views carry no derates. ``write_timing_model`` leaves them out of its arcs (release 1.7's views came out byte for byte
the same with the derates removed), and ``flow/scripts/write_views.tcl`` removes them before writing, so the level above derates each
delay arc once with its own OCV and aging derates. Each output has one clock-to-output arc, taken from the latest path, which the
level above uses for hold as well, and the setup and hold arcs at the inputs carry the partition's inside delays without derates. The
views are therefore optimistic for hold across the partitions' edges, and the flat figures below are the ones to trust there.

Sign-off times the top with each partition as its Liberty view, so its slack leaves out the paths inside the partitions. The flat
timing check (``make flat-timing``) reads sign-off's netlists and extraction of both levels, with the partition's parasitics under
each of ``u_engine0`` to ``u_engine3``, and times the whole bank in each mode at the slow and fast corners. Release 1.8:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup on the views (ns)
     - setup flat (ns)
     - hold on the views (ns)
     - hold flat (ns)
   * - ``func``, slow
     - +0.408
     - +0.208
     - +0.214
     - +0.201
   * - ``func``, fast
     - +3.363
     - +3.347
     - +0.032
     - +0.018
   * - ``shift``, slow
     - +1.416
     - +1.416
     - +0.214
     - +0.201
   * - ``shift``, fast
     - +5.857
     - +5.857
     - +0.032
     - +0.018

The flat setup figure at slow in ``func`` is the partition's own (+0.208 ns in its sign-off). ``make boundary-timing`` takes only the
paths through the partitions' pins, in ``func``, both ways:

.. list-table::
   :header-rows: 1

   * - corner
     - setup on the views (ns)
     - setup flat (ns)
     - hold on the views (ns)
     - hold flat (ns)
   * - slow_1p08V_125C
     - +4.992
     - +4.670
     - +0.214
     - +0.201
   * - fast_1p32V_m40C
     - +6.004
     - +5.892
     - +0.075
     - +0.018

The worst hold path at fast is the westward link from ``u_engine0`` into ``u_collection/link_data`` in both readings, 57 ps better on
the views (release 1.7: +0.082 ns on the views, +0.023 ns flat). A chip team that times the bank on its views should keep that much
hold margin at the partitions' edges, or time the bank flat.

Timing on the bank's own views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's timing models are written like the partition's, but with sign-off's extraction of each corner, which is also the SPEF
of the hand-off. Their delay arcs carry no derates, and each output has one clock-to-output arc, from the latest path, which a timer
uses for hold as well. The setup and hold arcs of the inputs, which include the recovery and removal of both resets, carry the
specification's derates (0.95 early and 1.09 late on cell delays, 0.95 and 1.05 on net delays), because a timer derates delay arcs
but never a check arc. The partition's views are still written without derates on any arc.

``write_timing_model`` leaves the derates out, so each corner's view is followed by a session of its own,
``flow/scripts/view_check_derates.tcl``, on the same database, extraction, constraints and libraries. It times each input alone from
the rising edge of its related clock, as ``write_timing_model`` does, and recomputes every check arc without derates. Each must equal
the written value within 1 ps, or the session stops and the view is removed, so that make writes it again. The session then
recomputes the arcs with the kit's ``derate.tcl`` and writes them into the view, and leaves the rest of the file unchanged. It reads
scalar setup, hold, recovery and removal arcs on a rising clock edge, the only check forms in these views, and stops on any other.

A chip timed on the views can still be optimistic at the bank's ports. The margins below must be added to the views at each port
group and corner: to the setup and hold arcs of an input, to the clock-to-output delay of an output for setup (late), and taken from
it for hold (early). They hold for a chip that derates the views' delay arcs as the specification asks and leaves their check arcs
as they are.

.. list-table::
   :header-rows: 1

   * - ports
     - clock, mode
     - checks
     - slow_1p08V_125C (ns)
     - typ_1p20V_25C (ns)
     - fast_1p32V_m40C (ns)
   * - ``rx_valid``, ``rx_start``, ``rx_pair``, ``rx_i``, ``rx_q``
     - ``clk``, ``func``
     - setup, hold
     - 0.29, 0.56
     - 0.26, 0.34
     - 0.25, 0.22
   * - ``rx_ready``
     - ``clk``, ``func``
     - late, early
     - 0.18, 0.10
     - 0.10, 0.14
     - 0.10, 0.18
   * - ``ref_valid``, ``ref_pair``, ``ref_i``, ``ref_q``
     - ``clk``, ``func``
     - setup, hold
     - 0.31, 0.55
     - 0.26, 0.33
     - 0.25, 0.23
   * - ``ref_ready``
     - ``clk``, ``func``
     - late, early
     - 0.15, 0.10
     - 0.10, 0.14
     - 0.10, 0.18
   * - ``res_valid``, ``res_start``, ``res_pair``, ``res_i``, ``res_q``
     - ``clk``, ``func``
     - late, early
     - 0.24, 0.10
     - 0.10, 0.14
     - 0.10, 0.20
   * - ``res_ready``
     - ``clk``, ``func``
     - setup, hold
     - 0.41, 0.52
     - 0.29, 0.33
     - 0.24, 0.24
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - ``ring_clk``, ``func``
     - setup, hold
     - 0.15, 0.41
     - 0.17, 0.26
     - 0.19, 0.17
   * - ``ring_in_ready``, ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``, ``func``
     - late, early
     - 0.20, 0.10
     - 0.10, 0.11
     - 0.10, 0.16
   * - ``scan_in``
     - ``clk``, ``shift``
     - setup, hold
     - 0.41, 0.57
     - 0.31, 0.35
     - 0.25, 0.25
   * - ``scan_en``
     - ``clk``, ``shift``
     - setup, hold
     - 0.53, 0.50
     - 0.10, 0.38
     - 0.10, 0.31
   * - ``scan_out[16:0]``
     - ``clk``, ``shift``
     - late, early
     - 0.24, 0.10
     - 0.11, 0.13
     - 0.10, 0.19
   * - ``scan_out[17]``
     - ``ring_clk``, ``shift``
     - late, early
     - 0.23, 0.10
     - 0.14, 0.10
     - 0.10, 0.11
   * - ``rst_n``
     - ``clk``, ``shift``
     - setup, hold (recovery, removal)
     - 1.07, 1.42
     - 0.53, 0.95
     - 0.27, 0.68
   * - ``ring_rst_n``
     - ``ring_clk``, ``shift``
     - setup, hold (recovery, removal)
     - 0.67, 0.33
     - 0.36, 0.22
     - 0.20, 0.15

The margins are the largest gap that ``make bank-views`` measured on the databases of builds r10 (commit c20bd8f, for the two
resets build r12, commit d4f4d82), r17 (commit e4f72d8) and r18 (commit a84f557), rounded up to 10 ps, plus 0.10 ns for a new
layout. Over those builds no gap rose more than 52 ps above the largest of the builds before it (``res_ready`` setup at slow, build
r17), so the allowance is about twice the largest rise seen. Where the view is pessimistic in every build, the margin is the
allowance alone. The ``rst`` margins are the largest of the table because, in those builds, the partitions' views carried no
removal arc for their ``rst_n`` pins, so the bank's view held only the removal of the top's own reset flops, while flat timing
reached every flop of the partitions through the bypass of their reset synchronizers. The check times the view in a netlist that holds only the bank, and the routed bank flat with sign-off's netlists and
extraction of both levels and the constraints of the mode. Both readings keep the specification's port drivers, loads and derates,
and time every port from the clock edge at the source with no delay outside and no uncertainty. An input's figures are its setup and
hold requirement, as the view's check arcs give them, and an output's its latest and earliest clock-to-output delay. The gap of a
port is the flat figure less the view's for setup, hold and late delays, and the view's less the flat figure for early delays, and
each group counts its worst port. The receive, reference, residual and ring ports are measured in ``func``, and the scan ports and
both resets in ``shift``, where the resets' recovery and removal are timed. ``test_mode`` is held constant in both modes and is not
measured. The views carry a recovery and a removal arc for each reset, and in ``func`` a chip treats both resets as asynchronous,
as the bank's own constraints do.

The margins were measured on views whose check arcs carried no derates, and they are kept. With the derated arcs they cover what
the views still leave out: the derates inside the partitions on paths that end at a partition's pin, whose check arc comes from the
partition's view, the clock port's driver, which the arcs, computed at an undriven edge, leave out, and the single clock-to-output
arc of each output. On build r26 the largest gaps are at slow: 0.045 ns at the receive, reference, residual and ring inputs
(hold of ``ring_in_data[4]``), 0.376 ns at the hold of ``scan_in``, whose chains 0 to 15 end in the partitions, 0.222 ns at the
removal of ``rst_n`` and 0.090 ns at the outputs.

The check clears the uncertainty between each pair of clocks as well as each clock's own, since a plain
``set_clock_uncertainty`` does not clear the 2.2 ns that ``shift`` sets between ``core_clk`` and ``ring_clk``.

The delay arcs stay as ``write_timing_model`` writes them. It takes no earliest path, and one arc for each output could carry a
margin only under one choice of derates at the level above, so the output margins stay in this table. ``make bank-views`` fails
when a gap exceeds its margin. ``make bank-views-test`` reads the fast corner's view against slow flat timing and must see the
residual outputs fail their late margin. ``make bank-view-derates-test`` writes a fast view afresh, alters the setup arc of
``ring_rst_n`` and must see the derate session stop on it.

Kit restriction
---------------

The flow runs on a copy of the installed IHP SG13G2 platform, which ``flow/kit/restrict_kit.sh`` writes to ``build/kit/ihp-sg13g2``.
The copy adds the aging derate, the transition and fanout limits and the clock trunk rule, and puts the routing tracks on the cells'
grid. The figures are the specification's.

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

A trunk net lies above the last buffer level: every load is a buffer, an inverter, a clock gate or the clock pin of a partition. A
net that reaches a register, a latch, an SRAM or a port is a leaf net and keeps the default rule.

Every directory of the platform (``cdl``, ``drc``, ``gds``, ``lef``, ``lib``, ``lvs``, ``verilog``) is a symbolic link to the
installed one, so the views and the DRC and LVS decks are used as issued. The platform's other files are copied unchanged.

The Makefile runs the script before any stage (``make build/kit/ihp-sg13g2/inputs.sha256``), and it can be run by hand with
``FLOW_HOME=/opt/orfs/flow flow/kit/restrict_kit.sh build/kit``, whose argument is the folder that receives ``ihp-sg13g2``. It hashes
the installed platform, the three files and itself, and does nothing when the hash equals the one stored in the copy. Otherwise it
builds a new copy beside the old one and checks that the DRC deck, the LVS deck, the technology LEF and the slow Liberty resolve in it
and that its track file is the restricted one. Only then does the new copy replace the old one.

Clock trunk report
------------------

The trunk report lists every trunk net of a level's routed database (``scripts/checks/trunk_report.tcl``) with its driver, its number
of loads, its wire length on Metal4, on Metal5, on other layers and at pins, its narrowest wire on Metal4 and Metal5 and its rule's
name and spacing, its number of clock-gate loads and its clearance. A wire counts as pin access when it lies within 1 um of a pin of
the net. Every trunk wire on Metal4 and Metal5 outside pin access is measured against every other shape on its layer: other nets'
wires and vias, special wiring, obstructions of cells, SRAMs, partitions and the block, and other nets' pins. A net fails when it is
not routed, has no non-default rule or one with less than twice the default width or spacing, has a wire narrower than twice the
default width or on another layer beyond pin access, has Metal4 over an SRAM, or comes closer to another shape than its rule's
spacing (0.42 um). The summary gives the worst clearance with its place and neighbour, the count of clearance violations by kind of
neighbour, the trunk nets that drive clock gates and the clock gates that drive registers directly.

``make trunk-report`` reruns it on the routed databases of both levels in ``build/`` (``make trunk-report-pcc_engine`` and ``make
trunk-report-pcc_bank`` for one level). It needs the kit copy, which the target makes first, and builds nothing else. Each run writes
the report to ``build/checks/trunk_report_LEVEL.txt`` and a summary to ``build/checks/trunk_report_LEVEL.log``, with the length on
each layer, the first 20 violations and the count of failing nets, and fails when a net fails. ``make trunk-report-test`` removes the
rule from the partition's trunk nets and must see the report fail, and ``make trunk-clearance-test`` puts a wire of another net
0.25 um beside a trunk wire on Metal4 and must see the report list it. The target ``pcc_bank-trunk-report`` is another report, of clock
arrivals at the top's trunk during the flow.

In release 1.8 (runs table, r9) the report passes at both levels. The route stage routes the trunk first and alone on Metal4 and
Metal5, the nets into clock gates among it, and holds it as special wiring while the other nets are routed, there and in the ECO
round. While it is held, each of its segments outside pin access carries a box grown by the rule's spacing less the default, because
the router keeps only the default spacing to special wiring. Without those boxes, release 1.7 had 55 clearances under the rule in
the partition and 53 at the top, and the nets into clock gates, then routed as leaf nets, failed the report on their layers (trial
t21). The router draws the last segments ahead of a pin at the default width, and ahead of the partitions' ``clk`` pins these reached
about 1.8 um from the pin, beyond pin access (release 1.6, runs table r7: 4 of the top's 2,436 trunk nets). The top therefore draws
those segments again at the rule's width after its trunk session, up to 0.5 um from the partition's edge, so that the wire keeps the
default width only within 0.8 um of each pin (runs table, t20). The summary lines of release 1.8, from the report of commit 788e78b,
which also counts the trunk nets that carry an antenna diode:

.. code-block:: text

   Worst clearance: 0.420 um (0.420 um required) on Metal5 at (647.110, 336.420), net clknet_0_clk_regs to trunk wire delaynet_80_core_clk.
   0 clearance violations, over 4789 trunk wire shapes measured against 119725 shapes in 7.5 s.
   968 trunk nets, 0 with a violation: pass
   Worst clearance: 0.420 um (0.420 um required) on Metal5 at (793.030, 345.660), net u_scheduler/u_dispatched_bank.g_pair\[34\].pair_clk to trunk wire clknet_leaf_115_clk_hub.
   0 clearance violations, over 12437 trunk wire shapes measured against 170392 shapes in 9.5 s.
   2860 trunk nets, 0 with a violation: pass

In release 1.5 (runs table, r6), with the trunk routed together with the other nets, 666 of the partition's 876 trunk nets and
1,782 of the top's 2,192 had Metal2 or Metal3 wire beyond pin access:

.. code-block:: text

   876 trunk nets, 666 with a violation. Wire on Metal4 30993.6 um, on Metal5 46573.5 um, on other layers 6740.5 um, at pins 919.0 um.
   2192 trunk nets, 1782 with a violation. Wire on Metal4 55491.0 um, on Metal5 76196.2 um, on other layers 18556.0 um, at pins 2083.3 um.
