p7: the partition routed
========================

Run p6 stopped at global route with an overflow of 2,001, all of it vertical over the SRAM stack. Global placement had put each MAC
lane's multipliers on both sides of the stack, between the samples from the window unit in the south band and the coefficients in the
MAC band. p7 (commit 4820ff5) keeps the floorplan and changes how the logic is placed and how the tree is finished. The partition then
routed without a violation.

Placement
---------

During global placement an exclusive fence holds the lanes, the coefficient unit, the accumulator, delay tracking and the ties of the
coefficient memories in the MAC band. The coefficient unit and the accumulator are kept as modules in synthesis for this. The fence is
removed before repair and legalisation, because buffers added later join no group and would be pushed out of it. The first try still
overflowed (3,130) because the buffers that timing-driven placement keeps also join no group: 853 of them had been pushed to the south
band, with their lanes' loads in the MAC band.

.. code-block:: text

   mac band: 28241 cells, 307356 um2 in 442148 um2 (69.5%)
   mac_band: 853 added cells moved into the band

Those buffers are now moved back to the middle of the cells that they connect before the fence is dropped. A second try overflowed by
250 on five nets, ``u_window_unit.update_sample``, registers in the south band that drive the lanes. The router took the overflow
over the stack rather than a detour through the east column. Before global route, every net with pins on both sides of the stack now
gets a buffer in the east column that drives the far side (85 nets).

Clock tree
----------

Repair after the tree now runs in a session of its own (``tree_stage.tcl``). Inside the tree builder's session, and in any session that
had set the placement padding, the first parasitics estimate after a legalisation stopped with EST-0104. ``insert_buffer`` stops with
the same message, so the SRAM clock buffers go in through the database. Each SRAM's two clock pins now have a ``sg13g2_buf_8`` of
their own, driven from an ungated tree net that switches 0.25 to 0.5 ns before the SRAM's read registers. Clock gates more than 30 um
from the root buffer of their branch are moved beside it (4 gates).

.. list-table::
   :header-rows: 1

   * - figure (placement parasitics)
     - p6
     - p7
   * - setup / hold WNS after repair, slow
     - +0.94 / +0.06 ns
     - +0.54 / +0.05 ns
   * - arrival spread, flops and SRAMs, slow / typical / fast
     - 0.84 / 0.64 / 0.59 ns
     - 0.80 / 0.62 / 0.49 ns
   * - latest arrival, slow
     - 3.01 ns
     - 3.05 ns
   * - SRAM clock-pin slew, typical
     - 0.154 ns
     - 0.033 ns
   * - worst flop clock-pin slew, typical
     - 0.108 ns
     - 0.168 ns
   * - hold buffers
     - 1,173
     - 760

The worst flop clock pin, ``u_sequencer.write_base[2]`` at 0.168 ns (typical), hangs on the west branch of ``u_write_gate``'s tree, 730 um
from its buffer, while its neighbours are on the east branch. The same branch holds the latest arrival (3.05 ns). The spread is still
over the 0.6 ns target at slow.

Routing
-------

.. code-block:: text

   Total           801357        279470           34.87%             0 /  0 /  0
   worst slack max 0.01
   worst slack min 0.04
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global route repaired setup and hold again (75 hold buffers) and antennas (60 violations to none). 186 diodes stand at the partition's
inputs. Detailed routing needed three iterations and one antenna round: 1,966,658 um of wire and 278,203 vias, none of either on
TopMetal1 or TopMetal2. The GDS, netlist, SPEF and the partition's slow, fast and typical views were written from this database.

Metal density fill was not run (the platform step copies the database unchanged).

Sign-off
--------

The first whole ``signoff run`` of the partition, on this database, passed 25 checks, DRC and LVS among them, and failed four:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
         fail slew/func/slow_1p08V_125C: 144 pins over; worst stack_buffer_43/A 1.535 ns (at most 1)
         fail fanout/func/slow_1p08V_125C: 4 pins over; worst clkbuf_0_u_coll_stop.in_clk/X 16 (at most 8)
         fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_out[0] ...
   FAIL  slack        32 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.55369 ns, u_window_unit.filter_sample[28]$_DFF_P_/Q to g_lane[1].u_lane/qi[22]$_DFF_P_/D
         fail hold/func/fast_1p32V_m40C: -0.08271 ns; 19 of 7473 endpoints miss
   FAIL  gatesim      0 of 20 items passed
         fail synth/case=workload: fails from seed2 ... engine 0 credit above its queue depth
   ERROR record       runs/signoff.csv has no row for pcc_engine
   figures: synth_cells=34578 cell_area_um2=6.1982e+05 wire_length_um=1.9667e+06 power_mw=55.927 setup_slack_ns=-0.55369
   SIGNOFF FAIL pcc_engine (not signed off): 25 passed; failed: gatesim, slack, electrical, record

The setup miss is the sample path from the window unit through the east column into the lanes' multipliers. At global route it
read +0.01 ns. The extracted wire is slower, and the sample fans out through chains of ``sg13g2_buf_1`` that repair had no reason to
size up. The slew misses are on the same kind of long nets, among them the stack-crossing buffers. Four root buffers of gated branches
drive 16 loads. The scan ports that stitching added after port buffering meet flops directly. The gate-level failure was not the
partition's: the top's RTL, which the bench wraps round the partition's netlist, judged credit counters in the first clock edge while
they were still in reset, from a random start state. The reset synchronizer's second stage powered up at 0, so the synchronized reset
had no falling edge to act on in simulation. The top's seven queue and credit checkers and the bench's port monitors now wait until
reset has acted, and every gate-level run then passed from the same start states (a patched copy, 40 of 40 runs).

The fixes went into the flow, and the partition was run again from the clock tree (p9): clock buffers over eight loads are split and
the scan ports get buffers right after the tree, and repair at global route works to margins of 0.4 ns for setup, 0.1 ns for hold,
30% for slew and 20% for capacitance.

An ECO on this database (``flow/scripts/eco.tcl``: sign-off's parasitics, the same edits, repair, incremental global route and
detailed route) was tried first and is not used. Its repair ran on wire-load estimates for the nets it changed (EST-0027), and on its
result sign-off found 104 clock nets with partial parasitics, hold misses up to -0.26 ns and 12 antenna violations.
