# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank routed (release 1.1)](runs/pcc_bank_final.png)

The design is **not signed off**. Release 1.1 was built as one uninterrupted run of `make -j2 RECORD=1 NUM_CORES=8` from a clean
checkout of commit 262bb17 with an empty build folder (record in [runs/r2_release.rst](runs/r2_release.rst)). Both levels were built to
GDS with one ECO round and signed off:

- `pcc_engine`: SIGNOFF FAIL, 28 checks pass (DRC, LVS, clocks, electrical, equivalence, IR, gatesim, mutants, goals among them);
  slack fails on one endpoint: hold -0.003 ns at fast from `u_coef_unit/even_b_enable` to `u_coef_even`'s `B_MEN` (setup +0.195 ns).
- `pcc_bank`: SIGNOFF FAIL, 29 checks pass (slack: setup +0.392 ns, hold +0.049 ns; electrical, clocks, crossings, DRC, LVS among
  them); levels fails because the partition's report says FAIL.

After the release, a second ECO round on copies of the release's databases, with sign-off's parasitics of each, gave
`SIGNOFF PASS pcc_engine: 29 passed` (trial t8: 4 hold buffers and 2 resized cells) and then, with the partition's new views,
`SIGNOFF PASS pcc_bank: 30 passed` (trial t9: 1 buffer), each in one whole sign-off run. These trials ran the flow's scripts by hand
in a scratch folder, and the project's own checks were not run on them, so they are not a release. The Makefile now runs that
second round by default (`FINAL_VARIANT=eco2`); release 1.1 was built before it, and no full build with it has been run.

The project's own checks of release 1.1 ran after its sign-off: SRAM read paths, utilization with plain channels and current density
pass; flat timing fails on the same hold endpoint (-0.003 ns at fast, in each partition); flat skew is 0.729 ns at slow against 0.6
(release 1.0: 1.204), earliest `u_engine3/u_window` port B and latest `u_engine1/u_coef_even` port B; clock slew finds 8 tree pins
over 0.5 ns at slow, worst 0.867 ns at the input of `u_coef_even`'s SRAM clock buffer in `u_engine3`; the trunk report fails (544 of
717 partition trunk nets and 2,015 of 2,550 top trunk nets). Scan shift (all 18 chains), four-state and the hand-off collection with
its hash check pass. `make` ended with exit 2, as neither level passes.
The RTL is frozen at commit ed65e58; later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the release 1.1 build (commit 262bb17): its sign-off and the project's own checks (`make checks`,
`make scan-shift`, `make four-state`). All runs are listed in [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| outline | about 5:1; at most 1,600,000 um2 partition, 8,800,000 um2 bank | bank 6,660.00 x 1,319.64 um (5.05:1, 8,788,802 um2); partition 1,240.32 x 1,288.98 um (1,598,748 um2); sign-off's goals pass | release 1.1 |
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup +0.195 ns; top +0.392 ns in func, +1.904 ns in shift; flat +0.195 ns | release 1.1 |
| hold | fast and slow corners, 50 ps uncertainty | partition -0.003 ns at fast (1 endpoint, an SRAM enable), +0.045 ns after a second ECO round (t8); top +0.049 ns; flat -0.003 ns (TNS -0.013) | release 1.1, t8 |
| throughput | 260 core cycles a block or less | 257 (`FIGURE block_cycles`) | bench `+case=workload` |
| size | about 74,000 placed cells | 43,424 in each partition, 46,148 at the top | release 1.1 |
| SRAMs | 15 | 15 | release 1.1 |
| utilization | 52% partition, 54% top | partition 50.0% (598,166 um2 over 1,197,178 um2 of open rows), top 51.1% (889,831 over 1,740,090 um2); plain channels within 30 um | release 1.1 |
| SRAM read paths | setup met at slow with the aging derate | every one of the 15 met, worst +0.829 ns (`u_engine3/u_window`) | release 1.1 |
| clock skew, insertion | 0.6 ns, 5.1 ns | flat over every register and SRAM clock pin: spread 0.729 ns at slow (3.405 to 4.134 ns; release 1.0 1.204); ring clock 0.578 ns; partition port skew 0.190 ns and skew 0.343 ns at sign-off | release 1.1 |
| clock slew | 0.5 ns at every tree pin, 150 ps at flop clock pins at typical | sign-off's typical flop check passes at both levels (85 and 108 ps); flat: 8 tree pins over 0.5 ns at slow, worst 0.867 ns at an SRAM clock buffer's input | release 1.1 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.062%, top 0.050% (fed at the pins) | release 1.1 |
| supply current density | 0.85 of the technology limits | no segment or via over at either level | release 1.1 |
| clock trunk rule | Metal4 and Metal5, double width and spacing | 544 of 717 partition trunk nets and 2,015 of 2,550 top trunk nets have Metal2 or Metal3 wire beyond 1 um of pin access | release 1.1 |
| DRC, LVS, antennas, routing | clean | partition clean; top clean, with the partitions as black boxes | release 1.1 |
| scan | 18 chains, 0011 and random shift | all chains pass on the final netlists | release 1.1 |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass at both levels; partition 90% and 95% | release 1.1 |
| power | not a target | partition 50.9 mW, top 229.0 mW on the workload | release 1.1 |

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
utilization and plain channels, supply current density against 0.85 of the technology limits, and the clock trunk report),
`make scan-shift` (all 18 chains of the netlists, 0011 and random patterns) and `make four-state` (Icarus, no control output unknown
after reset). Each check has a `-test` target that must see it fail on a bad input.

Stages of each level: `make LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-place`, `LEVEL-detail`, `LEVEL-cts`, `LEVEL-groute`,
`LEVEL-route`, `LEVEL-final` (GDS), with `LEVEL-check`, `LEVEL-report`, `LEVEL-picture` and `LEVEL-final-picture`, for `pcc_engine` and
`pcc_bank`, and `make pcc_engine-abstract`. `LEVEL-eco` and `LEVEL-eco2` are the two ECO rounds on the routed database (variants
`eco` and `eco2`; `eco2` is the default `FINAL_VARIANT`): slew, setup and hold repair with sign-off's own parasitics of the round's
source, with unchanged cells held in place and the trunk-rule clock nets routed afresh. The last round is what sign-off judges and
the hand-off carries. Each stage is redone when the content of its inputs changes. Outputs go to `build/`. `make -j2` runs the
partition's sign-off while the top is built; the flow's own make always runs at `-j1`.

Tools the project needs, as installed on the build machine: the `signoff` command (1.6d, the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Open items

The misses of the present flow stand in `signoff/pending`. Runs are recorded in `runs/` (e1 to e4 and p15 in `runs/e1_outline.rst`,
e5, e6 and c1 to c5 in `runs/e5_eco.rst`, release 1.0 in `runs/r1_release.rst`, trials t1 to t9 in `runs/t1_tree_eco.rst`, release
1.1 in `runs/r2_release.rst`).

- No build of the present flow has been run from a clean checkout: release 1.1 ran one ECO round, and its partition missed hold by
  0.003 ns on one endpoint; the second round that the Makefile now runs passed every partition check on that database (t8).
  A second round on the top as well, with the partition's views from t8, gave SIGNOFF PASS at the top (t9). Both trials ran by hand
  on copies of release 1.1's databases, and the project's own checks were not run on them.
- Flat skew 0.729 ns at slow against 0.6 ns (release 1.1). Both ends are SRAM clock pins; the SRAM clock buffer of `u_coef_even`
  is fed over a long wire (0.867 ns of slew at its input in `u_engine3`, 0.488 ns through the buffer at fast), which also makes the
  clock-slew check fail. The tree stage picks each SRAM's tap by arrival and distance; a repeater or a nearer tap is the next step.
- Clock slew: besides those SRAM buffers, four split leaves (`clkbuf_2_1_0_u_sequencer.address_clk_near`) read 0.553 ns at slow.
- Trunk rule: the detailed router does not hold trunk nets to Metal4 and Metal5 (544 of 717 partition trunk nets in release 1.1).
  Routing them first and holding them FIXED (trial e4) cut that to 239; it is not in the flow.
- Ring port registers stay in the hub, 4.4 mm from the ring pins (fence: RSZ-2008; column of two gaps: legalisation failed; column
  of four: the south channel overflowed).
- The ECO routes every trunk-rule clock net afresh, which moves clock arrivals by about 0.1 ns between the ECO's own timing and
  sign-off's; its setup margin of 0.3 ns covered that in release 1.1. `u_loopstate`'s write-data drivers stand about 500 um from its `A_DIN` pins,
  and only the ECO's repair holds those nets under the SRAM's slew limit.
- Mutant survivors: partition 11, 13, 14 and 107, top 103 and 108, each stated in the verification plan as out of reach of a test at
  the ports. The bench's twelve runs take about 45 s in all, over the 40 s that sign-off advises for gatesim and mutants.
