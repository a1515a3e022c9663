Release 1.6
===========

Release 1.6 is the build of commit eea2c55 by ``make``, in a fresh checkout with an empty build folder, on this machine at 8
threads:

.. code-block:: sh

   git clone MAIN rel8 && cd rel8
   mkdir /var/cache/humite-rel8 && ln -s /var/cache/humite-rel8 build
   make -j2 RECORD=1 NUM_CORES=8

The build folder was empty at 04:45. The build was started five times in that folder as the flow changed under trial t16
(:doc:`t16_trunk_special`): it was stopped by hand in the partition's main route of an uncommitted try, stopped by the crash of
the route stage's antenna repair in a second uncommitted try, stopped by hand after the partition's sign-off of commit 490d665 had
failed routing, LVS and DRC, and stopped by hand after the partition's sign-off of commit c103d81 had failed setup on its second ECO
round. The fifth start, of commit eea2c55, ran to the end. Each start redid every stage whose inputs' content had changed, by the
content stamps, so every stage's inputs at the end equal those of eea2c55: both levels' synthesis and the partition's floorplan,
placement, tree and global route come from the first start, the partition's route stage and first ECO round from the fourth, and
the partition's views and the top from its floorplan on from the fifth. The fifth start ran from 08:32: the partition's sign-off
ended at 08:47, the top's at 09:42 (27 minutes), the project's checks at 09:51, and the scan shift, four-state and hand-off steps
after.

Both levels pass sign-off, and every project check passes except the clock trunk report at the top (4 nets).

Partition ``pcc_engine``
------------------------

``SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

Setup +0.018 ns at slow, hold +0.054 ns at fast (release 1.5: +0.283 and +0.077 after two ECO rounds); clock skew 0.356 ns, port
skew 0.105 ns, mean clock arrival 2.659 ns at slow; 51.2 mW; IR drop 0.063%; cell area 600,628 um2 (50.2%), 43,678 placed cells.
The final variant is the first ECO round's (``eco``). The trunk's 886 nets were routed first, alone, on Metal4 and Metal5 with 0
violations, and held as special wiring through the main route (two antenna rounds) and the ECO round (278 nets rerouted, one
antenna round); each route ended at 0 router violations, and every trunk wire was as routed in the trunk session.

Top ``pcc_bank``
----------------

``SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record``.

Setup +0.491 ns at slow and hold +0.039 ns at fast in ``func``; clock skew 0.527 ns, port skew 0.125 ns; 230.3 mW, IR drop 0.050%,
cell area 887,109 um2 (51.0%), 46,001 placed cells. The top's 2,450 trunk nets were routed first with 0 violations and held in the
same way (main route with one antenna round, ECO round with 102 nets rerouted and one antenna round).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.018 ns at slow, hold +0.211 ns at slow and +0.028 ns at fast; shift: setup +1.397 ns at slow and +5.897 ns
       at fast, hold as func: pass
   * - SRAM read paths
     - 15 of 15 met, worst +0.698 ns (``u_window`` of each partition): pass
   * - clock arrival
     - ``core_clk`` 3.682 to 4.150 ns at slow over 22,185 pins, spread 0.468 ns (release 1.5: 0.513); 1.581 to 1.761 ns at fast
       (0.180 ns); ``ring_clk`` 0.563 and 0.233 ns; insertion at most 4.150 ns against 5.1: pass
   * - clock slew
     - 0 of 48,918 clock pins over 0.5 ns in either mode at any corner; worst 0.281 ns at slow, at the input of
       ``u_engine0/clkbuf_2_1_0_u_sequencer.address_clk_near``: pass
   * - utilization and plain channels
     - partition 50.2%, top 51.0%; widest plain channel 22.0 um and 26.5 um: pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - floorplan on the final layouts
     - 0 misses at both levels: pass
   * - trunk report
     - partition: 875 trunk nets, 0 with a violation (release 1.5: 666 of 876): pass. Top: 2,436 trunk nets, 4 with a violation
       (release 1.5: 1,782 of 2,192): FAIL

The top's four failing nets are the nets into the partitions' ``clk`` pins (``clk_trunkww_2_net``, ``clk_trunkwe_2_net``,
``clk_trunkew_2_net``, ``clk_trunkee_2_net``). Each ends at its pin, a Metal4 shape of 0.2 x 1.0 um, in 0.2 um wire: on
``clk_trunkww_2_net`` the 0.4 um wire ends at y = 24.98 um, 0.96 um east of the pin's centre line, and a 0.2 um wire runs from
y = 24.68 um north and west into the pin (bottom edge y = 26.46 um), about 0.8 um of it beyond the 1 um of pin access. The pin is
narrower than the rule's wire and lies off the trunk's track, but neither is the cause: trials t17 to t19 after the build
(:doc:`t16_trunk_special`) made the pin 0.4 um wide, put it on the trunk's track, and both, in the top's trunk session by hand, and
the router narrowed the wire about 1.5 um ahead of the pin each time.

Scan shift (``make scan-shift``): all 18 chains of the final netlists pass, 22,371 scan flops on the chains. Four-state
(``make four-state``) passes. The hand-off collection passes (every view of both levels in ``build/handoff``). ``make`` ended with an error, as the
trunk report failed. The trunk report's first lines are in ``runs/r7_trunk_report.txt``, and the routed
levels are pictured in ``runs/pcc_engine_final.png`` and ``runs/pcc_bank_final.png`` (``make LEVEL-final-picture`` in the build's
checkout, after the build).

Not run as part of this build: ``signoff run --release``, and the typical corner of the clock arrival check.
