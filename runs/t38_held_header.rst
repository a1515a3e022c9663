Trial t38: the held header of design review M4, and the stream counter's reads
==============================================================================

Trial t37 left the block-wise segment of ``aligned`` over the idle bound, and a trace of it found the scheduler fault M4: the pair
short of window room is the scan candidate every other turn, and each header credit that its engine frees falls on a round-robin
turn and goes to another pair of that engine. This trial writes the held header into the sources and measures what remains. It
also lowers the top's size count, which build r22 left over its limit. Simulation and synthesis only.

Held header
-----------

Commit dc12a2f carries the waiting turn through the scan's stages. A waiting pair found ready on its own turn but not sent, for
want of a header credit or because the header job is busy, keeps its engine's next header (``held``, ``held_local``) until it
reaches stage 3 again and is sent or found no longer ready. No other pair of that engine is dispatched meanwhile.

The bench ``held`` of ``make scheduler-slots`` (commit 983f292) drives the scheduler alone, frees engine 0's header credits one at a
time, half of them while a round-robin pair of engine 0 is in stage 3, and requires every credit freed while the waiting pair is
ready to go to it::

  credits 10, headers 10, waiting pair ready at 5, taken by it 5, header errors 0       (commit dc12a2f)
  held: FAIL, the waiting pair took 2 of the 6 credits freed while it was ready         (build r22's scheduler)

``make block-idle``, the most idle cycles after a block in the block-wise segment of ``aligned`` (every other segment stays within 3
in both):

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - build r22's sources
     - 1,464
     - 483
     - 1,485
     - 230
     - 814
     - 790
     - 503
     - 644
     - 409
     - 698
     - 653
     - 385
   * - held header
     - 721
     - 422
     - 557
     - 542
     - 635
     - 482
     - 699
     - 542
     - 515
     - 485
     - 451
     - 713

The longest wait falls by half, but four seeds get worse. At seed 1 the misses sit at the ends of the source's first round::

  over the idle bound: engine 1: 401 idle cycles after block 1 of pair 23 (samples 16 to 31), over the specified 4; block 2 of pair 12, next, was complete 1500 cycles before the engine was free
  over the idle bound: engine 2: 649 idle cycles after block 1 of pair 35 (samples 16 to 31), over the specified 4; block 2 of pair 24, next, was complete 787 cycles before the engine was free
  over the idle bound: engine 3: 721 idle cycles after block 1 of pair 47 (samples 16 to 31), over the specified 4; block 2 of pair 36, next, was complete 89 cycles before the engine was free
  longest ref_ready low while offered: 493 cycles

The source gives an engine's twelve pairs 24 blocks in a row, at about four times the rate at which that engine runs them. When
the source returns to engine 0's pairs, engine 0 has run about eleven of its first 24 blocks, so a pair's second turn arrives
while its first is unrun. Its samples beyond ``S - D + 45`` fill the four reference slots and stop the port, and the reference
samples of the other engines' next blocks follow in the stream. The held header sends the waiting pair's block next but one on
its engine, after the block running and the one queued, and the refused samples need two of the pair's blocks run, so the stop
lasts hundreds of cycles.

A variant that also kept the engine's next header for the second complete block of a pair just sent, so that an engine runs a
pair's blocks in twos as this source sends them, gave 451 to 779 over the same seeds and was not kept.

Stream counter reads
--------------------

The indexed reads of the pair banks ``rx_state`` and ``ref_state`` mapped as multiplexer trees with an inverter, an ``a21oi`` and
an ``o21ai`` for each two pairs, the inverter on the odd pair's stored bit. Commits af81e28 and bf87988 write the reads as trees of
four-way and-or selects, one level for each two bits of the pair number. Each stored bit then feeds only ``a22oi`` or ``nand2``
cells, and every cell that reads stored bits stays within a group of four pairs, as in the multiplexer trees. The decoded select
of build r22b, which the router could not place, brought every stored bit to each read. Synthesis at 7 threads:

.. list-table::
   :header-rows: 1

   * - sources
     - top's size count
   * - dc12a2f (held header, indexed reads)
     - 30,083
   * - bf87988 (and-or trees)
     - 27,530

The bench and ``make scheduler-slots`` pass on bf87988. The routing of the new reads is judged in the next build.

Not run
-------

No layout in this trial. ``make block-idle`` ran once on each source, at seeds 1 to 12.
