Clip hold (release 2.0)
=======================

Release 2.0 adds clip hold, bit 5 of ``CONFIG[p]``. With the bit at 1, a pass whose error ``e(n-2)`` has I or Q at -2048 or 2047
makes no coefficient update, whether the error is the block's own or carried from the pair's last block (Humite-PCC specification,
"Update"). The reset value of ``CONFIG`` stays 0x0012, so with the bit at 0 the bank behaves as release 1.9.

The change is made as an ECO on the frozen design. The released RTL, model, testbench and flow scripts stay as they are, so that make
still rebuilds release 1.9. The RTL, model and test changes are the patch ``eco/clip_hold.patch``, which ``make clip-hold-src`` applies
to a copy of the sources in ``build/clip_hold/src``. The copy's model then writes every case file again, its own among them.

Where the bit lives
-------------------

.. list-table::
   :header-rows: 1

   * - step
     - place
     - cells (synthesis)
   * - stored
     - ``u_loopstate_store``: ``clip_hold[47:0]``, one flop a pair under one clock gate that opens for a ring write of ``CONFIG``,
       and read back through a 48-to-1 select
     - 48 flops, 1 clock gate
   * - taken for a header
     - ``config_clip`` in ``u_loopstate_store``, loaded from ``clip_hold[state_pair]`` when the scheduler's ``CONFIG`` read of
       the SRAM is granted, then ``header_config[5]`` in ``u_scheduler``
     - 2 flops
   * - carried
     - header payload bit 77 (``clip_hold``), formerly ``start[0]``, registered in ``link_word`` of ``u_distribution``
     - 1 flop
   * - held for the block
     - ``u_engine*``: the header stays at the head of the header queue until the block's last pass is issued, each pass start
       loads ``issue_clip`` from it in ``u_sequencer``, and ``u_loop_state`` clears ``update_enable`` and the error for a clipped
       source
     - 1 flop and the rail compare

The bit has no room in ``u_loopstate``. Words 0 to 47 hold 64-bit loop states, and words 48 to 63 hold three 21-bit slots of
``CONFIG`` bits 4:0 and ``BREACH`` each, which leaves 16 spare bits for 48 pairs.

The block header needs no new pin. A block starts at a multiple of 16, so the bank always sent ``start[3:0]`` as 0, and
``u_distribution`` kept no register for those bits. Bits 80:78 are now spare and stay 0 without a register, and bit 77 carries clip
hold. Every partition already has the pin ``dist_in_data[77]`` and registers it as it enters and as it leaves. Inside the engine the
start index is formed as ``{start[15:4], 4'd0}``, so the header queue drops the three spare bits of each entry.

Cells gained
------------

The figures come from ``make clip-hold-estimate`` (``ECO_JOBS=2``), which runs the flow's synthesis steps with the settings of
``flow/engine/config.mk`` and ``flow/bank/config.mk`` on the released sources and on the copy. The top reads release 1.8's
partition views. The released sources give exactly the cell counts of release 1.8's synthesis reports.

.. list-table::
   :header-rows: 1

   * - level
     - flops
     - clock gates
     - other cells
     - area (um2, with SRAMs)
   * - ``pcc_engine``
     - 3,600 to 3,594 (-6)
     - 82 (0)
     - 30,968 to 30,966 (-2)
     - 804,970 to 805,416 (+446)
   * - ``pcc_bank``
     - 7,971 to 8,022 (+51)
     - 504 to 505 (+1)
     - 23,761 to 24,033 (+272)
     - 967,721 to 974,689 (+6,968)

In the partition the six flops of the spare header bits and one flop of the start index go, and ``issue_clip`` comes. The rail
compare and the gating of the update add fewer than 80 cells (``pcc_engine_loop_state`` synthesized alone with Yosys's default
script grows from 485 to 564 cells). In the partition's synthesis they are lost among the cells that go and ABC mapping the logic
afresh, which moves its buffers most. The top's 51 flops are the 48 bits, ``config_clip``, ``header_config[5]`` and the link bit.
Its other cells are the write select, the two 48-to-1 selects and the header path, with some of the same remapping. These are
estimates from synthesis.
Placement adds the scan flops' muxes, the clock buffers under the new gate and hold buffers. Taken alone, the top's 6,968 um2
would raise its utilization from 51.0% to about 51.4% against the 54% target.

Tests
-----

``make clip-hold`` runs the tests on the copy, and ``make clip-hold-test`` the tests on bad inputs.

.. list-table::
   :header-rows: 1

   * - test
     - what it shows
   * - case files
     - the copy's model writes every released ``.exp`` file bit for bit, and every ``.stim`` file but ``ring.stim``, whose
       ``CONFIG`` reads of words written with bit 5 set differ in bit 5 alone (``tests/eco/config_reads.py``)
   * - model self-checks
     - a check against a sample-by-sample update that skips errors at a rail, carried ones among them, which fails on a model
       that ignores the bit
   * - ``burst``, ``burst_hold``
     - eight pairs (two an engine) converged on their echoes for 40 blocks, a 24-sample receive burst that drives each sample to
       the rail opposite to its echo, so that every residual of the burst clips, then 24 blocks of echo; the same stimulus with
       bit 5 at 0 and at 1
   * - ``burst`` on release 1.8
     - the released RTL, testbench and model pass the case with the copy's expected file
   * - ``clip_config``
     - ``CONFIG`` of every pair is read at reset, written with bit 5 and read back, and written again with other values. On one
       pair an engine, with three receive samples in ten at a rail, the bit is set and later cleared while the pair's next block
       is complete but waits for its last reference sample, so that the block is dispatched after the write's response.
       ``CONFIG`` is read again after a core reset.
   * - engine test
     - ``clip_hold``: the saturating echo of ``extreme`` with clip hold on in two blocks of three, a window move and an edge event
       on engine 1, with and without stalls
   * - four-state
     - the copy passes

The ``clip_config`` generator replays each pair with the switches one block early and one block late, and stops if the residuals
would not tell them apart. In ``burst_hold`` the generator checks that no coefficient moves in the 192 held passes.

The residual power in the fourth block after the burst is the figure of the change. It is the mean over the eight pairs of the
model's residuals, which both runs match bit for bit on the RTL.

.. list-table::
   :header-rows: 1

   * - clip hold
     - before the burst
     - fourth block after it
   * - off (``burst``)
     - 25.8 dB
     - 53.7 dB
   * - on (``burst_hold``)
     - 25.8 dB
     - 26.0 dB

``make clip-hold-src`` prints it as ``FIGURE clip_hold_gain_db 27.7``. The burst is chosen so that every residual clips. In a
burst of random sign at the rails, the residual of a sample clips in I only where the estimate's I is zero or of the other sign
than the rail, and likewise in Q, so the errors of the other samples still move the coefficients and the gain is smaller.

Bad inputs of ``make clip-hold-test``, each of which must fail:

.. list-table::
   :header-rows: 1

   * - bad input
     - case
     - failure seen
   * - release 1.8 RTL
     - ``burst_hold``
     - residual mismatch on pair 2 from index 650
   * - carried errors at a rail still update
     - ``burst_hold``
     - residual mismatches
   * - bit 5 read back as 0
     - ``clip_config``
     - ``Q 0040 got ... data 0000, expected 0020``
   * - the bit sampled at the loop-state read of the header before
     - ``clip_config``
     - residual mismatch on pair 6 from block 5, the first block after the switch
   * - ``ring.stim`` with another line changed
     - ``config_reads.py``
     - ``line 2``

Sign-off's design and bench checks pass on the copy with the released bench list (``signoff run signoff/pcc_bank.toml --only
design,bench``, 16 of 16 bench items, ``bench_block_cycles=257``). Not run: the rest of sign-off on the patched design, coverage and
mutants with the new cases, equivalence, simulation of netlists and the scan-shift simulation.

Layout ECO
----------

The layout ECO runs on the routed databases of the final variant and has not been written. It must touch:

- ``pcc_engine``: the new ``issue_clip`` flop on the issue clock gate of ``u_sequencer``, the rail compare on the error source of
  ``u_loop_state`` ahead of ``update_enable`` and the error register, the start index's low bits tied to 0 in the candidate and
  block start arithmetic, and the header queue's spare flops (six, on its entry clock gates), which load nothing after the change;
- ``pcc_bank``: the 48 flops, their clock gate and its leaf buffers (a gate or buffer drives at most six flops), the write select
  and both read selects in ``u_loopstate_store``, ``config_clip``, ``header_config[5]``, and a flop for ``link_word`` bit 77 that
  takes the place of the tie cell driving ``u_engine0``'s ``dist_in_data[77]``;
- the new flops in the scan chains (the top's chains 16 and 17 and one partition chain), with the lockup latch of chain 17 kept at
  its end;
- timing of the new paths at both corners, hold on the link bit into ``u_engine0``, and the clock slew and skew of the new leaves.

The ECO needs its own sign-off configuration with the locked limits, a ``[frozen]`` table and its own targets, and its bench list
must stay within twelve runs, so ``burst_hold`` and ``clip_config`` take the place of two of the released runs there.
