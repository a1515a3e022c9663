Release 1.7
===========

Release 1.7 is the build of commit 900b20f by ``make``, in a fresh checkout with an empty build folder, on this machine at 8
threads, in one start:

.. code-block:: sh

   git clone MAIN rel10 && cd rel10
   mkdir /var/cache/humite-rel10 && ln -s /var/cache/humite-rel10 build
   make -j2 RECORD=1 NUM_CORES=8

The build ran from 12:18 to 14:57. The partition's ECO round ended at 13:15 and its sign-off at 13:33, the top's route stage at
13:58, its ECO round at 14:12 and its sign-off at 14:43; the project's checks, scan shift, four-state and the hand-off collection
followed, and ``make`` ended without error. A second build of the same top from its route stage ran beside it (t20 build 2,
:doc:`t20_trunk_widen`). Both levels pass sign-off, and every project check passes.

Partition ``pcc_engine``
------------------------

``SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

Every sign-off figure equals release 1.6's, the simulation time aside: setup +0.018 ns at slow, hold +0.054 ns at fast; clock skew
0.356 ns, port skew 0.105 ns, mean clock arrival 2.659 ns at slow; 51.2 mW; IR drop 0.063%; cell area 600,628 um2 (50.2%), 43,678
placed cells. The partition's flow is unchanged since release 1.6. Its 886 trunk nets were routed first with 0 violations and held
through the main route (two antenna rounds) and the ECO round (278 nets rerouted, one antenna round), each ending at 0 router
violations with every trunk wire as routed in the trunk session.

Top ``pcc_bank``
----------------

``SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record``.

Setup +0.494 ns at slow and hold +0.049 ns at fast in ``func``; clock skew 0.540 ns, port skew 0.131 ns; 230.3 mW, IR drop 0.050%,
cell area 887,207 um2 (51.0%), 46,012 placed cells. The top came out slightly different from release 1.6's (2,451 trunk-rule nets
against 2,450, 11 more cells), although its flow ahead of the route stage is unchanged since then; where the builds part was not
looked for. Its trunk was
routed first with 0 violations, ``trunk_widen.tcl`` split the 4 segments into the partitions' ``clk`` pins, and the trunk was held
through the main route (one antenna round) and the ECO round (102 nets rerouted, one antenna round), each ending at 0 router
violations with every trunk wire as held. Routing, DRC, LVS and antennas pass.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.018 ns at slow, hold +0.208 ns at slow and +0.023 ns at fast; shift: setup +1.387 ns at slow and +5.902 ns
       at fast, hold as func: pass
   * - SRAM read paths
     - 15 of 15 met, worst +0.698 ns (``u_window`` of each partition): pass
   * - clock arrival
     - ``core_clk`` 3.699 to 4.150 ns at slow over 22,185 pins, spread 0.451 ns (release 1.6: 0.468); 1.581 to 1.761 ns at fast
       (0.180 ns); ``ring_clk`` 0.577 and 0.237 ns; insertion at most 4.150 ns against 5.1: pass
   * - clock slew
     - 0 of 48,921 clock pins over 0.5 ns in either mode at any corner; worst 0.281 ns at slow, at the input of
       ``u_engine0/clkbuf_2_1_0_u_sequencer.address_clk_near``: pass
   * - utilization and plain channels
     - partition 50.2%, top 51.0%; widest plain channel 22.0 um and 26.5 um: pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - floorplan on the final layouts
     - 0 misses at both levels: pass
   * - trunk report
     - partition: 875 trunk nets, 0 with a violation: pass. Top: 2,435 trunk nets, 0 with a violation (release 1.6: 4 of 2,436):
       pass

.. code-block:: text

   875 trunk nets, 0 with a violation. Wire on Metal4 33611.2 um, on Metal5 49780.2 um, on other layers 0.0 um, at pins 747.5 um.
   2435 trunk nets, 0 with a violation. Wire on Metal4 65298.8 um, on Metal5 89928.1 um, on other layers 0.0 um, at pins 2050.8 um.

On the 4 nets into the partitions' ``clk`` pins the narrowest wire outside pin access is now 0.4 um, and 0.8 to 2.2 um of each
net counts as pin access. The report's lines for them are in ``runs/r8_trunk_report.txt``.

Scan shift (``make scan-shift``): all 18 chains of the final netlists pass, 22,371 scan flops on the chains. Four-state
(``make four-state``) passes. The hand-off collection passes (every view of both levels in ``build/handoff``). The routed levels
are pictured in ``runs/pcc_engine_final.png`` and ``runs/pcc_bank_final.png`` (``make LEVEL-final-picture`` in the build's
checkout, after the build), and ``runs/signoff.csv`` is this build's record.

After the build, ``signoff run --release`` was run on each level in the build's checkout, with an output folder of its own so that
the hand-off's sign-off reports stayed as they were:

.. code-block:: text

   SIGNOFF PASS pcc_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pcc_bank: 31 passed; not applicable: frozen, rebuilt, faults

A first release run of the top was started without ``-D engine_variant=eco``, which ``make signoff`` passes. It compared the
partition inside the top's GDS with the GDS of the partition's base variant and failed LVS's macro item (``1 macros differ from
their own GDS files: pcc_engine``); it was stopped in DRC and run again with the same variables as ``make signoff``.

Not run as part of this build: the typical corner of the clock arrival check.
