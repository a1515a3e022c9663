Build r21: the MAC band as one box, and the reference slots laid out
===================================================================

Build r20 of the partition with the engine's new credit returns (trial t33) failed global routing at the pin edge of ``u_coef_odd``.
Build r21 lays out the present sources, with the MAC band fenced as one box and the scheduler's reference slots of trial t35, from a
copy of build r20's folder at the pinned 7 threads.

Cause
-----

The placements of builds r18 and r20 were read bin by bin (20 um bins, cell area over bin area). After global placement, band cells
stood over ``u_coef_odd`` itself, and legalisation moved them into the rows under the memory's pins:

.. list-table::
   :header-rows: 1

   * - build
     - cells over ``u_coef_odd`` after global placement
     - densest 20 um bin under its pins after legalisation
     - global route
   * - r18 (0.54, two boxes)
     - 923 cells, 7,777 um2
     - 88%
     - 0 overflow after 5 extra iterations
   * - r20 (0.53, two boxes)
     - 1,365 cells, 12,008 um2
     - 108%
     - 172 overflowed tiles after 30 extra iterations

The global placement log gives the reason. The band's region is read as the bounding box of its two boxes, the strip between the
coefficient memories and the corner east of ``u_coef_odd``, and that box holds the memory::

  [INFO GPL-0014] Region name: mac_band.
  [INFO GPL-0015] Region area:                698048.928 um^2
  [INFO GPL-0017] Fixed instances area:            0.000 um^2

So the band's placer sees the memory's 107,000 um2 as free. Of the 94 congestion regions in the final report of build r20's global
route, 93 carry nets of lane 1, which the corner and the area over the memory had drawn north.

Fix
---

Commit 6d988ee fences the band as the strip alone and sizes it from the band's cell area over the band density, without the
corner. Two partitions were built side by side from build r20's folder, r21a at the band density of record (0.54) and r21b at 0.50,
which leaves room in the band for the 6% of cell area that timing-driven placement adds as buffers:

.. list-table::
   :header-rows: 1

   * - build
     - MAC band, link and control band
     - cells over ``u_coef_odd``
     - global route
     - setup, hold after global route repair
     - detailed route
   * - r21a (0.54)
     - 466.73 um, 265.94 um
     - 0
     - 0 overflow after 11 extra iterations, 2,683,418 um
     - +0.301 ns, +0.09 ns
     - 0 violations
   * - r21b (0.50)
     - 504.53 um, 228.14 um
     - 0
     - 0 overflow after 6 extra iterations, 2,659,219 um
     - +0.275 ns, +0.02 ns
     - 0 violations

In both, the tiles that the extra iterations cleared lay at the east end of ``u_window``'s pin edge (x 620 to 700 um), in the
lower link and control band, and no longer under ``u_coef_odd``. The densest bin under that memory's pins is 76% in r21a. Build r21a
was carried on, since it keeps the band density of record. Build r21b stopped after the partition's views and was not signed off.

Partition
---------

``signoff run signoff/pcc_engine.toml`` on build r21a::

  figures: bench_block_idle=1 bench_block_cycles=257 synth_cells=35162 die_area_um2=1.5987e+06 core_area_um2=1.5869e+06
           cell_area_um2=6.1484e+05 wire_length_um=1.9606e+06 power_mw=50.364 period_ns=8.695 setup_slack_ns=0.23411
           hold_slack_ns=0.030957 timed_endpoints=19765 exceptions=5 excepted_endpoints=8 max_delays_ns=4.3
  SIGNOFF PASS pcc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top
---

The top was built on the partition's routed views of build r21a from its synthesis on, with the flow of commit ef5b638. Global
routing ended with no overflow after 29 of its 30 extra iterations (3,967,300 um), at setup +0.29 ns and hold +0.08 ns after its
repair. The trunk session routed 3,248 trunk nets, the widening split 4 segments at a pin and widened none, and the diode session
found no antenna violation, so it placed no diode and routed nothing again. The main route ended with 0 violations (2,815,497 um).
The ECO round read sign-off's parasitics of the routed top at -0.35 ns of setup, repaired 56 slew violations and 11 setup
endpoints, routed 159 nets again with the trunk held, and ended with 0 router violations and 0 antenna violations.

``signoff run signoff/pcc_bank.toml`` on build r21a::

  figures: bench_block_idle=1 bench_block_cycles=257 synth_cells=32445 die_area_um2=8.7888e+06 core_area_um2=8.7583e+06
           cell_area_um2=9.0635e+05 wire_length_um=2.9912e+06 power_mw=226.65 period_ns=8.695 setup_slack_ns=0.17737
           hold_slack_ns=0.03112 timed_endpoints=53191 exceptions=15 excepted_endpoints=232 max_delays_ns=68.695
  SIGNOFF PASS pcc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

Views of the top
----------------

The first ``make signoff`` of build r21a failed one of the project's checks. ``make bank-views`` read the top's views, then
written with the flow's extraction, against flat timing with sign-off's extraction, and two rows of chain 17's output were over
the integration notes' margins::

  group      check   view (ns)  flat (ns)   gap (ns)     margin  port               verdict
  scan_ring  late        6.601      6.976      0.375      0.230  scan_out[17]       FAIL    (shift, slow)
  scan_ring  early       2.754      2.627      0.127      0.110  scan_out[17]       FAIL    (shift, fast)

In builds r16b to r20 the same path took 2.57 ns at slow. In build r21a the restitch in clock-tree order ends chain 17 on
``u_ring_node.u_in.data[3]``, beside the ring pins at x = 6,642 um, and ``scan_out[17]`` stands at x = 1,581 um, so the last link
runs through 20 wire buffers and carries 4.4 ns of delay. Flat timing of that path with the flow's extraction in place of
sign-off's gave 6.649 ns, 48 ps from the view, so the gap was the extraction. Sign-off scales every capacitance by 1.12 at slow and
0.88 at fast, and over this wire the scaling alone exceeded the margin.

Commit 4a3b8d8 writes the top's views with sign-off's extraction of each corner, which is also the SPEF of the hand-off, after the
top's sign-off. The partition's views, which the top's flow and sign-off read, are written as before. The same databases then
read:

.. list-table::
   :header-rows: 1

   * - row
     - gap with the flow's extraction (ns)
     - gap with sign-off's extraction (ns)
     - margin (ns)
   * - ``scan_ring`` late, ``shift``, slow
     - 0.375
     - 0.051
     - 0.23
   * - ``scan_ring`` early, ``shift``, fast
     - 0.127
     - -0.014
     - 0.11
   * - ``scan_out`` late, ``shift``, slow
     - 0.106
     - 0.077
     - 0.24
   * - ``rst`` setup, ``shift``, fast
     - 0.154
     - 0.254
     - 0.27

Sign-off of the build
---------------------

``make -j2 RECORD=1 signoff`` on commit 4a3b8d8 in the same build folder ran no flow stage again, wrote the top's views with
sign-off's extraction and gave::

  pass  signoff_pcc_engine (0 s)
  pass  signoff_pcc_bank (2082 s)
  pass  checks (1082 s)
  pass  scan_shift (678 s)
  pass  four_state (3 s)
  pass  handoff (162 s)

Both levels gave the figures above again, and ``runs/signoff.csv`` holds them. Some lines of the project's checks:

.. code-block:: text

   flat timing pcc_bank, mode func, corner slow_1p08V_125C      setup 0.177   hold 0.180
   flat timing pcc_bank, mode func, corner fast_1p32V_m40C      setup 3.369   hold 0.031
   flat timing pcc_bank, mode shift, corner slow_1p08V_125C     setup 2.046   hold 0.180
   u_engine0/u_window/u_macro  0.262  u_engine0/u_window_unit/a_word[11]$_DFF_P_/D  pass      (worst of 15 memories)
   core_clk     22661    3.652    3.869    4.208    0.555  pass                          (slow)
   ring_clk       142    1.497    1.794    1.950    0.453  pass
   0 of 51357 clock pins over 0.500 ns: pass                                            (slow, worst 0.308 ns)
   utilization pcc_bank: 52.1% (47425 cells, 906354 um2 over 1740090 um2), target 54%: pass
   utilization pcc_engine: 51.3% (44246 cells, 614844 um2 over 1197534 um2), target 52%: pass
   3248 trunk nets, 0 with a violation: pass
   1098 trunk nets, 0 with a violation: pass
   check_floorplan pcc_bank: 0 misses

The earliest core clock pin at slow is a register of ``u_engine1/u_sequencer``, and no SRAM clock pin is at either end of the
spread, with the top's SRAM lead at 0.0 as in the partition.

``make checks-test scan-shift-test`` on the final databases passed: every check failed on its bad input. ``signoff run --release``
of each level in a folder of its own, with ``signoff/pending`` empty, gave ``SIGNOFF PASS pcc_engine: 30 passed`` and ``SIGNOFF PASS
pcc_bank: 31 passed``. MD5 sums of the final netlists and DEFs (``build/handoff/final.md5``)::

  10a92317371c3b02209576ce0c344fe8  pcc_engine/eco/6_final.v
  9c75a2a06e48c498d6b3e5d3e9b1a96a  pcc_engine/eco/6_final.def
  138b089a5e2d4a3109747d7e34e7fcae  pcc_bank/eco/6_final.v
  8426d9df96efde6aa9e2e1787ac2eee0  pcc_bank/eco/6_final.def

Not run on this build: ``make boundary-timing``, ``make writeback-lag`` (run on the RTL in trial t35) and a rebuild from an empty
build folder. ``make block-idle`` on the same RTL, with the five segments of ``aligned`` that sign-off's bench then had, fails at seed 9,
which sign-off's bench at seed 1 does not see. The most idle cycles after a block in each segment:

.. list-table::
   :header-rows: 1

   * - seeds
     - segments 1 to 3 (``CONTROL`` at reset, ``L`` = 0, 30% receive)
     - segment 4 (full load, every pair at ``d`` = 15, ``L`` = 0)
     - segment 5 (full load, half the pairs at ``d`` = 15)
   * - 1 to 12
     - at most 2
     - at most 2
     - 1, 4, 1, 3, 1, 2, 4, 2, 9, 2, 0, 1
