Design review
=============

The plan was read against the requirements by reviewers who had no part in it, working concrete cases through it: ordinary
operation, limits, errors and mode changes, and budgets. The table keeps each fault that held, the fix made in the plan and the test or
run that covers it. Runs are named by their plusargs (see the verification plan); scripts by their make target. No requirement was
eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - All 48 pairs fill blocks in step. With whole-block slots, 48 complete blocks hold 48 of 64 slots, the next row needs 48 more,
       ``rx_ready`` falls for about 1,560 cycles and the bank drops to about 19.7 Msample/s.
     - serious
     - Receive storage allocated in 256 pieces of four samples, up to four to a block, each freed as its samples are sent.
     - ``+case=aligned``: ``block_cycles`` 260 or less, ready-low watchdog at 4,096 cycles.
   * - R2
     - Window word 117 is read on port A in the first cycle of a pass while port B writes its other half. The macro has no conflict
       handling and its behavioural model hides the fault.
     - serious
     - A port B write to the word that port A reads in that cycle is held one cycle.
     - Assertion in both two-port SRAM wrappers, active in every run; ``+case=ahead`` lands reference writes on the first and last
       word of passes.
   * - R3
     - A block counted as run at dispatch lets reference samples for the next block overwrite samples that the waiting block still
       reads, and the next header carries stale loop state.
     - serious
     - A block counts as run when its loop state is written back. The reference rule works from the residual count and the offset of
       the oldest unrun block.
     - ``+case=ahead``: reference source as far ahead as ``ref_ready`` allows while the pair waits behind another pair.
   * - R4
     - Receive paused, then 15-sample reference bursts for pairs 0 to 11: port B is busy with writes for about 180 cycles and passes
       starve.
     - serious
     - Extra window reads in fixed cycles of each pass; reference writes wait in the engine's input queue.
     - ``+case=ahead`` (burst phase), residuals equal to the model.
   * - R5
     - After a window move the wrapped tap is read once before it is cleared, so one to three residuals carry a stale product.
     - minor
     - In pass 0 after a move the wrapped tap contributes zero and is written back as zero.
     - ``+case=moves``, residuals compared sample by sample.
   * - R6
     - ``res_ready`` low for 64 cycles: 16 residuals reach the collection with no stop signal on the registered link and are lost.
     - serious
     - Residual queue per engine at the top, residual credits on the eastward link, a pass starts only with a credit, batched credit
       returns, a reserved entry for each loop-state write-back.
     - ``+case=aligned +res=stall``; queue overflow assertions in the engines and the collection.
   * - R7
     - Reference samples in 64-sample bursts per pair: pair 0's window fills, 47 pairs wait behind it, staging fills and the bank
       deadlocks.
     - serious
     - Stream contract (reference ``m`` only after receive ``m``); a breach is discarded and counted, and the pair passes through until
       re-armed. The stalled pair is dispatched first.
     - ``+case=breach`` (burst breach, no hang); ``+case=workload`` with late offsets under the ready-low watchdog.
   * - R8
     - ``ring_rst_n`` between the core's second and third synchronizer edges clears the held address and data while the request is
       still high, so the core writes 0 to register 0.
     - serious
     - Held address, data and command loaded a ring cycle before the request and not cleared by ``ring_rst_n``; four-phase handshake;
       an access cut short is done in full or not at all.
     - ``+case=resets``: each reset in every cycle of a register write and read, read-back of the addressed and other registers.
   * - R9
     - In shift mode a 0 shifted into a reset synchronizer's output flop resets the level and clears the chains.
     - serious
     - With ``test_mode`` at 1 each reset synchronizer passes its raw reset pin.
     - Scan shift simulation through all 18 chains (``make scan-shift``; build r26: every chain passes, and each reset asserted in
       test mode clears exactly its flops).
   * - R10
     - At ``d`` = 15 a further move wraps ``d`` to 0 and the window jumps 15 samples.
     - serious
     - ``d`` saturates at 0 and 15 with ``base`` and the drift counter held; sticky status bit and counter over the ring.
     - ``+case=moves``: echo delay ramped past both limits; model check ``test_model.py``.
   * - R11
     - A partition of 1,030 x 970 um leaves 603,000 um2 beside the SRAMs, so 320,000 um2 of cells is 53.1% before hold buffers.
     - serious
     - Partition about 1,070 x 970 um (49.9% before hold buffers), outline about 5,150 x 1,000 um.
     - Floorplan check in CI and the first placement's utilization (runs table).
   * - R12
     - The hub branch is about 950 um longer than a partition branch; adding length to match the partitions leaves hub registers 1 to
       1.5 ns late.
     - serious
     - Hub branch plus hub tree equal to partition branch plus partition tree; the hub branch is buffered for speed.
     - Flat clock arrival report over every register and SRAM clock pin at both corners (``make clock-skew``; build r26: spread
       0.594 ns at slow and 0.333 ns at fast, latest arrival 4.324 ns).
   * - R13
     - A clock gate driving eight scan flops gives 0.151 ns of slew at typical.
     - serious
     - Tree built to 150 ps at typical; a gate drives at most six flops or a buffer.
     - ``signoff run --only timing`` and the clock slew script (``make clock-slew``; build r26: sign-off's typical flop check passes
       at both levels, and 0 of 51,208 clock pins exceed 0.5 ns, worst 0.303 ns at slow).
   * - R14
     - A Via4 at 0.38 mA passes the kit's DC limit but not fifteen years.
     - serious
     - Current density held to 0.85 of the limits; junction temperature stated in the specification.
     - Current-density script over sign-off's current files (``make current-density``; build r26: no segment or via over 0.85 of
       the limits at either level).
   * - R15
     - The 512x32 reads in 6.56 to 6.86 ns at slow, leaving under 1 ns with derates.
     - minor
     - Output flops at the pins; SRAM clock pins no later than their output registers.
     - Slow-corner timing of every SRAM output path in the runs table.
   * - R16
     - Two blocks of one pair in a row: the loop-state round trip costs 16 to 22 idle cycles, or the second header carries stale state.
     - serious
     - The engine holds the loop state of its last block and a continued header uses it; tap energy is taken in pass 0.
     - ``+case=single``: one active pair per engine with a window move, ``block_cycles`` 260 or less.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Pairs 0 and 1 share engine 0. Pair 0's block is dispatched before any of its reference samples, and the engine waits for it.
       Pair 1's reference samples then fill its window, ``ref_ready`` falls with pair 0's samples behind pair 1's, and nothing moves.
     - serious
     - A block is dispatched only once every reference sample it can need has been taken. Window space is released as residuals are
       collected, so a single busy pair still runs back to back.
     - ``+case=ahead`` (the deadlock pattern, under the watchdog); ``+case=single``.
   * - S2
     - Blocks A1, B1, A2 on one engine: A2 is marked to continue while the engine holds B1's state.
     - serious
     - A header is marked to continue only if the pair's outstanding block was the last header sent to that engine; otherwise the pair
       waits for the write-back.
     - ``+case=ahead`` (two pairs interleaved on one engine), residuals equal to the model.
   * - S3
     - An echo with nearly all its energy in tap 16 moves the window for ever, because the halves swap at every move.
     - serious
     - Taps 14 to 17 are left out of both halves, and the difference of the halves is compared with a fraction of the total energy.
     - ``+case=moves`` (echo on tap 16, no move, status read); model check ``test_model.py``.
   * - S4
     - 32 taps of 20,000 and -20,000 against a reference of 127 sum to 162,560,000, which wraps a 28-bit accumulator to a negative
       estimate.
     - serious
     - Each lane product is rounded by two bits before the add, so the sum stays within 2^26.
     - ``+case=overflow``; model check ``test_model.py`` on the stated case.
   * - S5
     - The core reset clears the read data after the acknowledge has entered the ring synchronizer, and the ring returns zero as a good
       response.
     - serious
     - Read data and response status are loaded a core cycle before the acknowledge, are not cleared by ``rst_n`` and hold until the next
       request.
     - ``+case=resets`` (core reset in every cycle of a read).

Floorplan review at RTL freeze
------------------------------

The revised outline of about 5:1 (partitions of 1,240.32 x 1,288.98 um, bank of 6,660.00 x 1,319.64 um), the band sizing, the grid
and the clock balancing step were read against the requirements, the plan and the scripts by a reviewer who had no part in them. The
reviewer worked the cases on the databases of run e1, the first placement of the revised partition. Outlines, aspect ratio, grid
alignment of partitions, rows and link pins, the strap pitch, the channel height and the pin sides were found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The MAC band became two boxes (the strip and the corner east of ``u_coef_odd``). The release step clamped every added band
       buffer into the first box that the database returns, the corner, so 688 of 907 buffers stood more than 200 um from their
       loads and setup was 1.69 ns short after the tree.
     - serious
     - Each buffer goes to the nearest point of the box nearest to its loads. The band's density is also set (68%) rather than
       equal to the rest of the partition, since an even 43% let the lanes spread.
     - Run e2: setup after the tree and at sign-off, against e1.
   * - F2
     - 931,400 um2 of top cells over the hub's free area is 54.3%, over the 54% target, and the outline goal leaves only 11,198 um2
       of area to widen the hub.
     - serious
     - The top's tree builder takes sg13g2_buf_8 and buf_4 in place of buf_16 everywhere (125,000 um2 of clock buffers in p14), as
       in the partition. The hub is not widened.
     - Utilization check on the top of run e2.
   * - F3
     - The balancing step padded each SRAM's clock to 0.1 ns ahead of the latest register of the whole partition. u_coef_odd then
       switched at 3.006 ns, after every one of its read registers (2.924 to 2.946 ns), against the plan's rule.
     - serious
     - Each SRAM's target is its own earliest read register less 0.1 ns, taken after the registers are balanced. An SRAM already
       later keeps its place.
     - SRAM read path check (``make sram-paths``) and the tree report of run e2.
   * - F4
     - The balancing target was 3.016 ns, but the latest register ended at 3.170 ns behind a delay cell, so the step does not hold
       every register to 0.08 ns. Lags of 0.075 to 0.13 ns fall to sg13g2_buf_1 and overshoot.
     - minor
     - None in this release. The flat spread, not the step's own tolerance, is the target, and it is measured on the final layout.
     - Flat clock skew check on the final databases.
   * - F5
     - The utilization check counts open rows, so the partition's free area is 1,197,534 um2, not 1,203,500, and 622,479 um2 of
       cells is 51.98%, 239 um2 under the target.
     - minor
     - The specification quotes the check's figure. The clock buffer change recovers about 14,000 um2.
     - Utilization check on the partition of run e2.
   * - F6
     - The 64 loop-state read registers, 16.8 um wide, fixed in line with pins 11.24 um apart, overlap each other, and the 512x32
       outputs stand as close as 0.85 um.
     - minor
     - The registers of one SRAM alternate between two rows, on the site grid.
     - Capacitance at the SRAM outputs in the top's sign-off (electrical).
   * - F7
     - The specification put the clock root at the middle of the south edge (it is at 4,126 um of 6,660, between ``u_engine1`` and
       ``u_engine2``), and the trunk at the plan's 1,630 um (it is about 1,880 um, the hub branch about 1,440 um longer).
     - minor
     - Wording corrected in the specification.
     - None needed.

Hand-off review of release 1.7
------------------------------

Release 1.7 (commit 900b20f) was read as a hand-off is read for chip integration: constraints, floorplan, flow scripts, run
records and pictures. It was also rebuilt once from a clean checkout. Each finding below was worked on its own case and fixed at its
cause in release 1.8.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - In ``shift`` both levels held ``scan_en`` at 1 by case analysis, so the scan-enable tree to 22,371 scan flops was never timed
       at sign-off. The hold cuts between the clocks applied in ``shift`` as well, so chain 17's crossing through its lockup latch
       was not timed for hold, and its half period of margin was only asserted.
     - serious
     - ``scan_en`` is free in ``shift`` and timed with its budget to every scan enable. In ``shift`` the crossing bounds end at the
       data pins of the ring node's capture registers, so the scan crossing is timed within one clock, and ``scan_out[17]`` counts
       from ``ring_clk`` (counted from ``core_clk`` it missed hold by 1.65 ns). The tester's in-phase clocks are stated in the
       interface manual and the integration notes.
     - Sign-off timing in ``shift`` at slow and fast, and flat timing, before and after (trial t23); release 1.8's sign-off.
   * - H2
     - The trunk report took spacing from the rule and never measured it. On release 1.7 it finds 132 clearances under 0.42 um in the
       partition and 456 at the top (worst 0.220 um), 55 and 53 on nets under the rule, because the router keeps only default spacing
       to the held trunk. The nets into clock gates (82 and 495) lie above the last buffer level and were routed on Metal2 to Metal5
       at default width.
     - serious
     - The report measures every trunk shape's clearance and fails on it, and counts the nets into clock gates as trunk nets. The kit
       gives them the rule. While the trunk is held, each segment outside pin access carries a box grown by the rule's spacing less
       the default.
     - ``make trunk-report`` and ``trunk-clearance-test`` (a wire planted 0.25 um away); trial t21 (0 of 957 and 0 of 2,930,
       worst 0.420 um); release 1.8.
   * - H3
     - Releases 1.6 and 1.7 built different tops (2,450 and 2,451 trunk-rule nets, 11 cells) from the same flow, and the cause was not
       known.
     - minor
     - None in the flow. The builds part at the top's detailed placement, where OpenROAD's mirroring step mirrors 3,813 or 3,814
       flops from the same database, depending on the process's memory layout (thread count, environment, checkout path). Each
       release records the MD5 sums of both levels' final netlists and DEFs.
     - Trial t24; ``build/handoff/final.md5`` of release 1.8.
   * - H4
     - The scan-shift simulation held both resets inactive, so a reset bypass stuck inactive passed every test, and mutants
       ``pcc_engine`` 14 and ``pcc_bank`` 108, called unreachable, were reachable.
     - serious
     - ``make scan-shift`` asserts ``rst_n``, ``ring_rst_n`` and both with ``test_mode`` at 1 and checks every flop against the reset
       that the netlist gives it. The coverage exclusion on the bypass is removed.
     - ``make scan-shift`` and ``make scan-shift-test`` (bypass tied inactive, a reset pin tied high); trial t23; release 1.8.
   * - H5
     - The ring port registers stand in the hub, 4.4 mm from the ring pins, after attempts that moved all 142 ring registers or
       fenced the whole node (RSZ-2008, not diagnosed).
     - minor
     - Fourth attempt: the 20 port registers and their two clock gates alone, held east of ``u_engine3`` above the channel, with a
       reset net and a ring clock branch of their own. RSZ-2008 came from the resizer's rebuffering of the ring reset net (the
       test-mode reset mux ``_1675_``), when no buffering option met the limits in its first round; the fence had put that net's
       loads 5 mm apart. Routed, the attempt missed only the 150 ps typical clock-pin slew at 8 output registers behind an
       unbuffered clock gate (164 ps). Not in release 1.8, and the pending row stays.
     - Trial t22.
   * - H6
     - ``write_views.tcl`` applied the derates before writing the partition's views, and the top applies its own to them, so the
       views seemed to carry the partition's timing twice.
     - minor
     - ``write_timing_model`` leaves derates out: the views came out byte for byte the same without them. The script now removes them,
       and the integration notes give the timing across the partitions' edges flat and on the views.
     - ``make boundary-timing``; release 1.8.
   * - H7
     - Trial scripts no target used, a second ECO round that missed setup by 0.349 ns, ``u_loopstate``'s write-data registers about
       500 um from its pins, the aging convention unstated, and the typical corner of the clock arrival check not run.
     - minor
     - Scripts and the second round removed; the write-data registers held at their pins in global placement; the convention (1.05
       + 0.04, not 1.092) stated in the constraints document; the clock arrival check runs at typical too.
     - Release 1.8: ``make checks`` (clock arrival at slow, fast and typical).

Hand-off review of release 1.8
------------------------------

Release 1.8 (build of commit 4ee8e18) was read again as an integration engineer reads a hand-off, ahead of a functional ECO on the
next release's database, which must be the database that ``make`` rebuilds in any checkout. Each finding was worked at its cause
and fixed for release 1.9, built first as build r10 and signed off as the build of commit d558f23.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - J1
     - The top's detailed placement mirrored 3,813 or 3,814 flops from the same database, as the checkout path, the thread count or
       the environment moved the process's heap (trial t24), so a rebuild elsewhere could give another layout, and an ECO on a
       rebuilt database need not be an ECO of the release.
     - serious
     - OpenROAD's mirroring step is left out at both levels. The thread count is pinned at 7, so that two builds can run side by
       side.
     - Trial t25: two clean builds at two checkout paths, one with an extra environment variable, equal stage by stage and in
       the MD5 sums of both levels' final netlists and DEFs; build r10 of commit c20bd8f and its second build, and release 1.9
       (commit d558f23) and its second build, all with the same sums.
   * - J2
     - Release 1.8's trunk report, views and boundary table of record came from a later commit run on its databases, and at its
       commit two bad inputs passed their checks, so no single ``make`` of the handed-off state existed.
     - minor
     - ``make release`` builds, signs off and collects the hand-off, runs ``make checks-test`` and ``make scan-shift-test`` on the
       final databases, and runs ``signoff run --release`` on each level in a folder of its own. A release is one such run of the
       commit that carries every design, flow and check change, and only records follow it.
     - Build r10 (``make -j2 RECORD=1 release``; its top failed sign-off's lock check, mended in commit 0152a0d); release 1.9,
       whose steps after the top's sign-off ran by hand in the build's checkout in the target's order.
   * - J3
     - Flat clock spread at slow was 0.595 ns against 0.6 (release 1.7: 0.451), and the worst clock slew 0.431 ns (0.281).
       Compared with release 1.7 pin by pin: the partitions' registers switch 40 to 50 ps later, while ``u_rxbuf0``'s clock pins
       moved 158 ps earlier with their read registers (4.001 to 3.839 ns). The SRAM stood 0.26 ns ahead of its earliest read
       register in both releases, for a lead of 0.1, because one round of delay cells fell short of its target. The slew was at a
       dummy load of the partition's tree (``clkload4``), which stood 424 um from the rest of its net in both releases, where the
       tree builder had put it before its driver moved.
     - serious
     - A second round tops up each SRAM clock group on the padded arrivals, and every dummy load is moved beside its driver with
       the tree's buffers. Traced on build r10 (its record): the spread's ends are a hub branch that balancing left 0.141 ns over
       its target, since it pads only early branches, and ``u_loopstate`` 0.164 ns ahead of its read registers. A round that
       trims late branches is expected to bring the spread to about 0.51 ns and was not built.
     - Trial t25 (each SRAM group within 0.073 ns of its target at the clock tree stage); build r10: flat spread 0.574 ns at slow with ``u_loopstate``
       earliest, worst clock slew 0.261 ns.
   * - J4
     - Flat hold at fast was +0.018 ns on ``u_engine0``'s westward link, and the top's repair reads the partition's views, which
       read that path 57 ps better.
     - serious
     - The top's constraints derate the views' early delay arcs to 0.90 in place of 0.95 (57 ps over an arc of about 1.25 ns at
       fast), in the repairs and at sign-off. Flat timing has no view cells and is unchanged.
     - ``make boundary-timing`` on build r10: worst hold across the edges at fast +0.066 ns flat and +0.063 ns on the views (release
       1.8: +0.018 and +0.075).
   * - J5
     - The bank's own views, which go to chip integration, have one clock-to-output arc per output and no derates, and their
       optimism was never measured.
     - serious
     - ``make bank-views`` times the view alone and the routed bank flat at every port group, mode and corner. The integration
       notes give the margin to add (up to 0.74 ns, ``scan_en`` setup at slow), and the check fails where a build exceeds it.
     - ``make bank-views`` and ``bank-views-test`` on release 1.8's databases; on build r10, 3 of 72 rows exceeded them. Two
       were the check's own error (the uncertainty between the clocks left in, cleared in commit d558f23), and the margins are
       restated from r10's gaps. Release 1.9 passes all 72 rows.
   * - J6
     - In ``shift``, ``test_mode`` passes both raw resets to 5,772 reset pins, yet reset hold was cut in every mode, the shift
       crossing entries waived every path from the raw resets, and the interface manual gave the tester no reset timing.
     - serious
     - The interface manual gives each reset a window of 10 to 30 ns after its own clock's rising edge in test mode and a skew of
       1 ns between the clocks. In ``shift`` the resets have that window as input delays with no cut, the skew is added to the
       uncertainty between the clocks, and the reset crossing entries for ``shift`` are gone.
     - Sign-off timing and crossings in ``shift`` on release 1.8's databases (recovery and removal met by 4.9 ns or more);
       build r10 (top recovery +1.840 ns, removal +4.956 ns or more, with commit 0152a0d's windows).
   * - J7
     - The scan-shift run lagged ``ring_clk`` 10 ns behind ``clk`` while the tester drives them in phase, and the clock-slew test
       expected only the port's line, so a check that read no tree pin would have passed it. Planting a load inside the tree showed
       that the check did read such a load wrongly: OpenSTA, asked lazily from the clock ports, left out a load on a partition net.
     - serious
     - The scan-shift run is in phase, with the lag as a second case, and each bad input must fail in its own case. The clock-slew
       check finds every delay before it reads, and its test adds 1 pF on a leaf net of ``u_engine3`` and expects the register
       clock pins' lines.
     - ``make scan-shift``, ``scan-shift-test`` and ``clock-slew-test`` on release 1.8's databases and on build r10.
   * - J8
     - Mutant 103 of the top delays engine 3's first receive read after idle by up to 2 cycles, and the verification plan called it
       unreachable.
     - minor
     - None in the design. The scheduler's round-robin phase, which the specification leaves free, spreads the dispatch of a
       complete block over 96 cycles, so no bound at the ports can catch 2 cycles. The verification plan says so, with the figures.
     - Probe on the RTL: 100 rounds per engine from an idle bank, dispatch 8 to 103 cycles after the 16th receive transfer, first
       residual 51 + 4e cycles after dispatch; the mutant applied by hand.
   * - J9
     - The ring port registers stood in the hub, 4.4 mm from the ring pins. The fourth attempt (trial t22) missed only the 150 ps
       typical clock-pin slew at the 8 output registers behind one clock gate (164 ps), and the floorplan check's chain search
       stopped before chain 17's hops to the stack, which carry 12 and 13 buffers.
     - minor
     - Fifth attempt: the port registers stacked east of ``u_engine3`` as in the fourth, and each port clock gate with more than six
       flops cloned, each copy beside its run of flops (a buffer would make the gate's net a trunk net in the column). The chain
       search follows up to 24 repeaters, with its reason in the check.
     - Trial t26 on release 1.8's partition (sign-off passes all but the record, worst typical flop clock slew 101.9 ps) and
       ``check-floorplan-chain-test``; build r10 (sign-off passes all but the lock check; worst typical flop clock slew
       109.3 ps); release 1.9 signed off with it.

Tests at the ports of release 1.9
---------------------------------

Release 1.9 was driven at the ports of ``pcc_bank`` with traffic that the interface manual allows, and its documents were read
against the RTL. Two faults of the RTL, two points of the flow and its checks, and gaps of the documents were found. The fixes are
in release 1.10, build r13 of commit 2265308.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - A ``REARM`` of a pair whose reference samples lag its receive samples set ``F`` to ``R`` and let the scheduler send the
       pair's blocks as if they had their references. The engine's first pass then waited for a sample that never came, and the
       pair's next reference waited for window room at the head of the one reference queue, so every pair stopped for good. With a
       smaller lag the blocks ran on window words that were never written.
     - serious
     - A re-arm waits until the pair has no block outstanding and none that could be sent, then sets ``F`` to ``R``, and every
       unsent block of the pair that starts before ``R`` passes through (interface manual, "Registers"). The receive lane records a
       cleared out-of-step flag only at a block's first sample.
     - ``+case=rearm +test_mode=pulse``: re-arms at ``R`` = 80, ``F`` = 16 (pair 29), behind 22 blocks of engine 3 (pair 40) and
       with a partly received block (pair 29). Each hangs on release 1.9's RTL and passes on release 1.10's; the model's
       self-check fails a model that only sets the counts.
   * - K2
     - Under full load with each reference sample 0 to 2 cycles after its receive sample, engines idled up to 322 cycles after a
       block, against 4. Residual credits went only to the lowest-numbered engine with credits pending, engine 0's westward queue
       took a credit return for every freed entry, and a reference sample waiting for window room held ``ref_ready`` low for every
       pair.
     - serious
     - Credits go to the engine with most pending, and the engines batch their receive credit returns (release 1.10). A pair at
       ``D`` = 15 had only 14 samples of window lead over its residuals while the staging lets it receive about 31 ahead, so the
       engine's window now holds 80 samples a pair in the window SRAM's unused words, and the top takes a reference sample up to
       ``S - D + 45``. The engines' credit returns wait in counters and leave in link cycles that nothing else takes, so they
       hold no entry of the westward send queue (trial t33). The scheduler holds reference samples in four slots checked in turn,
       so a sample short of window room holds only its own slot (trial t35). A sample short of window room in every slot still
       holds ``ref_ready`` low for every pair. At the start of full load the receive port took a sample a cycle against the
       reference port's one every other cycle, so the reference samples of complete blocks fell hundreds of cycles behind. Build
       r22 takes receive samples at most every other cycle while the receive stream leads the reference stream by 32 samples.
     - ``FIGURE block_idle`` of the ``workload``, ``aligned`` and ``single`` runs and sign-off's goal ``bench_max_block_idle``:
       release 1.9 322, release 1.10 164, build r21a 1. With the two full-load segments of trial t36 (the start of full load, and
       a block-wise source) build r21a's RTL gives 714, and ``make block-idle`` 115 to 2,323 over seeds 1 to 12. On build r22's
       RTL every segment but the block-wise source stays within 3 at seeds 1 to 12, and that segment gives 230 to 1,485 (1,464 at
       seed 1), which stands in ``signoff/pending``. K2 is not mended for a block-wise source. More reference slots do not
       mend it (trial t37).
   * - K3
     - The bench measured throughput as a mean over one case, so gaps of hundreds of cycles disappeared in it.
     - serious
     - Per-block idle cycles at the ports in three runs, the aligned case in three segments (``CONTROL`` at reset, ``L`` = 0,
       receive offered in about 30% of cycles) and one pair on each engine.
     - Sign-off's bench check and goal on release 1.9's and release 1.10's RTL.
   * - K4
     - The top balanced its SRAM clock pins 0.1 ns ahead of their read registers, which the partition had dropped, and
       ``u_loopstate``'s port was the earliest end of the flat spread.
     - minor
     - No SRAM lead at the top, as in the partition.
     - ``make clock-skew`` and ``make sram-paths`` on release 1.10: flat spread 0.485 ns at slow (release 1.9: 0.574), earliest
       pin ``u_res_port.hold_data[23]``; worst SRAM read path +0.802 ns (``u_window``), ``u_loopstate`` +2.324 ns. Build r21a:
       spread 0.555 ns, earliest a register of ``u_engine1/u_sequencer``, no SRAM at either end; worst read path +0.262 ns.
   * - K5
     - The bank-views check left out ``rst_n`` and ``ring_rst_n``, though ``shift`` times their recovery and removal, and the views
       had no removal arc for either reset.
     - minor
     - The views keep both resets' recovery and removal arcs, and the check measures both resets in ``shift``.
     - ``make bank-views`` on release 1.10 (84 of 84 rows within their margins), and ``bank-views-test``, which must see a view
       without ``rst_n``'s removal arc fail. The margins set for the resets before the build were exceeded (``rst_n`` removal at
       slow 1.312 ns against 0.70), because the partitions' views have no removal arc on ``rst_n``, and are restated from the
       build's gaps.

Review of the 80-sample window
------------------------------

The change of K2 (an 80-sample window ring in the engine, the window rule ``S - D + 45`` and a send queue of five) was read against
the requirements and the plan by a reviewer who had no part in it. The draft reviewed placed each sample in the slot after the
pair's newest and counted a pass's slots back from the newest. The window rule, the overwrite margin, the index wrap, the first
samples after reset, the port conflict hold and the send queue's credits held in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - A pair with samples up to 99 is re-armed at ``R`` = 112 with ``d`` = 15. The first pass of block 112 needs only ``x(97)``, so
       it can start while sample 112 waits in the engine's reference queue. Counted back from slot 19 its taps read samples 97 to 64,
       counted back from sample 112's slot they read 85 to 52, so the residuals depended on timing inside the engine.
     - minor
     - The ring is addressed by the index, as if it counted on past 2^16: ``x(m)`` is in slot ``(m + 16 w) mod 80``, with ``w`` the
       pair's wraps modulo 5 (specification, "Engine"). Both orders then read the same slots.
     - Engine test ``rearm``: jumps of 15 and 4, and of 7 across the wrap, at ``d`` = 15, with the first pass started before the
       jumped sample is written (``FIGURE rearm ... (pass first)``), and ``rearm_prompt`` with it written first. Both give the
       model's residuals, and ``rearm`` fails on a copy of the RTL with the draft's slots.
   * - L2
     - The interface manual said that stale taps after a re-arm read the samples written before it in the order written, which the
       draft's skipped slot after an even jump broke.
     - minor
     - The interface manual ("Registers") gives the outcome from the slot of ``m``.
     - ``+case=rearm +test_mode=pulse`` against the model, whose expectations follow the same slot rule.

Review of the reference slots and the credit returns
----------------------------------------------------

The reference slots of the scheduler (trial t35) and the engines' credit returns outside the send queue (trial t33) were read
against the requirements, the plan and the specification by a reviewer who had no part in them, with benches of the scheduler
alone in Icarus. No full-bank run was made. The order of each pair's samples across the index wrap, lost and repeated samples, the
window rule with stale counts, the re-arm's quiet condition, the dispatch count, reset in mid-traffic and the credit counts of both
changes held in every case built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - Slots 0 and 2 hold samples of pairs 0 and 1 short of window room, and slots 1 and 3 samples of an engine without a reference
       credit. The flag of a failing window check then has a period of two cycles, as does the bit that gives the waiting pair its
       turn as scan candidate, and at one phase of the two the waiting pair is never the candidate, against every other turn in
       the specification's "Pair scheduler".
     - minor
     - A turn of the waiting pair that finds no failing check stays due until one does (build r22).
     - ``make scheduler-slots``: 200 candidate cycles of 400 at delays 0 to 3 (build r21a's sources: 0 at delays 1 and 3).
   * - M2
     - Four slots are full and one is accepted in the cycle in which a sample arrives. The free slots do not count the one
       leaving, so the sample is written nowhere, the count of held samples stays one high, and the assertion on a full queue,
       which exempts a cycle with an acceptance, stays silent. The bank's ``ref_ready`` keeps one slot free for a sample in flight,
       so the ports do not reach it.
     - minor
     - A slot whose sample is accepted is free for a sample arriving in the same cycle, and the assertion fires on any sample
       that finds no free slot (build r22).
     - ``make scheduler-slots``: 5 of 5 samples sent (build r21a's sources: 4 of 5).
   * - M3
     - A comment in ``pcc_engine_coll_stop.sv`` gives the one reference queue of the top as the reason that reference credits
       need no count.
     - minor
     - The comment gives the reference slots as the reason (build r22, same lines, no logic change).
     - Reading only.
   * - M4
     - Found by a trace of the block-wise segment of ``aligned`` at seed 1, on build r22's sources. Pair 8 has samples 110 to 113
       short of window room in all four slots from core cycle 192,109 to 193,888 (``S`` = 64, ``D`` = 0), and its block 4 is
       eligible, but engine 0's two header slots are full. The waiting pair is the scan candidate every other turn, engine 0 frees
       a header slot every 256 cycles, and each freed credit falls on a round-robin turn whose pair of engine 0 takes it (pairs 5,
       5, 4, 3, 2 and 1). Pair 8's block is sent only at 193,587, when the round-robin pair is not eligible, so the waiting pair
       was not dispatched first.
     - serious
     - A waiting pair found ready on its own turn but not sent keeps its engine's next header until it reaches the dispatch stage
       again. The block-wise segment then gives 422 to 721 idle cycles at seeds 1 to 12 (before: 230 to 1,485, and seed 4 rises
       from 230 to 542), still over 4, because the pair's refused samples wait for two of its blocks to run.
     - ``make scheduler-slots``, bench ``held``: every credit freed while the waiting pair is ready goes to it (5 of 5; build
       r22's sources: 2 of 6). ``make block-idle`` for the figures.

