# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank routed (release 1.5)](runs/pcc_bank_final.png)

The design is **not signed off**: both levels pass the sign-off command, but the clock trunk report, one of the project's own
checks, fails. Release 1.5 is the build of commit b6ee88c by `make -j2 RECORD=1 NUM_CORES=8`, from the tree stage on at both levels,
on a copy of release 1.4's build folder, whose synthesis, floorplan and placement came from a clean checkout of b854c6c with an
empty build folder and have the same inputs (record in [runs/r6_release.rst](runs/r6_release.rst)). Both levels were built to GDS
with two ECO rounds and signed off:

- `pcc_engine`: `SIGNOFF PASS pcc_engine: 29 passed` (setup +0.283 ns, hold +0.077 ns).
- `pcc_bank`: `SIGNOFF PASS pcc_bank: 30 passed` (setup +0.384 ns, hold +0.035 ns; levels among them).

The project's own checks of the same build: flat timing in both modes at slow and fast, SRAM read paths, flat clock skew and
insertion (0.513 ns and 4.210 ns at slow), clock slew at every tree pin in both modes at every corner, utilization with plain
channels, current density and the floorplan check on the final layouts pass; the trunk report fails (666 of 876 partition trunk
nets and 1,782 of 2,192 top trunk nets). Scan shift (all 18 chains), four-state and the hand-off collection pass. `make` ended with
an error, as the checks failed.

Release 1.4 (commit b854c6c, one clean build, [runs/r5_release.rst](runs/r5_release.rst)) passed sign-off at both levels but failed
the flat clock slew (3 pins at 0.527 ns) and flat skew (0.680 ns) checks, behind one delay cell that commit 615c144 had left
driving two parts of a split clock group; commit b6ee88c gives each part its own pads. Trial t13
([runs/t13_trunk_first.rst](runs/t13_trunk_first.rst)) routed the partition's clock trunk first on Metal4 and Metal5 and held it
while the rest was routed: its trunk report passed (0 of 876). Trial t14 ([runs/t14_trunk_in_flow.rst](runs/t14_trunk_in_flow.rst))
put that method in the route stage and the ECO (commits 8997bc9 to 1a91882). The partition's main route then had a clean trunk
report (0 of 875), but the routes around the held trunk left some of its nets open (9 in one try, `clk` in the next), so no
build of it reached the ECO rounds; the flow was set back to that of release 1.5. Trial t16
([runs/t16_trunk_special.rst](runs/t16_trunk_special.rst)) holds the trunk as special wiring during every route around it, which
the router takes as fixed: the partition's route stage then ended with no router violation, no open net, every trunk wire as
routed in the trunk session, and a clean trunk report (0 of 875); the same procedures on an earlier top gave 0 of 2,206.

The flow at HEAD routes the trunk first and holds it that way in the route stage and in both ECO rounds, and places the
partition's `clk` pin on Metal4 (`flow/scripts/route_trunk.tcl`, `route_main.tcl`, `trunk_hold.tcl`, `eco.tcl`,
`engine_pins.tcl`). No build of HEAD has yet reached its ECO rounds or sign-off, so the figures below are release 1.5's. The RTL is
frozen at commit ed65e58; later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

Figures come from the release 1.5 build (commit b6ee88c): its sign-off and the project's own checks (`make checks`,
`make scan-shift`, `make four-state`). All runs are listed in [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| outline | about 5:1; at most 1,600,000 um2 partition, 8,800,000 um2 bank | bank 6,660.00 x 1,319.64 um (5.05:1, 8,788,802 um2); partition 1,240.32 x 1,288.98 um (1,598,748 um2); sign-off's goals pass | release 1.5 |
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup +0.283 ns; top +0.384 ns in func; flat +0.283 ns in func, +1.501 ns in shift | release 1.5 |
| hold | fast and slow corners, 50 ps uncertainty | partition +0.077 ns; top +0.035 ns; flat +0.026 ns at fast | release 1.5 |
| throughput | 260 core cycles a block or less | 257 (`FIGURE block_cycles`) | bench `+case=workload` |
| size | about 74,000 placed cells | 43,582 in each partition, 45,756 at the top | release 1.5 |
| SRAMs | 15 | 15 | release 1.5 |
| utilization | 52% partition, 54% top | partition 50.1% (600,136 um2 over 1,197,178 um2 of open rows), top 50.8% (884,618 over 1,740,090 um2); plain channels within 30 um | release 1.5 |
| SRAM read paths | setup met at slow with the aging derate | every one of the 15 met, worst +0.688 ns (`u_window` of each partition) | release 1.5 |
| clock skew, insertion | 0.6 ns, 5.1 ns | flat over every register and SRAM clock pin: spread 0.513 ns at slow (3.697 to 4.210 ns), 0.237 ns at fast; ring clock 0.562 ns; partition port skew 0.113 ns and skew 0.354 ns at sign-off | release 1.5 |
| clock slew | 0.5 ns at every tree pin, 150 ps at flop clock pins at typical | flat: no tree pin over 0.5 ns in either mode at any corner, worst 0.298 ns at slow; sign-off's typical flop check passes at both levels | release 1.5 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.063%, top 0.050% (fed at the pins) | release 1.5 |
| supply current density | 0.85 of the technology limits | no segment or via over at either level | release 1.5 |
| clock trunk rule | Metal4 and Metal5, double width and spacing | 666 of 876 partition trunk nets and 1,782 of 2,192 top trunk nets have Metal2 or Metal3 wire beyond 1 um of pin access | release 1.5 |
| DRC, LVS, antennas, routing | clean | partition clean; top clean, with the partitions as black boxes | release 1.5 |
| scan | 18 chains, 0011 and random shift | all chains pass on the final netlists | release 1.5 |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass at both levels | release 1.5 |
| power | not a target | partition 51.3 mW, top 230.3 mW on the workload | release 1.5 |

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
`runs/t13_trunk_first.rst`, release 1.5 in `runs/r6_release.rst`, trial t14 in `runs/t14_trunk_in_flow.rst`, trial t16 in `runs/t16_trunk_special.rst`).

- Trunk rule: release 1.5's flow routed the trunk with every other net, and the router did not hold it to Metal4 and Metal5 (666 of
  876 partition trunk nets and 1,782 of 2,192 top trunk nets). Routing it last on Metal4 and Metal5 alone did not converge (t12);
  routing it first and holding it without guides left held nets open (t13 by hand, t14 in the flow). HEAD's flow holds it as
  special wiring (t16): the partition's route stage gave a clean trunk report, and so did the top's main route on an earlier
  top. HEAD's ECO rounds and top have not been run, and the trunk report of a signed-off build is still open.
- Ring port registers stay in the hub, 4.4 mm from the ring pins (fence: RSZ-2008; column of two gaps: legalisation failed; column
  of four: the south channel overflowed).
- Release 1.5 was built from the tree stage on, on release 1.4's synthesis and placement; its commit has not been built from an
  empty build folder.
- In release 1.5 the ECO routed every trunk-rule clock net afresh, which moved clock arrivals by about 0.1 ns between the ECO's
  own timing and sign-off's; HEAD's ECO keeps the trunk's wires. `u_loopstate`'s write-data drivers stand about 500 um from its `A_DIN` pins, and only the ECO's repair holds those
  nets under the SRAM's slew limit.
- `signoff run --release` has not been run, since the trunk report fails.
- Mutant survivors: partition 11, 13, 14 and 107, top 103 and 108, each stated in the verification plan as out of reach of a test at
  the ports. The bench's twelve runs take about 45 s in all, over the 40 s that sign-off advises for gatesim and mutants.
