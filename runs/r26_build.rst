Build r26: the clock trunk's halves evened out in the top's ECO round
=====================================================================

Build r26 continues build r25 in the same build folder. ``make -j2 RECORD=1 NUM_CORES=7 release`` ran at commit 87fd4b0, and make
found only the top's ECO stamp changed (``eco_trunk_balance.tcl`` added to the round), so the partition and the top's route stage
are build r24's, and the top's ECO round ran again from the same routed database. The sources are those of commit 0836fd2.

Clock spread
------------

Build r25's flat clock arrival spread at slow was 0.606 ns against 0.6 ns. Each engine spreads 0.578 ns from its own clock pin, so
the trunk had 22 ps for the range of its four pin arrivals, and it gave 28 ps: engines 0 and 1 were reached ahead of engines 2 and
3. The trunk is one ``sg13g2_buf_16`` H-tree, each half with the same count of buffers at the same distances, and where in the
extracted halves the difference arises was not traced.

The ECO round now ends with ``eco_trunk_balance.tcl``. It times the four partition clock pins with sign-off's parasitics of the
base variant, finds the early half, and tries each repeater that both of that half's pins share one size down::

  eco_trunk_balance: half under clk_trunkw_1, mean arrival 1.014 ns
  eco_trunk_balance: half under clk_trunke_1, mean arrival 1.036 ns
  eco_trunk_balance: pin arrivals 1.012 1.016 1.038 1.035 ns, range 0.027 ns
  eco_trunk_balance: clk_trunkw_1 as sg13g2_buf_8 gives a range of 0.019 ns
  eco_trunk_balance: clk_trunkw_2 as sg13g2_buf_8 gives a range of 0.017 ns
  eco_trunk_balance: clk_trunkw_3 as sg13g2_buf_8 gives a range of 0.028 ns
  eco_trunk_balance: clk_trunkw_2 from sg13g2_buf_16 to sg13g2_buf_8
  eco_trunk_balance: 9 new shapes, 9 shapes of other nets near them, 0 too close
  eco_trunk_balance: clk_trunkw_2 at (3287.52 7.56) R180; input landing moved from x 3300.48 to 3292.80 on Metal5
  eco_trunk_balance: pin arrivals 1.047 1.051 1.038 1.035 ns, range 0.017 ns (was 0.027)

``clk_trunkw_1`` as the smaller cell also speeds up the east half, through the root's lighter load, but takes the west half past
the east one. The node buffer ``clk_trunkw_3`` drives two branches and adds too much. A step of one size is the finest that the
trunk's cells give, so the range cannot come nearer to zero this way.

The smaller cell is flipped and placed so that one finger of its output pin holds the output net's via stack as routed. The input
net's via stack moves 7.68 um west along the net's own Metal5 segment, at the trunk rule's width, onto the new input pin. Every other
wire of the design stays as it was, no net is routed again, and the script stops if a new shape comes nearer to another net's shape
than the layer's spacing (twice that for the Metal5 segment) or if the rewritten wire differs from the old one anywhere but at the
moved stack.

Sign-off
--------

::

  SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF OPEN pcc_bank (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The top's DRC, LVS, routing and antenna items pass on the changed database (DRC ran 3,888 s into the run). Its setup (+0.393 ns)
and hold (+0.037 ns) are those of build r25, and the standard-cell area fell by 22 um2 to 890,885 um2. The open goal is
``bench_max_block_idle`` (721 against at most 4), listed in ``signoff/pending``.

Project checks
--------------

``make checks`` passed every row (3,483 s). The clock arrival check read:

.. list-table::
   :header-rows: 1

   * - ``clk``, corner
     - build r25 spread (ns)
     - build r26 first (ns)
     - build r26 last (ns)
     - build r26 spread (ns)
   * - slow_1p08V_125C
     - 0.606
     - 3.731
     - 4.324
     - 0.594
   * - fast_1p32V_m40C
     - 0.340
     - 1.592
     - 1.925
     - 0.333
   * - typ_1p20V_25C
     - 0.419
     - 2.361
     - 2.765
     - 0.404

Both ends lie inside the partitions: at slow the earliest is a lane register of ``u_engine3`` and the latest ``clear_count[2]`` of
``u_engine1``, behind ``clkbuf_2_0_1_clk_regs``. The spread has 6 ps to spare, and the rest lies in the partition's own 0.578 ns,
which only a change of the partition's routed database can narrow (build r25's record). Flat timing: func setup +0.173 ns at slow,
hold +0.028 ns at fast; shift setup +1.425 ns at slow. Clock slew: 0 of 51,208 pins over 0.5 ns, worst 0.303 ns at slow. The trunk
report: 0 of 3,119 top trunk nets with a violation, so the moved via stack lies within pin access. All 84 rows of the bank views
pass, with the gaps of build r25. ``make antenna`` on the top's final GDS found no gate over a limit (deck ran 2,439 s).

Release steps
-------------

``make scan-shift`` (all 18 chains, 22,876 scan flops, each reset in test mode clearing exactly its flops), ``make four-state``, the
hand-off collection, ``make checks-test`` and ``make scan-shift-test`` passed in the make. The two ``signoff run --release`` runs were
started by hand at the same time as ``make checks-test``, with the make's own arguments and folders, and the make was stopped before
it reached its own copies of them::

  SIGNOFF PASS pcc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL pcc_bank (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The top's release fails only on its open goal, since nothing may be open at release.
