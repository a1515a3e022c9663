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
     - Scan shift simulation through all 18 chains (open: needs the stitched netlist).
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
     - Flat clock arrival report over every register and SRAM clock pin at both corners (open: needs the clock tree).
   * - R13
     - A clock gate driving eight scan flops gives 0.151 ns of slew at typical.
     - serious
     - Tree built to 150 ps at typical; a gate drives at most six flops or a buffer.
     - ``signoff run --only timing`` and the clock slew script (open: needs the clock tree).
   * - R14
     - A Via4 at 0.38 mA passes the kit's DC limit but not fifteen years.
     - serious
     - Current density held to 0.85 of the limits; junction temperature stated in the specification.
     - Current-density script over sign-off's current files (open: needs a routed grid).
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
