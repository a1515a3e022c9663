Release 1.0
===========

Release 1.0 is one build of the repository from a clean checkout with an empty build folder, on this machine at 8 threads:

.. code-block:: sh

   git clone MAIN rel && cd rel && ln -s /var/cache/humite-rel build
   make -j2 RECORD=1 NUM_CORES=8

``make`` builds both levels to GDS with the ECO stage, signs off the partition (beside the top's build) and then the top, runs the
project's own checks, the scan shift and four-state simulations, and collects the hand-off views. The build started at commit b7749fa.
It stopped after the top's global route, because the recipe that runs the partition's sign-off took that sign-off's FAIL for its own
failure (the Makefile runs bash with ``-e``). The recipe was fixed in commit 4a61d6d, the checkout was brought to that commit, which
changes only that recipe, and the same command resumed the build in the same folder. Every stage before the top's detailed route was
kept by its content stamp, and the partition's sign-off ran again and gave the same verdict.

Partition ``pcc_engine``
------------------------

``SIGNOFF FAIL pcc_engine (not signed off): 26 passed; failed: slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.123 ns at slow; hold -0.012 ns at fast on 15 of 7,473 endpoints (``dist_in_data[26]`` to
       ``u_dist_stop.take_payload[26]``), 0.071 ns in all
   * - clocks
     - port skew 0.526 ns at slow against 0.5: 19 of 362 port registers, latest ``u_dist_stop.take_payload[16]`` at 3.514 ns
       against a mean of 2.988 ns; the typical register clock slew passes (the split leaves)
   * - electrical
     - 35 pins over 1.0 ns of data slew at slow, worst ``u_dist_stop.out_data[6]/D`` and ``ANTENNA_89/A`` at 1.385 ns
   * - equiv, rtl, bench, coverage, gatesim, mutants (90% and 95%)
     - pass
   * - DRC, LVS, antenna, routing, parasitics, grid, IR (0.135% VSS, 0.065% VDD), power (51.7 mW), goals
     - pass

The ECO of this build put in 37 slew buffers, resized 46 cells, resized 4 for setup and put in 264 hold buffers: the routed base
database read -0.04 ns of setup and -0.18 ns of hold with sign-off's parasitics (``u_window_unit.reference_sample[11]``), where the
trial on 6a7d6d5 had read +0.01 and +0.06 ns. The three misses all lie in ``u_dist_stop``, the distribution link's input stage: its
port registers are clocked late against the mean, their input ports then need hold delay at fast, and a long net of its output
registers, with an antenna diode on it, has 1.385 ns of slew. The ECO's own session read +0.10 ns of setup and +0.03 ns of hold
before it rerouted; the ECO's reroute and the diodes that antenna repair adds after it moved these paths. A second ECO round on the
new parasitics, and a fixed place for ``u_dist_stop`` beside its pins, are the next steps; neither was run.

Cell area 605,082 um2 (e3: 626,264), 43,881 placed cells, setup slack +0.123 ns, wire 2,213,567 um.

The routed partition of this build is pictured in ``runs/pcc_engine_final.png`` (written by the command of
``make pcc_engine-final-picture`` from the build's DEF of the ECO variant).

Top ``pcc_bank``
----------------

``SIGNOFF FAIL pcc_bank (not signed off): 27 passed; failed: slack, electrical, levels``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - func: setup +0.271 ns at slow (``u_rxbuf1`` read data), hold +0.036 ns at fast; shift: output setup -0.109 ns at
       ``scan_out[17]``, which ``u_ring_node.response[4]`` drives with no buffer over 161 fF
   * - electrical
     - ``u_loopstate`` pins over the SRAM's slew limit of 0.595 ns at slow: ``A_DIN[8]`` 0.752 ns and ``A_CLK`` 0.623 ns; port
       buffers: ``scan_out[17]`` meets a flop with no buffer
   * - levels
     - fails, since the partition's report says FAIL
   * - clocks, crossings (with the narrowed scan_out entry), equiv, rtl, bench, coverage, gatesim, mutants
     - pass
   * - DRC, LVS, antenna, routing, parasitics, grid, IR (0.05%), macros, goals
     - pass

Cell area 892,342 um2 (p15: 957,091), 46,368 placed cells, 51.3% of the top's 1,740,090 um2 of open rows by that area, power
232.3 mW. In this build the end of chain 17 moved to ``u_ring_node.response[4]``, already unbuffered after placement (in p15 a
repair buffer stood there by chance). The partition's tree stage buffers its scan ports after stitching; the top's has no such step,
and adding it is the fix. The ``u_loopstate`` pins were not traced further.

Own checks
----------

``make checks`` of the build (logs in the build's ``checks/``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization and plain channels
     - pass: partition 50.5% (605,082 um2 over 1,197,178 um2), top 51.3% (892,342 um2 over 1,740,090 um2)
   * - SRAM read paths
     - pass, all 15; worst ``u_rxbuf1`` +0.271 ns
   * - current density
     - pass at both levels
   * - flat timing
     - func: setup +0.123 ns, hold +0.159 ns at slow, hold -0.009 ns at fast (TNS -0.230); shift: setup -0.109 ns at
       ``scan_out[17]``; fail
   * - flat skew and insertion
     - ``core_clk`` 3.640 to 4.844 ns at slow, spread 1.204 ns (latest ``u_rxbuf1`` port B, earliest a sequencer register of
       ``u_engine3``); ``ring_clk`` 0.337 ns; fail
   * - clock slew
     - 7 of 48,819 clock pins over 0.5 ns at slow, worst ``u_engineN/clkbuf_2_0_0_clk/A`` 0.725 ns; fail
   * - trunk report
     - 666 of 845 partition and 1,988 of 2,517 top trunk nets with Metal2 or Metal3 wire beyond pin access; fail

The flat skew grew from p15's 0.831 ns, and the partition's tree has a new slew miss at its second level; neither was traced in this
session. The first lines and the summary of the trunk report at both levels are in ``runs/r1_trunk_report.txt``.

Simulations and hand-off
------------------------

``make scan-shift`` passed on the build's final netlists (all 18 chains, 262 s), ``make four-state`` passed, and ``make
handoff-views`` collected the views of both levels from the judged databases with its hash check (pass). ``make`` then ended with
``failed: signoff_pcc_engine signoff_pcc_bank checks`` (exit 2), as neither level passes.
