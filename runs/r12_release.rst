Release 1.10: builds r12a, r12 and r13, trials t28 and t29
==========================================================

Release 1.10 carries the REARM mend, the residual credit grant to the engine with most pending, the engines' batched receive
credit returns, the top's clock balancing without an SRAM lead and the bank-views check of both resets in ``shift`` (design
review, "Tests at the ports of release 1.9", K1 to K5). It is build r13 of commit 2265308. Its flow and RTL are those of commit
d4f4d82; the commit after it changes only the bank-views margins of the two resets (``tests/checks.mk``).

Build r12a: commit 7aaf9ee
--------------------------

``make -j2 RECORD=1 release`` in a fresh checkout with an empty build folder. The partition's global route could not clear the
overflow over the north end of band ``g_lane[1]`` in four rounds and took the clock-trunk rule off five clock nets (GRT-0273).
The build was stopped there. Placement read WNS -0.99 ns and TNS -8.13 ns, at 56% design utilization.

Trials t28 and t29: the partition's placement
---------------------------------------------

Both start from r12a's synthesis and floorplan, each in a folder of its own.

- t28: one site of cell padding in global placement. Placed WNS -3.90 ns, TNS -54.76 ns; stopped at the tree for that timing.
- t29: a target density of 0.58 in place of 0.62 (``flow/engine/place.mk``). Placed WNS -0.81 ns, TNS -2.09 ns; global route ended
  with no overflow after 9 extra iterations and took no rule off. This became commit d4f4d82.

Build r12: commit d4f4d82, stopped in the top's sign-off
--------------------------------------------------------

``make -j2 RECORD=1 release`` went on in trial t29's folder at d4f4d82, whose first stages had the same inputs, from 22:40 on 27 December. The
partition signed off OPEN, ``SIGNOFF OPEN pcc_engine (not signed off): 28 passed; open: mutants`` (25 of 30 caught), setup +0.091 ns
at slow and hold +0.057 ns at fast, with the same figures as r13's below. The project's checks were run by hand on
the partition's and the top's final databases while the top's sign-off ran, and the bank-views check failed on the reset margins
set before the build (``rst_n`` removal at slow 1.312 ns against 0.70): the partitions' views have no removal arc on ``rst_n``, so
the bank's view holds the removal of the top's own reset flops only. Commit 2265308 restates both resets' margins from r12's gaps.
The build machine was shut down at about 02:40 on 28 December, while the top's sign-off ran its last checks, and r12's build folder was lost. Its
top sign-off verdict, ``checks-test``, ``scan-shift-test`` and the hand-off were not seen; the figures below are r13's.

Build r13: commit 2265308, release 1.10
---------------------------------------

.. code-block:: sh

   git clone MAIN rel-r12 && cd rel-r12
   mkdir /var/cache/humite-r12 && ln -s /var/cache/humite-r12 build
   make -j2 RECORD=1 signoff

The build started at 02:49 on 28 December. The partition's ECO round ended at 04:49 and its sign-off ran from 04:52 to 05:27; the top's ECO round
ended at 07:03 and its sign-off began at 07:07. At 07:17 the step script of ``make signoff`` (``scripts/signoff.sh``) was stopped
while the top's sign-off went on in its own process, so that the project's checks could run beside the sign-off's last checks and
the release end within the working session. The rest ran by hand in the same checkout, in the order of ``scripts/signoff.sh`` and
the ``release`` target, each check as soon as its inputs existed:

.. code-block:: sh

   make four-state
   make scan-shift ENGINE_ODB=... BANK_ODB=...            # from 07:10, final databases of variant eco
   make -k -j4 flat-timing sram-paths clock-slew clock-skew utilization trunk-report floorplan-final bank-views FINAL_VARIANT=eco
   make scan-shift-test ENGINE_ODB=... BANK_ODB=...
   make current-density FINAL_VARIANT=eco                 # once sign-off's ir check had written the supply currents
   make -k -j4 checks-test FINAL_VARIANT=eco
   signoff run signoff/pcc_engine.toml -D variant=eco --release -j 7 --out build/release/pcc_engine

The layout pictures (``runs/pcc_engine_final.png``, ``runs/pcc_bank_final.png``) come from the klayout command of ``make
LEVEL-final-picture``. The figures of the partition's sign-off, of the flat timing, SRAM, clock arrival, utilization and trunk checks, and the
reset gaps of the bank-views check equal build r12's, so r13 repeats r12's layout as far as these show; r12's
databases were lost, so their sums could not be compared.

Partition ``pcc_engine``
------------------------

``SIGNOFF OPEN pcc_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record``;
``--release``: ``SIGNOFF FAIL pcc_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels,
faults``. The pending row ``pcc_engine:mutants:all`` gives the reason: 25 of 30 mutants caught (83.3%, control 95%), against 26.

Setup +0.091 ns at slow, hold +0.057 ns at fast; in ``shift`` setup +5.102 ns at slow. Clock skew 0.264 ns, port skew 0.136 ns;
worst flop clock slew 97.0 ps at typical; 51.0 mW; IR drop 0.045%; 34,617 synthesized cells, 43,469 placed cells, cell area
598,585 um2; DRC, LVS, routing and antennas clean.

Top ``pcc_bank``
----------------

``SIGNOFF OPEN pcc_bank (not signed off): 28 passed; open: levels, goals; not applicable: frozen, rebuilt, faults, record``, from
07:07 to 08:12 (the run that renewed ``runs/signoff.csv``). ``goals`` is open on ``bench_max_block_idle``, 164 against at most 4,
the pending row ``pcc_bank:goals:bench_max_block_idle``; ``levels`` is open because the partition's report says OPEN. The top's
``--release`` run was not made: ``--release`` admits no pending row, and both items are open in the plain run.

Setup +0.190 ns at slow and hold +0.035 ns at fast in ``func``, on the partitions' views; in ``shift`` setup +1.804 ns at slow;
53,149 timed endpoints, 232 under an exception; clock skew 0.362 ns, port skew 0.213 ns, worst flop clock slew 116.8 ps at
typical; 229.3 mW, IR drop 0.050%; 46,828 placed cells, cell area 899,928 um2; 29,875 cells by the size check's count (at most
30,000); DRC, LVS, routing and antennas clean. The bench's runs took 77 s; ``block_idle`` 41 in the workload run, 164 in the
aligned run. Mutants 100%, control 90% (survivors 103 and 108, as before).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.091 ns at slow and +3.189 ns at fast, hold +0.143 ns at slow and +0.035 ns at fast; shift: setup +1.702 ns at
       slow and +6.567 ns at fast, hold +0.143 and +0.035 ns: pass
   * - SRAM read paths
     - 15 of 15 met, worst +0.802 ns (``u_window`` of each engine), ``u_loopstate`` +2.324 ns: pass
   * - clock arrival
     - ``core_clk`` over 22,187 pins: 3.584 to 4.069 ns at slow (spread 0.485 ns; earliest ``u_res_port.hold_data[23]``, latest
       ``u_engine3/u_window_unit.a_read``), 0.202 ns at fast, 0.304 ns at typical; ``ring_clk`` 0.329 ns at slow: pass
   * - clock slew
     - 0 of 49,557 clock pins over 0.5 ns in either mode at any corner, worst 0.222 ns at slow: pass
   * - utilization and plain channels
     - partition 50.0% (43,469 cells, 598,585 um2), top 51.7% (46,828 cells, 899,928 um2); widest plain channel 22.0 and 26.5 um:
       pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - floorplan on the final layouts
     - 0 misses at both levels; chain 17 through the stack, 4,057 flops: pass
   * - trunk report
     - partition: 1,016 trunk nets, 0 with a violation; top: 3,009, 0 with a violation; worst clearance 0.420 um at both: pass
   * - bank views against flat timing
     - 84 of 84 rows within their margins; ``rst_n`` in ``shift`` at slow: recovery gap 0.921 ns (margin 0.98), removal gap 1.312
       ns (margin 1.37); ``ring_rst_n`` 0.496 and 0.230 ns (0.55, 0.28): pass

``make scan-shift`` passed in 789 s (all 18 chains in phase and with the ring clock 10 ns late; in test mode ``rst_n`` resets
5,729 flops, ``ring_rst_n`` 45, both 5,774), and ``make four-state`` passed. The hand-off collection (``make handoff-views``)
passed in 340 s.

Checks of the checks
--------------------

``make current-density`` passed in 108 s, and ``make -k -j4 checks-test`` in 456 s. Every check failed on its bad input:
``flat-timing-test`` (setup -19.649 ns), ``sram-paths-test``, both cases of ``clock-slew-test``, ``clock-skew-test`` (spread 1.332
ns), ``utilization-test``, ``current-density-test``, ``trunk-report-test``, ``trunk-clearance-test``, both cases of
``bank-views-test`` (``res_out`` late, and a view without ``rst_n``'s removal arc, whose ``rst`` hold row reads "FAIL, not timed")
and the four cases of ``handoff-test``. ``make scan-shift-test`` passed in
1,555 s: the chain without its lockup latch fails with the ring clock 10 ns late (chain 17, 4,051 bits wrong), a cut chain link and
the reset pins of ``state_pending`` tied high are caught by the netlist trace, and the partition's bypass tied inactive fails the
``rst_n`` sequences in 12 chains with the clocks in phase and with the ring clock late.

Sums of the final views
-----------------------

``build/handoff/final.md5`` of release 1.10:

.. list-table::
   :header-rows: 1

   * - file
     - MD5
   * - ``pcc_engine`` ``eco/6_final.v``
     - d1c2b65da0cb0a9d5102d9d8b7a3ddcf
   * - ``pcc_engine`` ``eco/6_final.def``
     - 5f1514df788b001eac86d4052d644d8e
   * - ``pcc_bank`` ``eco/6_final.v``
     - c29e87b0a529a873eac6f991c12b60aa
   * - ``pcc_bank`` ``eco/6_final.def``
     - d774ac67594e87fbbf9b7e71595caac2
