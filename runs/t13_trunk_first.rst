Trial t13: the clock trunk routed first, then held while every other net is routed
===================================================================================

Trial t12 (:doc:`t12_trunk_last`) routed the trunk last and could not clear the other nets' wires from the trunk's path. t13 takes
the order of e4 (:doc:`e1_outline`), the trunk first and alone, and holds it in a way that the main route cannot rewire: the trunk
nets keep their wires and have no routing guides, and the detailed router routes only nets with guides.

Run
---

``flow/scripts/trunk_first.py`` (``openroad -python``), by hand, on the routed base variant of the partition from the release 1.4
build (commit b854c6c), 4 threads, in two sessions:

1. ``TRUNK_PHASE=trunk``: fill cells and every signal wire removed, the guides of every net but the 886 trunk nets cleared, the
   signal range set to Metal4 and Metal5, detailed route. 2 minutes 32 seconds, 0 violations, all 886 nets routed.
2. ``TRUNK_PHASE=main``: on that database, the signal range back to Metal2 to Metal5, global route (no overflow; it routed 42,449
   nets, which leaves out the 886 trunk nets with wires), the trunk nets' guides cleared, detailed route, fill, written as ``6_1_fill.odb``
   of a variant ``t13``; then the flow's ``do-6_final.sdc do-6_report do-gds`` on it, the trunk report and a whole sign-off run
   (``signoff run signoff/pcc_engine.toml -D variant=t13 -j 4 --out ...``).

Run as a second call in the first session, the main route went at a small part of its usual pace, twice (with the trunk held as
special wiring: 67,418 violations at 30% of its first pass after 25 minutes; with the guides cleared: 10% after 14 minutes); both
runs were stopped. In a session of its own it kept the usual pace. The cause was not found.

Result
------

The trunk report of the t13 layout (first lines in ``runs/t13_trunk_report.txt``):

.. code-block:: text

   876 trunk nets, 0 with a violation: pass

against 666 of 876 on the same partition routed by the flow (release 1.4). The main route's violations after each iteration were
18,172, 2,805, 2,417, 585, 521, 521, 520, 520 and 520 (stopped at iteration 8 by ``-droute_end_iter``; an earlier run of the same
phase stood at 520 from iteration 6 on). All 520 are Metal Spacing markers on Metal4 and Metal5 that name one net, a trunk net, as
their only source (267 trunk nets); the trunk's wires themselves were unchanged by the main route (the script compares every
trunk net's shapes before and after: 0 changed). Sign-off's own routing check, which holds the technology LEF's rules, passed.

Sign-off of the t13 layout (``SIGNOFF FAIL pcc_engine: 25 passed; failed: antenna, drc, slack, electrical, record``):

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  antenna      0 of 1 items passed
         fail nets: 41 nets break an antenna rule: net9834 on Metal3 at u_dist_stop.out_data[36]$_DFF_P_/D (ratio 272.47, at most 200.00), ...
   FAIL  drc          3 of 5 items passed
         fail rule/NW.b: 3888 of '5.1.NW.b : Min. NWell space or notch (same net). ...
         fail rule/pSD.b: 270 of 'Min. pSD space or notch ...
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.36148 ns (at least 0), u_window_unit.filter_sample[19]$_DFF_P_/Q to g_lane[1].u_lane/iq[19]$_DFF_P_/D
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 86 pins over; worst g_lane[0].u_lane/place9728/A 1.342 ns (at most 1)

Diagnosis of the failures:

- DRC: the layout has no fill cells. The script passed the fill cells to ``filler_placement`` as separate words, which the command
  refuses (``[ERROR STA-0565] filler_placement requires one positional argument.``), and the error did not stop the Python session. The NWell and pSD notches are the empty sites. The call now passes them
  as one list; that fix was not rerun through sign-off.
- Antenna: the trial has no antenna repair after the main route (the flow's route stage repairs antennas in rounds). A follow-up on
  the t13 database (``repair_antennas``, which put in 63 diodes for the 41 nets, then detailed route and fill cells given as one
  list) was stopped in the 8th iteration of its first route, at 514 violations, all Metal Spacing on Metal4 and Metal5; it was
  not judged.
- Setup and slew: the source is the routed base variant, ahead of the flow's two ECO rounds, which read -0.42 ns of setup with
  sign-off's parasitics in release 1.3 (:doc:`r4_release`). They judge the trial's timing only as far as the base variant's own.

Outcome
-------

Routing the trunk first on Metal4 and Metal5, and holding it by clearing its guides, gives a trunk report with no violation on the
partition, with LVS, routing and parasitics passing and the trunk's wires untouched by the main route. It is not in the flow yet. To
take it into the flow, the route stage would route the trunk first from global route's guides, repair antennas in the main route's
rounds, and the ECO rounds would keep the trunk's wires and clear its guides in place of routing it afresh; the top would take the
same steps. None of that was built in this trial.
