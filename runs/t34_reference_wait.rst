Trial t34: reference samples held behind a pair that waits for window room
==========================================================================

Under full load with half of the pairs at ``d`` = 15, engines stand idle for hundreds of cycles per block. The reference queue of
the scheduler is in order for all 48 pairs, and its head is taken only while ``m <= S - D + 45`` (specification, "Pair scheduler").
The receive staging lets a pair run ahead of ``S`` as far as free pieces allow, so a pair whose engine serves other pairs first meets
that limit (at ``d`` = 15 from 31 samples ahead, at ``d`` = 0 from 46). Its waiting head then holds every other pair's reference
samples, and engines whose next blocks lack one of them idle. This trial looked for a change of the top that removes such a wait. It
is on the RTL only, none of it is part of the present sources, and no change met the aim.

Inputs
------

Two inputs were written for the trial with a scratch generator on ``model/cases.py`` (not committed). Both follow the ``aligned``
case: all 48 pairs at full rate in turn, 10 blocks each from sample 0, an echo delay of 10 to 30 samples, each reference sample
offered 0 to 2 cycles after its receive sample (``P 64 2 1``), ``res_ready`` held at 1 and ``CONTROL`` at its reset value. In input A
a random half of the pairs first get ``d`` = 15 by a write of all four ``LOOPSTATE`` words (any ``base``, ``drift`` 0, both carried
errors not valid), ten random choices of the half. Input B leaves every loop state at reset and runs the bench with seeds 1 to 16.
Each was run as the ``aligned`` case, so that the bench measures idle cycles. On the RTL of commit 5d855aa, input A gives more than 4
idle cycles in 7 of 10 choices (most 312) with ``ref_ready`` low for up to 1,418 cycles. Input B gives at most 3 idle cycles with
these 16 seeds, so this input does not show the fault that a wait at ``d`` = 0 can cause.

Receive-side window rule
------------------------

The window check was moved from the reference queue to the receive lane of the stream counter (``runs/t34_receive_window.patch``,
``git apply`` on 5d855aa). A receive sample that fails the check stays in the execute stage, a sample taken behind it waits in the
port register, and ``rx_ready`` falls until the execute stage is sure to empty. The residual count and the offset are read for the
receive pair, and the reference queue waits only for credits. Samples taken at the port but not yet written count as received for
the breach check and for a re-arm. Later steps added a dispatch rule (below), a reference head that leaves at most every other cycle,
and the margin of two samples described next.

With the limit at ``S - D + 45`` the ``ahead``, ``breach`` and ``ring`` runs gave residual mismatches. The reference sample of a
receive sample that waits, or of the one behind it, is taken without a check and can lie one or two samples beyond the limit. A limit
of ``S - D + 43`` at the receive side removes these mismatches, since the samples in flight then stay within ``S - D + 45``.

The rule fails for a reason that no tuning removes. A receive sample that waits holds every pair's receive samples, and it clears only
when the waiting pair's oldest block has its reference samples. The stream contract lets a source send those samples late or behind
another pair's reference sample whose receive sample is still behind the waiting one. In the ``ahead`` run, pair 1 (``d`` = 15)
waited with 64 to 79 samples received, its block of samples 48 to 63 short of reference sample 48. The case sends that sample in a
later burst, after reference samples of other pairs whose receive samples stood behind the waiting one and could not be taken. ``rx_ready`` stayed low for 30,000 cycles until the watchdog ended the run.
The ``rearm`` run stopped in the same way with a wait on pair 17, whose references in that run follow its receive samples by 48
samples. With the reference-side wait the receive side never stops for one pair, so the contract's argument that a stall clears holds
there and not here. Keeping both checks would exceed the cell budget by several hundred cells.

The receive wait also moves the idle time rather than removing it, because every pair's blocks stop completing while it lasts. With
the rule alone (step 1) engine 2 idled 570 cycles in one choice of input A. The dispatch rule below brought input A to at most 13, but
input B rose to 10 or 11, and the existing ``aligned``, ``workload`` and ``single`` runs went over 4 (at most 45, 6 and 20 at step 4).
The remaining gaps were on engine 0, whose passes waited for room in its westward queue (``send_free``).

Dispatch rule for pairs near their window reach
-----------------------------------------------

A pair is counted as urgent when its complete blocks not yet run cover two blocks, or one block at ``d`` of 8 or more. An engine that
had an urgent pair ready in the present scan round or the last one takes no header of a pair that is not urgent
(``runs/t34_dispatch_urgency.patch`` on 5d855aa, scheduler only). The reference-side wait stays as it is. All thirteen runs of
sign-off's bench list and the counter case pass with it (``block_idle`` 2, 2 and 0 in the workload, aligned and single runs), and input
A drops to at most 7 idle cycles, input B to at most 5. Waits at the reference queue still occur (``ref_ready`` low for up to 950 cycles), so the rule does
not keep one pair's wait from holding the others' samples. It only makes such waits rarer. Holding the engine for the waiting pair as
well, once that pair is ready, changed no figure above 4.

Figures
-------

Bench figures come from a scratch build of ``tb/pcc_bank_tb.sv`` on each variant (Verilator, ``-DFUNCTIONAL``). Cells are
sign-off's ``size`` check (``make pcc_bank-synth``, then ``signoff run signoff/pcc_bank.toml --only size``), logic cells with buffers
and ties aside, against at most 30,000. Input A is 10 runs and input B 16 runs.

.. list-table::
   :header-rows: 1

   * - variant
     - cells
     - input A: runs over 4, most
     - input B: runs over 4, most
     - longest ``rx_ready`` / ``ref_ready`` low
     - sign-off's bench runs and counters
   * - 5d855aa
     - 29,915
     - 7, 312
     - 0, 3
     - 74 / 1,418 (input A)
     - all pass
   * - 1: receive-side rule at 45
     - 29,887
     - 10, 570
     - 9, 80
     - 767 / 8
     - not run (mismatches in inputs A and B until the breach count took samples in flight)
   * - 2: and the waiting pair dispatched first
     - not measured
     - 10, 119
     - 9, 80
     - 557 / 8
     - not run
   * - 4: dispatch rule, without step 2
     - 30,028 (with step 2)
     - 4, 13
     - 7, 10
     - 511 / 8
     - not run
   * - 5: reference head every other cycle
     - 29,995
     - 2, 13
     - 10, 11
     - 508 / 8
     - ``ahead``, ``breach``, ``ring`` mismatch; ``rearm`` stops; ``aligned`` 45, ``workload`` 6, ``single`` 20
   * - 6: receive-side rule at 43
     - 29,941
     - 7, 10
     - 9, 10
     - 446 / 8
     - ``ahead`` and ``rearm`` stop with ``rx_ready`` low; ``aligned`` 10, ``workload`` 5
   * - dispatch rule alone
     - 29,930
     - 1, 7
     - 1, 5
     - 65 / 950
     - all pass (2, 2, 0)

Not run: timing of any variant, the four-state and scan simulations, the write-back lag monitor, mutants and the model's tests. No
variant is applied to the sources. Storage for the reference samples of a waiting pair was not built. Under full load a pair's lead
is bounded only by the staging's 1,024 samples, so such storage needs hundreds of entries, and a store of a few entries fills with
the waiting pair's later samples.
