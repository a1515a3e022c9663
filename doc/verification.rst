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
       been taken (the stream contract), counting receive lines of that pair before it in the file.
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
   * - ``X c nnnn`` or ``X r nnnn`` or ``X b nnnn``
     - reset of the core domain (``c``), the ring domain (``r``) or both (``b``) for ``nnnn`` cycles of that domain's clock, asserted
       while the earlier lines are still being driven. At a core reset the testbench abandons the earlier lines not yet taken and drops
       the expected residuals not yet seen, then waits for ``STATUS`` bit 0 (polled over the ring) before the next line. The model
       returns the core domain to its reset state there. A ring reset alone changes nothing in the model.

The ``R`` and ``F`` lines drive two independent port processes, so receive and reference samples flow in parallel, each in file order.
Register lines run on a third process in file order, and ``S``, ``I``, ``B`` and ``X`` lines hold all three.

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
after a breach, or after a reference taken while its re-arm is under way, until the next core reset. It also holds the ready-low limit,
the handshake rules of ``res_`` and ``ring_out_`` and the ring's byte rule, and has a watchdog.

Runs
----

.. list-table::
   :header-rows: 1

   * - run (plusargs)
     - what it shows
   * - ``+case=workload``
     - all 48 pairs at full rate with echoes on every pair: residuals equal to the model, ``FIGURE block_cycles N``, power activity
   * - ``+case=aligned +res=stall``
     - ``res_ready`` low for 20,000 cycles, then random: no residual lost or repeated, ``block_cycles`` recovers (R6)
   * - ``+case=aligned``
     - block starts aligned across all 48 pairs at full rate: ``block_cycles`` 260 or less, no ready low beyond the limit (R1)
   * - ``+case=ahead``
     - a reference source running as far ahead as ``ref_ready`` allows while the pair's block waits behind another pair's; receive
       paused with 15-sample reference bursts for pairs 0 to 11 (R3, R4); a block dispatched before its reference samples
   * - ``+case=single``
     - one active pair per engine with a window move: ``block_cycles`` 260 or less across block boundaries (R16)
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

Figures
-------

``block_cycles`` is the mean number of core cycles per block per engine at saturation. For each engine the testbench takes the cycle
at which the first residual of each block leaves ``res_``, and divides the span from its first to its last block by the number of
blocks between them. The figure is the mean over the four engines, printed as ``FIGURE block_cycles N`` by the workload run. The
workload offers samples faster than the bank takes them, so the engines run at saturation between the first and the last block.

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
