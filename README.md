# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_engine routed (run p9)](runs/pcc_engine_final.png)

The design is **not signed off**. The partition `pcc_engine` is routed to GDS and has had whole sign-off runs: 25 checks pass, DRC
and LVS among them, and three fail with small misses (run p9). The top `pcc_bank` has its clock trunk and routes globally without
overflow (run p11), but its detailed routing had not finished when these figures were taken, so no whole sign-off run of the top
exists yet. The RTL is not frozen.

## Targets and results

Figures of the partition come from run p9 (commit a38b5c5) and its sign-off (`signoff run signoff/pcc_engine.toml`), figures of the
top from runs p5, p10 and p11, all listed in [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup WNS -0.332 ns (17 endpoints), sign-off, extracted; top +0.26 ns at global route | p9, p11 |
| hold | fast and slow corners, 50 ps uncertainty | partition -0.009 ns (one endpoint, `scan_in[2]`); top +0.06 ns at global route | p9, p11 |
| throughput | 260 core cycles a block or less | 257 (`FIGURE block_cycles`) | bench `+case=workload` |
| size | about 74,000 placed cells | 43,216 in a routed partition; the top placed at about 40,000 | p9, p5 |
| synthesized cells (sign-off `size`) | 1.5 x 32,000 partition, 1.5 x 20,000 top | 34,578 partition; 29,731 top, buffers and ties aside | p9, p5 |
| SRAMs | 15 | 15 | p9 |
| utilization | 52% partition, 54% top | 57.4% routed partition (50.1% placed); 43.8% top placed | p9, p5 |
| outline | about 5:1 | 5,905.92 x 1,414.14 um (4.2:1) | p5 |
| clock skew, insertion | 0.6 ns, 5.1 ns | partition 0.81 ns spread (sign-off's clock_skew), 2.36 ns mean arrival; flat figure of both levels not measured | p9 |
| clock slew | 0.5 ns everywhere, 150 ps at flop clock pins at typical | one flop at 168.5 ps at typical, the rest within | p9 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.093% (fed at its TopMetal1 pins) | p9 |
| power | not a target | partition 56.1 mW on the workload | p9 |
| DRC, LVS, antennas, routing | clean | partition clean; top not routed | p9 |
| coverage, mutants | 90% lines and branches; 85% and 70% | partition 100% and 100%, 26 of 30 and 18 of 20; top 99.29% and 98.44% | p9, CI |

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
own checks: `make checks` (flat timing across the hierarchy, clock slew at every tree pin, flat skew and insertion delay,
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

- The partition misses setup by 0.332 ns at slow (17 endpoints), and 61 long nets exceed 1 ns of slew. Both are the samples from the
  window unit's registers in the south band into the lanes in the MAC band, about 1 mm through the east column (run p9). The fix is to
  place those registers at the column or give the crossing a register stage. One flop clock pin is at 168.5 ps at typical, and
  `scan_in[2]` misses hold by 9 ps. All three stand in `signoff/pending`.
- The partition's skew is 0.81 ns against 0.6, and its utilization after the tree and repair is 57.4% against 52%.
- The top is not yet detail-routed. Its first global route (p10) overflowed beside `u_engine3`; with a column left for the tie cells
  of that partition's east link pins, the second (p11) has no overflow, +0.26 ns setup and +0.06 ns hold on global-route parasitics,
  and no antenna violation after repair. The top's whole sign-off run, the flat timing, skew, slew, current-density and trunk
  checks on the routed top, and the scan shift simulation on the final netlists have not been run.
- Seen on the top's trial route (p10 and a trial in a separate build with the same floorplan, global route without overflow): the
  ring port nets run about 5.8 mm from the east edge to the ring node in the hub and keep 1.3 to 4.8 ns of slew after repair; the four
  partition clock-pin nets have 22 to 29 um of Metal2 from the channel row up to the pins, against the trunk rule; the hub's SRAM clocks
  run 0.64 to 0.87 ns ahead of their read registers; the flat arrival spread at global route was 1.09 ns at slow. The top's
  configuration reads no typical view of the partition, which the top's typical-corner checks need.
- `scripts/check_floorplan.tcl` cannot read a routed database, and after the tree its scan trace stops at hold buffers
  (`sg13g2_dlygate*`); it is used on the placed partition only.
- The ECO stage (`flow/scripts/eco.tcl`) left clock nets with partial parasitics on its one trial and is not used.
- The RTL is not frozen. `rtl/engine/pcc_engine.sv` declares the receive and reference queue counts one bit wider than the
  queues' count ports, so each top bit is undriven (no behaviour changes, but it is a lint fault to mend before the freeze).
- Mutant survivors (run p9): partition 11 (an inverted clock at one gate), 13 and 107 (SRAM wrapper write enables on the read
  ports' logic), 14 and 103 (the reset bypass, scan only) and 28 (a sample index bit past 4,096 after a re-arm, which needs a case too
  long for the bench); top 103 and the never-reset `state_pending` flop.
