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
     - ``u_loopstate``: bit 63 of each spare word, for the word's pair in slot 0 (pairs 0 to 15). ``u_loopstate_store``:
       ``clip_hold[47:16]``, one flop a pair for pairs 16 to 47, under one clock gate that opens for a ring write of ``CONFIG``
       to slot 1 or 2
     - 32 flops, 1 clock gate
   * - taken for a header or a ring read
     - ``command_clip``, ``access_clip`` and ``data_clip`` in ``u_loopstate_store``: the flop bit of the granted pair, taken
       with the command and carried beside the SRAM's read data, or for slot 0 bit 63 of the word read. The header's bit then
       goes to ``header_config[5]`` in ``u_scheduler``
     - 4 flops
   * - carried
     - header payload bit 77 (``clip_hold``), formerly ``start[0]``, registered in ``link_word`` of ``u_distribution``
     - 1 flop
   * - held for the block
     - ``u_engine*``: the header stays at the head of the header queue until the block's last pass is issued, each pass start
       loads ``issue_clip`` from it in ``u_sequencer``, and ``u_loop_state`` clears ``update_enable`` and the error for a clipped
       source
     - 1 flop and the rail compare

Words 0 to 47 of ``u_loopstate`` hold 64-bit loop states, and words 48 to 63 hold three 21-bit slots of ``CONFIG`` bits 4:0 and
``BREACH`` each, which leaves bit 63 of each spare word, 16 bits for 48 pairs. Those bits take the pairs of slot 0. The ring's
read, merge and write of the spare word then carry the bit like the slot's other ``CONFIG`` bits, and the clearing after a core
reset writes it as 0. The other 32 pairs need flops. A header and a ring read take the bit of the moment that their word is read
from the SRAM, so the flop bit is selected at the grant by the scheduler's pair while it requests and by the ring's pair
otherwise, because no ring access is granted while the scheduler requests. It then follows the read data through two more flops.
No ring write is granted between a ring read's grant and its read data, so the ring read sees the bit that it would see at the
response.

The block header needs no new pin. A block starts at a multiple of 16, so the bank always sent ``start[3:0]`` as 0, and
``u_distribution`` kept no register for those bits. Bits 80:78 are now spare and stay 0 without a register, and bit 77 carries clip
hold. Every partition already has the pin ``dist_in_data[77]`` and registers it as it enters and as it leaves. Inside the engine the
start index is formed as ``{start[15:4], 4'd0}``, so the header queue drops the three spare bits of each entry.

Cells gained
------------

The figures come from ``make clip-hold-estimate``, which runs the flow's synthesis steps with the settings of
``flow/engine/config.mk`` and ``flow/bank/config.mk`` on the released sources and on the copy. The top reads release 1.9's
partition views (build r10's). The released sources give exactly the cell counts of build r10's synthesis.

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
     - 7,971 to 8,008 (+37)
     - 504 to 505 (+1)
     - 23,761 to 23,878 (+117)
     - 967,721 to 970,736 (+3,015)

In the partition the six flops of the spare header bits and one flop of the start index go, and ``issue_clip`` comes. The rail
compare and the gating of the update add fewer than 80 cells (``pcc_engine_loop_state`` synthesized alone with Yosys's default
script grows from 485 to 564 cells). In the partition's synthesis they are lost among the cells that go and ABC mapping the logic
afresh, which moves its buffers most. The top's 37 flops are the 32 bits, the three flops beside the read data,
``header_config[5]`` and the link bit. ``u_loopstate_store`` alone grows by 270 cells, and the top's other modules come out 117
cells smaller, although their RTL is unchanged, because ABC maps every module afresh. These are estimates from synthesis.
Placement adds the scan flops' muxes, the clock buffers under the new gate and hold buffers.

Sign-off's size check counts the top's synthesized cells, buffers and ties aside, against 1.5 times the planned 20,000. Release
1.9 has 29,782 and the copy 29,935 (+153), which passes by 65. The count moves by about 100 cells either way with edits that
leave the function alone, so the margin is not robust. Formulations of the same function gave the following counts.

.. list-table::
   :header-rows: 1

   * - formulation of the top's part
     - ``u_loopstate_store``
     - top
   * - 48 flops, a 48-to-1 select for the header and one for the ring read
     - +360
     - 30,089
   * - the same with per-pair clock gates (``pcc_pair_bank``) and the bit carried beside the read data
     - +293
     - 30,052
   * - 48 flops, one select by the granted pair, the bit carried beside the read data
     - +256
     - 30,074
   * - bit 63 of the spare words for slot 0, 32 flops, one select, the bit beside the read data (the patch)
     - +270
     - 29,935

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
   * - ``burst`` on the released RTL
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
   * - the released RTL
     - ``burst_hold``
     - residual mismatch on pair 2 from index 650
   * - carried errors at a rail still update
     - ``burst_hold``
     - residual mismatches
   * - bit 5 read back as 0
     - ``clip_config``
     - ``Q 0040 got ... data 0000, expected 0020``
   * - the header's bit sampled at the loop-state read of the header before
     - ``clip_config``
     - residual mismatch on pair 30 from index 3
   * - ``ring.stim`` with another line changed
     - ``config_reads.py``
     - ``line 2``

The sign-off configurations of the ECO (below) run the whole of sign-off on the patched design, with the copy's bench and
cases. ``make clip-hold-designs`` writes their design descriptions.

Layout ECO
----------

``make clip-hold-layout`` applies the change to the final databases of release 1.9 (variant ``eco`` of each level) and writes
the variant ``clip``: ``eco/clip_hold_engine.tcl`` on the partition, whose views then serve all four instances, and
``eco/clip_hold_bank.tcl`` on the top, with the gate-level edits of ``eco/clip_hold_edit.tcl``. Each script finds its objects by
the register names of synthesis and by connectivity, makes the edits, places the new cells in free sites with every start cell
locked, routes only the nets it touched around the held clock trunk (``flow/scripts/trunk_hold.tcl``), and fills. The cell report
``reports/.../clip/clip_hold_cells.rpt`` lists every cell added, removed or renamed with its reason. ``make clip-hold-signoff``
then runs sign-off on both levels against the patched RTL (``signoff/pcc_engine_clip.toml``, ``signoff/pcc_bank_clip.toml``).

The top's new logic is written in ``eco/clip_hold_bank_logic.v`` as the next state of the new registers in terms of nets of the
routed top, and mapped by Yosys to the kit's cells without ``sg13g2_buf_1``. ``grant_kind``, the D input of ``command_kind``, is
4 exactly when a ring write is granted, so it stands for ``ring_write_grant``, which has no net of its own. ``read_slot`` of the
store has none either and is formed again from ``data_kind``, ``header_pair``, ``breach_slot`` and ``loop_pair``.

Gate-level edits of ``pcc_engine``:

.. list-table::
   :header-rows: 1

   * - place
     - edit
   * - ``u_header_queue`` read muxes of bits 80:77
     - The loads of each mux move to a tie cell of the value that the mux gives for a 0. The muxes of bits 77, 78 and 80 give the
       inverse of the bit, so their ties are high. Every cell whose output the ties decide gives way to a tie of that value
       (six cells), and the other cells keep a tied input.
   * - spare bits 80:78
     - Their read muxes (five cells) and both entries' flops with their reset ties are removed, and each chain is closed around
       the flops.
   * - ``u_sequencer.issue_clip``
     - A scan flop on the leaf of ``issue_update``, in place of the leaf's dummy load, with D from the mux of bit 77 through an
       inverter, after ``issue_update`` in its chain.
   * - ``u_loop_state``
     - The last gate of each error bit is copied with its update input at 0 as the kit cell of that function (12
       ``nor2``, 10 ``a22oi``, 2 ``inv``), which gives the source bit. A rail compare of 18 cells and an ``o21ai`` with
       ``issue_clip`` give ``clip_held_n``, and a ``nand2b`` between the driver of the update block (the inverse of
       ``issue_update && source_valid``) and its loads blocks the update on a clipped source.

Gate-level edits of ``pcc_bank``:

.. list-table::
   :header-rows: 1

   * - place
     - edit
   * - ``u_loopstate_store.clip_hold[47:16]``
     - 32 scan flops under a new clock gate ``u_clip_gate``, which takes its clock where the command gate does, behind the same
       balancing delay. The gate drives one buffer, which drives six leaf buffers of at most six flops. Reset and scan enable
       come from a buffer each, placed beside the driver of the net that it joins.
   * - ``command_clip``, ``access_clip``, ``data_clip``
     - Scan flops on a leaf of the command gate's clock, on the leaf of the store's ``access_kind`` and ``data_kind``
       registers, and on a leaf of the data gate's clock. The chain leaves ``cleared`` through a buffer beside it.
   * - new logic
     - 124 cells from Yosys: the write select of the 32 flops, the 32-to-1 select of the command stage, the slot select of the
       read data, bit 63 of the merged word and bit 5 of the ring read-back. Each input comes through a buffer of its own
       beside the net's driver, and the new nets are repaired by ``repair_design`` and ``repair_timing`` twice, the second time
       on legal places, with every start cell and net held.
   * - ``u_loopstate_store.merged[63]``
     - Its D takes the new logic, which the old D net feeds.
   * - ``loop_read_data[5]``
     - Its driver feeds the new logic, which drives the net.
   * - ``u_scheduler.header_config[5]``
     - A scan flop on a leaf of the config clock, after ``header_config[4]`` in its chain, driving payload bit 77.
   * - ``u_distribution.link_word[77]``
     - A scan flop in place of the tie on ``u_engine0``'s ``dist_in_data[77]``, with a ``nor2b`` that clears the bit outside
       headers like its neighbours and takes the clear from the net of its buffer tree nearest to it. The registers of message bits 81 to 100 move one index up, as the patched synthesis names
       them.

A new flop goes on the nearest leaf of its clock with fewer than six flops. Where every leaf has six, a leaf's dummy load gives way
to it, so the leaf keeps its load (``issue_clip`` in the partition). Where no leaf has a dummy load either, a leaf takes a seventh
flop, as some leaves of release 1.9 already carry. At the top this holds for the link register, since every leaf of the link
clock has six or seven flops. New loads on nets that already drive eight pins go to another net of the same buffer tree, or to
a new buffer on its root. At the top that net is the one whose driver lies nearest to the new load, because the trees of
``scan_en`` and the core reset span the outline.

The sign-off configurations keep every start cell in place (``[frozen]`` with pins, pin order, outline and placement) and list the
cells that the change removes or renames under ``except``. Their names follow from the start database, so the lists must be
renewed from the cell report when the start is rebuilt. Their goals hold the cells added to the synthesis estimate with an
allowance of 25%, and the nets routed again to three for each cell added or taken out.

Results on release 1.9
~~~~~~~~~~~~~~~~~~~~~~

The scripts ran on copies of build r10's final databases (commit c20bd8f) in the build folder. Release 1.9, built from commit
d558f23, has final netlists and DEFs of the same MD5 sums at both levels, so these are release 1.9's databases. Both levels ran
by the rules of ``eco/clip_hold.mk`` (``make NUM_CORES=4``), and sign-off ran with ``--record`` in a folder of its own for each
level, the partition first. The partition's timing before the change is build r10's sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pcc_engine`` before
     - ``pcc_engine`` after
   * - cells added, removed, moved
     -
     - 57, 24, 0 (goal 100)
   * - nets routed again
     -
     - 210 (goal 375)
   * - setup, func, slow and fast
     - +0.158 ns, +2.143 ns
     - +0.158 ns, +2.143 ns
   * - hold, func, slow and fast
     - +0.232 ns, +0.041 ns
     - +0.232 ns, +0.041 ns
   * - setup, shift, slow and fast
     - +4.989 ns, +5.313 ns
     - +4.989 ns, +5.313 ns
   * - hold, shift, slow and fast
     - +0.232 ns, +0.041 ns
     - +0.115 ns, +0.005 ns

Each setup figure is the worse of setup and recovery, and each hold figure the worse of hold and removal. ``signoff run signoff/pcc_engine_clip.toml --record``
gives ``SIGNOFF PASS pcc_engine_clip: 30 passed; not applicable: rebuilt, levels, faults, record``, with the bench on the copy's
cases (``bench_block_cycles=257``) and the frozen check allowing exactly the 24 removed cells. The thinnest hold is +0.005 ns in
shift at the fast corner, from ``scan_en`` to the scan enable of the new ``issue_clip``.

The top's first routed ECO failed sign-off in ``electrical`` and ``clocks``:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 17 pins over; worst u_loopstate_store/clip_hold_scan_buffer/A 1.121 ns (at most 1),
        u_loopstate_store/clip_hold[16]$_DFFE_PN0P_/SCD 1.032 ns (at most 1)
   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.306 ns (at most 1.2), u_loopstate_store/access_clip$_DFF_P_/CLK at 2.458,
        mean 3.764; 1 of 7866 port registers over

The slew came from three existing nets that the ECO loaded. Where the net of a new load already drives eight pins, the load
goes to another net of its buffer tree, and the first net with room in the tree's order was the one at the ``scan_en`` pin, about
3,300 um east of the command gate, so the scan enable buffer of the new flops loaded that net from far away (1.121 ns). The
chain's way from ``cleared``, a flop of drive 1 on a loaded net, to the new flops brought its Q net to 1.030 ns, and the link
word's clear, taken from the branch with the fewest loads, reached 1.019 ns. The port skew came from ``access_clip``, which sat
on a leaf of the hub's clock (``clknet_leaf_120_clk_hub``) clocked 1.3 ns before the mean.

The script now takes each such load from the net of the tree whose driver is nearest (``nearest_room``), which also gives the
link flop's scan enable a net beside it instead of the one at the pin, 2,200 um off (1.69 ns on placement estimates). It leaves
``cleared`` through a buffer beside it, takes the link clear from the nearest branch and clocks ``access_clip`` on the leaf of
the store's kind registers (``clkbal_1301_net``). In the second run sign-off's Yosys stopped on a cell and a net of one name
(``u_loopstate_store/clip_hold_scan_head``). The script now names the net ``clip_hold_scan_head_net``, and the routed database
of that run had its net renamed before ``do-6_final.sdc do-6_report do-gds`` ran again. The script has not been run again from
the start since that change.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pcc_bank`` before
     - first run
     - final run
   * - cells added, removed, moved
     -
     - 237, 4, 17 (goal 340)
     - 239, 1, 0 (goal 340), 20 renamed
   * - nets routed again
     -
     - 446 (goal 1,020)
     - 471 (goal 1,020)
   * - synthesized cells, buffers and ties aside (at most 30,000)
     - 29,782
     - 29,927
     - 29,927
   * - setup, func, slow and fast
     - +0.411 ns, +3.386 ns
     - +0.418 ns, +3.387 ns
     - +0.419 ns, +3.387 ns
   * - hold, func, slow and fast
     - +0.177 ns, +0.050 ns
     - +0.177 ns, +0.050 ns
     - +0.177 ns, +0.050 ns
   * - setup, shift, slow and fast
     - +5.040 ns, +7.401 ns
     - +1.386 ns, +6.513 ns
     - +1.131 ns, +6.413 ns
   * - hold, shift, slow and fast
     - +0.177 ns, +0.050 ns
     - +0.177 ns, +0.050 ns
     - +0.177 ns, +0.050 ns
   * - pins over 1.0 ns of slew, slow corner
     - 0
     - 17
     - 0 (worst 0.924 ns)
   * - port skew, shift, slow corner (at most 1.2 ns)
     -
     - 1.306 ns
     - 0.349 ns

The setup figures of shift differ from build r10's because sign-off now times the reset windows of shift from the mean clock
arrival (4.9 ns to 30 ns), which build r10's own sign-off did not. The worst path in shift now runs from ``rst_n`` to the enable of
the new clock gate ``u_clip_gate``. ``signoff run signoff/pcc_bank_clip.toml --record``, run after the partition's, gives
``SIGNOFF PASS pcc_bank_clip: 31 passed; not applicable: rebuilt, faults, record``, and ``levels`` reads the partition's report as
PASS. Both runs wrote their figures to the working copy's ``runs/signoff.csv``. Those rows were not kept, because the top's
database is to be made again by the script from the start.

The project's checks ran on the ECO's databases with the folders of these sign-off runs
(``make flat-timing clock-slew trunk-report-pcc_bank FINAL_VARIANT=clip``, each session a target of its own, with ``checks_top_signoff``,
``checks_partition_signoff`` and ``checks_dir`` set to folders under ``build/clip_hold``).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func, slow and fast
     - setup +0.158 ns and +3.366 ns, hold +0.177 ns and +0.050 ns, pass
   * - flat timing, shift, slow and fast
     - setup +1.049 ns and +6.393 ns, hold +0.177 ns and +0.050 ns, pass
   * - clock slew
     - 0 of 48,976 clock pins over 0.5 ns in both modes at every corner, pass
   * - trunk report, ``pcc_bank``
     - 3 of 3,201 trunk nets with a violation and 53 clearance violations, FAIL

The trunk report fails on the three trunk nets that the ECO made or rerouted:

.. code-block:: text

   Worst clearance: 0.220 um (0.420 um required) on Metal5 at (433.680, 215.250), net u_loopstate_store/clip_clk to signal
   wire u_loopstate_store/clip_net_001_.
   53 clearance violations (signal wire 36, signal via 9, power strap 1, power via 7)

``u_loopstate_store/clip_clk`` and ``clknet_0_u_loopstate_store/clip_clk`` have no trunk rule, because the session gives the
rule before they exist, and ``clkbal_1050_net``, the command gate's clock net, which the new gate joins, lost its wire and was
routed again with the other nets, 42.6 um of it on Metal3. These nets need the rule and a route of their own on Metal4 and
Metal5 with every other trunk net held, as the route stage gives the trunk. The script does not do this yet, so the top's ECO
breaks the trunk rule, which sign-off does not judge.

``make clip-hold-test`` passes, every bad input failing as listed above. It ran with ``clip_hold_dir`` set to a folder of its
own, because ``clip-hold-src`` writes the copy again and the sign-off runs read it. Not run on the ECO's databases:
``make scan-shift``, four-state on the netlists and the other targets of ``make checks``.
``make clip-hold-layout`` and ``make clip-hold-signoff`` were not run in one start. The partition's database dates from before
this round, the top ran by its ``clip.done`` rule, and sign-off ran by hand with the commands of ``clip-hold-signoff`` at
``-j 2`` and ``-j 4``. The script's later net name makes ``make clip-hold-layout`` run the top's ECO again.
