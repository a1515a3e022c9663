# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank routed (release 1.10)](runs/pcc_bank_final.png)

Release 1.10 is build r13 of commit 2265308, by `make -j2 RECORD=1 signoff` in a fresh checkout with an empty build folder at the
pinned 7 threads, with the project's checks and the other steps of `make release` run by hand in the same checkout as soon as
their inputs existed (record in [runs/r12_release.rst](runs/r12_release.rst)). It mends two
faults of release 1.9's RTL that tests at the bank's ports found, and the points of the flow and its checks that came with them
(design review, K1 to K5):

- A `REARM` of a pair whose reference samples lag its receive samples stopped every pair for good. A re-arm now waits until the
  pair has no block outstanding and none that could be sent, then sets the reference count to the receive count and passes the
  pair's unsent blocks through (interface manual, "Registers"). The bench's `rearm` run re-arms pairs with lagging references.
- Under full load the engines idled far longer than 4 cycles after some blocks. Residual credits now go to the engine with most
  pending, and the engines batch their receive credit returns. The third cause, the top's one reference queue, which a sample
  waiting for window room stops for every pair, is not mended, so the bound is missed (below).
- The bench measures the idle cycles of every block at saturation (`FIGURE block_idle`, sign-off's goal `bench_max_block_idle`),
  the top's clock balancing has no SRAM lead, and the bank-views check measures both resets in `shift`.

Release 1.10 is not signed off. Both levels pass every check of the sign-off command but those listed in `signoff/pending`:

- `pcc_engine`: `SIGNOFF OPEN pcc_engine (not signed off): 28 passed; open: mutants` (setup +0.091 ns, hold +0.057 ns). The
  mutant check catches 25 of 30 against 26, because two mutants of the engine's wait for its window can no longer be reached at
  the bank's ports.
- `pcc_bank`: `SIGNOFF OPEN pcc_bank (not signed off): 28 passed; open: levels, goals` (setup +0.190 ns, hold +0.035 ns). The open
  goal is `bench_max_block_idle`, 164 idle cycles against 4; `levels` is open because the partition is not signed off.

Every project check passes on the release's databases (`make checks`, `make scan-shift`, `make four-state`), and each check fails
on its bad input (`make checks-test`, `make scan-shift-test`). `signoff run --release`, with an output folder of its own for each level, fails on the
items of `signoff/pending`: `SIGNOFF FAIL pcc_engine (not signed off): 29 passed; failed: mutants`. The top's `--release` run was not made: `--release`
admits no pending row, and the top's goal and its `levels` item, which reads the partition's verdict, are open in the plain run.
The hand-off collection (`make handoff-views`) passes, with the MD5 sums in the record.

The flow routes the clock trunk first and alone on Metal4 and Metal5, and holds it as special wiring, which the router takes as
fixed, while every other net is routed around it, in the route stage and in the ECO round (trial t16,
[runs/t16_trunk_special.rst](runs/t16_trunk_special.rst); `flow/scripts/route_trunk.tcl`, `route_main.tcl`, `trunk_hold.tcl`,
`eco.tcl`). The router draws the last segments ahead of a pin at the default width, and ahead of the partitions' `clk` pins these
reached beyond pin access (release 1.6, 4 nets), so the top draws them again at the rule's width after its trunk session (trial
t20, [runs/t20_trunk_widen.rst](runs/t20_trunk_widen.rst); `flow/scripts/trunk_widen.tcl`). The trunk nets are every clock net
above the last buffer level, the nets into clock gates among them, and while the trunk is held each of its segments outside pin
access carries a box that keeps other nets at the rule's spacing (trial t21, [runs/t21_trunk_spacing.rst](runs/t21_trunk_spacing.rst)).
The final variant is the ECO round's. RTL changes after the freeze at commit ed65e58 need a reason from a report, a review or
a failing test; those of release 1.10 are K1 and K2 of the design review.

## Targets and results

Figures come from release 1.10 (build r13 of commit 2265308): its sign-off and the project's own checks (`make checks`,
`make scan-shift`, `make four-state`). All runs are listed in [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| outline | about 5:1; at most 1,600,000 um2 partition, 8,800,000 um2 bank | bank 6,660.00 x 1,319.64 um (5.05:1, 8,788,802 um2); partition 1,240.32 x 1,288.98 um (1,598,748 um2); sign-off's goals pass | release 1.10 |
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup +0.091 ns; top +0.190 ns in func (on the partitions' views); flat +0.091 ns in func, +1.702 ns in shift | release 1.10 |
| hold | fast and slow corners, 50 ps uncertainty | partition +0.057 ns; top +0.035 ns; flat +0.035 ns at fast | release 1.10 |
| scan enable, shift | timed at the shift period with its budget | sign-off times `scan_en` to every scan flop in `shift` (19,174 timed endpoints in the partition, 53,149 at the top), and recovery and removal from the reset ports in the tester's window; flat in `shift`: setup +1.702 ns at slow, hold +0.035 ns at fast | release 1.10 |
| throughput | one sample per engine every 16 cycles, at most 4 idle cycles per 16-sample block (260 cycles a block) | **missed**: up to 164 idle cycles after a block (`FIGURE block_idle` of the bench's `aligned` run; `workload` 41, `single` 0); mean 257 cycles a block over the workload (`FIGURE block_cycles`); `signoff/pending` | bench, release 1.10 RTL |
| size | about 74,000 placed cells | 43,469 in each partition, 46,828 at the top | release 1.10 |
| SRAMs | 15 | 15 | release 1.10 |
| utilization | 52% partition, 54% top | partition 50.0% (598,585 um2 over 1,197,178 um2 of open rows), top 51.7% (899,928 over 1,740,090 um2); plain channels within 30 um | release 1.10 |
| SRAM read paths | setup met at slow with the aging derate | every one of the 15 met, worst +0.802 ns (`u_window` of each engine) | release 1.10 |
| clock skew, insertion | 0.6 ns, 5.1 ns | flat over every register and SRAM clock pin: spread 0.485 ns at slow (3.584 to 4.069 ns), 0.202 ns at fast, 0.304 ns at typical; ring clock 0.329 ns; partition port skew 0.136 ns and skew 0.264 ns at sign-off | release 1.10 |
| clock slew | 0.5 ns at every tree pin, 150 ps at flop clock pins at typical | flat: no tree pin over 0.5 ns in either mode at any corner, worst 0.222 ns at slow; sign-off's typical flop check passes at both levels (worst 97.0 ps and 116.8 ps) | release 1.10 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.045%, top 0.050% (fed at the pins) | release 1.10 |
| supply current density | 0.85 of the technology limits | no segment or via over at either level | release 1.10 |
| clock trunk rule | Metal4 and Metal5, double width and spacing | partition: 0 of 1,016 trunk nets with a violation; top: 0 of 3,009; worst clearance 0.420 um at both levels | release 1.10 |
| DRC, LVS, antennas, routing | clean | partition clean; top clean, with the partitions as black boxes | release 1.10 |
| scan | 18 chains, 0011 and random shift | all chains pass on the final netlists, with the clocks in phase and with the ring clock 10 ns late; each reset asserted in test mode clears exactly its flops | release 1.10 |
| coverage, mutants | 90% lines and branches; 85% and 70% | coverage passes at both levels; mutants: partition 25 of 30 (83.3%, control 95%), **missed**, `signoff/pending`; top 100%, control 90% | release 1.10 |
| bank views | margins for the chip team | 84 of 84 port groups, modes and corners within the margins of the integration notes | release 1.10 |
| power | not a target | partition 51.0 mW, top 229.3 mW on the workload | release 1.10 |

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

`signoff/pending` lists the misses of the present flow. Runs are recorded in `runs/` and listed in
[runs/index.rst](runs/index.rst): releases 1.0 to 1.10 in `runs/r1_release.rst` to `runs/r9_release.rst`, `runs/r11_release.rst`
and `runs/r12_release.rst`, build r10 in `runs/r10_release.rst`, and the trials of each release in the files that the index names.

- Throughput per block. Under full load an engine idles up to 164 cycles after a block (bench `aligned`), against 4. The top's one
  reference queue takes a sample only when its pair's window has room, which at `d` = 15 is 14 samples of lead over the pair's
  residuals, while the staging lets its receive samples run about 31 ahead, so one pair's waiting sample holds `ref_ready` low for
  every pair. Trial t27 ([runs/t27_hold_area.rst](runs/t27_hold_area.rst), with its patch `runs/t27_hold_area.patch` on commit
  7aaf9ee) holds up to 20 early samples a pair in the window SRAM's unused words and gives the engines a send queue of five. On the
  RTL it meets the bound (most 2 idle cycles) and passes the bench and the engine test, at 2,569 more partition cells (an estimated
  53.5% utilization against 52%), with placed timing 0.8 ns worse; it has not been laid out.
- Partition mutants 2 and 27 act only on the engine's wait for a pass's window sample, which no traffic at the bank's ports reaches
  once a re-arm passes unsent blocks through. A bench at the engine's own ports, which may send a header ahead of its references,
  would reach them; sign-off's mutant check runs only the bank's testbench. The other survivors (partition 11, 13, 14 and 107, top
  103 and 108) are stated in the verification plan. The bench's twelve runs took 77 s in all in the top's sign-off run of
  release 1.10, over the 40 s that sign-off advises for gatesim and mutants.
- Release 2.0 (clip hold, `CONFIG` bit 5) is not built. The patch (`eco/clip_hold.patch`) applies to the present sources and
  `make clip-hold` passes on them. The layout ECO scripts (`eco/clip_hold_engine.tcl`, `eco/clip_hold_bank.tcl`, `make
  clip-hold-layout`, `make clip-hold-signoff`) and their sign-off configurations were written for release 1.9's databases and
  run at commit 55c77e4 on them (`eco/clip_hold.rst`); release 1.10's databases need them written again. Release 1.10's top has
  29,875 cells by sign-off's size count (limit 30,000); the patch's 145 of release 1.9 would take it about 20 over.
- The partition's global route is close to its limit: at a placement density of 0.62 the build of 7aaf9ee could not clear its
  overflow, and at 0.58 it needed 9 extra iterations; the top needed 30.
- Builds repeat at the pinned thread count (t25, r10, release 1.9). Build r13 gives every figure of build r12 (commit d4f4d82, the
  same flow and RTL) that r12 measured before its folder was lost; the two builds' sums could not be compared
  ([runs/r12_release.rst](runs/r12_release.rst)).
- The bank's own timing views are optimistic at its ports, and the integration notes give the margin a chip team must add at
  each port group and corner ("Timing on the bank's own views"). The views are left as written.
