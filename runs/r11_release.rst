Release 1.9: build r11 of commit d558f23
========================================

Release 1.9 is the build of commit d558f23 in a fresh checkout with an empty build folder, on this machine at the pinned 7
threads, in one start of the flow:

.. code-block:: sh

   git clone MAIN rel13 && cd rel13
   mkdir /var/cache/humite-rel13 && ln -s /var/cache/humite-rel13 build
   make -j2 RECORD=1 release

The build started at 08:04. The partition's ECO round ended at 09:06 and its sign-off at 09:23, the top's ECO round at 10:18
and its sign-off at 10:51. ``make`` was stopped at 10:54, as its project checks began, and the rest of the release's steps were run by hand in the same
checkout on the same commit, in the order of ``scripts/signoff.sh`` and the ``release`` target, with the project's checks five at
a time in place of two (``make -k -j5 checks``), so that the release ended within the working session:

.. code-block:: sh

   make -k -j5 checks FINAL_VARIANT=eco
   make scan-shift ENGINE_ODB=... BANK_ODB=...
   make four-state
   make handoff-views FINAL_VARIANT=eco NUM_CORES=7
   make -k -j5 checks-test scan-shift-test ENGINE_ODB=... BANK_ODB=... FINAL_VARIANT=eco

``signoff run --release`` ran on each level with an output folder of its own (``build/release/LEVEL``), the partition's from
10:28, once its final database and views existed, and the top's from 10:54, beside the checks.

A second clean build of the same commit ran beside it at a longer checkout path with one more environment variable
(``/var/tmp/repeat2/second/checkout/rel13b``, ``HUMITE_SECOND_BUILD``, ``nice -n 19 make -j1 levels``), from 08:04 to 10:16.
Every file of ``results/`` of both levels agrees with the release's but the checkout paths in the synthesis files, the
extraction's date and the GDS time stamps, and the final netlists and DEFs have the same MD5 sums (below), which are also build
r10's. Against build r10 (commit c20bd8f) the commit carries the top's reset windows of ``shift`` counted from the mean clock
arrival (0152a0d), which the flow does not read, and the bank-views check's corrected uncertainty and margins (681e3d8,
d558f23).

Partition ``pcc_engine``
------------------------

``SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``; ``--release``:
``SIGNOFF PASS pcc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults``.

Setup +0.158 ns at slow, hold +0.041 ns at fast; in ``shift`` setup +4.989 ns at slow. Clock skew 0.275 ns, port skew 0.149 ns;
worst flop clock slew 85.8 ps at typical; 50.8 mW; IR drop 0.061%; cell area 600,204 um2, 43,644 placed cells. Every figure equals
build r10's.

Top ``pcc_bank``
----------------

``SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record`` (the build's run, which renewed
``runs/signoff.csv`` with the figures already there); ``--release``: ``SIGNOFF PASS pcc_bank: 31 passed; not applicable: frozen, rebuilt, faults`` (levels, goals and
record among them).

Setup +0.411 ns at slow and hold +0.050 ns at fast in ``func``; 53,135 timed endpoints, 232 under an exception; clock skew 0.471
ns, port skew 0.349 ns, worst flop clock slew 109.3 ps at typical; 230.2 mW, IR drop 0.050%; 46,755 placed cells, cell area
897,440 um2; DRC, LVS, routing and antennas clean. The ring port registers stand in the stack east of ``u_engine3`` (trial t26).

The project's own checks
------------------------

``make -k -j5 checks`` passed in 372 s:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.158 ns at slow and +3.366 ns at fast, hold +0.177 ns at slow and +0.050 ns at fast; shift: setup +1.308 ns at
       slow and +6.525 ns at fast, hold +0.177 and +0.050 ns: pass
   * - SRAM read paths
     - 15 of 15 met, worst +0.581 ns (``u_engine0/u_window``): pass
   * - clock arrival
     - ``core_clk`` over 22,185 pins: 3.814 to 4.388 ns at slow (spread 0.574 ns), 1.662 to 1.890 ns at fast (0.228 ns), 2.422 to
       2.781 ns at typical (0.359 ns): pass
   * - clock slew
     - 0 of 48,951 clock pins over 0.5 ns in either mode at any corner: pass
   * - utilization and plain channels
     - partition 50.1%, top 51.6%: pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - floorplan on the final layouts
     - 0 misses at both levels; chain 17 through the stack, 4,056 flops: pass
   * - trunk report
     - partition: 901 trunk nets, 0 with a violation; top: 3,199, 0 with a violation; worst clearance 0.420 um: pass
   * - bank views against flat timing
     - 72 of 72 rows within their margins; the largest gaps ``scan_en`` setup at slow (0.426 ns, margin 0.48) and ``ring_in``
       hold at slow (0.297 ns, margin 0.35): pass

The spread at slow is build r10's, whose ends were traced on r10's databases (:doc:`r10_release`, "Traces on the build's
databases"): a hub clock-gate branch that balancing left over its target and ``u_loopstate`` ahead of its read registers. The
release keeps it, at 26 ps under the specification's 0.6 ns.

``make scan-shift`` passed in 694 s (all 18 chains in phase and with the ring clock 10 ns late, then each reset asserted in test
mode: ``rst_n`` resets 5,727 flops, ``ring_rst_n`` 45, both 5,772), ``make four-state`` passed, and the hand-off collection
passed, with the sums below.

Checks of the checks
--------------------

``make -k -j5 checks-test scan-shift-test`` on the final databases passed in 1,270 s. Every check failed on its bad input:
``flat-timing-test`` (setup -19.582 ns), ``sram-paths-test`` (every memory's read paths), both cases of ``clock-slew-test``,
``clock-skew-test`` (spread 1.590 ns), ``utilization-test`` (plain channels), ``current-density-test``, ``trunk-report-test``,
``trunk-clearance-test``, ``bank-views-test`` (``res_out`` late, gap 3.221 ns against 0.16) and the four cases of
``handoff-test``. ``make scan-shift-test`` passed: the chain without its lockup latch passes in phase and fails with the ring clock
10 ns late (4 chains), the partition's bypass tied inactive fails in both clock cases (32 chains), and a cut chain link and the
reset pins of ``state_pending`` tied high are caught by the netlist trace.

Sums of the final views
-----------------------

``build/handoff/final.md5`` of release 1.9, and the same files of the second build:

.. list-table::
   :header-rows: 1

   * - file
     - release 1.9
     - second build
   * - ``pcc_engine`` ``eco/6_final.v``
     - 8321f40b3398bbdce94388554c5417e8
     - 8321f40b3398bbdce94388554c5417e8
   * - ``pcc_engine`` ``eco/6_final.def``
     - 532155458920a35a43e08bfdb33119b1
     - 532155458920a35a43e08bfdb33119b1
   * - ``pcc_bank`` ``eco/6_final.v``
     - e1854b1afa3aa4008a6c8205e4fabe20
     - e1854b1afa3aa4008a6c8205e4fabe20
   * - ``pcc_bank`` ``eco/6_final.def``
     - 0f4439100fc4f4e4664a88e92b7122c8
     - 0f4439100fc4f4e4664a88e92b7122c8
