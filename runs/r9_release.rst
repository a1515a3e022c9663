Release 1.8
===========

Release 1.8 is the build of commit 4ee8e18 by ``make``, in a fresh checkout with an empty build folder, on this machine at 8
threads, in one start:

.. code-block:: sh

   git clone MAIN rel11 && cd rel11
   mkdir /var/cache/humite-rel11 && ln -s /var/cache/humite-rel11 build
   make -j2 RECORD=1 NUM_CORES=8

The build ran from 21:09 to 00:01. The partition's ECO round ended at 22:04 and its sign-off at 22:22, the top's route stage at
23:00, its ECO round at 23:12 and its sign-off at 23:45; the project's checks, scan shift, four-state and the hand-off collection
followed, and ``make`` ended without error. A trial of the ring port registers (t22, :doc:`t22_ring_ports`) ran beside it on 4
threads in a folder of its own. Both levels pass sign-off, and every project check passes.

Against release 1.7 the build carries: ``scan_en`` timed in ``shift`` and chain 17's crossing timed there (t23,
:doc:`t23_test_mode`); the nets into clock gates under the trunk rule and the rule's spacing kept around the held trunk (t21,
:doc:`t21_trunk_spacing`); views written without derates; the second ECO round removed; and ``u_loopstate``'s write-data registers
held at its pins in placement.

Partition ``pcc_engine``
------------------------

``SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

Setup +0.208 ns at slow (release 1.7: +0.018), hold +0.058 ns at fast (+0.054); in ``shift`` setup +1.353 ns at slow and hold
+0.058 ns at fast, over 19,175 timed endpoints (15,575 before ``scan_en`` was timed). Clock skew 0.338 ns, port skew 0.184 ns, mean
clock arrival 2.657 ns at slow; 51.2 mW; IR drop 0.064%; cell area 600,635 um2 (50.2%), 43,665 placed cells. The 968 trunk nets (82
of them into clock gates) were routed first with 0 violations and held, with 4,789 spacing boxes, through the main route (two
antenna rounds) and the ECO round (272 nets rerouted, two antenna rounds), each ending at 0 router violations with every trunk wire
as held. The partition is byte for byte the one of trial t21, which ran the same flow on the same inputs.

Top ``pcc_bank``
----------------

``SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record``.

Setup +0.408 ns at slow and hold +0.032 ns at fast in ``func`` (release 1.7: +0.494 and +0.049); in ``shift`` setup +1.416 ns at
slow and +5.857 ns at fast, hold +0.214 ns at slow and +0.032 ns at fast, over 53,132 timed endpoints; clock skew 0.398 ns, port
skew 0.254 ns; 230.5 mW, IR drop 0.050%, cell area 886,764 um2 (51.0%), 45,988 placed cells. The 2,860 trunk nets (495 into clock
gates) were routed first with 0 violations, ``trunk_widen.tcl`` split the 4 segments into the partitions' ``clk`` pins, and the
trunk was held with 12,437 spacing boxes through the main route (one antenna round) and the ECO round (43 nets rerouted, no antenna
round), each ending at 0 router violations. Routing, DRC, LVS and antennas pass.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.208 ns at slow and +3.347 ns at fast, hold +0.201 ns at slow and +0.018 ns at fast; shift: setup +1.416 ns at
       slow and +5.857 ns at fast, hold +0.201 ns and +0.018 ns: pass
   * - SRAM read paths
     - 15 of 15 met, worst +0.673 ns (``u_engine0/u_window``): pass
   * - clock arrival
     - ``core_clk`` over 22,185 pins: 3.582 to 4.177 ns at slow (spread 0.595 ns), 1.558 to 1.783 ns at fast (0.225 ns), 2.272 to
       2.631 ns at typical (0.359 ns); ``ring_clk`` 0.336, 0.143 and 0.213 ns; insertion at most 4.177 ns against 5.1: pass
   * - clock slew
     - 0 of 48,773 clock pins over 0.5 ns in either mode at any corner; worst 0.431 ns at slow, at the input of
       ``u_engine0/clkload4``: pass
   * - utilization and plain channels
     - partition 50.2%, top 51.0%; widest plain channel 22.0 um and 26.5 um: pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - floorplan on the final layouts
     - 0 misses at both levels: pass
   * - trunk report
     - partition: 957 trunk nets, 0 with a violation, worst clearance 0.420 um; top: 2,849, 0 with a violation, worst clearance
       0.420 um: pass

The earliest clock pin at every corner is ``u_rxbuf0``'s port B, which the balancing step clocks ahead of its read registers, and
the spread at slow is 5 ps under the specification's 0.6 ns (release 1.7: 0.451 ns, earliest ``u_loopstate``'s port A). Where the
spread grew was not traced further in this release.

The trunk report of the build's commit left out the trunk nets that the trunk session gave an antenna diode (11 in the partition,
11 at the top). Commit 788e78b counts them, and ``make trunk-report`` of that commit, run on the same databases after the build, gave:

.. code-block:: text

   Worst clearance: 0.420 um (0.420 um required) on Metal5 at (647.110, 336.420), net clknet_0_clk_regs to trunk wire delaynet_80_core_clk.
   0 clearance violations, over 4789 trunk wire shapes measured against 119725 shapes in 7.5 s.
   968 trunk nets, 0 with a violation: pass
   Worst clearance: 0.420 um (0.420 um required) on Metal5 at (793.030, 345.660), net u_scheduler/u_dispatched_bank.g_pair\[34\].pair_clk to trunk wire clknet_leaf_115_clk_hub.
   0 clearance violations, over 12437 trunk wire shapes measured against 170392 shapes in 9.5 s.
   2860 trunk nets, 0 with a violation: pass

``make handoff-views`` of commit 788e78b then collected the views again, with these reports.

Scan shift (``make scan-shift``): all 18 chains of the final netlists pass, 22,371 scan flops on the chains, and the reset
sequences in test mode pass (``rst_n`` 5,727 flops reset, ``ring_rst_n`` 45, both 5,772, 0 chains wrong in each). Four-state
(``make four-state``) passes. The hand-off collection passes. ``runs/signoff.csv`` is this build's record, and the routed levels
are pictured in ``runs/pcc_engine_final.png`` and ``runs/pcc_bank_final.png``.

Checks of the checks
--------------------

Run after the build in a checkout of commit 788e78b on the same folder: ``make -k checks-test`` and ``make scan-shift-test``.

Each check failed on its bad input (``flat-timing-test``, ``sram-paths-test``, ``clock-skew-test``, ``utilization-test``,
``current-density-test``, ``trunk-report-test``, ``trunk-clearance-test`` and the four cases of ``handoff-test``) but one.
``clock-slew-test`` drove ``clk`` with the smallest inverter, which gave the top's port only 0.105 ns of slew on this layout, so the
check passed its bad input. The bad input now drives that inverter with a 4 ns edge (0.855 ns at the port), and the check fails on
it (commit 5353cc9).

``make scan-shift-test`` failed on the lockup case: with the clocks in phase, as the build's commit ran them, and without delays, a
chain 17 without its lockup latch passed. The bench of commit 5353cc9 lags the ring clock by 10 ns again. With it, on the same
netlists, every case fails as it must (``lockup latch removed``: 4 chains wrong; a chain link cut; the partition's reset bypass tied
inactive: 16 chains wrong in the ``rst_n`` and both sequences, none in the shift patterns; ``state_pending`` without its reset:
``4 flops whose reset pin disagrees with the register type``), and ``make scan-shift`` passes:

.. code-block:: text

   shifting 12176 cycles of 40.0 ns, ring clock 10.0 ns after the core clock
   reset rst_n: 22371 flops, 5727 bits expected at 0, 0 chains wrong
   reset ring_rst_n: 22371 flops, 45 bits expected at 0, 0 chains wrong
   reset both: 22371 flops, 5772 bits expected at 0, 0 chains wrong
   SCAN PASS

Timing across the partitions' edges
-----------------------------------

``make boundary-timing`` (commit 788e78b, on the same databases): the worst paths through the partitions' pins, read flat with
both levels' netlists and extraction, and on the partitions' timing views as sign-off reads the top.

.. list-table::
   :header-rows: 1

   * - corner
     - setup flat
     - setup on the views
     - hold flat
     - hold on the views
   * - slow_1p08V_125C
     - +4.670 ns
     - +4.992 ns
     - +0.201 ns
     - +0.214 ns
   * - fast_1p32V_m40C
     - +5.892 ns
     - +6.004 ns
     - +0.018 ns
     - +0.075 ns

The worst hold path at fast is the same link in both readings, from ``u_engine0``'s westward link output to
``u_collection/link_data`` (bits 56 and 10). The views read it 57 ps better than flat timing.

Sums of the final views
-----------------------

``build/handoff/final.md5``:

.. code-block:: text

   029b3817776f7e3d8c943f008caedd4b  build/pcc_engine/results/ihp-sg13g2/pcc_engine/eco/6_final.v
   e9e76038347c2854c63b5fbbbe24825e  build/pcc_engine/results/ihp-sg13g2/pcc_engine/eco/6_final.def
   9a2de6e5baf6a8e95a17386da7c25f1c  build/pcc_bank/results/ihp-sg13g2/pcc_bank/eco/6_final.v
   8da0744451c9f05b7d188a3e401c3f92  build/pcc_bank/results/ihp-sg13g2/pcc_bank/eco/6_final.def

A rebuild gives the same sums only in a process state like this build's (trial t24, :doc:`t24_repeat`).

Release runs
------------

After the build, ``signoff run --release`` was run on each level in the build's checkout, each with an output folder of its own,
the top with ``-D variant=eco -D engine_variant=eco``:

.. code-block:: text

   SIGNOFF PASS pcc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pcc_bank: 31 passed; not applicable: frozen, rebuilt, faults

Open: the ring port registers (pending row, trial t22).
