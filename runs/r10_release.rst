Build r10: release build of commit c20bd8f, not signed off
===========================================================

Build r10 was to be release 1.9: the build of commit c20bd8f by ``make release``, in a fresh checkout with an empty build folder,
on this machine at the pinned 7 threads, in one start:

.. code-block:: sh

   git clone MAIN rel12 && cd rel12
   mkdir /var/cache/humite-rel12 && ln -s /var/cache/humite-rel12 build
   make -j2 RECORD=1 release

The build started at 04:02. The partition's ECO round ended at 04:57 and its sign-off at 05:25, the top's ECO round at
06:05 and its sign-off at 06:37. The project's checks, which ``make`` ran two at a time, were stopped at 06:42 and the rest of them
run by hand in the same checkout at six at a time, to finish within the working session; scan shift, four-state and the hand-off
collection followed in the build's own script. The release runs of ``signoff run --release`` were started by hand in the build's checkout, on the same commit, as soon
as each level's final database and views existed, each with an output folder of its own (``build/release/LEVEL``), so that they
ran beside the rest of the build.

A second clean build of the same commit ran beside it from 04:03 at a longer checkout path with one more environment variable
(``/var/tmp/repeat/second/checkout/rel12b``, ``HUMITE_SECOND_BUILD``, ``nice -n 19 make -j1 levels``). It ended at 06:36 with both levels routed, with their ECO rounds and views.
Every file of ``results/`` of both levels agrees with build r10's but for the same files as in trial t25 (checkout paths in
synthesis files, the extraction's date, the GDS time stamps, and the partition's ``5_1_grt.odb``), and the final netlists and DEFs
have the same MD5 sums (below).

Against release 1.8 the build carries the fixes of the hand-off review of release 1.8 (design review, J1 to J9): the mirroring
step left out and the thread count pinned (t25, :doc:`t25_repeat`), the dummy loads beside their drivers and the SRAM clocks
topped up, the views' early arcs derated at the top, the test-mode reset windows and tester skew in ``shift``, the scan-shift run
in phase, the clock-slew check's full delay calculation and its tree-pin test, the bank-views check, and the ring port registers
beside the ring pins (t26, :doc:`t26_ring_ports`).

Partition ``pcc_engine``
------------------------

``SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

Setup +0.158 ns at slow (release 1.8: +0.208), hold +0.041 ns at fast (+0.058); in ``shift`` setup +4.989 ns at slow and hold
+0.041 ns at fast, over 19,174 timed endpoints, 8 of them under an exception (274 before the reset windows of ``shift``). Clock
skew 0.275 ns (0.338), port skew 0.149 ns (0.184), mean clock arrival 2.594 ns at slow; worst flop clock slew 85.8 ps at typical;
50.8 mW; IR drop 0.061%; cell area 600,204 um2, 43,644 placed cells. The partition is byte for byte the one of trial t25, whose
flow differs only in the constraints of ``shift``.

Top ``pcc_bank``
----------------

``SIGNOFF FAIL pcc_bank (not signed off): 29 passed; failed: lock, record; not applicable: frozen, rebuilt, faults``
(the release run). The lock check failed on the reset windows of ``shift``:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail against: 1 files that are not locked set timing.port.against, which moves the locked budgets: signoff/pcc_bank.toml

Commit c20bd8f timed ``rst_n`` and ``ring_rst_n`` in ``shift`` from the clock at the pins (``against = "pin"``), which the
locked limits do not admit at the top's ports, since they give every port a budget from the mean clock arrival. Sign-off's
``--only`` runs on release 1.8's databases had left the lock check out, and the bench, design and lock run of CI passes the same
configuration because it reads no layout. Commit 0152a0d counts the top's windows from the mean clock arrival (4.9 ns to 30 ns,
which covers the tester's 10 ns to 30 ns at the pins for any insertion delay up to 5.1 ns). Run with it on this build's
databases, ``signoff run --only lock,timing,crossings`` passes at the top: lock, crossings, parasitics, electrical, corners, slack
(42 of 42), exceptions, clocks, constrained and sdc, with recovery in ``shift`` +1.840 ns at slow and +6.634 ns at fast and removal
+5.093 ns and +4.956 ns. The record check failed because ``runs/signoff.csv`` held release 1.8's figures (232 excepted endpoints
against 11,530 recorded, wire length 2.9615e+06 um against 2.8192e+06).

Every other check passed: setup +0.411 ns at slow and hold +0.050 ns at fast in ``func`` (release 1.8: +0.408 and +0.032); in
``shift`` setup +1.390 ns at slow and hold +0.050 ns at fast with commit 0152a0d's windows; clock skew 0.471 ns, port skew 0.349 ns,
worst flop clock slew 109.3 ps at typical; 230.2 mW, IR drop 0.050%; 46,755 placed cells, cell area 897,440 um2; DRC, LVS, routing
(0 router violations) and antennas clean. The ring port registers stand in the stack east of ``u_engine3`` (trial t26), with the
port clock gates split into two gates of 4 flops each:

.. code-block:: text

   ring clock: 44 hub sinks on ring_clk_hub, 6 port sinks on ring_clk_ports at (6651.5, 74.9) um
   ring clock: u_ring_node.u_in.u_gate.u_cell split into 2 gates of at most 4 flops
   ring clock: u_ring_node.u_out.u_port_gate.u_cell split into 2 gates of at most 4 flops

At the clock tree stage the SRAM clock groups stood 0.065 ns (``u_rxbuf0``), -0.018 ns (``u_rxbuf1``) and 0.051 ns
(``u_loopstate``) ahead of their targets after the second round, and the top's global-route repair inserted 158 hold buffers
(release 1.8: 124), the views' hold derate among the causes.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.158 ns at slow and +3.366 ns at fast, hold +0.177 ns at slow and +0.050 ns at fast (release 1.8: +0.018);
       shift (commit c20bd8f's windows): setup +5.040 ns at slow and +7.401 ns at fast, hold +0.177 ns and +0.050 ns: pass
   * - SRAM read paths
     - 15 of 15 met, worst +0.581 ns (``u_engine0/u_window``): pass
   * - clock arrival
     - ``core_clk`` over 22,185 pins: 3.814 to 4.388 ns at slow (spread 0.574 ns; release 1.8: 0.595, release 1.7: 0.451), 1.662
       to 1.890 ns at fast (0.228 ns), 2.422 to 2.781 ns at typical (0.359 ns); ``ring_clk`` 0.349, 0.220 and 0.270 ns; insertion
       at most 4.388 ns against 5.1: pass
   * - clock slew
     - 0 of 48,951 clock pins over 0.5 ns in either mode at any corner; worst 0.261 ns at slow (release 1.8: 0.431 ns at
       ``u_engine0/clkload4``), at ``clkbal_621/A``: pass
   * - utilization and plain channels
     - partition 50.1%, top 51.6%; widest plain channel 22.0 um and 26.5 um: pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - floorplan on the final layouts
     - 0 misses at both levels; chain 17 found through the stack, 4,056 flops: pass
   * - trunk report
     - partition: 901 trunk nets, 0 with a violation; top: 3,199, 0 with a violation; worst clearance 0.420 um at both: pass
   * - timing across the partitions' edges (``make boundary-timing``, run after the build)
     - worst hold at fast +0.066 ns flat and +0.063 ns on the views (release 1.8: +0.018 and +0.075), setup at slow +3.635 ns
       flat and +4.109 ns on the views
   * - bank views against flat timing
     - 3 of 72 rows over their margins: ``ring_in`` hold at slow in ``func`` (gap 0.297 ns, margin 0.16), ``scan_en`` setup in
       ``shift`` at typical (0.790, margin 0.16) and at fast (1.267, margin 0.05): FAIL

The earliest clock pin at slow is now ``u_loopstate``'s port A, and ``u_rxbuf0`` no longer leads the spread. The latest is a hub
register of the receive staging (``u_rx_staging/data0[31]``, 4.388 ns), where release 1.8's was a register of ``u_engine1``
(4.177 ns): the whole core clock switches about 0.17 ns later on average (mean 4.098 ns against 3.932). The spread is 21 ps
smaller, but not back at release 1.7's, and the later hub and partition registers were not traced.

The bank-views margins were taken from release 1.8, whose ring port registers stood in the hub. With them beside the ring pins,
the ring inputs' hold and ``scan_en``'s setup in ``shift`` read differently on the views, and the margins must be measured again on
this layout before a release; the causes were not looked into.

Traces on the build's databases
-------------------------------

Both were made after the build, in OpenSTA at one thread, with the sessions of ``make clock-skew`` and ``make bank-views`` run
by hand on build r10's files (and on releases 1.7 and 1.8 for the clock), whose unmodified sessions repeated the logged figures
exactly.

Clock spread. The whole core clock is 0.206 ns later on average than in release 1.7, and that part does not widen the spread: at
the tree stage the partitions' latest register lagged the hub's by 0.544 ns (1.7: 0.341), because the partition's tree is 0.104 ns
faster and the hub's latest unpadded branch 0.098 ns later (not traced), so the trunk took four pads where 1.7 had one, and the hub's
balancing target rose with it. The spread grew 0.123 ns at its two ends:

.. list-table::
   :header-rows: 1

   * - end
     - release 1.7 (ns)
     - build r10 (ns)
     - cause
   * - latest pin
     - 4.150 (``u_engine1`` receive queue)
     - 4.388 (``u_rx_staging/data0[31]``)
     - the data0 clock gate's branch stood 0.141 ns over its target at the tree stage, and balancing pads early branches only;
       routing added 0.377 ns to it (hub median 0.163) on a 1,044 um leaf net, 0.066 ns past the latest partition register
   * - earliest pin
     - 3.699 (``u_loopstate`` port A)
     - 3.814 (the same)
     - 0.164 ns ahead of its earliest read register (1.7: 0.123); the second SRAM round leaves a group under 0.075 ns over its lead
   * - latest partition register
     - 3.919
     - 4.322 (``u_engine2``)
     - about 0.03 ns from the ring clock's port branch on Metal5 beside the east trunk, which carries 20 to 45% more capacitance

Shifting r10's arrivals, a round that takes the last pad off a gated branch more than the tolerance over its target would bring the
spread to about 0.51 ns, and one more buffer ahead of ``u_loopstate``'s leaf to about 0.44 ns. Neither was built.

Bank views. The ``scan_en`` setup gaps at typical and fast came from the check: ``set_clock_uncertainty 0 [all_clocks]`` leaves the
2.2 ns that ``shift`` sets between ``core_clk`` and ``ring_clk``, so the flat reading at a ring register in the hub
(``u_ring_node.position[2]``) carried it and the view's did not. Cleared pair by pair, the gaps are -0.157 ns at fast and -0.024 ns at
typical; at slow the flat figure is a core flop in ``u_engine3`` and the gap (0.426 ns) is the derates'. The ring inputs' hold gap
at slow (0.297 ns) splits into 0.176 ns of derates, 0.058 ns from the clock port's driver, which the view's arcs leave out, 0.057 ns
from sign-off's capacitance scaling and 0.006 ns of other differences. Commit d558f23 clears the uncertainty in the check and
restates the margins.

Checks of the checks
--------------------

``make -k checks-test scan-shift-test`` was started by hand in the build's checkout at 06:24, on the final databases, while the
top's sign-off ran. Every check failed on its bad input (``flat-timing-test``, ``sram-paths-test``, both cases of
``clock-slew-test``, the slow port edge and 1 pF on a leaf net of ``u_engine3``, ``clock-skew-test``, ``utilization-test``,
``current-density-test``, ``trunk-report-test``, ``trunk-clearance-test`` and ``bank-views-test``) but ``handoff-test``, which
found no trunk report yet, because the checks that write it had not run; run again at 06:55, after the hand-off collection, its
four cases failed as they must. ``make scan-shift-test`` passed: the chain without its lockup latch passes in phase and fails with
the ring clock 10 ns late (4 chains wrong), a cut chain link and a reset pin tied high are caught by the netlist trace, and the
partition's bypass tied inactive fails in both clock cases (32 chains). ``make scan-shift`` in the build's own script passed in
both clock cases, with each reset asserted in test mode, and ``make four-state`` and the hand-off collection passed.

Sums of the final views
-----------------------

``build/handoff/final.md5`` of build r10, and the same files of the second build:

.. list-table::
   :header-rows: 1

   * - file
     - build r10
     - second build
   * - ``pcc_engine`` ``eco/6_final.v``
     - 8321f40b3398bbdce94388554c5417e8
     - 8321f40b3398bbdce94388554c5417e8
   * - ``pcc_engine`` ``eco/6_final.def``
     - 532155458920a35a43e08bfdb33119b1
     - 532155458920a35a43e08bfdb33119b1
   * - ``pcc_bank`` ``eco/6_final.v``
     - e1854b1afa3aa4008a6c8205e4fabe20
     - e1854b1afa3aa4008a6c8205e4fabe20
   * - ``pcc_bank`` ``eco/6_final.def``
     - 0f4439100fc4f4e4664a88e92b7122c8
     - 0f4439100fc4f4e4664a88e92b7122c8

The partition's sums are also those of trial t25's two builds of commit 54249ee, whose partition flow differs only in the
constraints of ``shift``.

Release runs
------------

Started by hand in the build's checkout on commit c20bd8f, each with an output folder of its own, the top with ``-D variant=eco -D
engine_variant=eco``:

.. code-block:: text

   SIGNOFF PASS pcc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL pcc_bank (not signed off): 29 passed; failed: lock, record; not applicable: frozen, rebuilt, faults

On the same databases with commit 0152a0d's configuration (``--only lock,timing,crossings``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 128 s
   PASS  sdc          23 of 23 items passed, 201 s
   SIGNOFF PARTIAL pcc_bank (not signed off): 10 passed; not run: design, bench, coverage, ...

Build r10 is therefore not a release. The lock fault is mended in commit 0152a0d, the bank-views margins are to be measured again
on this layout, and ``runs/signoff.csv`` now holds this build's figures, which a clean build of the mended commit is expected to
repeat, since the mend touches only the constraints of ``shift``.
