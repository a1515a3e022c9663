Trial t20: the top's trunk widened ahead of the partitions' clk pins
======================================================================

Release 1.6 (:doc:`r7_release`) left the top's trunk report at 4 failing nets of 2,436, the nets from the last trunk buffers into
the partitions' ``clk`` pins. The trunk session's layout of one of them (``5_2_trunk.odb`` of that build, read by hand):

.. code-block:: text

   net clk_trunkww_2_net special 0 rule 1
     Metal4 2243420 25940 2243620 26460
     Metal4 2243420 25940 2244580 26140
     Metal4 2244280 10300 2244680 24980
     Metal4 2244380 24680 2244580 26140
     iterm u_engine0/clk 2243420 26460 2243620 27460

The wire runs north on the trunk's track at 0.4 um up to y = 24.98 um, then on at 0.2 um to y = 26.14 um, where a 0.2 um jog
and a short riser join the pin (bottom edge y = 26.46 um). The wire's encoding shows why: each segment is a path of its own, and
the 0.4 um ones carry the clock_trunk rule while the three last ones carry none and are drawn at the layer's default width. The
router gives up the rule within about 1.7 um of a pin, whatever the pin's width or place (t17 to t19, :doc:`t16_trunk_special`).
The report passes a wire narrower than the rule only where it lies within 1 um of a pin, so the riser and the jog pass, and the
first 0.2 um segment, which starts 1.78 um from the pin, fails.

Fix
---

``flow/scripts/trunk_widen.tcl`` runs at the top after the trunk session and before the main route. It reads each trunk wire's
encoding into its paths and writes them back unchanged into a scratch wire; the two encodings must be equal, or the script stops.
Then every default-width segment of a trunk net that does not lie within 1 um of a pin of its net is given the rule. The partition's
trunk report already passed (0 of 875), and its route stage is left as it was.

Run by hand on release 1.6's trunk session database (copy in variant ``t20``, 4 threads), the first version (commit 8166fa0)
widened 3 segments and split 1 at a pin, and the trunk report on that database passed (0 of 2,436).

Build 1: commit 8166fa0
-----------------------

The top was rebuilt from its route stage by ``make -j2 RECORD=1 NUM_CORES=8`` in a copy of release 1.6's build folder, in which the
content stamps left every partition stage and the top up to global route as they were. Route stage, ECO round and checks ran as
usual (trunk session 0 violations, main route 1 antenna round and 0 violations, ECO round 102 nets rerouted and 0 violations, every
trunk wire as held). The trunk report passed at both levels, and so did the rest of ``make checks``; the scan shift simulation was
stopped by hand once the fault below was seen, and four-state and the hand-off collection did not run. The top's sign-off failed
routing on one spacing:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 514 s
           fail rules/Metal_Spacing/Metal4: 1 in .../signoff/pcc_bank/routing/violations.txt: clk_trunkwe_2_net and inst:u_engine1 at
           3498.720 26.360 um
   SIGNOFF FAIL pcc_bank (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, faults, record

On ``clk_trunkwe_2_net``, whose pin lies on the trunk's track, the segment into the pin had been split 0.5 um from the pin, and its
wide part, with the rule's end extension of 0.2 um, ended at y = 26.26 um, 0.20 um short of the partition's edge, where the
partition's Metal4 obstruction begins (0.21 um needed). DRC on the merged layout passed, since the partition has no shape there.
On the other three nets the wide segment ended at y = 26.24 um, 0.22 um from the edge, which passed the check but is closer than
the rule's spacing of 0.42 um.

Build 2: commit 900b20f
-----------------------

A wire of the rule's width now stays out of a keep-out at each pin: the pin's cell grown by 0.5 um (no less than the rule's spacing),
within the pin's 1 um access box. A segment that runs into the keep-out is split where its wide part's box meets it, and its
narrow part must lie within the access box, or the script stops, as it does for a segment that passes a keep-out without ending in
it. On release 1.6's trunk session database:

.. code-block:: text

   trunk_widen: 2450 trunk wires read back exactly; 0 segments widened and 4 split at a pin, on 4 nets: clk_trunkww_2_net
     clk_trunkwe_2_net clk_trunkee_2_net clk_trunkew_2_net
   2436 trunk nets, 0 with a violation: pass

.. code-block:: text

   net clk_trunkww_2_net special 0 rule 1
     Metal4 2243420 25940 2243620 26460
     Metal4 2243420 25940 2244580 26140
     Metal4 2244280 10300 2244680 24980
     Metal4 2244280 24580 2244680 25960
     Metal4 2244380 25660 2244580 26140
     iterm u_engine0/clk 2243420 26460 2243620 27460
   net clk_trunkwe_2_net special 0 rule 1
     Metal4 3498520 21640 3498920 24980
     Metal4 3498520 24580 3498920 25960
     Metal4 3498620 25660 3498820 26460
     iterm u_engine1/clk 3498620 26460 3498820 27460

Every wide part ends 0.5 um below the partition's edge, and the narrow rest starts 0.80 um from the pin. Inside the partition the
``clk`` wire is 0.4 um wide from 0.84 um above the pin's bottom edge, and no other Metal4 shape of the partition lies within 3 um of
the pin and 1.5 um of its edge (partition's final database of release 1.6, read by hand).

The top was rebuilt again from its route stage in the same folder. The route stage and the ECO round gave the same counts as in
build 1, and:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 436 s
   PASS  drc          3 of 3 items passed, 1960 s
   SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
   2436 trunk nets, 0 with a violation: pass
   875 trunk nets, 0 with a violation: pass

The project's other checks, scan shift, four-state and the hand-off collection passed. The top's sign-off figures equal release
1.6's to the printed digits (setup +0.491 ns, hold +0.039 ns, clock skew 0.527 ns, 230.3 mW, 46,001 cells).

.. list-table::
   :header-rows: 1

   * - build
     - top trunk report
     - top sign-off
   * - release 1.6
     - 4 of 2,436
     - pass
   * - t20 build 1 (8166fa0)
     - 0 of 2,436
     - fail: routing, 1 Metal4 spacing at ``u_engine1``
   * - t20 build 2 (900b20f)
     - 0 of 2,436
     - pass

Outcome
-------

The widening step went into the flow at the top (commits 8166fa0 and 900b20f), and release 1.7 (:doc:`r8_release`) was built
with it from an empty folder. Not run: the step at the partition, where the trunk report passes without it.
