Interface of the paired-carrier canceller bank
=============================================

This manual gives what is seen at the ports and registers of ``pcc_bank`` and of its partition ``pcc_engine``, fully enough to verify
the block from. The signal processing and the rules that decide when a transfer is taken are in the specification (Humite-PCC
specification, sections "Signal processing" and "Pair scheduler"). Pair numbers run from 0 to 47. Pair ``p`` is served by engine
``p / 12`` as its local pair ``p % 12``.

Top-level ports
---------------

Every port is registered next to its pin. The one exception is a ready input, which may drive the enable of its own interface's
output register. All interfaces except the ring are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - description
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 115 MHz (8.695 ns)
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, active low, asynchronous assert
   * - ``ring_clk``
     - in
     - 1
     - south
     - register-ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - ring reset, active low, asynchronous assert
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - 1, 1
     - west
     - receive handshake
   * - ``rx_start``
     - in
     - 1
     - west
     - first sample of a 16-sample block of the pair
   * - ``rx_pair``
     - in
     - 6
     - west
     - pair number
   * - ``rx_i``, ``rx_q``
     - in
     - 12, 12
     - west
     - receive sample, two's complement
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1, 1
     - south
     - reference handshake
   * - ``ref_pair``
     - in
     - 6
     - south
     - pair number
   * - ``ref_i``, ``ref_q``
     - in
     - 8, 8
     - south
     - reference sample, two's complement
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - north
     - residual handshake
   * - ``res_start``
     - out
     - 1
     - north
     - first residual of a block
   * - ``res_pair``
     - out
     - 6
     - north
     - pair number
   * - ``res_i``, ``res_q``
     - out
     - 12, 12
     - north
     - residual, two's complement
   * - ``ring_in_valid``, ``ring_in_ready``
     - in, out
     - 1, 1
     - east
     - ring input handshake, on ``ring_clk``
   * - ``ring_in_data``
     - in
     - 8
     - east
     - ring input byte
   * - ``ring_out_valid``, ``ring_out_ready``
     - out, in
     - 1, 1
     - east
     - ring output handshake, on ``ring_clk``
   * - ``ring_out_data``
     - out
     - 8
     - east
     - ring output byte
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - south
     - test mode: clock gates open, reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     - south
     - scan chains; chain ``4e+c`` is chain ``c`` of engine ``e``, chains 16 and 17 are the top's

A transfer takes place on a rising edge of its clock at which valid and ready are both 1. A source must hold valid and the data until
the transfer. The bank never withdraws ``res_valid`` or ``ring_out_valid`` and never changes their data before the transfer.
``rx_ready``, ``ref_ready`` and ``ring_in_ready`` may change in any cycle. No transfer is lost or repeated when a ready changes.
From reset until their first transfer, ``res_valid``, ``ring_out_valid`` and the data and flags of both interfaces are 0.

Receive samples
---------------

Samples of one pair are taken in order. ``rx_start`` must be 1 on the first sample of each block of the pair (the pair's sample count
is a multiple of 16) and 0 on the others. The bank counts blocks itself. A sample whose ``rx_start`` disagrees with the count is
processed as the next sample of the pair and counted in ``ERR_START``. A sample with ``rx_pair`` over 47 is taken, discarded and
counted in ``ERR_PAIR`` only.

The port takes a receive sample in every cycle while a piece of the staging is free, except that once the receive stream leads the
reference stream by 32 samples, counted over all pairs as transfers at the two ports, it takes one at most every other cycle.

Reference samples
-----------------

Reference sample ``m`` of a pair may be offered only after receive sample ``m`` of that pair has been taken (stream contract). A
receive and a reference transfer of one pair in the same cycle count in that order. A reference sample that arrives earlier is a breach:
it is taken, discarded and counted in ``BREACH[p]``, and the pair is marked out of step (``PSTATUS[p]`` bit 0). A sample with ``ref_pair``
over 47 is taken, discarded and counted in ``ERR_PAIR``. A reference sample is otherwise sent to its engine only when it overwrites
nothing that the pair still needs (specification, "Pair scheduler"). Until then it holds one of four reference slots, and samples of
other pairs pass it. ``ref_ready`` stays low while all four slots are taken. The port takes a reference sample at most every other
cycle.

Residuals
---------

Each receive sample gives one residual, with the same pair number. ``res_start`` is 1 on the first residual of each block. The
residuals of one pair leave in sample order. The order between pairs is free. While ``res_ready`` is low, the bank stops starting new
passes once its residual queues are full and loses nothing.

Longest ready-low times
-----------------------

Under the stream contract, with ``res_ready`` held at 1 and each reference sample offered no later than 64 cycles after its receive
sample was taken, or as soon as the port has taken the reference sample before it, neither ``rx_ready`` nor ``ref_ready`` stays low for more than 4,096 consecutive core cycles once the bank is ready
after reset (``STATUS`` bit 0). The testbench holds every run to this bound.

Register ring
-------------

The ring carries frames of five bytes: a command byte, the address (high byte first) and the data (high byte first). Byte framing
starts at the first byte after ``ring_rst_n`` is released. Frames whose command is 0x10 (read) or 0x11 (write) are for this node. Every
other frame is forwarded unchanged from ``ring_in`` to ``ring_out``. A frame for this node is replaced by its response frame, of the same
length, which carries the address and the data read (for a write, the data written).

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - 0x10
     - read request
   * - 0x11
     - write request
   * - 0x20
     - read response, done
   * - 0x21
     - write response, done
   * - 0x30
     - read response, error: the core domain was in reset, data 0x0000
   * - 0x31
     - write response, error: the core domain was in reset, nothing written, data of the request

The node takes no byte of the next frame until the response to the current one has been sent. A request that finds the core domain in
reset, as seen through the node's synchronizer, gets an error response at once. The node sees the core domain in reset from 2 to 3
ring cycles after ``rst_n`` falls until 34 to 35 core cycles plus 2 to 3 ring cycles after it rises (about 0.42 us at the nominal
clocks), and a request in the uncertain ring cycle at either end can get either response. A request is checked at the third rising
edge of ``ring_clk`` after the one that takes its last byte, later while bytes of a forwarded frame wait ahead of it. A request that
is under way when the core reset or the ring reset is asserted is done in full or not at all. After a ring reset alone the node
answers its next request normally. A read of an unmapped address returns 0x0000 with a done response. A write to an unmapped or read-
only address changes nothing and gets a done response.

Registers
---------

Registers are 16 bits wide and live in the core domain. Every register is cleared or set to its reset value by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x5043
     - identification
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0x0042
     - [2:0] energy threshold shift ``T``; [6:4] drift limit ``L`` (0 stops window moves)
   * - 0x0002
     - ``STATUS``
     - RO
     - 0x0000
     - [0] ready: the SRAMs are cleared and the engines hold their credits
   * - 0x0003
     - ``ERR_PAIR``
     - RW
     - 0x0000
     - transfers with a pair number over 47, saturating at 0xFFFF; a write clears it
   * - 0x0004
     - ``ERR_START``
     - RW
     - 0x0000
     - receive samples whose start flag disagreed with the block count, saturating; a write clears it
   * - 0x0005
     - ``REARM``
     - WO
     - 0x0000
     - writing pair number ``p`` (0 to 47) re-arms pair ``p``; other values are ignored; reads 0x0000
   * - 0x0040 + p
     - ``CONFIG[p]``
     - RW
     - 0x0012
     - [3:0] step shift ``s``; [4] adaptation enable; [5] clip hold (from release 2.0), no coefficient update from an error
       with I or Q at a limit of its range
   * - 0x0080 + p
     - ``PSTATUS[p]``
     - RW
     - 0x0000
     - [0] out of step; [1] edge request (sticky); [15:8] edge count, saturating. A write clears bit 1 and the edge count.
   * - 0x00C0 + p
     - ``BREACH[p]``
     - RW
     - 0x0000
     - reference samples discarded as breaches, saturating; a write clears it
   * - 0x0100 + 4p + w
     - ``LOOPSTATE[p]``
     - RW
     - 0x0000
     - word ``w`` (0: bits 15:0, 3: bits 63:48) of the pair's loop state in the loop-state SRAM

``CONFIG`` and ``BREACH`` are held in spare words of the loop-state SRAM, so their accesses take several core cycles and wait
while the SRAM is being cleared after reset. ``CONFIG`` bit 5 is held in a flop of its own, which is written and read with the rest of
the word. A ``CONFIG`` or ``CONTROL`` change applies to blocks dispatched after the write's
response.

Both streams of a pair must be paused from the first byte of a ``REARM`` request for it until the response. The re-arm is carried
out once the pair has no block outstanding and no complete block that could be sent to its engine (one that passes through or has
its reference samples), so the response waits until those blocks have run. It then takes the pair's receive count R, sets the
reference count to R and clears the out-of-step flag. The pair's blocks that start before R and were not sent pass through: the
complete ones, which lack reference samples that the re-arm skips, and the partly received one. The next reference sample taken is
number R, and blocks that start at or after R run normally. Their taps on samples ``m`` before R read the last sample written into
the window slot of ``m`` (specification, "Engine"), which is stale.

Loop-state word
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - ``dir``: direction of the last window move (1: later, ``d`` increased)
   * - 62:59
     - ``drift``: drift counter, two's complement
   * - 58:54
     - ``base``: physical index of tap 0
   * - 53:50
     - ``d``: integer window offset
   * - 49
     - ``new_valid``: the newer carried error is valid
   * - 48:37, 36:25
     - ``new_i``, ``new_q``: residual of the block's last sample
   * - 24
     - ``old_valid``: the older carried error is valid
   * - 23:12, 11:0
     - ``old_i``, ``old_q``: residual of the block's second-last sample

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - loop-state SRAM
     - write of a breach count update, write-back from the collection, read of a breach count update, header read of the scheduler
       (configuration, then loop state), ring read or write
     - one access a cycle, in that priority. A breach count update is a read and then the write of the merged word. While a breach count is being updated ``ref_ready`` is low and ring writes wait. A ring write is a read followed by a write of the merged word. A ring write to a pair with
       a block outstanding is overwritten by the block's write-back if the write-back comes later, so the value seen afterwards is either
       one. A block's write-back can come before its last residual leaves ``res_``, and at most 480 core cycles after it (pairs 0 to
       11; 170 for pairs 12 to 23, 60 for 24 to 35 and 8 for 36 to 47), with its edge event in the same cycle. Write a pair's loop
       state only while its streams are paused, its residuals are all out and that time has passed since the last one left.
   * - coefficient SRAM, ports A and B
     - tap read of a pass (A), write-back of the updated word (B)
     - never the same word in one cycle, because the write-back trails the read by a fixed number of cycles under 16
   * - window SRAM, ports A and B
     - stream read of a pass (A), extra read or reference write (B)
     - a reference write to the word that port A reads in that cycle waits one cycle
   * - receive SRAMs
     - sample write from ``rx_`` (B), read for the engine (A)
     - a piece is read only after it is written, so the two ports never meet on one word
   * - a pair's counts
     - receive sample and reference sample of one pair in one cycle
     - the receive sample counts first
   * - a pair's counts
     - breach and the 16th receive sample of a block
     - a breach before the cycle in which the block's 16th receive sample is taken makes the block pass through, a later one does
       not (specification, "Pass through")
   * - registers
     - ring write and hardware update of ``ERR_*``, ``PSTATUS``, ``BREACH`` in one cycle
     - the ring write wins; the hardware increment of that cycle is lost
   * - register access during a core reset
     - ring request while ``rst_n`` is low or the bank is clearing
     - error response from 2 to 3 ring cycles after ``rst_n`` falls until 34 to 35 core cycles plus 2 to 3 ring cycles after it rises
       (section "Register ring"); later requests are served, accesses of ``CONFIG``, ``BREACH`` and ``LOOPSTATE`` wait until the
       loop-state SRAM is cleared, and a write during clearing takes effect

Test mode
---------

In scan test ``test_mode`` is 1. It opens every clock gate and passes each raw reset pin through its reset synchronizer, so
``rst_n`` at 0 puts every flop of the core domain that has a reset to its reset value, and ``ring_rst_n`` at 0 every such flop of
the ring domain, at once and without a clock. Flops without a reset keep their value. While shifting (``scan_en`` at 1) the tester
drives ``clk`` and ``ring_clk`` at 40 ns, in phase from one source, and holds both resets at 1. Chain 17 passes from the core domain
to the ring domain through a lockup latch.

Because no synchronizer stands between a reset pin and the flops in test mode, the tester must keep each reset away from the rising
edges of its clock. The limits below hold at the pins whenever ``test_mode`` is 1, and apply to the assertion and to the release of a
reset alike.

.. list-table::
   :header-rows: 1

   * - signal
     - limit
   * - ``ring_clk``
     - rising edge within 1 ns of the rising edge of ``clk``, either way
   * - ``rst_n``
     - changes at least 10 ns after a rising edge of ``clk`` and at least 10 ns before the next one
   * - ``ring_rst_n``
     - changes at least 10 ns after a rising edge of ``ring_clk`` and at least 10 ns before the next one

With the clocks running at 40 ns, a reset therefore changes from 10 ns to 30 ns after a rising edge of its clock. A reset may also
change while the clocks are stopped, provided that the last rising edge before the change and the first one after it keep the same
distances. Each reset is held asserted for at least 4 cycles of its clock at 40 ns (160 ns).

Partition ports
---------------

``pcc_engine`` has no parameters, so the four copies are identical. An engine learns nothing of its own place. Messages carry a hop
count instead.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - core clock, raw core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - south
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south
     - scan chains
   * - ``dist_in_valid``, ``dist_in_data``
     - in
     - 1, 101
     - west
     - eastward link from the top or the western neighbour
   * - ``dist_out_valid``, ``dist_out_data``
     - out
     - 1, 101
     - east
     - eastward link to the eastern neighbour
   * - ``coll_in_valid``, ``coll_in_data``
     - in
     - 1, 74
     - east
     - westward link from the eastern neighbour
   * - ``coll_out_valid``, ``coll_out_data``
     - out
     - 1, 74
     - west
     - westward link to the top or the western neighbour

The links have no ready. Flow control is by credit, so a message is sent only when the receiver has room for it. Each engine registers
every link signal as it enters and as it leaves.

Eastward link (``dist``)
~~~~~~~~~~~~~~~~~~~~~~~~

A message is ``{hops[1:0], kind[1:0], payload[96:0]}``. An engine whose ``dist_in`` message has ``hops`` 0 takes it. It forwards
any other message to ``dist_out`` with ``hops`` less one. The eastern end of the link leaves ``dist_out`` unconnected.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - payload, most significant field first
   * - 0
     - header
     - ``pair[3:0]``, ``start[15:4]`` (index of the block's first sample, a multiple of 16), ``spare[2:0]`` (0), ``clip_hold``,
       ``step[3:0]``, ``adapt``, ``bypass``, ``cont``, ``threshold[2:0]``, ``limit[2:0]``, ``state[63:0]``
   * - 1
     - receive sample
     - pad, ``i[11:0]``, ``q[11:0]``, for the oldest header whose samples are not all sent
   * - 2
     - reference sample
     - pad, ``pair[3:0]``, ``index[15:0]``, ``i[7:0]``, ``q[7:0]``
   * - 3
     - credit grant
     - pad, ``residual[3:0]``: residual credits granted

The header has the same width in every release. Up to release 1.9 the four bits after ``start[15:4]`` were ``start[3:0]``, always 0.
From release 2.0 they are ``spare[2:0]`` and ``clip_hold`` (``CONFIG`` bit 5 of the block's pair), so the change needs no new pin.

Westward link (``coll``)
~~~~~~~~~~~~~~~~~~~~~~~~

A message is ``{hops[1:0], kind[1:0], payload[69:0]}``. An engine sends its own messages with ``hops`` 0 and forwards every
``coll_in`` message with ``hops`` plus one, so the top reads the sending engine from ``hops``. Forwarded messages have priority. An
engine's residuals and saved loop states take the free cycles in the order of its queue, and its credit return takes a free cycle that
none of them needs.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - payload, most significant field first
   * - 0
     - residual
     - pad, ``pair[3:0]``, ``start``, ``i[11:0]``, ``q[11:0]``
   * - 1
     - saved loop state
     - ``pair[3:0]``, ``edge_hit``, ``edge_dir``, ``state[63:0]``
   * - 2
     - credit return
     - pad, ``header[2:0]``, ``receive[5:0]``, ``reference[4:0]``: entries freed since the last return, up to the whole queue depths

After its reset an engine clears its SRAMs and then returns its whole queue depth as credits: 2 headers, 16 receive samples and 8
reference samples. The top grants 8 residual credits to each engine once it has seen those returns.
