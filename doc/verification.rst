Verification plan
=================

The bank is verified by a self-checking testbench of ``pcc_bank`` that drives the ports and compares every residual and register read
with the reference model. The model (``model/``) is bit-accurate to the specification and writes each run's stimulus and expected
results into ``tests/cases/``. The testbench is written from the specification and the interface manual and does not look inside the
design. ``pcc_engine`` is tested where it stands, as ``dut.u_engine0`` to ``dut.u_engine3`` of the same runs.

Case files
----------

Each run reads one case, ``tests/cases/NAME.stim`` and ``tests/cases/NAME.exp``. Both are text, one item a line, fields separated by
single spaces, numbers in hexadecimal without a prefix. Lines starting with ``#`` are comments.

Stimulus lines, in the order in which the model applies them:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``R pp s iii qqq``
     - receive sample: pair ``pp``, start flag ``s``, 12-bit ``i`` and ``q``
   * - ``F pp ii qq``
     - reference sample: pair ``pp``, 8-bit ``i`` and ``q``. The testbench offers it only after the pair's matching receive sample has
       been taken (the stream contract), counting receive lines of that pair before it in the file. A line of a pair whose receive
       lines are all matched already is a breach that is offered in order, which the ``counters`` case uses for a stream of breaches.
   * - ``B pp ii qq``
     - reference sample sent as a breach: offered once every earlier stimulus line has been taken, and no later receive or reference
       line is offered before it has been taken
   * - ``W aaaa dddd``
     - register write over the ring; later lines wait for its response
   * - ``Q aaaa dddd``
     - register read over the ring, expecting ``dddd``; later lines wait for its response
   * - ``S``
     - barrier: every earlier line has been taken and every residual it causes has left ``res_`` before any later line starts
   * - ``I nnnn``
     - idle: after the barrier semantics of ``S``, wait ``nnnn`` core cycles more
   * - ``P oo d r``
     - pacing: after the barrier semantics of ``S``, each later receive line is offered in about ``oo`` percent of the cycles in
       which none is pending (``64`` holds ``rx_valid`` at 1), and each reference line is offered a random 0 to ``d`` cycles after its
       receive sample was taken, or as soon as the line before it was taken if that is later. The run's random valid gaps stop.
       With ``r`` at 1 ``res_ready`` is held at 1 from there on, so that the ready-low limit applies. Without a ``P`` line a
       reference is offered once its receive sample has been taken.
   * - ``X c nnnn`` or ``X r nnnn`` or ``X b nnnn``
     - reset of the core domain (``c``), the ring domain (``r``) or both (``b``) for ``nnnn`` cycles of that domain's clock, asserted
       while the earlier lines are still being driven. At a core reset the testbench abandons the earlier lines not yet taken and drops
       the expected residuals not yet seen, then waits for ``STATUS`` bit 0 (polled over the ring) before the next line. The model
       returns the core domain to its reset state there. A ring reset alone changes nothing in the model.

The ``R`` and ``F`` lines drive two independent port processes, so receive and reference samples flow in parallel, each in file order.
Register lines run on a third process in file order, and ``S``, ``I``, ``P``, ``B`` and ``X`` lines hold all three. The lines
between two of these form a segment of traffic.

Expected lines, one residual each, in the order in which the model produces them:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``E pp s iii qqq``
     - residual of pair ``pp``: start flag ``s``, 12-bit ``i`` and ``q``

Residuals of one pair must arrive in the order of their lines. Residuals of different pairs may interleave freely. Every expected line
must be met by the end of the run, and no residual may arrive without one.

Checks in every run
-------------------

Besides comparing residuals and register reads, the testbench follows each pair's receive count, reference count and newest
reference index at the ports, and fails when residual ``n`` of a pair in step leaves before a reference with index ``n - 15`` or
later has been taken, since a pass starts only once the window holds ``x(n-d)`` and ``d`` is at most 15. The check is off for a pair
after a breach and while a re-arm of the pair is under way. A re-arm answered done turns it on for the blocks that start at or after
the pair's receive count, because the earlier blocks not yet sent pass through, unless a reference of the pair was taken while the
re-arm was under way, in which case it stays off until the next core reset. It also holds the ready-low limit, the handshake
rules of ``res_`` and ``ring_out_`` and the ring's byte rule, and has a watchdog. A run stops after 400,000 core cycles, or after eight
cycles a stimulus line if that is longer.

With ``+test_mode=pulse`` the testbench raises ``test_mode`` for 1 ns at each ``I`` line, after the barrier, with ``rst_n`` and
``ring_rst_n`` high and both clocks low. The reset synchronizers then pass a high reset pin and no clock edge reaches a register, so the
specification expects no change, and the run goes on against the model as if the pulse had not been there.

Runs
----

Sign-off's bench check runs the twelve runs below on the RTL, and repeats them on the netlists and for every mutant.

.. list-table::
   :header-rows: 1

   * - run (plusargs)
     - what it shows
   * - ``+case=workload``
     - all 48 pairs at full rate with echoes on every pair: residuals equal to the model, ``FIGURE block_cycles N``,
       ``FIGURE block_idle N``, power activity
   * - ``+case=stall +res=stall``
     - ``res_ready`` low for 20,000 cycles, then random: no residual lost or repeated, ``block_cycles`` recovers (R6). The case is
       the first segment of ``aligned`` alone.
   * - ``+case=aligned``
     - block starts aligned across all 48 pairs at full rate, 10 blocks a pair in each of three segments, with each reference
       sample offered 0 to 2 cycles after its receive sample: ``CONTROL`` at its reset value, then with ``L`` = 0, then with receive
       samples offered in about 30% of cycles. ``block_cycles`` 260 or less, ``FIGURE block_idle N``, no ready low beyond the
       limit (R1). Then four segments of full load from a core reset (below)
   * - ``+case=ahead``
     - a reference source running as far ahead as ``ref_ready`` allows while the pair's block waits behind another pair's; receive
       paused with 15-sample reference bursts for pairs 0 to 11 (R3, R4); a block dispatched before its reference samples
   * - ``+case=single``
     - one active pair per engine, 36 blocks each, with each reference sample offered 0 to 2 cycles after its receive sample and
       four window moves: ``block_cycles`` 260 or less across block boundaries (R16), ``FIGURE block_idle N``
   * - ``+case=moves``
     - echo delay ramped past both window limits with non-zero edge taps: ``d`` saturates, edge status set, residuals equal to the
       model (R5, R10); an echo centred on tap 16 does not move the window
   * - ``+case=breach``
     - a 64-sample reference burst before its receive samples (R7): breach count, pass-through, re-arm; pair numbers over 47; block
       start inside a block
   * - ``+case=ring``
     - register reads and writes of every register class, reset values of the pairs at the engine edges, loop-state access;
       writes and reads of idle pairs' configuration and loop state while other pairs' blocks run
   * - ``+case=resets``
     - each reset alone in mid-traffic, both together, at the minimum length from a random start state, an access in the first cycle
       after each reset ends, and a reset in each cycle of a ring transfer (R8); edge events and breaches on all 48 pairs
       followed by a core reset and reads of every pair's registers; a window lookup chain on every local pair; step shifts of 5 and 8
       to 11 on two pairs of every engine
   * - ``+case=overflow``
     - large coefficients with a weak reference that then returns strong: the estimate keeps its sign and the residual saturates;
       an echo tap of 18 - 18j on one pair, beyond the 16-bit coefficient range, so that its coefficient saturates at both limits
   * - ``+case=index``
     - pair 0 (``d`` = 15) alone past sample 4,096, then re-armed twice five samples into a block, with its next reference held
       back behind 400 receive samples of pair 63. A re-arm passes the partly received block through, so the block is not sent
       before its references and engine 0 holds no pass of it (partition mutant 23, below)
   * - ``+case=rearm +test_mode=pulse``
     - eight re-arms of pair 5, each five samples into a block: four while the reference port is idle, so that ``ref_ready`` rises in
       cycles that take nothing, and four while references of pair 17 are being taken; nine ``test_mode`` pulses at the ``I`` lines.
       Then, after a core reset and with ``res_ready`` at 1, re-arms of pairs whose reference samples lag their receive samples,
       each with the pair's streams paused from the request to its response (below)

The re-arms with lagging references follow the specification's rule that a re-arm waits until the pair has no block outstanding
and no complete block that the dispatch rules would send, and then passes through every block that starts before the receive count
``R`` and has not been sent. Each must end with every complete block answered and no ready low beyond the limit:

.. list-table::
   :header-rows: 1

   * - re-arm
     - counts at the request
     - blocks that pass through
   * - pair 29, after one block with its references and 64 receive samples without (``d`` = 0, every register at its reset
       value)
     - ``R`` = 80, ``F`` = 16
     - 1 to 4, then pairs 29 and 17 stream four blocks each with each reference right after its receive sample
   * - pair 40, behind two blocks of each other pair of engine 3, with 64 receive samples and the first 48 references, each
       offered 0 to 2 cycles after its receive sample, so that ``ref_ready`` holds them back
     - ``R`` = 64, ``F`` = 48, block 2 complete with its references and not yet run
     - 3, after block 2 has run normally; then pairs 40 and 17 stream on
   * - pair 29, 21 receive samples and 10 references after its ninth block
     - ``R`` = 165, ``F`` = 154
     - 9 (six references short) and 10 (partly received); block 11 runs on the window as it stands

The four segments of full load at the end of ``aligned`` each start with a core reset and offer all 48 pairs in turn from sample
0, with ``rx_valid`` and ``res_ready`` held at 1 and each reference sample offered 0 to 2 cycles after its receive sample. A pair
gets ``d`` = 15 by a ``LOOPSTATE`` write of word 3 before the traffic. The first two missed the idle bound on earlier sources, and
trials t33, t35 and t37 in the runs table record the mends. The last, a block-wise source, misses it on the present sources, and
sign-off's goal ``bench_max_block_idle``, which judges all four through the ``aligned`` run, fails on it (``signoff/pending``). The figures are
those of seed 1, the run in sign-off's list. ``make block-idle`` builds the same testbench in Verilator, runs
``aligned`` at seeds 1 to 12 and fails when any block has more than 4 idle cycles. It takes about 3 minutes and runs outside CI
and ``make signoff``. On the present sources it fails at every seed on the last segment, and every other segment stays within 3.
``make block-idle-test`` runs seed 1 against a bound of 0 and passes only
when that fails.

``make scheduler-slots`` runs three benches of ``pcc_scheduler`` alone in Icarus (``tests/scheduler/``). The first fills the four
reference slots with two samples short of window room in alternate slots and two short of a reference credit, and fails unless the
waiting pair is the scan candidate in at least 150 of 400 cycles at each of four phases of the checks. The second offers a sample
in the cycle in which a full set of slots frees one and fails unless all five samples are sent. Both pass on the present sources
and fail on build r21a's (design review, M1 and M2). The third keeps a sample of pair 1 short of window room in a slot and gives
pairs 0 to 11 complete blocks with their reference samples. It frees ten header credits of engine 0 one at a time, each after 200
cycles without one, in the cycle in which another pair of engine 0 is in stage 3 or one cycle later, and runs engine 0's blocks in
order. It fails unless every credit freed while pair 1 is eligible goes to pair 1 and every header carries the expected block and
continue flag. It passes on the present sources and fails on build r22's (design review, M4), where pair 1 takes 2 of 6 such
credits.

.. list-table::
   :header-rows: 1

   * - segment
     - what it shows
     - most idle cycles, present sources
   * - every pair at ``d`` = 15 with ``L`` = 0, two samples of a pair in each turn, 8 blocks a pair
     - reference samples of engine 0's pairs arrive in bursts, and the engine frees reference entries in bursts. Credit returns
       that took room in its westward send queue made a pass wait for send room
     - 0
   * - pairs 0, 1, 2, 5, 6, 8, 9, 12, 16, 17, 18, 20, 22, 23, 25, 26, 30, 31, 34, 35, 36, 37, 38 and 45 at ``d`` = 15, the others
       at ``d`` = 0, ``CONTROL`` at its reset value, 3 blocks a pair
     - reference samples of pairs at ``d`` = 15 wait for window room (``m <= S - D + 45``). A reference queue that is taken in
       order let such a wait hold back every pair, so that the next block of another engine lacked its reference samples
     - 0
   * - pairs 0, 1, 2, 3, 6, 7, 8, 9, 10, 11, 13, 15, 17, 21, 22, 23, 25, 27, 29, 33, 34, 36, 42 and 43 at ``d`` = 15, the others at
       ``d`` = 0, ``CONTROL`` at its reset value, 3 blocks a pair
     - the start of full load. The reference port takes a sample at most every other cycle. A receive port that took one a cycle
       let the reference samples of pairs late in the turn fall behind, so that an engine ran out of blocks that had theirs (230
       on build r21a's sources). The receive port now slows to the reference port's rate once it leads by 32 samples
     - 2
   * - every pair at ``d`` = 0, ``CONTROL`` at its reset value, two whole blocks of a pair in each turn, 10 blocks a pair
     - a block-wise source. A pair's reference samples run beyond window room whenever its engine serves other pairs first, four
       such samples fill the reference slots, and ``ref_ready`` then holds back the samples of every other pair
     - 1,464

The ``index`` run takes 69,546 core cycles (5.9 s in sign-off's bench check of ``pcc_engine``), because pair 0 needs 16 cycles a
sample on its engine to reach sample 4,096.

Counter saturation
------------------

The ``counters`` case drives ``BREACH``, ``ERR_PAIR`` and ``ERR_START`` 33 events past 0xFFFF, then 48 more, and each must read
0xFFFF and hold. A write then clears each, and three more events must read 3. A breach keeps ``ref_ready`` low while its count is
updated in the loop-state SRAM, so the 65,664 breaches of pair 11 take 444,803 core cycles, about 100 s of simulation in
``make sim-counters``. The receive samples that count the other two errors run beside them. That is too long for sign-off's bench
list, whose runs are repeated on the netlists and for every mutant, so the case runs as a target of the project instead.

``make sim-counters`` builds the same testbench on the RTL with Verilator and the kit's SRAM and cell models, runs ``+case=counters``
and fails unless the log holds a single ``BENCH PASS``, every expected residual matched and at least as many ring accesses as the case
has register lines. CI runs it on every landing. ``make sim-counters-test`` runs it on a copy of the RTL in which ``ERR_PAIR`` wraps
past 0xFFFF instead of saturating, and passes only when the run fails at its first read of ``ERR_PAIR``.

Loop-state write-back
---------------------

The interface manual bounds how long after a block's last residual its loop-state write-back may come, for each group of twelve
pairs ("Requests that meet"). ``make writeback-lag`` builds the bank testbench with ``WRITEBACK_LAG`` defined, which adds a monitor of
``res_`` and of the loop-state SRAM's saved-state writes, runs the twelve cases of sign-off's bench list and ``counters``, and fails on
a block over its group's bound, a write-back never seen, an edge event away from its pair's write-back, or a group with residuals and
no block measured. It takes about 3 minutes, so it runs outside CI. ``make writeback-lag-test`` lowers the bound of pairs 12 to 23 to
0 cycles and passes only when the ``aligned`` case then fails on it while the bench itself passes. The runs sample the bench's
traffic and do not prove the bound for every pattern (trial t31 in the runs table).

Scan shift
----------

``make scan-shift`` writes the netlists of both levels from their final databases and simulates the top with its four partitions in
Verilator, with ``scan_en`` and ``test_mode`` at 1 and both clocks at 40 ns. The flops use zero-delay models that update by
nonblocking assignment. A 0011 flush and random bits are shifted through all 18 chains first, and every bit must come out unchanged
after as many cycles as the chain has flops.

The simulation is built once and run twice. The main case drives both clocks in phase, as the tester does (``sim_phase.log``). The
second runs the ring clock 10 ns behind the core clock (``sim_lag.log``), ten times the skew that the tester may have, because with
zero-delay flops only a lag shows a chain 17 that has lost its lockup latch. The check fails if either case fails.

The scan-shift reset sequences follow in each case. Every flop is loaded with 1, both clocks stop low, and ``rst_n`` is asserted alone
for 160 ns. That is 4 cycles of either clock at the shift period, so it meets the minimum length of each reset and of both together.
Each change of a reset lies at least 50 ns from every rising edge of either clock, so it keeps to the tester's limits of the
interface manual (section "Test mode"). The chains are then shifted out behind a 0011 flush. The same is repeated for
``ring_rst_n`` alone and for both resets together. A flop that the asserted reset clears must read 0, every other flop must read 1,
and the flush must follow each chain's last flop.

The flops that each reset clears are found in the netlists. The reset pin of every flop is evaluated back through buffers, the reset
synchronizers and the partition ports to the top's pins, with ``test_mode`` at 0 as in operation and every flop holding its shifted
1. With ``test_mode`` at 1 each synchronizer passes its raw pin, so the same flops must clear at once. The run fails when a flop's
reset pin disagrees with the register type that synthesis put in its instance name (an asynchronous reset or set, or none). A
register that the RTL sets is held inverted in a reset flop, so it reads 0 as well. On the netlists of release 1.7 the resets clear
these flops:

.. list-table::
   :header-rows: 1

   * - reset asserted
     - flops cleared
     - at the top
     - in each partition
   * - ``rst_n``
     - 5,727
     - 5,199
     - 132
   * - ``ring_rst_n``
     - 45
     - 45
     - 0
   * - both
     - 5,772
     - 5,244
     - 132

Of the 22,371 scan flops, 16,599 have no asynchronous reset, and 491 of the cleared flops hold a register that the RTL sets.

``make scan-shift-test`` runs the check on edited databases and passes only when each run fails, where it should:

.. list-table::
   :header-rows: 1

   * - bad input
     - edit
     - caught by
   * - ``no_lockup``
     - the top without its lockup latch
     - the lag case, in which chain 17 loses bits. The case in phase passes it.
   * - ``broken_link``
     - one link of a top chain cut
     - the chain trace of the netlists, before either case, where the chain leads to two flops
   * - ``bypass_inactive``
     - a partition whose reset bypass passes 1 instead of ``rst_n``
     - the case in phase, in the ``rst_n`` and combined reset sequences of chains 0 to 15, and the lag case alike. The 0011 and
       random patterns pass.
   * - ``lost_reset``
     - a partition whose ``state_pending`` flop has its reset pin tied high
     - the chain trace of the netlists, before either case, where the reset pin disagrees with the register type

Mutant survivors
----------------

The sign-off's mutants check, on the ten runs before ``+case=index`` and ``+case=rearm +test_mode=pulse`` were added, left the
survivors below. Each is now killed by the run named, shown by applying the change by hand to a copy of the RTL, checked at gate level
by the test named, or cannot be reached by a test at the ports for the reason given. With the present twelve runs on the RTL of
commit a1bc505 (80-sample window), the mutants check of ``pcc_engine`` catches 26 of 30 mutants over all modules, at its bar of
85%, and 19 of 20 in control logic, 103 among them by ``+case=rearm +test_mode=pulse``. The survivors are 2, 12, 14 and 15 over all
modules and 107 in control logic. Mutant 23, bit 12 of the pass candidate's index held at 0, is now caught by ``+case=breach``,
because the window word of a pass is taken from the index. The draw is made from the RTL, so the numbers of the table below follow
this run (the earlier run's 11, 13 and 14 are 12, 14 and 15 here, and its 27 is 23). Release 1.7's sign-off ran the check of ``pcc_bank`` with the same twelve runs. It reported "30 of
30 caught (1 others proved equivalent)" over all modules and "18 of 20 caught (1 others proved equivalent)" in control logic, with
mutant 9 caught by ``+case=rearm +test_mode=pulse`` and 103 and 108 as the survivors. Build r17's sign-off (commit e4f72d8, 80-sample
window) reported 29 of 30 caught over all modules and 18 of 20 in control logic, with 2, 103 and 108 as the survivors. On the RTL
with the reference slots (commit ccedb9e) the check of ``pcc_bank`` catches 29 of 30 over all modules and 17 of 20 in control logic.
Its survivors are 2, 104, 108 and 109, where 104 and 109 are the former 103 and 108 and 108 is new.

Sign-off's mutants check changes the RTL and runs the RTL testbench, and the scan chains exist only in the netlists. It cannot run the
scan-shift reset sequences, so mutants that they cover stay survivors there.

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - killed by, or reason
   * - ``pcc_engine`` 12
     - send-queue entry 3 of the westward link stop clocked by the inverted clock
     - Not reachable. The entry then loads at the falling edge inside the cycle of its push instead of at the next rising edge. Its
       enable and data come only from flops on the rising edge, so it holds the same value at every rising edge, and a zero-delay
       simulation cannot tell the two apart.
   * - ``pcc_engine`` 14
     - read enable of port A of ``u_coef_even`` held at 1
     - Not reachable. Port A writes only while the SRAMs are cleared after reset, and its read data are loaded only in the cycle
       after a port-A read, so the changed read data during the clear are never loaded.
   * - ``pcc_engine`` 107
     - read enable of port B of ``u_window`` held at 1
     - Not reachable, for the same reason on port B: its read data change after reference and clear writes, and the window unit loads
       them only in the cycle after a port-B read.
   * - ``pcc_engine`` 15
     - engine reset synchronizer in test mode passes 1 instead of ``rst_n``
     - Scan-shift reset sequences, at gate level. The change acts only while ``test_mode`` is 1 and ``rst_n`` is low, which the
       functional testbench never drives, because its ``test_mode`` pulses keep ``rst_n`` high. In the netlists ``rst_n`` must
       clear the 132 reset flops of every engine in test mode, and a partition whose bypass passes 1 fails the run.
   * - ``pcc_engine`` 103
     - engine reset synchronizer in test mode passes the inverse of ``rst_n``
     - ``+case=rearm +test_mode=pulse``: the first pulse resets the engines, which then return their whole queue depths as credits
       again, and the distribution's assertion on credits above the queue depths fails.
   * - ``pcc_engine`` 2
     - valid bit of the newest written reference index of local pair 8 inverted
     - Not reachable at the ports. The bit is 0 only from a reset until the pair's first reference sample is written, and in that
       time every window word and every coefficient of the pair is 0. The first sample of a pair is written before any pass of the pair
       can need it, because the top sends a block only when its reference samples are taken, so a pass that starts early reads the same zero words and adds nothing. The changed flop loads its own
       inverse, so after the first write the bit alternates every cycle, which can delay a pass start by one cycle and changes no
       residual.
   * - ``pcc_engine`` 23
     - bit 12 of the sample index of the pass candidate held at 0
     - ``+case=breach``. In release 1.10 (mutant 27 of that draw) the bit served only the pass start's check that the window holds
       ``x(n-d)``, which no traffic at the ports reaches, and the mutant survived. The window word of a pass is now taken from the
       index, so the change reads the wrong words.
   * - ``pcc_bank`` 2
     - bit 2 of the wrap count of local pair 6 in engine 1's window unit held at 0
     - Not reached by the present runs. The count steps when the pair's 16-bit sample index wraps, and bit 2 is first set at the
       fourth wrap, after 262,144 samples of one pair, about 4.2 million core cycles at full rate. The bench's longest run takes pair
       0 to sample 4,096, and at the bank's ports a pair's index starts at 0 after every reset. A run that reaches it is open (README).
   * - ``pcc_bank`` 104
     - bit 1 of engine 3's piece hold in the distribution set whenever the hold is not counting down
     - Not observable at the ports. While engine 3 has nothing to read, the changed hold counts 2, 1, 0 over and over, so the first
       receive read of its next block comes up to 2 cycles late and the block's passes and residuals move with it. The specification
       gives no time for a block's first residual, and from an idle bank the design does not fix one either. A complete block is
       dispatched when the scheduler's round-robin candidate reaches its pair. The candidate steps one pair in each cycle in which
       the stream counter's reference lane does not read, and in an idle bank the lane reads in every other cycle (after each cycle
       with ``ref_ready`` high), so a round of the 48 pairs takes 96 cycles and the candidate's place when a block completes depends
       on the whole history since reset. On the RTL, 100 rounds of one block each of pairs 0, 12, 24 and 36 (``d`` = 8) from an idle
       bank, with ``res_ready`` at 1 and idle periods of 32 to 131 cycles, were dispatched 8 to 103 cycles after their 16th receive
       transfer, and on engine ``e`` each first residual left 51 + 4e cycles after the dispatch in every round. With the change
       applied by hand to a copy of the RTL, engine 3's first read came 0, 1 or 2 cycles late (33, 34 and 33 blocks), and the other
       engines' times from dispatch to first residual stayed as they were. A bound at the ports that caught these 2 cycles would have
       to fix the candidate's pace and phase, which the specification leaves free (Humite-PCC specification, "Pair scheduler").
   * - ``pcc_bank`` 108
     - in the scheduler's engine number of the checked slot's pair, the term ``pair >= 6'd24`` held at 0 where it selects between
       engine 0 and the others
     - Equivalent. The select is the OR of ``pair >= 12``, ``pair >= 24`` and ``pair >= 36``, and ``pair >= 24`` implies
       ``pair >= 12``, so no pair gets another engine number. The check's proof did not finish within its time.
   * - ``pcc_bank`` 109
     - ``state_pending`` of ``u_engine2`` without its reset
     - Scan-shift reset sequences, at gate level. Not reachable in functional mode. The flop loads ``residual_valid``, which is 0 in
       reset, and the engine's reset synchronizer holds the engine in reset for two clock edges after ``rst_n`` rises, so the flop is
       0 before any message can be pushed. Only a reset in test mode, which the bypass releases at once, can show it. In the netlists
       ``rst_n`` must clear ``state_pending`` in all four engines in test mode, and a partition whose ``state_pending`` lost its reset
       fails the run on its register type.

Figures
-------

``block_cycles`` is the mean number of core cycles per block per engine at saturation. For each engine the testbench takes the cycle
at which the first residual of each block leaves ``res_``, and divides the span from its first to its last block by the number of
blocks between them. Where a run has several segments of traffic, the spans and block counts of the segments are added. The figure
is the mean over the four engines, printed as ``FIGURE block_cycles N`` by the workload run. The workload offers samples faster than
the bank takes them, so the engines run at saturation between the first and the last block.

``block_idle`` holds each block to the specification's limit of 4 idle cycles per 16-sample block (specification,
"Organisation"), where ``block_cycles`` only bounds the mean. The start of a block is the earliest over its 16 residuals of the cycle
at which residual ``j`` leaves ``res_`` less 16 ``j``. The shared ``res_`` port can only delay a residual, so this removes its
jitter, and blocks in steady flow read 0 idle cycles with at most one cycle either side. The blocks of an engine leave ``res_`` in
the order in which the engine ran them. A block's idle cycles are the start of the engine's next block less its own start less 256.
The gap counts only at saturation, when that next block was complete (its 16th receive sample taken) before the block's start plus
256, and only when both blocks became complete in one segment of traffic and no core reset fell between them. The runs
``workload``, ``aligned`` and ``single`` measure it with ``res_ready`` at 1. Each prints ``FIGURE block_idle N``, the most idle
cycles of any counted block, a line for each segment and a line with the engine, pair, block and cycles of every block over 4.
A run that counts no block fails. Sign-off takes the largest over the runs as ``bench_max_block_idle`` and holds it to its goal of
4, so a run over the bound still judges function, coverage and mutants.

Note that a next block completed only shortly before the engine becomes free still counts, although its header and samples
must then cross to the engine after it is complete. A design with a dispatch time of some tens of cycles therefore reads idle
cycles where a block completes late, which the patterns avoid by offering samples faster than the engines take them.

The figures of each release are in its run record.

Case generation
---------------

The case files are written by ``python3 model/cases.py`` from fixed seeds, so the command reproduces them exactly, and each file is
replayed through the model after it is written (``python3 model/pcc_model.py tests/cases/NAME.stim`` does the same for one case).
The reference of a pair is a complex Gaussian stream of 50 LSB rms in I and in Q, clipped to 8 bits. Its receive samples are that
stream through a sparse complex channel of a few taps around an integer delay chosen for the pair, plus a small independent signal
and noise, clipped to 12 bits. Pairs whose echo lies beyond the window at ``d`` = 0 get their offset by a ``LOOPSTATE`` write behind a
barrier at the start of the run, and the step shifts are set by ``CONFIG`` writes there too, so that the echo falls by 15 to 35 dB
within a few hundred samples. The model itself is checked by ``python3 model/test_model.py``.

The model takes the lines in file order. A block runs as soon as it is complete and the reference sample ``x(n-d)`` of its last
sample has been written, or at the next ``S`` or ``I`` line, core reset (``X c``, ``X b``) or the end of the file, whichever comes
first. A ring reset alone does not run blocks, because the sample lines go on across it. Under the stream contract the window then
holds exactly the samples that the bank reads. Register lines run beside the sample lines, so the generator puts an ``S`` between a
register line and the next sample line unless the register cannot be changed by traffic. In ``NAME.exp`` a comment line ``# X c`` or
``# X b`` marks each core reset, and the residuals between it and the previous mark are the ones that the testbench may drop at that
reset.
