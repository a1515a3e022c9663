Trial t30: an 80-sample window ring in the engine
=================================================

Release 1.10 missed the bound of 4 idle cycles per block under full load (bench ``aligned``, most 164). The top keeps one
reference queue, in order for all 48 pairs, and takes its head only when the pair's window has room (``m <= S - D + 29``). At
``D`` = 15 that is 14 samples of lead, while the staging lets a pair's receive samples run about 31 ahead of ``S`` and the source
may send each reference right after its receive sample. A head that waits for room holds every other pair's samples back, and
engines whose next pairs had used up their lead stood idle.

Trial t27 held early samples in a hold area of the window SRAM's unused words and moved them into the window later. It met the
bound on the RTL, but its move logic cost 2,569 partition cells, an estimated 53.5% utilization against the specification's 52%.
This trial uses the same unused words to make each pair's window a ring of 80 samples (40 words, 32 at ``pair*32`` and 8 at
``384 + pair*8``), so that the top can take a sample up to ``S - D + 45`` and nothing has to move. 80 does not divide 2^16, the
modulus of the sample counts, so the ring is addressed as if the index counted on: ``x(m)`` is in slot ``(m + 16 w) mod 80``,
where ``w`` counts the wraps of the pair's index (3 bits a pair). The engine's send queue has five entries, as in t27.

The first draft placed each sample in the slot after the pair's newest and counted a pass's slots back from the newest. The review
of the change (design review, L1 and L2) showed that after a re-arm a pass could then read different samples depending on whether
the jumped sample was already written. The engine test's ``rearm`` case starts the first pass before that sample is written, passes
on the present RTL and fails on a copy with the draft's slots.

Figures
-------

Bench figures come from ``signoff run signoff/pcc_bank.toml --only design,bench``, on release 1.10's RTL (build r13's sign-off), on
the RTL of commit 0eaf898 (all 16 items pass) and on a scratch copy of 0eaf898 with a send queue of four. Cells and placement come
from ``make pcc_engine-cts pcc_engine-report`` on the RTL of 0eaf898 in a folder of its own, against build r13's partition, with the
same flow and 7 threads; the placed figures have ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.10
     - 0eaf898, queue of four
     - 0eaf898
   * - ``aligned``: blocks over 4 idle cycles, most
     - 11 of 1,428, 164
     - 1, 10
     - 0, 2
   * - ``workload``: blocks over 4 idle cycles, most
     - 2 of 1,532, 41
     - 1, 9
     - 0, 2
   * - ``single``: blocks over 4 idle cycles, most
     - 0 of 140, 0
     - 0, 0
     - 0, 0
   * - ``block_cycles`` (workload)
     - 257
     - not read
     - 257
   * - ``pcc_engine`` synthesized cells, area with SRAMs
     - 34,620, 804,708 um2
     - not run
     - 35,177, 816,206 um2
   * - design area at detailed placement (SRAMs included)
     - 891,270 um2
     - not run
     - 906,145 um2
   * - worst slack, TNS at detailed placement (slow)
     - -0.81 ns, -2.09 ns
     - not run
     - -0.41 ns, -3.45 ns
   * - worst slack, TNS after clock tree synthesis (slow)
     - -1.20 ns, -19.12 ns
     - not run
     - -0.74 ns, -19.40 ns

.. code-block:: text

   block_idle: 1428 blocks counted, 0 over 4, most 2
   block_idle: 1532 blocks counted, 0 over 4, most 2
   block_idle: 140 blocks counted, 0 over 4, most 0
   figures: bench_block_idle=2 bench_block_cycles=257

With a queue of four the two blocks over the bound are last passes of engine 0 ("engine 0: 10 idle cycles after block 4 of pair
6"), which reserve two entries while engine 0's queue sends only between forwarded messages.

The mutants check of ``pcc_engine`` (``--only design,bench,coverage,mutants``) on the RTL of a1bc505 catches 26 of 30 (at least 26)
and 19 of 20 in control logic, where release 1.10 caught 25 of 30. The engine test (``make engine-test``) passes at both lane
counts.

Weaknesses
----------

The queue's head still waits for room, as in t27: the bound is met because each other pair holds 16 more samples ahead, not because
the wait is gone. A workload with longer waits could miss it again. The write-back delays after the last residual that the interface
manual gives were not measured again with the send queue of five.

Not checked here: the layout beyond clock tree synthesis, which builds r14 to r18 carry (runs table).
