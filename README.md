# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank routed (release 1.9)](runs/pcc_bank_final.png)

Release 1.9 is signed off: both levels pass the sign-off command and every project check passes. It is the build of commit
d558f23 by `make -j2 RECORD=1 release` in a fresh checkout with an empty build folder, at the pinned 7 threads, with the steps after
the top's sign-off run by hand in the same checkout in the target's order (the project checks five at a time), record in
[runs/r11_release.rst](runs/r11_release.rst). `signoff run --release`, with an output folder of its own for each level, passes:

- `pcc_engine`: `SIGNOFF PASS pcc_engine: 30 passed` (setup +0.158 ns, hold +0.041 ns).
- `pcc_bank`: `SIGNOFF PASS pcc_bank: 31 passed` (setup +0.411 ns, hold +0.050 ns; levels among them).

A second clean build of the same commit at another checkout path and with another environment gave the same MD5 sums of both
levels' final netlists and DEFs, as build r10 of commit c20bd8f had ([runs/r10_release.rst](runs/r10_release.rst)). Against
release 1.8 (commit 4ee8e18, [runs/r9_release.rst](runs/r9_release.rst)) it carries the fixes of the hand-off review of release
1.8 (design review, J1 to J9): a build that repeats in any checkout (trial t25, [runs/t25_repeat.rst](runs/t25_repeat.rst)), clock
and hold margins, the bank views' measured margins, reset timing in test mode, the ring port registers beside the ring pins (trial
t26, [runs/t26_ring_ports.rst](runs/t26_ring_ports.rst)) and checks that test the layout.

The flow routes the clock trunk first and alone on Metal4 and Metal5, and holds it as special wiring, which the router takes as
fixed, while every other net is routed around it, in the route stage and in the ECO round (trial t16,
[runs/t16_trunk_special.rst](runs/t16_trunk_special.rst); `flow/scripts/route_trunk.tcl`, `route_main.tcl`, `trunk_hold.tcl`,
`eco.tcl`). The router draws the last segments ahead of a pin at the default width, and ahead of the partitions' `clk` pins these
reached beyond pin access (release 1.6, 4 nets), so the top draws them again at the rule's width after its trunk session (trial
t20, [runs/t20_trunk_widen.rst](runs/t20_trunk_widen.rst); `flow/scripts/trunk_widen.tcl`). The trunk nets are every clock net
above the last buffer level, the nets into clock gates among them, and while the trunk is held each of its segments outside pin
access carries a box that keeps other nets at the rule's spacing (trial t21, [runs/t21_trunk_spacing.rst](runs/t21_trunk_spacing.rst)).
The final variant is the ECO round's. The RTL is frozen at commit ed65e58;
later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the release 1.9 build (commit d558f23, record r11): its sign-off and the project's own checks (`make checks`,
`make scan-shift`, `make four-state`). All runs are listed in [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| outline | about 5:1; at most 1,600,000 um2 partition, 8,800,000 um2 bank | bank 6,660.00 x 1,319.64 um (5.05:1, 8,788,802 um2); partition 1,240.32 x 1,288.98 um (1,598,748 um2); sign-off's goals pass | release 1.9 |
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup +0.158 ns; top +0.411 ns in func; flat +0.158 ns in func, +1.308 ns in shift | release 1.9 |
| hold | fast and slow corners, 50 ps uncertainty | partition +0.041 ns; top +0.050 ns; flat +0.050 ns at fast | release 1.9 |
| scan enable, shift | timed at the shift period with its budget | sign-off times `scan_en` to every scan flop in `shift` (19,174 timed endpoints in the partition, 53,135 at the top), and recovery and removal from the reset ports in the tester's window; the mode's worst paths at the top: setup +1.390 ns at slow, hold +0.050 ns at fast | release 1.9 |
| throughput | 260 core cycles a block or less | 257 (`FIGURE block_cycles`) | bench `+case=workload` |
| size | about 74,000 placed cells | 43,644 in each partition, 46,755 at the top | release 1.9 |
| SRAMs | 15 | 15 | release 1.9 |
| utilization | 52% partition, 54% top | partition 50.1% (600,204 um2 over 1,197,178 um2 of open rows), top 51.6% (897,440 over 1,740,090 um2); plain channels within 30 um | release 1.9 |
| SRAM read paths | setup met at slow with the aging derate | every one of the 15 met, worst +0.581 ns (`u_engine0/u_window`) | release 1.9 |
| clock skew, insertion | 0.6 ns, 5.1 ns | flat over every register and SRAM clock pin: spread 0.574 ns at slow (3.814 to 4.388 ns), 0.228 ns at fast, 0.359 ns at typical; ring clock 0.349 ns; partition port skew 0.149 ns and skew 0.275 ns at sign-off | release 1.9 |
| clock slew | 0.5 ns at every tree pin, 150 ps at flop clock pins at typical | flat: no tree pin over 0.5 ns in either mode at any corner, worst 0.261 ns at slow; sign-off's typical flop check passes at both levels (worst 85.8 ps and 109.3 ps) | release 1.9 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.061%, top 0.049% (fed at the pins) | release 1.9 |
| supply current density | 0.85 of the technology limits | no segment or via over at either level | release 1.9 |
| clock trunk rule | Metal4 and Metal5, double width and spacing | partition: 0 of 901 trunk nets with a violation; top: 0 of 3,199; worst clearance 0.420 um at both levels | release 1.9 |
| DRC, LVS, antennas, routing | clean | partition clean; top clean, with the partitions as black boxes | release 1.9 |
| scan | 18 chains, 0011 and random shift | all chains pass on the final netlists, with the clocks in phase and with the ring clock 10 ns late; each reset asserted in test mode clears exactly its flops | release 1.9 |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass at both levels | release 1.9 |
| bank views | margins for the chip team | 72 of 72 port groups, modes and corners within the margins of the integration notes | release 1.9 |
| power | not a target | partition 50.8 mW, top 230.2 mW on the workload | release 1.9 |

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
utilization and plain channels, supply current density against 0.85 of the technology limits, the clock trunk report with its
measured clearances, the floorplan check on each final layout, and the bank's timing views against flat timing at its ports),
`make scan-shift` (all 18 chains of the netlists, 0011 and random patterns, with the clocks in phase and with the ring clock 10 ns
late, then each reset asserted in test mode) and `make four-state` (Icarus, no control output unknown after reset). Each check has
a `-test` target that must see it fail on a bad input (`make checks-test`, `make scan-shift-test`). `make boundary-timing` reports
the paths across the partitions' edges, flat and on the partitions' views. The hand-off collection writes the MD5 sums of both
levels' final netlists and DEFs to `build/handoff/final.md5`, so that a rebuild can be compared with a release. `make release`
runs `make`, then `make checks-test` and `make scan-shift-test` on the final databases, and `signoff run --release` on each level
in a folder of its own.

The thread count is pinned at 7 (`NUM_CORES`), because a build repeats exactly only at the thread count that made it; two builds
fit side by side on the build machine's 15 cores. `make clip-hold` applies the patch of release 2.0 (`eco/clip_hold.patch`, clip
hold, `CONFIG` bit 5) to a copy of the sources and runs the model, the bench and the engine test on it (`eco/clip_hold.rst`).
`make clip-hold-layout` takes both levels' final databases through the layout ECO (variant `clip`), and `make clip-hold-signoff`
signs them off against the patched RTL; plain `make` does not run either.

Stages of each level: `make LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-place`, `LEVEL-detail`, `LEVEL-cts`, `LEVEL-groute`,
`LEVEL-route`, `LEVEL-final` (GDS), with `LEVEL-check`, `LEVEL-report`, `LEVEL-picture` and `LEVEL-final-picture`, for `pcc_engine` and
`pcc_bank`, and `make pcc_engine-abstract`. `LEVEL-eco` is the ECO round on the routed database (variant `eco`, the default
`FINAL_VARIANT`): slew, setup and hold repair with sign-off's own parasitics of the routed database, with unchanged cells held in
place and the clock trunk held as special wiring. The final variant is what sign-off judges and
the hand-off carries. Each stage is redone when the content of its inputs changes. Outputs go to `build/`. `make -j2` runs the
partition's sign-off while the top is built; the flow's own make always runs at `-j1`.

Tools the project needs, as installed on the build machine: the `signoff` command (1.6d, the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Open items

`signoff/pending` lists the misses of the present flow, and release 1.9 leaves none there. Runs are recorded in `runs/` and listed in
[runs/index.rst](runs/index.rst): releases 1.0 to 1.9 in `runs/r1_release.rst` to `runs/r9_release.rst` and
`runs/r11_release.rst`, build r10 in `runs/r10_release.rst`, and the trials of each release in the files that the index names.

- Release 2.0 (clip hold, `CONFIG` bit 5) is not built. The patch to a copy of the sources, the model's and the bench's burst
  case and the estimate are in `eco/` (`make clip-hold`, `make clip-hold-test`, `make clip-hold-estimate`), with the layout ECO
  scripts of both levels (`eco/clip_hold_engine.tcl`, `eco/clip_hold_bank.tcl`, `make clip-hold-layout`, `make
  clip-hold-signoff`) and their sign-off configurations (`signoff/pcc_engine_clip.toml`, `signoff/pcc_bank_clip.toml`). Run on
  copies of release 1.9's databases, both levels passed sign-off in these configurations, but the top's ECO breaks the clock
  trunk rule on 3 clock nets (the new clock gate's nets and the command gate's, rerouted on Metal3), the top's passing database
  had one net renamed by hand after a script fault since mended, and the targets have not run in one start
  (`eco/clip_hold.rst`, "Results on release 1.9"). The top gains 145 cells by sign-off's size count, which leaves 73 under its
  limit of 30,000.
- Flat clock spread at slow is 0.574 ns against the specification's 0.6 ns (release 1.7: 0.451). Its ends were traced on build
  r10, whose layout release 1.9 repeats: a hub clock-gate branch that the balancing step left 0.141 ns over its target, because
  it pads only early branches, and `u_loopstate` 0.164 ns ahead of its read registers. A balancing round that also trims late
  branches is expected to bring the spread to about 0.51 ns; it was not built.
- Builds repeat at the pinned thread count: two builds of one commit at different paths and environments give the same results
  stage by stage (t25, r10, release 1.9). Other thread counts are not expected to repeat a build.
- The bank's own timing views are optimistic at its ports by up to 0.46 ns (hold of the `scan_in`, `rx_` and `ref_` inputs at
  slow), and the integration notes give the margin a chip team must add at each
  port group and corner ("Timing on the bank's own views"). The views are left as written.
- Mutant survivors of sign-off's mutant check: partition 11, 13, 14 and 107, top 103 and 108. 14 and 108 act only in test mode and
  are covered at gate level by the scan-shift reset sequences; 103 cannot be seen at the ports, because the scheduler's round-robin
  phase, which the specification leaves free, spreads the dispatch of a block over 96 cycles; the others are stated in the
  verification plan as out of reach of a test at the ports. The bench's twelve runs take about 45 s in all, over the 40 s that
  sign-off advises for gatesim and mutants.
- Release 1.8's bank views had a `min_clock_tree_path` larger than `max_clock_tree_path` on `clk` (3.169 against 1.192 ns at
  slow); release 1.9's have 3.377 and 3.867 ns, and why 1.8's differed was not traced.
