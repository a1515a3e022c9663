# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank routed (release 1.7)](runs/pcc_bank_final.png)

Release 1.7 is signed off: both levels pass the sign-off command and every project check passes. It is the build of commit
900b20f by `make -j2 RECORD=1 NUM_CORES=8` in a fresh checkout with an empty build folder, in one start, and `make` ended without
error (record in [runs/r8_release.rst](runs/r8_release.rst)). Both levels were built to GDS with one ECO round, and `signoff run
--release`, run after the build with an output folder of its own, passes at both levels (`SIGNOFF PASS pcc_engine: 30 passed`,
`SIGNOFF PASS pcc_bank: 31 passed`, the record check among them):

- `pcc_engine`: `SIGNOFF PASS pcc_engine: 29 passed` (setup +0.018 ns, hold +0.054 ns).
- `pcc_bank`: `SIGNOFF PASS pcc_bank: 30 passed` (setup +0.494 ns, hold +0.049 ns; levels among them).

The project's own checks of the same build pass: flat timing in both modes at slow and fast, SRAM read paths, flat clock skew and
insertion (0.451 ns and 4.150 ns at slow), clock slew at every tree pin in both modes at every corner, utilization with plain
channels, current density, the floorplan check on the final layouts, and the clock trunk report (875 partition and 2,435 top trunk
nets, none with a violation). Scan shift (all 18 chains, 22,371 scan flops), four-state and the hand-off collection pass. One item
of the floorplan plan stays open (below, and in `signoff/pending`).

The flow routes the clock trunk first and alone on Metal4 and Metal5, and holds it as special wiring, which the router takes as
fixed, while every other net is routed around it, in the route stage and in the ECO round (trial t16,
[runs/t16_trunk_special.rst](runs/t16_trunk_special.rst); `flow/scripts/route_trunk.tcl`, `route_main.tcl`, `trunk_hold.tcl`,
`eco.tcl`). The router draws the last segments ahead of a pin at the default width, and ahead of the partitions' `clk` pins these
reached beyond pin access (release 1.6, 4 nets), so the top draws them again at the rule's width after its trunk session (trial
t20, [runs/t20_trunk_widen.rst](runs/t20_trunk_widen.rst); `flow/scripts/trunk_widen.tcl`). The final variant is the first ECO
round's: the second round's fanout repair missed setup by 0.349 ns on the partition (t16). The RTL is frozen at commit ed65e58;
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the release 1.7 build (commit 900b20f): its sign-off and the project's own checks (`make checks`,
`make scan-shift`, `make four-state`). All runs are listed in [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| outline | about 5:1; at most 1,600,000 um2 partition, 8,800,000 um2 bank | bank 6,660.00 x 1,319.64 um (5.05:1, 8,788,802 um2); partition 1,240.32 x 1,288.98 um (1,598,748 um2); sign-off's goals pass | release 1.7 |
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup +0.018 ns; top +0.494 ns in func; flat +0.018 ns in func, +1.387 ns in shift | release 1.7 |
| hold | fast and slow corners, 50 ps uncertainty | partition +0.054 ns; top +0.049 ns; flat +0.023 ns at fast | release 1.7 |
| throughput | 260 core cycles a block or less | 257 (`FIGURE block_cycles`) | bench `+case=workload` |
| size | about 74,000 placed cells | 43,678 in each partition, 46,012 at the top | release 1.7 |
| SRAMs | 15 | 15 | release 1.7 |
| utilization | 52% partition, 54% top | partition 50.2% (600,628 um2 over 1,197,178 um2 of open rows), top 51.0% (887,207 over 1,740,090 um2); plain channels within 30 um | release 1.7 |
| SRAM read paths | setup met at slow with the aging derate | every one of the 15 met, worst +0.698 ns (`u_window` of each partition) | release 1.7 |
| clock skew, insertion | 0.6 ns, 5.1 ns | flat over every register and SRAM clock pin: spread 0.451 ns at slow (3.699 to 4.150 ns), 0.180 ns at fast; ring clock 0.577 ns; partition port skew 0.105 ns and skew 0.356 ns at sign-off | release 1.7 |
| clock slew | 0.5 ns at every tree pin, 150 ps at flop clock pins at typical | flat: no tree pin over 0.5 ns in either mode at any corner, worst 0.281 ns at slow; sign-off's typical flop check passes at both levels | release 1.7 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.063%, top 0.050% (fed at the pins) | release 1.7 |
| supply current density | 0.85 of the technology limits | no segment or via over at either level | release 1.7 |
| clock trunk rule | Metal4 and Metal5, double width and spacing | partition: 0 of 875 trunk nets with a violation; top: 0 of 2,435 | release 1.7 |
| DRC, LVS, antennas, routing | clean | partition clean; top clean, with the partitions as black boxes | release 1.7 |
| scan | 18 chains, 0011 and random shift | all chains pass on the final netlists | release 1.7 |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass at both levels | release 1.7 |
| power | not a target | partition 51.2 mW, top 230.3 mW on the workload | release 1.7 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface manual, constraints, verification plan, design review |
| `rtl/` | SystemVerilog: `pcc_pkg.sv`, wrappers in `common/`, the partition in `engine/`, the top in `bank/` |
| `model/` | bit-accurate reference model, its self-checks and the case generators |
| `tb/` | self-checking testbench of `pcc_bank` |
| `tests/cases/` | generated stimulus and expected results (`python3 model/cases.py`), and bad inputs for the flow checks |
| `tests/engine/` | engine-level test against the model |
| `flow/` | SDC (`sdc/`), kit-restriction script (`kit/`), flow settings of each level and hook scripts |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `*.limits.toml` are the specification's locked targets |
| `runs/` | table of runs, run records and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's self-checks, checks that the committed cases equal what the
model writes, runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, takes `pcc_engine` through detailed
placement with the flow and floorplan checks (and their tests on bad inputs), writes the partition's placed views and the top's
netlist, runs the counter-saturation simulation (`make sim-counters`, about 445,000 cycles in Verilator), and runs
`signoff run --early` on both levels.

`make` (the target `handoff`) runs `make signoff`, which builds both levels to GDS with their LEF and Liberty (`make levels`),
and then collects the hand-off views (GDS, LEF, Liberty at three corners, netlists with and without supply pins, sign-off's SPEF at
three corners, SDC of each mode and the trunk report) in `build/handoff/`, from the databases and extraction that sign-off judged.
`make signoff` runs sign-off on the partition and the top, and the project's
own checks: `make checks` (flat timing across the hierarchy, slow-corner setup of every SRAM's read paths, clock slew at every tree pin, flat skew and insertion delay,
utilization and plain channels, supply current density against 0.85 of the technology limits, the clock trunk report, and the
floorplan check on each final layout),
`make scan-shift` (all 18 chains of the netlists, 0011 and random patterns) and `make four-state` (Icarus, no control output unknown
after reset). Each check has a `-test` target that must see it fail on a bad input.

Stages of each level: `make LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-place`, `LEVEL-detail`, `LEVEL-cts`, `LEVEL-groute`,
`LEVEL-route`, `LEVEL-final` (GDS), with `LEVEL-check`, `LEVEL-report`, `LEVEL-picture` and `LEVEL-final-picture`, for `pcc_engine` and
`pcc_bank`, and `make pcc_engine-abstract`. `LEVEL-eco` and `LEVEL-eco2` are two ECO rounds on the routed database (variants
`eco` and `eco2`; `eco`, the first, is the default `FINAL_VARIANT`): slew, setup and hold repair with sign-off's own parasitics of the round's
source, with unchanged cells held in place and the clock trunk held as special wiring. The final variant is what sign-off judges and
the hand-off carries. Each stage is redone when the content of its inputs changes. Outputs go to `build/`. `make -j2` runs the
partition's sign-off while the top is built; the flow's own make always runs at `-j1`.

Tools the project needs, as installed on the build machine: the `signoff` command (1.6d, the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Open items

The misses of the present flow stand in `signoff/pending`. Runs are recorded in `runs/` (e1 to e4 and p15 in `runs/e1_outline.rst`,
e5, e6 and c1 to c5 in `runs/e5_eco.rst`, release 1.0 in `runs/r1_release.rst`, trials t1 to t9 in `runs/t1_tree_eco.rst`, release
1.1 in `runs/r2_release.rst`, trials t10 and t11 in `runs/t10_sram_clock.rst`, release 1.2 in `runs/r3_release.rst`, release 1.3 in
`runs/r4_release.rst`, trial t12 in `runs/t12_trunk_last.rst`, release 1.4 in `runs/r5_release.rst`, trial t13 in
`runs/t13_trunk_first.rst`, release 1.5 in `runs/r6_release.rst`, trial t14 in `runs/t14_trunk_in_flow.rst`, trial t16 in `runs/t16_trunk_special.rst`, release 1.6 in `runs/r7_release.rst`, trial t20 in `runs/t20_trunk_widen.rst`, release 1.7 in `runs/r8_release.rst`).

- Ring port registers stay in the hub, 4.4 mm from the ring pins (fence: RSZ-2008; column of two gaps: legalisation failed; column
  of four: the south channel overflowed). The ring ports meet their timing budgets at sign-off, but the plan's placement beside the
  ring pins is not met.
- The clean build's top differs slightly from release 1.6's and from a rebuild of its route stage in release 1.6's folder (t20 build
  2): 2,451 trunk-rule nets against 2,450 and 11 more cells, although the top's flow ahead of the route stage is unchanged since
  release 1.6. Where the builds part was not looked for.
- The second ECO round (`LEVEL-eco2`) missed setup at sign-off by 0.349 ns on the partition (t16): its fanout repair put a
  `sg13g2_buf_2` on 14 loads, which it had modelled on placement estimates. The flow signs off the first round; the second round's
  repair is not mended.
- The partition's setup margin is +0.018 ns at sign-off in releases 1.6 and 1.7 (release 1.5: +0.283 ns after two rounds).
- `u_loopstate`'s write-data drivers stand about 500 um from its `A_DIN` pins, and only the ECO's repair holds those nets under
  the SRAM's slew limit.
- Mutant survivors: partition 11, 13, 14 and 107, top 103 and 108, each stated in the verification plan as out of reach of a test at
  the ports. The bench's twelve runs take about 45 s in all, over the 40 s that sign-off advises for gatesim and mutants.
