# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank routed (run p14)](runs/pcc_bank_final.png)

The design is **not signed off**. Both levels are routed to GDS from `make`, and each has had a whole sign-off run, recorded in
`runs/signoff.csv`. The partition `pcc_engine` (run p13) gives SIGNOFF OPEN: 26 checks pass, DRC and LVS among them, and two stand
open on small misses (setup -0.025 ns on one endpoint, 7 pins up to 1.251 ns of slew). The top `pcc_bank` (run p14) gives
SIGNOFF FAIL on one check: 28 checks pass, DRC, LVS, IR, slack, rtl and crossings among them; electrical fails on
two SRAM output loads and three nets 17 ps or less over the slew limit, which now stand in `signoff/pending`, and levels stays open on
the partition. The RTL is frozen at commit ed65e58; later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures of the partition come from run p13 and figures of the top from run p14, both built from commit af8128d, with their
sign-off runs (`signoff run signoff/LEVEL.toml`) and the project's own checks (`make checks`, `make scan-shift`, `make four-state`).
All runs are listed in [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup WNS -0.025 ns (one endpoint); top +0.036 ns with the partition's views; flat -0.025 ns (the partition's endpoint in each copy) | p13, p14 |
| hold | fast and slow corners, 50 ps uncertainty | partition +0.036 ns; top +0.062 ns; flat +0.044 ns | p13, p14 |
| throughput | 260 core cycles a block or less | 257 (`FIGURE block_cycles`) | bench `+case=workload` |
| size | about 74,000 placed cells | 43,099 in each partition, 44,573 at the top | p13, p14 |
| synthesized cells (sign-off `size`) | 1.5 x 32,000 partition, 1.5 x 20,000 top | 34,650 partition, 32,236 top | p13, p14 |
| SRAMs | 15 | 15 | p14 |
| utilization | 52% partition, 54% top | 57.4% partition, 52.1% top; plain channels within 30 um | p13, p14 |
| outline | about 5:1 | 5,905.92 x 1,414.14 um (4.2:1) | p14 |
| SRAM read paths | setup met at slow with the aging derate | worst +0.720 ns (the window memories), every one of the 15 met | p14 |
| clock skew, insertion | 0.6 ns, 5.1 ns | flat over every register and SRAM clock pin: spread 1.115 ns at slow (SRAM clocks early by design), 0.505 ns at fast; latest arrival 3.483 ns | p14 |
| clock slew | 0.5 ns at every tree pin, 150 ps at flop clock pins at typical | flat: no pin over 0.5 ns at any corner or mode; sign-off's typical flop check passes at both levels | p13, p14 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.084%, top 0.065% (fed at the pins) | p13, p14 |
| supply current density | 0.85 of the technology limits | no segment or via over, both levels | p13, p14 |
| clock trunk rule | Metal4 and Metal5, double width and spacing | 313 of 519 partition trunk nets and 938 of 1,292 top trunk nets have Metal2 or Metal3 wire beyond 1 um of pin access | p13, p14 |
| power | not a target | partition 55.2 mW, top 247.1 mW on the workload | p13, p14 |
| DRC, LVS, antennas, routing | clean | partition clean; top clean, with the partitions as black boxes (checked at their own level) | p13, p14 |
| scan | 18 chains, 0011 and random shift | all chains pass on the final netlists | p13, p14 |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass at both levels (CI and the sign-off runs) | p13, p14 |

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
netlist, and runs `signoff run --early` on both levels.

`make` (the target `handoff`) builds both levels to GDS with their LEF, Liberty, netlist, SPEF and
SDC in `build/handoff/`. `make signoff` then runs sign-off on the partition and the top, and the project's
own checks: `make checks` (flat timing across the hierarchy, slow-corner setup of every SRAM's read paths, clock slew at every tree pin, flat skew and insertion delay,
utilization and plain channels, supply current density against 0.85 of the technology limits, and the clock trunk report),
`make scan-shift` (all 18 chains of the netlists, 0011 and random patterns) and `make four-state` (Icarus, no control output unknown
after reset). Each check has a `-test` target that must see it fail on a bad input.

Stages of each level: `make LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-place`, `LEVEL-detail`, `LEVEL-cts`, `LEVEL-groute`,
`LEVEL-route`, `LEVEL-final` (GDS), with `LEVEL-check`, `LEVEL-report`, `LEVEL-picture` and `LEVEL-final-picture`, for `pcc_engine` and
`pcc_bank`, and `make pcc_engine-abstract`. `LEVEL-eco` is an ECO stage on the routed database (variant `eco`); it is not used, see
run p8. Each stage is redone when the content of its inputs changes. Outputs go to `build/`.

Tools the project needs, as installed on the build machine: the `signoff` command (1.6d, the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Open items

The misses with a figure stand in `signoff/pending`.

- Partition setup misses by 0.025 ns at slow on one endpoint, the error word from `u_loop_state` to a multiplier input of lane 1,
  and 7 nets into the stack-crossing buffers keep up to 1.251 ns of slew (run p13). The lanes' sample registers, which caused the
  0.332 ns miss of p9, now stand in the MAC band.
- At the top, two read-data nets of `u_loopstate` load the macro's outputs with 84 to 89 fF against its 64 fF, because the read
  registers are not placed at the macro's pins, and three hub nets are up to 17 ps over the 1 ns slew limit (run p14).
- Flat clock arrivals spread 1.115 ns at slow against 0.6 ns. The earliest pins are the SRAM clocks, held ahead of their read
  registers, and the latest are registers inside `u_engine0`. The partition alone spread 0.81 ns in run p9 (sign-off's figure),
  so both its tree and the top's hub balance need work.
- The partition's utilization is 57.4% against 52% after the tree, hold buffers and repair (50% placed).
- The trunk report finds Metal2 and Metal3 wire beyond 1 um of pin access on most clock nets above the last buffer level, at
  both levels: the router is not held to Metal4 and Metal5 on those nets.
- The top's ring port registers stand with the ring node in the hub, 4.4 mm from the ring pins. The nets between are now buffered
  along the channel (ring slew passes in p14), but the plan wants the ports registered at their pins. A trial that fenced them at
  the pins stopped global placement's timing repair (RSZ-2008 on the ring reset net) and was dropped.
- `scripts/check_floorplan.tcl` cannot read a routed database, and after the tree its scan trace stops at hold buffers
  (`sg13g2_dlygate*`); it is used on the placed partition only.
- The ECO stage (`flow/scripts/eco.tcl`) left clock nets with partial parasitics on its one trial and is not used.
- The top's flow settings read no typical view of the partition; sign-off's configuration of the top names it.
- Mutant survivors: partition 11 (an inverted clock at one gate), 13 and 107 (SRAM wrapper write enables on the read ports'
  logic), 14 and 103 (the reset bypass, scan only) and 28 (a sample index bit past 4,096 after a re-arm, which needs a case too
  long for the bench), the same in runs p9 and p13; top 103 (`u_distribution.hold` stuck at 1) and 108 (the never-reset
  `state_pending` flop), in runs p12 and p14.
