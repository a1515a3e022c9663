Release 1.5
===========

Release 1.5 is the build of commit b6ee88c by ``make``, started in a fresh checkout on a copy of release 1.4's build folder
(:doc:`r5_release`), on this machine at 8 threads:

.. code-block:: sh

   git clone MAIN rel6 && cd rel6
   cp -a /var/cache/humite-rel5 /var/cache/humite-rel6 && ln -s /var/cache/humite-rel6 build
   make -j2 RECORD=1 NUM_CORES=8

Commit b6ee88c changes only the tree stage's balancing script, which is an input of both levels' tree stage, so make redid each
level from its tree stage on, by the content stamps, and kept synthesis, floorplan and placement from release 1.4, whose inputs are
unchanged. The build ran from 19:44 to 22:25 beside trial t13: the partition's sign-off ended at 20:48, the top's at 22:11 (31 minutes),
the project's checks at 22:19 and the scan shift, four-state and hand-off steps at 22:25. Against release 1.4 each part of a padded clock group wider than 400
um gets its own pads as well as its own leaf buffer.

Both levels pass sign-off, and every project check passes except the clock trunk report.

Partition ``pcc_engine``
------------------------

``SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.

The tree stage padded the same 409 cells for the same target of 2.824 ns as in releases 1.3 and 1.4, and every figure equals
theirs: setup +0.283 ns at slow, hold +0.077 ns at fast, clock skew 0.354 ns, port skew 0.113 ns, mean clock arrival 2.675 ns at
slow, 51.3 mW, IR drop 0.063%, cell area 600,136 um2 (50.1%), 43,582 placed cells.

Top ``pcc_bank``
----------------

``SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record``.

Setup +0.384 ns at slow and hold +0.035 ns at fast in ``func``; clock skew 0.526 ns, port skew 0.134 ns; 230.3 mW, IR drop 0.050%,
cell area 884,618 um2 (50.8%), 45,756 placed cells. The tree stage balanced with 1,257 cells for a target of 3.719 ns (release 1.4:
1,255; release 1.3: 1,253).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func: setup +0.283 ns at slow, hold +0.174 ns at slow and +0.026 ns at fast; shift: setup +1.501 ns at slow and +5.952 ns
       at fast, hold as func: pass
   * - SRAM read paths
     - 15 of 15 met, worst +0.688 ns (``u_engine0/u_window``, and the same in each partition): pass
   * - clock arrival
     - ``core_clk`` 3.697 to 4.210 ns at slow, spread 0.513 ns (release 1.4: 0.680), earliest ``u_loopstate`` port A, latest
       ``u_scheduler/u_dispatched_bank.g_pair[31].stored[4]``; 1.576 to 1.813 ns at fast (0.237 ns); ``ring_clk`` 0.562 and
       0.232 ns; insertion at most 4.210 ns against 5.1: pass
   * - clock slew
     - 0 of 48,425 clock pins over 0.5 ns in either mode at any corner; worst 0.298 ns at slow, at the input of
       ``u_engine0/clkbuf_2_1_0_u_sequencer.address_clk_near`` (release 1.4: 0.527 ns at ``clkbal_797``): pass
   * - utilization and plain channels
     - partition 50.1%, top 50.8%: pass
   * - current density
     - no segment or via over 0.85 of the limits at either level: pass
   * - floorplan on the final layouts
     - 0 misses at both levels: pass
   * - trunk report
     - 666 of 876 partition trunk nets and 1,782 of 2,192 top trunk nets with Metal2 or Metal3 wire beyond pin access: FAIL

Scan shift (``make scan-shift``): all 18 chains of the final netlists pass, 22,371 scan flops on the chains. Four-state
(``make four-state``) and the hand-off collection pass. The trunk report's first lines and summary are in ``runs/r6_trunk_report.txt``, and
the routed levels are pictured in ``runs/pcc_engine_final.png`` and ``runs/pcc_bank_final.png`` (``make LEVEL-final-picture`` in the
build's checkout, after the build).

Not run as part of this build: ``signoff run --release``, and the typical corner of the clock arrival check. The build is not a
build from an empty folder: its stages before the tree come from release 1.4's clean build of commit b854c6c, whose inputs to
those stages equal b6ee88c's.
