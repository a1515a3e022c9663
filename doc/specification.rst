Humite-PCC specification
========================

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. The hub transmits and receives on the same carrier, so each
return composite carries the hub's own signal back from the satellite. For 48 carrier pairs the bank forms an adaptive 32-tap complex
FIR estimate of that echo from a fine window of reference samples, subtracts it from the receive sample and sends the residual on. The
coefficients adapt by delayed LMS, and a delay-tracking loop moves each pair's integer window when the tap energy drifts off center.
The coarse round trip (about 250 ms) is held in DDR by the delay-line controller outside the block.

The block is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life. Ports and registers are given in the interface
manual (Humite-PCC interface).

Organisation
------------

The top level ``pcc_bank`` holds the receive staging, the pair scheduler, the loop-state store, the distribution and collection of
engine traffic, the register file and the register-ring node. Four identical hardened partitions ``pcc_engine`` (``u_engine0`` to
``u_engine3``, west to east) each serve 12 pairs. Pair ``p`` belongs to engine ``p / 12`` and is its local pair ``p % 12``.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock ``clk`` (SDC ``core_clk``)
     - 115 MHz, 8.695 ns
   * - ring clock ``ring_clk`` (SDC ``ring_clk``)
     - 25 MHz, 40 ns, asynchronous to ``clk``
   * - MAC lanes per engine (``LANES``)
     - 2, so a pass takes 32 / 2 = 16 cycles
   * - throughput
     - one sample per engine every 16 cycles, at most 4 idle cycles per 16-sample block (260 cycles a block); 4 x 115 / 16 = 28.75
       Msample/s across the bank
   * - SRAMs
     - 15 (below)

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_engine*/u_coef_even``, ``u_engine*/u_coef_odd``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - coefficients at even and odd physical tap indices, word ``pair*16 + index/2``, I in bits 31:16 and Q in 15:0
   * - ``u_engine*/u_window``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - reference window, 80 samples of each of 12 pairs in words ``pair*32`` to ``pair*32 + 31`` and ``384 + pair*8`` to
       ``384 + pair*8 + 7`` (words 480 to 511 unused); even ``m`` in bits 15:0 and odd ``m`` in 31:16, each sample ``{i[7:0], q[7:0]}``
   * - ``u_rxbuf0``, ``u_rxbuf1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - receive staging, 1,024 words of ``{i[11:0], q[11:0]}`` in 256 pieces of four samples
   * - ``u_loopstate``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - loop state of pair ``p`` in word ``p``; ``CONFIG[p]`` bits 4:0 and ``BREACH[p]`` (16 bits above them) in word
       ``48 + p mod 16`` at bit ``21 * (p / 16)``

Every SRAM sits behind a wrapper with its BIST inputs inactive and ``A_DLY`` and ``B_DLY`` at 1. The macros have no conflict handling,
so each two-port wrapper holds an assertion against a same-word access with a write on both ports in one cycle. After ``rst_n`` the
engines clear the coefficient and window SRAMs and the top clears the loop-state SRAM, writing the reset value of ``CONFIG`` into
words 48 to 63. From release 2.0, ``CONFIG`` bit 5 (clip hold) of the pairs in the first place of those words (pairs 0 to 15) is
kept in bit 63 of their word, which the clear writes to 0. The words have no room for the other 32 pairs' bits, which are kept in
one flop each beside the loop-state store, and ``rst_n`` clears them.

Signal processing
-----------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, and ``sat_N`` clamps to the range of an N-bit signed number.
Each of the 48 pairs is processed alone: its residuals depend only on its own receive and reference samples, its configuration and
the block boundaries.

Filter
~~~~~~

For receive sample ``n`` of a pair with window offset ``d`` and coefficients ``c_k`` (16-bit I and Q, k = 0 newest), each tap gives
the lane product ``P_k = c_k * x(n-d-k)``:

- ``P_i = c_i*x_i - c_q*x_q`` and ``P_q = c_i*x_q + c_q*x_i``, exact (24 bits);
- ``R_k = (P_k + 2) >>> 2``, in I and in Q (at most 2^21 in size);
- ``acc = R_0 + R_1 + ... + R_31``, which fits 28 bits and is formed two taps a cycle by one three-input add;
- ``est = (acc + 256) >>> 9``;
- residual ``e(n) = sat_12(r(n) - est)`` in I and in Q.

The product rounding keeps the worst-case sum (32 x 2^21 = 2^26) inside the 28-bit accumulator, so the accumulator never wraps. A
coefficient of 2^15 gives a gain of 16 receive steps per reference step.

Update
~~~~~~

The LMS update is delayed by two samples. In the pass of sample ``n``, with step shift ``s`` from ``CONFIG[p]``:

- ``g_k = e(n-2) * conj(x(n-2-d-k))``: ``g_i = e_i*x_i + e_q*x_q``, ``g_q = e_q*x_i - e_i*x_q``;
- ``delta_k = (g_k + 2^(s+7)) >>> (s+8)``;
- ``c_k`` becomes ``sat_16(c_k + delta_k)``, written back to the SRAM.

The filter of that pass uses the value read, before the update. There is no update when adaptation is off, when the block passes
through, or when ``e(n-2)`` is not valid. The two residuals still in flight at a block end are carried in the loop state
(``old`` for the second-last sample, ``new`` for the last) and used in the first two passes of the pair's next block.

Clip hold, from release 2.0. A receive burst or a strong interferer drives the residual to the limits of its 12-bit range, and an
update from such an error pulls every coefficient of the pair along the burst. With ``CONFIG[p]`` bit 5 at 1 there is no update in a
pass whose ``e(n-2)`` has I or Q at -2048 or 2047, whether it is the block's own residual or a carried one. Nothing else changes. The
residual, the carried errors and their valid bits, delay tracking and the zeroed edge tap follow the rules of this section as
before, and with the bit at 0 the bank behaves as release 1.9. Note that an error just inside the range still updates, so in a
burst of random sign the rule holds only the passes whose error has reached a rail.

Delay tracking
~~~~~~~~~~~~~~

In pass 0 of each block the engine forms ``q_k = (c_i >>> 8)^2 + (c_q >>> 8)^2`` for every tap read, and the sums ``early`` over k = 0
to 13, ``late`` over k = 18 to 31 and ``total`` over all 32. The central taps 14 to 17 are left out of both halves, so an echo at the
center never pushes the window. With ``T`` and ``L`` from ``CONTROL``, at the block end:

- ``late`` heavy if ``late - early > total >> T``; ``early`` heavy if ``early - late > total >> T``;
- if ``L`` is 0, nothing changes; otherwise ``drift`` steps by +1 (late heavy) or -1 (early heavy), or one step toward 0;
- at ``drift >= L`` the window moves later: ``d`` and ``base`` step up by one, ``drift`` becomes 0, ``dir`` becomes 1 and both carried
  errors are made not valid (only their valid bits clear);
- at ``drift <= -L`` it moves earlier in the same way, with ``dir`` 0;
- a move beyond ``d`` = 15 or below 0 is not made: ``d`` and ``base`` hold, ``drift`` is set to ``+L`` or ``-L``, and the engine reports
  an edge event, which sets ``PSTATUS[p]`` bit 1 and counts in its edge count.

``base`` counts modulo 32, so a move keeps each coefficient at its physical place while its tap number changes by one and the filter
output does not jump. The coefficient that wraps to the far edge is stale. In pass 0 of a block whose ``old`` error is not valid, the
tap at the edge given by ``dir`` (k = 31 for 1, k = 0 for 0) contributes zero to the filter sum and to ``early``, ``late`` and ``total``, and is written back as zero.
After a reset that tap is zero already.

Pass through
~~~~~~~~~~~~

A block of a pair that is out of step passes through: each residual equals its receive sample, no coefficient changes, and the loop
state comes back unchanged with no edge event. The out-of-step flag is sampled when the block becomes complete, that is when its 16th
receive sample is taken.

Engine
------

An engine processes one 16-sample block of one pair at a time, one pass of 16 cycles a sample. Cycle ``j`` of a pass reads logical taps
``2j`` and ``2j+1``. Tap ``k`` is stored at physical index ``(k + base) mod 32``, so an odd ``base`` swaps the lanes between
``u_coef_even`` and ``u_coef_odd``. The same read serves the filter and the update.

Pipeline of a pass: address; SRAM access with its output register (no logic between a macro output and its flop); lane swap; complex
16 x 8 multiply in two stages; accumulate (one three-input 28-bit add, in I and in Q); round, subtract from the receive sample and
saturate; residual register. The residual of pass ``n`` reaches the update lanes at most 9 cycles after that pass's last tap read, so it
is applied in pass ``n+2``. The updated word is written back on port B a fixed number of cycles (under 16) after its read, so the next
pass of the pair reads the new value without a bypass.

A pass needs 34 reference samples, ``x(n-d)`` to ``x(n-d-33)``, in 17 or 18 window words. Port A of ``u_window`` reads one word a cycle.
Port B reads the extra words in fixed cycles of each pass and writes arriving reference samples in the other cycles. A port B write to
the word that port A reads in that cycle is held one cycle.

Each pair's 80 window samples form a ring, and ``x(m)`` is in slot ``(m + 16 w) mod 80``, where ``w`` counts the wraps of the pair's
16-bit index. The ring is thus addressed as if the index counted on past 2^16, which 80 does not divide. The engine keeps ``w``
(modulo 5) with the index of the newest sample written for each local pair, and counts a wrap when a sample whose index has bit 15
clear follows one with bit 15 set. Slot ``s`` is in word ``s/2`` of the pair's ring, which is window word ``pair*32 + s/2`` for ring
words 0 to 31 and ``384 + pair*8 + s/2 - 32`` for ring words 32 to 39. The window is larger than the 64 samples that a pass and a move
need, so that a pair at ``d`` = 15 can take reference samples up to 30 ahead of its oldest unrun block (see the pair scheduler below).

A pass starts when the engine holds a header, the pass's receive sample, a residual credit and room in its westward queue, and (unless
the block passes through) the window holds ``x(n-d)``. Passes of consecutive blocks follow with no gap when these hold. The engine keeps
the loop state of the block it finished last, and a header marked ``cont`` takes that state in place of its own. At each block end the
engine sends the saved loop state westward. A header stays at the head of the engine's header queue until the last pass of its
block is issued, and each pass takes the step shift, the adaptation enable and (from release 2.0) clip hold from it.

Top
---

Receive staging
~~~~~~~~~~~~~~~

Receive samples are kept in ``u_rxbuf0`` and ``u_rxbuf1`` as one store of 1,024 words, allocated in 256 pieces of four samples from a
free list. A block takes up to four pieces, and each piece goes back to the free list once its samples have been sent to the engine.
A block is complete after its 16th sample. ``rx_ready`` is low when no piece is free for the next sample.

The reference port takes a sample at most every other cycle, since the stream counter's reference lane lends its read of the pair
counts to the scheduler's scan in the other cycles. A receive port that took a sample a cycle against it let the reference samples
of every pair fall hundreds of cycles behind their receive samples at the start of full load, so that an engine ran out of blocks
that had their reference samples. The bank therefore counts the receive transfers less the reference transfers over all pairs
(``stream_lead``, 0 to 63), and while the count is 32 or more it takes a receive sample at most every other cycle. A source that
sends no reference samples, for pairs out of step, leaves the receive port at that rate, twice the rate that the four engines
take at full load.

Pair scheduler
~~~~~~~~~~~~~~

For each pair the scheduler keeps the receive count ``R``, the reference count ``F``, the residual count ``S`` (residuals collected),
the number of blocks run, the blocks outstanding (0 to 2) and ``D``, the window offset of the pair's oldest unrun block. A block counts
as run when its loop state is back in ``u_loopstate``. ``D`` is taken from each write-back and each ring write of the loop state. Counts
are kept modulo 2^16 and compared by difference.

Reference samples. A reference sample of pair ``p`` is sample ``m = F``. It is a breach if ``m >= R``. Otherwise it is held in one of
four reference slots until it is sent to its engine. It is sent only if ``m <= S - D + 45``, because it overwrites ``x(m-80)`` and a
pass at or after ``S`` reads back to ``x(S - D - 34)`` (allowing one move), and only while its engine has a reference credit. The
slots are checked in turn, and a sample is sent only after every older sample of its pair. A sample that waits for window room or
for a credit holds only its own slot, so no pair's wait holds back a reference sample of another pair that is in a slot. Samples
also wait at the port, because ``ref_ready`` is low while the four slots are taken. Waiting samples that fill every slot, of one pair
or of several, therefore hold back the samples behind them at the port, whatever their pair.

Dispatch. The oldest complete block of a pair, starting at sample ``nb``, may be sent to its engine when all of these hold:

- the engine has a header credit;
- fewer than two blocks of the pair are outstanding;
- every reference sample the block can need has been taken (unless the block passes through): ``F >= nb + 16 - max(D - j, 0)``, where ``j`` is 1 if a block of the pair
  is outstanding and 0 otherwise (a move can lower ``d`` by one per block);
- if a block of the pair is outstanding, its header was the last header sent to that engine; the new header is then marked ``cont``.
  Otherwise the pair waits until the outstanding block is written back, so that an engine never continues from another pair's state.

A header that is not marked ``cont`` carries the loop state read from ``u_loopstate``. Every header carries the pair's ``CONFIG``
as read after its dispatch. From release 2.0, bit 5 of pairs 16 to 47 is taken from its flop in the cycle in which the SRAM read
of bits 4:0 is granted and travels beside the read data, so that both come from the same moment. Pairs are served in round-robin
order, and every other turn goes to the pair of the reference sample last found short of window room. When that pair is ready on
its own turn but is not sent, for want of a header credit or because another header is being formed, its engine's next header is
kept for it: no other pair of that engine is dispatched until the pair reaches the dispatch stage again and is either sent or
found no longer ready.

Distribution and collection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distribution sends headers, receive samples, reference samples and residual credits eastward, each by its own credit for each
engine. The collection takes residuals, saved loop states and credit returns from the westward link. It keeps a queue of eight residuals
for each engine and grants a residual credit back as each entry leaves on ``res_``, so ``res_ready`` held low stops whole passes and
loses nothing. Each engine has a reserved entry for its loop-state write-back. Residual credits go first to the engine with most
credits pending, and while the link carries other messages they are sent only once four or more are pending. An engine counts the
entries freed in its header, receive and reference queues and returns them in one credit message, in a link cycle that carries no
forwarded message and no residual or loop state of its own, so credit returns never take room in its westward queue. It returns its
receive credits once four are due, or together with a header or reference credit.

Stream contract
~~~~~~~~~~~~~~~

Reference sample ``m`` of a pair is sent only after its receive sample ``m``. Under this rule a pair whose window is full always has a
complete oldest block with its reference samples, so a stall on ``ref_ready`` always clears. A breach is discarded and counted, and the
pair is marked out of step. Its blocks then pass through until the pair is re-armed over the ring. A re-arm waits until the pair has
no block outstanding and no complete block that could be dispatched, then sets ``F`` to ``R``, and the pair's blocks that start before
``R`` and were not dispatched pass through. Other breaches (a pair number over
47, a block start inside a block) are counted and otherwise handled as given in the interface manual.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously. Each level synchronizes ``rst_n`` itself (two flops, synchronous release),
so engines may leave reset a cycle apart. The links then start from credits.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 4 core cycles (35 ns)
     - Clears the core domain. Every port but the ring holds ready and valid low until the SRAMs are cleared (256 core cycles in
       the partitions, 64 at the top), every engine's first credits have reached the top and ``STATUS`` bit 0 is set. The ring
       node keeps working. A register request while ``rst_n`` is low, and for about 34 core cycles after its release, gets an error response.
   * - ``ring_rst_n``
     - 4 ring cycles (160 ns)
     - Clears the ring domain. ``ring_in_ready`` and ``ring_out_valid`` are low while it is asserted. Traffic on the other ports runs on.
       An access under way is done in full or not at all.
   * - both
     - the longer of the two
     - Both of the above.

The lengths cover the two-flop synchronizers of the reset and of the register handshake on each side. The register handshake is
four-phase. Address, data and command are loaded one ring cycle before the request rises and are not cleared by ``ring_rst_n``. Read
data and response status are loaded one core cycle before the acknowledge rises, are not cleared by ``rst_n``, and hold until the next
request. So a core reset that falls between the acknowledge and its capture in the ring domain cannot change the data returned.

Clocks, modes and test
----------------------

The only crossing between ``clk`` and ``ring_clk`` is inside the ring node: two-flop synchronizers on the request, the acknowledge and
the core-reset status, and held data taken through an enable. Modes are ``func`` and ``shift`` (scan shift, ``scan_en`` 1, both clocks
at 40 ns). There are four scan chains in each partition and two at the top. Top chain ``4e+c`` is chain ``c`` of engine ``e``; the
ring-domain flops sit at the end of chain 17 behind a lockup latch. With ``test_mode`` at 1 each reset synchronizer passes its raw reset
pin, so shifting does not reset the chains. Clock gates (``sg13g2_slgcp_1`` behind a wrapper) have their test enable on ``test_mode |
scan_en``.

Timing is signed off at slow_1p08V_125C and fast_1p32V_m40C with 5% OCV on cells and nets and a 4% end-of-life late derate on every cell
(1.09 in all on late cell delays). Setup uncertainty is 0.26 ns on ``core_clk`` and 1.2 ns on ``ring_clk``, hold uncertainty 50 ps.
Maximum transition is 1.0 ns on data and 0.5 ns on clocks, maximum fanout 20.

.. list-table::
   :header-rows: 1

   * - interface
     - outside share (``func``)
   * - ``rx_``
     - 3.9 ns, inputs and outputs
   * - ``ref_``
     - 4.3 ns
   * - ``res_``
     - 3.5 ns
   * - ``ring_in_``, ``ring_out_``
     - 16 ns of ``ring_clk``

Port budgets count from the mean clock arrival at the registers. Ports are driven by ``sg13g2_buf_4`` and loaded with 20 fF.

Physical design
---------------

Size
~~~~

The plan estimated the placed cells of each level at about 20 um2 a cell (first column below). The frozen RTL is more than twice that
size, so the planned size is corrected to the cells placed at RTL freeze in runs p13 and p14 (third column). The main cause is the
flip-flops. A scan flip-flop (``sg13g2_sdfrbpq_1``) takes 63.5 um2, more than three times the plan's figure for a cell, and the
per-pair state of 48 pairs, the engines' input queues and the link registers hold 3,600 of them in each partition (228,600 um2, 37% of
its cell area) and 7,971 at the top. Their clock trees, the hold buffers of the SRAM inputs and the repair buffers of the longer nets
add the rest.

.. list-table::
   :header-rows: 1

   * - level
     - plan
     - synthesized
     - placed, RTL freeze (p13, p14)
     - placed, final outline (e3, p15)
   * - partition, each
     - 16,000 cells
     - 34,650 cells
     - 43,099 cells, 622,479 um2
     - 44,460 cells, 626,264 um2
   * - top
     - 10,000 cells
     - 32,236 cells
     - 44,573 cells, 931,379 um2
     - 47,933 cells, 957,091 um2
   * - bank
     - 74,000 cells
     - 170,836 cells
     - 216,969 cells
     - 225,773 cells

Placed cells are every standard cell of the routed database except fill and decap cells, as the utilization check counts them.

Outline
~~~~~~~

The plan put the outline at about 5,150 x 1,000 um, with partitions of about 1,070 x 970 um. It was revised twice, from the first
placement and at RTL freeze, where the outline goals became 1,600,000 um2 for a partition and 8,800,000 um2 for the bank, with the
bank's aspect ratio held between 4.75 and 5.25.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - first placement
     - final (e3, p15)
   * - partition
     - 1,070 x 970 um
     - 1,070.40 x 1,384.32 um
     - 1,240.32 x 1,288.98 um (1,598,748 um2)
   * - hub core width
     - about 805 um
     - 1,562.88 um
     - 1,607.52 um
   * - outline
     - 5,150 x 1,000 um (5.2:1)
     - 5,905.92 x 1,414.14 um (4.2:1)
     - 6,660.00 x 1,319.64 um (5.05:1, 8,788,802 um2)
   * - gap between partitions
     - 15 um
     - 14.88 um
     - 14.88 um (31 sites)
   * - south channel
     - 30 um
     - 26.46 um
     - 26.46 um (7 rows)

The partition's area follows from its cell area. At 52% the 622,479 um2 of the frozen design need 1,197,000 um2 of open rows. A core
of 1,238.40 x 1,281.42 um (1,586,911 um2) leaves 1,197,178 um2 of open rows, as the utilization check measures them, once the SRAMs
(343,200 um2), their 10 um halos and the rows cut beside them (389,733 um2 in all) are taken out. The outline keeps 0.96 um and one
row on each side of the core, which gives 1,240.32 x 1,288.98 um (1,598,748 um2), inside the goal of 1,600,000 um2. The frozen design
would fill 52.0% of the open rows, so the partition's clock tree was made smaller (``sg13g2_buf_8`` between levels and
``sg13g2_buf_4`` at the leaves, in place of ``sg13g2_buf_16`` throughout), which recovered about 14,000 um2 on p13's placement. Run e3
placed 626,264 um2 in it, 52.3%.

The partition's shape follows from the bank's. For partitions of w x h um the bank is about 4w + 1,700 um wide (three gaps of 14.88
um, a hub of about 1,600 um, which the top's 931,379 um2 need at 54%, the gap west of ``u_engine0``, the column of two gaps east of
``u_engine3`` and the core margins) and h + 30.66 um high (the south channel of 26.46 um below and one row and a margin above). With w
x h at most 1,600,000 um2, about 5:1 needs h near 1,290 um, so the partition is 1,240.32 x 1,288.98 um (0.96:1). Its height is a whole
number of rows and of Metal3 tracks, and the row step of 1,255.20 um (partition plus gap) is a whole number of sites, so every
partition stands on the top's site grid and every link pin on a track. The bank is then 1,319.64 um high. The goal of 8,800,000 um2
allows a width of at most 6,668 um, and 6,660.00 um (13,875 sites) gives 8,788,802 um2 and 6,660.00 / 1,319.64 = 5.05:1. That leaves
the hub a core width of 1,607.52 um, and the top 1,740,090 um2 of open rows in the hub and the channel. The 931,379 um2 of run p14
would fill 53.5% of them, and run p15 placed 957,091 um2, 55.0%.

From west to east the bank holds the hub region of the top, the four partitions in R0, and the column east of ``u_engine3``, which
holds the tie cells of its unused east link inputs. Under the partitions a plain channel along the south edge carries the clock trunk,
the ring, reset, scan and test wires and their buffers. Utilization is standard-cell area over the core less macros, their halos and
the plain channels. The targets are 52% in the partition and 54% at the top.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

Inside the partition the three SRAMs stand against the west edge. ``u_coef_odd`` (R0) and ``u_coef_even`` (MX) face each other across
the MAC and update band, and ``u_window`` (R0) sits back to back with ``u_coef_even`` with its pins toward the link and control band
along the south edge. The memories leave no vertical routing track over their width, so every connection between the two bands runs
through the logic column of about 525 um east of them. During global placement the lanes, the coefficient unit, the accumulator, delay
tracking, the window unit's lane sample registers and the ties of the coefficient memories are fenced into the MAC band, so that no
lane is split across the stack. The fence is removed before repair and legalisation. A net still left with pins on both sides of the
stack gets a buffer in the east column before global routing, which then routes each half through the column.

The bands are sized from the cell area of the logic that each holds. The MAC band's modules take about 60% of the cell area at
floorplan. In run e1 the band was sized for an even density of about 43%, the lanes spread over it, their added buffers were moved
into the corner (finding F1 of the design review), and setup failed by 1.69 ns after the tree. Which of the two causes weighed more
was not measured. At 68% (run e2) global routing did not converge, and the band is now sized for 54%. It is the strip between the
coefficient SRAMs and nothing else, because global placement spreads a fenced region's cells over the bounding box of its boxes and
sees no memory inside it. With the corner east of ``u_coef_odd`` in the band, up to 12,000 um2 of lane 1 was placed over that memory
and then legalised into the rows under its pins, where global routing overflowed (build r20). The link and control band under
``u_window`` and the east column beside the three SRAMs hold the rest.

The link pins are on Metal3, on every second track of the link and control band. The reset, scan and test pins are on Metal2 along
the south edge, and ``clk`` is on Metal4 at its middle: the top's trunk is routed on Metal4 and Metal5 alone, and the via stack down to
a Metal2 pin at the partition's edge lands in the partition's routing blockage (trial t14: 20 shorts on the four nets into Metal2
pins, none with the pin on Metal4).

Hub floorplan
~~~~~~~~~~~~~

In the hub, ``u_loopstate`` (MX) stands at the south edge above a band for the reference port, ``u_rxbuf1`` (MX) and ``u_rxbuf0`` (R0)
face the receive staging between them, and a band for the residual port runs along the north edge. The SRAM read registers are held at
their macro's pins during global placement, so that each read-data net stays short.

Power grid
~~~~~~~~~~

Signals use Metal1 to Metal5 at both levels. The partition's grid is Metal1 rails, TopMetal1 straps of 4.0 um at a pitch of 62.76 um,
which are its supply pins, and Metal5 straps over the SRAMs (1.8 um at 12.0 um) joined to the SRAMs' Metal4 supply pins. The pitch of
62.76 um divides the row step of 1,255.20 um 20 times. The top grid takes that pitch and offset from the partition's placed supply
pins for its own TopMetal1 straps in the hub and the channel, adds Metal5 over its SRAMs, and runs TopMetal2 straps of 5.0 um at 90.72
um across the whole outline, joined to the partitions' TopMetal1 pins.

The static IR drop of 2% per rail is shared as 1.2% in the partition and 0.8% at the top. Supply current density is held to 0.85 of
the technology's DC limits. Those limits are rated for eleven years at 105 C. The junction temperature assumed over the fifteen-year
life is 105 C, and with a current exponent of 2 the allowed density scales by (11/15)^(1/2) = 0.86, rounded down to 0.85.

Clock tree
~~~~~~~~~~

``clk`` enters on the south edge at the middle of the row of partitions, between ``u_engine1`` and ``u_engine2`` (x = 4,126.56 um).
The trunk is a one-dimensional H-tree of ``sg13g2_buf_16`` in the channel. A root buffer at the pin feeds, through two repeaters each
way, node buffers midway between ``u_engine0`` and ``u_engine1`` and between ``u_engine2`` and ``u_engine3``, and each node feeds two
partition clock pins through two more. Every partition pin is therefore six buffers and about 1,883 um from ``clk``, and in release
1.5 the balancing step put one delay cell ahead of the root (``clk_trunk_pad0``). The partitions spread equally from their own pins,
so the range of the four pin arrivals adds to the flat skew. The top's ECO round therefore tries one size down on each repeater that
the early half's two pins share, and keeps the change that leaves the smallest range (``flow/scripts/eco_trunk_balance.tcl``). In
build r26 it made ``clk_trunkw_2`` an ``sg13g2_buf_8``, which narrowed the range at slow from 0.027 to 0.017 ns. The hub branch starts beside the root, runs west
along the channel and north to the middle of the hub's sinks, about 3,930 um, through its own root and seven repeaters, and the
balancing step pads the hub's register tree behind it (in release 1.5 two ``sg13g2_buf_2`` and a delay cell). It is buffered for speed, so that branch plus tree is equal for the hub and
the partitions. Inside each level the tree builder builds a tree for each gated clock net, with ``sg13g2_buf_8`` roots (in e3
and p15 ``sg13g2_buf_16``), ``sg13g2_buf_8`` between levels and ``sg13g2_buf_4`` at leaves of up to six sinks, so that a clock gate
drives at most six flops or a buffer. The tree stage then places the builder's buffers along the tree, from the leaves up: a buffer
with two loads or more goes to the middle of its loads, and a chain of single-load repeaters stands at even steps on the line from
its driver to the chain's end. Moved one at a time in the order of the netlist, as up to release 1.0, a buffer could be left 540 um
from its only load, and the tree ran out from the root and back (Runs, t1 to t7). A leaf buffer whose loads span more than 400 um
(half the perimeter of their box) gets a twin on the same input, and each drives the loads on its side of the widest gap. Each SRAM's
two clock pins get an ``sg13g2_buf_8`` of their own, 15 um outside the pins' edge, fed from the nearest net of the ungated tree that
switches 0.25 to 0.5 ns ahead of the SRAM's earliest read register. Any such clock input, and a twin's input, that stands more than
250 um from the nearest cell of its net gets ``sg13g2_buf_8`` repeaters at even steps, since a longer wire breaks the 0.5 ns slew
limit once routed while placement estimates still read it under 0.35 ns (Runs, t10). The scan chains, stitched by location during placement,
then take the order of a walk of the tree from the clock port, each keeping its flops and ports, so that neighbours in a chain share
most of their clock path and need few hold buffers (Runs, e5 and e6, c1 to c5).

The tree builder balances gated against free branches only coarsely, so after the tree is built each level pads its early branches
with delay cells, at a clock gate's input for a whole gated branch and ahead of a leaf buffer of its own for a leaf's registers
(one for each part of at most 400 um, when the registers spread wider). In
the partition every register clock pin is brought to within 0.08 ns of the latest one at the slow corner, and then each SRAM's clock
pins up to the earliest register that takes its read data, so that no SRAM is clocked after its read registers and none stands ahead
of the registers' band. At the
top the hub is brought to the latest partition register, which is the partition's pin arrival plus the insertion delay of its slow
timing view. Only early branches are padded, so the insertion delay stays as built.

A clock net lies above the last buffer level when it reaches no register, latch, SRAM, data pin or port: its loads are buffers,
inverters, clock gates and the partitions' ``clk`` pins. These are the trunk nets. A clock gate counts as a level of the tree, so the
net into it is a trunk net, and every gate drives buffers except ``u_ring_node.u_command_gate`` at the top, which drives its
registers directly. The nets that reach registers, latches and SRAMs are leaf nets. Trunk nets get the clock rule of the kit
restriction (Integration notes, "Kit restriction"). The detailed router does not hold a net to
a layer range of its own, so the route stage routes the trunk nets first, alone, from global route's guides with the signal layers
narrowed to Metal4 and Metal5, and repairs their antennas there. Every later detailed route, in the route stage and in each ECO
round, then holds the trunk's wires as special wiring, which the router takes as fixed, and puts them back as the nets' own wires
afterwards (``flow/scripts/route_trunk.tcl``, ``route_main.tcl`` and ``trunk_hold.tcl``). The router keeps only a layer's default
spacing from special wiring, so while the trunk is held each of its Metal4 and Metal5 segments outside pin access carries a second
box, grown by the rule's spacing less the default, which keeps other nets at the rule's spacing. The router gives up a net's rule within
about 1.7 um of a pin and draws the last segments at the default width. Ahead of the partitions' ``clk`` pins this reached beyond
the pin access that the trunk report allows, whatever the pin's width and place (release 1.6, trials t17 to t19), so after its trunk
session the top draws each such segment again at the rule's width, up to 0.5 um from the pin's cell, which keeps the rule's
spacing from the partition's obstruction (``flow/scripts/trunk_widen.tcl``, trial t20). Routed together with every other net, the
trunk had reached its pins on Metal2 and Metal3 on 666 of the partition's 876 trunk nets and 1,782 of the top's 2,192 (release
1.5).

The trees as built, counted on the routed databases of release 1.7 by ``flow/scripts/report_clock_cells.tcl``, which traces each
clock from its port through buffers, inverters, clock gates and delay cells to the register, SRAM and partition clock pins. Pads are
the cells that the balancing step put in (``clkbal_*``, and ``*_pad*`` ahead of a trunk or register-tree root). Areas are Liberty
areas, and the share is of the level's standard-cell area without fill cells.

.. list-table::
   :header-rows: 1

   * - cells on the clock network
     - partition
     - top, ``clk``
     - top, ``ring_clk``
   * - channel trunk and hub branch
     - none
     - 23 ``buf_16``
     - none
   * - tree buffers and inverters
     - 1,167 ``buf_8``, 78 ``buf_4``, 237 inverters
     - 2,561 ``buf_8``, 214 ``buf_4``, 450 inverters
     - 56 ``buf_8``, 3 ``buf_4``, 5 inverters
   * - clock gates (``sg13g2_slgcp_1``)
     - 82
     - 491
     - 13
   * - pads of the balancing step (``buf_1``, ``buf_2``, ``buf_4``, delay cells)
     - 139, 0, 205, 65
     - 479, 2, 479, 542
     - none
   * - antenna diodes on clock nets
     - 19
     - 22
     - none
   * - area of all of these
     - 37,562 um2 (6.2% of the cell area)
     - 101,383 um2 (11.4%)
     - 1,793 um2 (0.2%)
   * - cells from the clock pin to a register
     - 11 to 21
     - 7 to a partition pin, 21 to 25 to a hub register
     - 3 to 7
   * - cells from the clock pin to an SRAM clock pin
     - 18 to 19
     - 20 to 21
     -
   * - register and SRAM clock pins
     - 3,600 and 6
     - 7,830 and 5 in the hub, and the four partitions' pins
     - 142

Clock arrivals are the late arrivals at every register and SRAM clock pin, from the block's clock pin, with the constraints' derates.
The bank's figures are those of release 1.7's clock arrival check (``make clock-skew``), which runs at the slow and fast corners. The
partition's are its own sign-off's, mean arrival and skew, at all three corners.

.. list-table::
   :header-rows: 1

   * - corner
     - partition alone: mean arrival; skew (ns)
     - bank, ``clk``: first, mean, last; spread (ns)
     - bank, ``ring_clk``: first, mean, last; spread (ns)
   * - slow_1p08V_125C
     - 2.659; 0.356
     - 3.699, 3.892, 4.150; 0.451
     - 0.577, 1.081, 1.154; 0.577
   * - typ_1p20V_25C
     - 1.653
     - not read
     - not read
   * - fast_1p32V_m40C
     - 1.095
     - 1.581, 1.672, 1.761; 0.180
     - 0.236, 0.446, 0.473; 0.237

The targets, flat over every register and SRAM clock pin, are skew 0.6 ns, insertion delay 5.1 ns or less from the block's clock pin,
clock slew 0.5 ns at every pin at every corner and 150 ps at register clock pins at the typical corner. Release 1.7 meets all four:
no tree pin exceeds 0.5 ns of slew in either mode at any corner (worst 0.281 ns at slow, at the input of
``u_engine0/clkbuf_2_1_0_u_sequencer.address_clk_near``), and sign-off's
typical check of register clock pins passes at both levels.
