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
     - reference window, 64 samples of each of 12 pairs, word ``pair*32 + (m mod 64)/2``; even ``m`` in bits 15:0 and odd ``m`` in
       31:16, each sample ``{i[7:0], q[7:0]}``
   * - ``u_rxbuf0``, ``u_rxbuf1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - receive staging, 1,024 words of ``{i[11:0], q[11:0]}`` in 256 pieces of four samples
   * - ``u_loopstate``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - loop state of pair ``p`` in word ``p``; ``CONFIG[p]`` (5 bits) and ``BREACH[p]`` (16 bits above it) in word ``48 + p mod 16``
       at bit ``21 * (p / 16)``

Every SRAM sits behind a wrapper with its BIST inputs inactive and ``A_DLY`` and ``B_DLY`` at 1. The macros have no conflict handling,
so each two-port wrapper holds an assertion against a same-word access with a write on both ports in one cycle. After ``rst_n`` the
engines clear the coefficient and window SRAMs and the top clears the loop-state SRAM, writing the reset value of ``CONFIG`` into
words 48 to 63.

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

Delay tracking
~~~~~~~~~~~~~~

In pass 0 of each block the engine forms ``q_k = (c_i >>> 8)^2 + (c_q >>> 8)^2`` for every tap read, and the sums ``early`` over k = 0
to 13, ``late`` over k = 18 to 31 and ``total`` over all 32. The central taps 14 to 17 are left out of both halves, so an echo at the
center never pushes the window. With ``T`` and ``L`` from ``CONTROL``, at the block end:

- ``late`` heavy if ``late - early > total >> T``; ``early`` heavy if ``early - late > total >> T``;
- if ``L`` is 0, nothing changes; otherwise ``drift`` steps by +1 (late heavy) or -1 (early heavy), or one step toward 0;
- at ``drift >= L`` the window moves later: ``d`` and ``base`` step up by one, ``drift`` becomes 0, ``dir`` becomes 1 and both carried
  errors are made not valid;
- at ``drift <= -L`` it moves earlier in the same way, with ``dir`` 0;
- a move beyond ``d`` = 15 or below 0 is not made: ``d`` and ``base`` hold, ``drift`` stays at ``+L`` or ``-L``, and the engine reports
  an edge event, which sets ``PSTATUS[p]`` bit 1 and counts in its edge count.

``base`` counts modulo 32, so a move keeps each coefficient at its physical place while its tap number changes by one and the filter
output does not jump. The coefficient that wraps to the far edge is stale. In pass 0 of a block whose ``old`` error is not valid, the
tap at the edge given by ``dir`` (k = 31 for 1, k = 0 for 0) contributes zero to the sum and to ``total``, and is written back as zero.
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
the word that port A reads in that cycle is held one cycle. The engine keeps the index of the newest reference sample written for each
local pair.

A pass starts when the engine holds a header, the pass's receive sample, a residual credit and room in its westward queue, and (unless
the block passes through) the window holds ``x(n-d)``. Passes of consecutive blocks follow with no gap when these hold. The engine keeps
the loop state of the block it finished last, and a header marked ``cont`` takes that state in place of its own. At each block end the
engine sends the saved loop state westward.

Top
---

Receive staging
~~~~~~~~~~~~~~~

Receive samples are kept in ``u_rxbuf0`` and ``u_rxbuf1`` as one store of 1,024 words, allocated in 256 pieces of four samples from a
free list. A block takes up to four pieces, and each piece goes back to the free list once its samples have been sent to the engine.
A block is complete after its 16th sample. ``rx_ready`` is low when no piece is free for the next sample.

Pair scheduler
~~~~~~~~~~~~~~

For each pair the scheduler keeps the receive count ``R``, the reference count ``F``, the residual count ``S`` (residuals collected),
the number of blocks run, the blocks outstanding (0 to 2) and ``D``, the window offset of the pair's oldest unrun block. A block counts
as run when its loop state is back in ``u_loopstate``. ``D`` is taken from each write-back and each ring write of the loop state. Counts
are kept modulo 2^16 and compared by difference.

Reference samples. A reference sample of pair ``p`` is sample ``m = F``. It is a breach if ``m >= R``. Otherwise it is taken only if
``m <= S - D + 29``, because it overwrites ``x(m-64)`` and a pass at or after ``S`` reads back to ``x(S - D - 34)`` (allowing one move).
While it waits, ``ref_ready`` is low.

Dispatch. The oldest complete block of a pair, starting at sample ``nb``, may be sent to its engine when all of these hold:

- the engine has a header credit;
- fewer than two blocks of the pair are outstanding;
- every reference sample the block can need has been taken: ``F >= nb + 16 - max(D - j, 0)``, where ``j`` is 1 if a block of the pair
  is outstanding and 0 otherwise (a move can lower ``d`` by one per block);
- if a block of the pair is outstanding, its header was the last header sent to that engine; the new header is then marked ``cont``.
  Otherwise the pair waits until the outstanding block is written back, so that an engine never continues from another pair's state.

A header that is not marked ``cont`` carries the loop state read from ``u_loopstate``. A pair whose reference sample is waiting is
dispatched first. Other pairs are served in round-robin order.

Distribution and collection
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The distribution sends headers, receive samples, reference samples and residual credits eastward, each by its own credit for each
engine. The collection takes residuals, saved loop states and credit returns from the westward link. It keeps a queue of eight residuals
for each engine and grants a residual credit back as each entry leaves on ``res_``, so ``res_ready`` held low stops whole passes and
loses nothing. Each engine has a reserved entry for its loop-state write-back.

Stream contract
~~~~~~~~~~~~~~~

Reference sample ``m`` of a pair is sent only after its receive sample ``m``. Under this rule a pair whose window is full always has a
complete oldest block with its reference samples, so a stall on ``ref_ready`` always clears. A breach is discarded and counted, and the
pair is marked out of step. Its blocks then pass through until the pair is re-armed over the ring. Other breaches (a pair number over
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
     - Clears the core domain. Every port but the ring holds ready and valid low until the SRAMs are cleared (about 400 cycles) and
       ``STATUS`` bit 0 is set. The ring node keeps working. A register request while ``rst_n`` is low gets an error response.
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

The plan put the outline at about 5,150 x 1,000 um, with partitions of about 1,070 x 970 um, for 16,000 cells (about 320,000 um2)
in a partition and 10,000 (about 215,000 um2) in the hub. Flip-flops make the design far larger: an IHP flip-flop takes 49 um2
(63.5 um2 with scan), and the per-pair state of 48 pairs, the engines' input queues and the link registers hold about 3,600
flip-flops in each partition and 8,000 at the top. The outline was revised twice, from the first placement and at RTL freeze, where
the frozen design placed 622,500 um2 of standard cells in a partition and 931,400 um2 at the top (runs p13 and p14).

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - first placement
     - RTL freeze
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

The outline goals are 1,600,000 um2 for a partition and 8,800,000 um2 for the bank, and the bank's aspect ratio is held between 4.75
and 5.25. The partition's size follows from its cell area. At 52% the 622,500 um2 of the frozen design need 1,197,000 um2 beside the
SRAMs, which take 343,200 um2 (about 383,500 um2 with 10 um halos). A core of 1,238.40 x 1,281.42 um leaves 1,197,500 um2 of open rows, and
the outline of 1,240.32 x 1,288.98 um keeps one site and one row around it. The frozen design's 622,500 um2 would fill 51.98% of it,
so the partition's clock tree was made smaller (sg13g2_buf_8 between levels and buf_4 at the leaves, in place of buf_16 throughout),
which recovers about 14,000 um2. The partition is made wider and lower than the first
placement's so that four of them, the hub and the channel give about 5:1. The height of 1,288.98 um is a whole number of rows and of
Metal3 tracks, and the row step of 1,255.20 um (outline plus gap) is a whole number of sites, so every partition stands on the top's
site grid and every link pin on a track.

From west to east the bank holds the hub region of the top, the four partitions in R0, and a column of two gaps (29.76 um) for the tie
cells of ``u_engine3``'s unused east link inputs, over a plain channel along the south edge that carries the clock trunk, the ring,
reset, scan and test wires and their buffers. Utilization is standard-cell area over the core less macros, their halos and the plain
channels. The targets are 52% in the partition and 54% at the top.

Inside the partition the three SRAMs stand against the west edge. ``u_coef_odd`` (R0) and ``u_coef_even`` (MX) face each other across
the MAC and update band, and ``u_window`` (R0) sits back to back with ``u_coef_even`` with its pins toward the link and control band
along the south edge. The memories leave no vertical routing track over their width, so every connection between the two bands runs
through the logic column of about 525 um east of them. During global placement the lanes, the coefficient unit, the accumulator,
delay tracking, the window unit's lane sample registers and the ties of the coefficient memories are fenced into the MAC band, so that
no lane is split across the stack. The fence is removed before repair and legalisation. A net still left with pins on both sides of the
stack gets a buffer in the east column before global routing, which then routes each half through the column.

The bands are sized from the cell area of the logic that each holds. The MAC band's
modules take about 60% of the cell area at floorplan. In run e1 the band was sized for an even density of about 43%, the lanes spread
over it, their added buffers were moved into the corner (finding F1 of the design review), and setup failed by 1.69 ns after the tree.
Which of the two causes weighed more was not measured. The band is now sized for 68%, close to the 71% of run p13: the strip between
the coefficient SRAMs (about 308 um high) and the corner east of ``u_coef_odd``. The link and control band under ``u_window`` (about
425 um) and the east column beside ``u_coef_even`` and ``u_window`` hold the rest at about 30%.

In the hub, ``u_loopstate`` (MX) stands at the south edge above a
band for the reference port, ``u_rxbuf1`` (MX) and ``u_rxbuf0`` (R0) face the receive staging between them, and a band for the
residual port runs along the north edge. The SRAM read registers are held at their macro's pins during global placement, so that
each read-data net stays short.

Signals use Metal1 to Metal5 at both levels. The partition grid is Metal5 and TopMetal1 with supply pins on TopMetal1, whose
pitch of 62.76 um divides the row step of 1,255.20 um 20 times. The top grid takes that pitch and offset from the partition's placed
supply pins, and adds TopMetal2 across the outline. Clock nets above the last buffer level use Metal4 and Metal5 only, at double width and spacing,
and Metal5 only over SRAMs. The clock root enters on the south edge at the middle of the row of partitions, between ``u_engine1``
and ``u_engine2``, and feeds the four partition pins by a one-dimensional H-tree in the channel, about 1,880 um from the root to each
partition pin. The hub branch is about 1,440 um longer. It is buffered so that branch plus tree is equal for the hub and the partitions.
The tree builder balances gated against free branches only coarsely, so after the tree is built each level pads its early branches
with delay cells, at a clock gate's input for a whole gated branch and ahead of a leaf buffer of its own for a leaf's registers. In
the partition every register clock pin is brought to within 0.08 ns of the latest one at the slow corner, and then each SRAM's clock
pins to 0.1 ns ahead of the earliest register that takes its read data, so that no SRAM is clocked after its read registers. At the top the hub is brought to the latest partition register, which is the partition's pin arrival plus the
insertion delay of its slow timing view. Only early branches are padded, so the insertion delay stays as built.
Targets, flat over every register and SRAM clock pin: skew 0.6 ns, insertion delay 5.1 ns or less, clock slew 0.5 ns at every pin at
every corner and 150 ps at register clock pins at the typical corner.

The static IR drop of 2% per rail is shared as 1.2% in the partition and 0.8% at the top. Supply current density is held to 0.85 of
the technology's DC limits. Those limits are rated for eleven years at 105 C. The junction temperature assumed over the fifteen-year
life is 105 C, and with a current exponent of 2 the allowed density scales by (11/15)^(1/2) = 0.86, rounded down to 0.85.
