Trial t27: hold area for reference samples in the engine
========================================================

The bench's full-load runs missed the bound of 4 idle cycles per block (specification, Organisation). The cause was the top's
reference queue, which is in order for all 48 pairs. Its head is taken only when the pair's window has room
(``m <= S - D + 29``), which leaves as little as 14 samples of lead over ``S`` at ``d`` = 15, while receive samples of a pair run
more than 31 ahead of ``S`` in these runs. A head that waits for room holds every other pair's reference samples back, and engines
whose next pairs had used up their lead then stood idle. This trial is on the RTL only and is not part of the present release.

Changes
-------

- Scheduler: a sample is taken up to ``S - D + 45``, and one beyond ``S - D + 29`` goes to the engine marked. Both come from one
  sum, its sign and its bits above 4.
- Engine window unit: a marked sample, and every later one of the pair while one is held, is written into the pair's hold area
  (20 samples in ``u_window`` words ``384 + 10*pair`` on). Held samples move into the window in order, by a port B read and a window
  write on free port B cycles, once the candidate pair's next pass leaves room (``m <= n - d + 28``). After a re-arm, a sample whose
  index skips waits until the pair's held samples are in the window. The newest index still counts only the window, so the pass
  start rule is unchanged. A simulation assertion fails on a write into a full hold area.
- Engine send queue: five entries in place of four. With the reference stall gone, the two blocks still over the bound were last
  passes of engine 0, which reserve two entries (residual and saved state) while engine 0's queue sends only between forwarded
  messages.
- Engine test: ``engine_case.py --hold`` sends reference samples up to ``HOLD_LEAD`` early and marks those that the window rule
  would not yet take. The case ``hold`` ends two pairs' streams beyond the window rule and starts them again 32 samples after the
  receive count, as a re-arm does. Both ``hold`` and ``moves --hold`` fail on the RTL before this trial with residual mismatches
  (first at cycles 626 and 441), because there the marked samples overwrite window words still read.

Figures
-------

The trial was built on a scratch commit f631b14, which is commit 8fa58be with the clip-hold patch of release 2.0 applied, and then
carried onto commit 7aaf9ee without that patch (``runs/t27_hold_area.patch``, ``git apply`` on a checkout of 7aaf9ee). Bench
figures come from ``signoff run signoff/pcc_bank.toml --only design,bench`` on f631b14 (before) and on the trial's last RTL commit
0467d11 (after), the middle column from the same run on fadec14 (hold area, send queue of four). On 7aaf9ee with the patch, the
same run passes all 16 items with ``block_idle`` 2, 2 and 0 in the workload, aligned and single runs, and the engine test passes
every run. Reference queue waits and held samples come from a scratch copy of the bench with monitors in the scheduler and the
window unit, which is not committed. Cells are the synthesized totals of ``make pcc_engine-synth`` and ``make pcc_bank-synth``
(``synth_stat.txt``), for ``pcc_engine`` also sign-off's ``synth_cells`` (``--only size``). The placed figures come from ``make
pcc_engine-detail pcc_engine-report`` with release 1.9's flow settings, at 2 threads, on each commit in a folder of its own. They
are a guide only, with ideal clocks and placement parasitics, before the timing repair of the later stages.

.. list-table::
   :header-rows: 1

   * - figure
     - f631b14
     - fadec14
     - 0467d11
   * - ``+case=workload`` blocks over 4 idle cycles, most
     - 2 of 1,532, 41
     - 1, 9
     - 0, 2
   * - ``+case=aligned`` blocks over 4 idle cycles, most
     - 11 of 1,428, 164
     - 1, 10
     - 0, 2
   * - ``+case=single`` blocks over 4 idle cycles, most
     - 0 of 140, 0
     - 0, 0
     - 0, 0
   * - ``block_cycles`` (workload)
     - 257
     - 257
     - 257
   * - cycles with the queue's head waiting for room, workload and aligned
     - 27,502 and 28,363
     - not measured
     - 27,031 and 25,480
   * - samples held for one pair, at most (workload, aligned)
     - n/a
     - 18
     - 18
   * - ``pcc_engine`` synthesized cells (sign-off count)
     - 34,660 (34,657)
     - not run
     - 37,229 (37,226)
   * - ``pcc_engine`` synthesized area, SRAMs included
     - 805,000 um2
     - not run
     - 841,000 um2
   * - ``pcc_bank`` synthesized cells
     - 32,600
     - not run
     - 32,657
   * - ``pcc_engine`` at detailed placement: standard cells, area
     - 40,708, 550,375 um2
     - not run
     - 43,563, 590,462 um2
   * - ``pcc_engine`` at detailed placement: worst slack, TNS (slow corner)
     - -2.08 ns, -24.82 ns
     - not run
     - -2.88 ns, -41.86 ns

.. code-block:: text

   block_idle: 1532 blocks counted, 0 over 4, most 2
   block_idle: 1428 blocks counted, 0 over 4, most 2
   figures: bench_block_idle=2 bench_block_cycles=257

The send queue of five entries alone, on the RTL of f631b14 in a scratch copy of the bench, gave 6 blocks over 4 in the workload run
(most 225) and 10 in the aligned run (most 263), so the hold area is what removes the stall's effect. The engine test (``tests/engine/run.sh``,
and ``run.sh lanes1``) passes every run, with 910 samples marked and 35 cycles held back for the old stream in ``hold``. The
``+case=ring`` run fails on f631b14 and 0467d11 with the same six ``CONFIG`` reads, because the clip-hold patch lets bit 5 read back
where the released bench expects 0. It passes on 7aaf9ee with the trial's patch.

Weaknesses
----------

The hold area hides the stall more than it removes it. The queue's head still waits about as many cycles as before, for up to about
800 cycles at a time, because a waiting pair's receive samples run up to 45 or more ahead of its ``S`` and the wait ends only when its
next block has run. The other pairs now hold 16 more samples each, which covered every wait in these runs with 2 idle cycles to
spare. A workload with longer waits would miss the bound again.

The hold area of 20 samples covers at most 19 held samples, provided that the engine moves a pair's movable samples before the pair
stops being the candidate. That holds in every run here (18 at most), but it rests on the simulation assertion, not on a proof.

The partition grows by 2,855 placed cells and 40,087 um2 (7.3%) at detailed placement. Added to release 1.9's 600,204 um2 that
gives about 640,000 um2, or about 53.5% of the 1,197,178 um2 of open rows, over the specification's 52% in the present outline
(an estimate, not a run to the end). The worst placed paths, before and after, are the existing ones from ``lane_coef`` into the
lanes and the tracking squares, and they are 0.8 ns worse after. The new paths from the staged sample's pair into port B's flops
(``b_enable``, ``b_addr``, ``move_read_port``) have +0.22 ns to +0.52 ns at placement. The top grows by 57 cells against about 150 left under its size
limit. Sign-off's size check of the top needs the partition's views and was not run.

Not checked: timing beyond detailed placement, coverage and mutants, netlist simulation and the rest of sign-off, the top's flow,
and the design review of the changed architecture.
