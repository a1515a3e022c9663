Build r22: the start of full load and the scheduler mends laid out
===================================================================

Build r22 lays out the sources of trial t37 (the receive port's lead limit, the scheduler mends M1 and M2, the corrected comment
of M3) with the top's global route allowed 60 extra iterations. Both builds ran ``make -j2 RECORD=1 NUM_CORES=7 signoff`` in a
clean checkout at the pinned 7 threads.

Build r22
---------

Commit c046a7b, in an empty build folder. The partition came out byte for byte as build r21a's (the same MD5 sums of the final
DEF and netlist), since its sources changed only in a comment. Its sign-off::

  SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's global route cleared its overflow at extra iteration 31, which the flow's former limit of 30 would have failed. Its
sign-off::

  FAIL  size         1 of 2 items passed, 10 s
          fail cells: 30042 cells (at most 30000), buffers and ties aside; 20000 planned
  SIGNOFF FAIL pcc_bank (not signed off): 28 passed; failed: size; open: goals; not applicable: frozen, rebuilt, faults, record

Setup +0.377 ns, hold +0.065 ns. The size count rose by 89 cells over build r21a's 29,953, from the receive port's lead count,
the scheduler mends and the mapping's spread, which were not counted apart. A trial synthesis at 4 threads, with only the free
list changed (not kept), gave ``u_stream_counter`` 8,468 cells against 8,390 at 7 threads, with that module unchanged. ``make checks`` failed on the
bank views, whose ``rst_n`` removal in ``shift`` read 0.34 to 0.38 ns on the view against 1.04 to 2.27 ns flat, over the margins at
every corner (build r21a: 0.50 to 0.95 ns on the view). The view is the optimistic side there. The cause was not traced.
``make scan-shift`` and ``make four-state`` passed.

Cause of the size
-----------------

Of the 988 inverters in the top's ``u_stream_counter``, 884 sat on the stored bits of the pair banks ``rx_state`` and
``ref_state`` (one on about half of the 1,968 bits), ahead of the indexed reads ``rx_state[pair]`` and ``ref_state[pair]``, which
the mapping built as multiplexer trees. Commit 34760d0 writes the three reads as an OR over the pairs of each pair's state and a
decoded select. The top's synthesis at 7 threads then counts 28,530 cells, 1,512 fewer. The bench passed and ``make block-idle``
gave the same figures in every segment at seeds 1 to 12 as before the change.

Build r22b
----------

Commit 34760d0, in a copy of build r22's folder, so that the partition and its sign-off were kept and the top was built again
from its synthesis. Placement and the tree were as in build r22 (worst slack after the tree's repair +0.04 ns at both builds).
The global route did not clear its overflow in 58 extra iterations. The congestion reports fell from 579 regions after 5
iterations to 220 after 45 and rose to 291 after 55. All 291 regions of the last report lie within x 655 to 1,200 um and y 619
to 900 um, and 277 of them carry nets of ``u_stream_counter``: the stored bits of ``rx_state`` and ``ref_state`` and the receive
bank's clock nets. The router then dropped the
clock rule of one of those nets::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_stream_counter\/u_receive_bank\/g_pair\[22\].pair_clk

and started its extra iterations again. The run was stopped at the 34th of that second round. A clock net without its rule breaks the trunk rule, so the change of the reads was
reverted (commit 791da3b), and build r22 stays the layout of the present sources. The decoded selects bring every stored bit
of a bank to each read, where the indexed reads had drawn them together in multiplexer trees, and that wiring is what the
router could not place. A size mend that keeps the multiplexer trees is open.

Not run
-------

On build r22: the hand-off collection, ``make checks-test``, ``make scan-shift-test``, ``signoff run --release`` and ``make
boundary-timing``. On build r22b: everything after global route.
