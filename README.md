# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank routed (release 1.0)](runs/pcc_bank_final.png)

The design is **not signed off**. Release 1.0 was built as one run of `make -j2 RECORD=1 NUM_CORES=8` from a clean checkout with
an empty build folder (commit b7749fa, resumed at 4a61d6d after a fault in the Makefile's sign-off status recipe; record in
[runs/r1_release.rst](runs/r1_release.rst)). It is released with the misses listed here; `signoff run --release` was not run,
since neither level passes. Both levels were built to GDS with the ECO stage and signed off:

- `pcc_engine`: SIGNOFF FAIL, 26 checks pass (DRC, LVS, equivalence, IR, gatesim, mutants, goals among them); slack (hold -0.012 ns
  at fast on 15 endpoints), clocks (port skew 0.526 ns on 19 port registers) and electrical (35 slew pins up to 1.385 ns) fail, all in
  the distribution link's input stage.
- `pcc_bank`: SIGNOFF FAIL, 27 checks pass (DRC, LVS, clocks, crossings, equivalence, IR, goals among them); slack (shift-mode output
  setup -0.109 ns at the unbuffered `scan_out[17]`), electrical (2 `u_loopstate` pins over the SRAM's slew limit, and that port) and
  levels (the partition's FAIL) fail. In func mode setup is +0.271 ns and hold +0.036 ns.

The project's own checks of that build ran after its sign-off: utilization passes at both levels (50.5% and 51.3%), SRAM read paths
and current density pass, and flat timing (hold -0.009 ns at fast, TNS -0.230; the shift output above), flat skew (1.204 ns at slow,
latest `u_rxbuf1` port B), clock slew (7 tree pins up to 0.725 ns at slow, the input of each partition's second tree level) and the
trunk report (666 of 845 and 1,988 of 2,517 trunk nets) fail. Scan shift (all 18 chains), four-state and the hand-off collection
with its hash check pass. `make` ended with exit 2, as neither level passes.
The RTL is frozen at commit ed65e58; later RTL changes need a reason from a report, a review or a failing
test.

## Targets and results

All figures come from the release 1.0 build (commit b7749fa, resumed at 4a61d6d): its sign-off and the project's own checks
(`make checks`, `make scan-shift`, `make four-state`).
All runs are listed in [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| outline | about 5:1; at most 1,600,000 um2 partition, 8,800,000 um2 bank | bank 6,660.00 x 1,319.64 um (5.05:1, 8,788,802 um2); partition 1,240.32 x 1,288.98 um (1,598,748 um2); sign-off's goals pass | release 1.0, p15 |
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup +0.123 ns; top +0.271 ns in func, -0.109 ns at `scan_out[17]` in shift; flat +0.123 ns in func | release 1.0 |
| hold | fast and slow corners, 50 ps uncertainty | partition -0.012 ns at fast (15 endpoints); top +0.036 ns; flat -0.009 ns at fast (TNS -0.230) | release 1.0 |
| throughput | 260 core cycles a block or less | 257 (`FIGURE block_cycles`) | bench `+case=workload` |
| size | about 74,000 placed cells | 43,881 in each partition, 46,368 at the top | release 1.0 |
| SRAMs | 15 | 15 | release 1.0 |
| utilization | 52% partition, 54% top | partition 50.5% (605,082 um2 over 1,197,178 um2 of open rows), top 51.3% (892,342 over 1,740,090 um2); plain channels within 30 um | release 1.0 |
| SRAM read paths | setup met at slow with the aging derate | worst +0.271 ns (`u_rxbuf1`), every one of the 15 met | release 1.0 |
| clock skew, insertion | 0.6 ns, 5.1 ns | flat over every register and SRAM clock pin: spread 1.204 ns at slow (3.640 to 4.844 ns; p15 0.831); ring clock 0.337 ns; partition port skew 0.526 ns against sign-off's 0.5 | release 1.0 |
| clock slew | 0.5 ns at every tree pin, 150 ps at flop clock pins at typical | sign-off's typical flop check passes at both levels (release 1.0); flat: 7 tree pins up to 0.725 ns at slow (`clkbuf_2_0_0_clk/A` in each partition) | release 1.0 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.135%, top 0.05% (fed at the pins) | release 1.0 |
| supply current density | 0.85 of the technology limits | no segment or via over at either level | release 1.0 |
| clock trunk rule | Metal4 and Metal5, double width and spacing | 666 of 845 partition trunk nets and 1,988 of 2,517 top trunk nets have Metal2 or Metal3 wire beyond 1 um of pin access | release 1.0 |
| DRC, LVS, antennas, routing | clean | partition clean; top clean, with the partitions as black boxes | release 1.0 |
| scan | 18 chains, 0011 and random shift | all chains pass on the final netlists | release 1.0 |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass at both levels; partition 90% and 95% | release 1.0 |
| power | not a target | partition 51.7 mW, top 232.3 mW on the workload | release 1.0 |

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
`pcc_bank`, and `make pcc_engine-abstract`. `LEVEL-eco` is the ECO stage on the routed database (variant `eco`, the default
`FINAL_VARIANT`): slew, setup and hold repair with sign-off's own parasitics, with unchanged cells held in place and the trunk-rule
clock nets routed afresh, and it is what sign-off judges and the hand-off carries. Each stage is redone when the content of its
inputs changes. Outputs go to `build/`. `make -j2` runs the partition's sign-off while the top is built; the flow's own make
always runs at `-j1`.

Tools the project needs, as installed on the build machine: the `signoff` command (1.6d, the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Open items

The misses with a figure stand in `signoff/pending`. Runs are recorded in `runs/` (e1 to e4 and p15 in `runs/e1_outline.rst`, the
ECO and tree trials in `runs/e5_eco.rst`, release 1.0 in `runs/r1_release.rst`).

- Top (release 1.0): `scan_out[17]` is driven by a ring flop with no buffer (shift output setup -0.109 ns and the port-buffer
  check); the top's tree stage needs the scan-port buffer step that the partition's has. `u_loopstate`'s `A_DIN[8]` and `A_CLK` are
  over the SRAM's slew limit (0.752 and 0.623 ns against 0.595).
- Partition (release 1.0): hold -0.012 ns at fast on 15 endpoints, port skew 0.526 ns on 19 port registers and 35 slew pins up to
  1.385 ns, all in `u_dist_stop`. The ECO runs one round; its reroute and the antenna diodes added after it moved paths it had met.
  A second round on fresh parasitics was not run.
- Flat clock spread 1.204 ns at slow against 0.6 ns (release 1.0; 0.831 in p15), latest the top's `u_rxbuf1` clock at 4.844 ns.
  Each partition's second tree level sees 0.725 ns of slew at slow at its input (cause not traced; `-root_buf sg13g2_buf_8`,
  meant for the gated nets' roots, applies to the main tree's root too and is the first suspect). The ring clock now spreads 0.337 ns.
- Trunk rule: the detailed router does not hold trunk nets to Metal4 and Metal5 (666 of 845 partition trunk nets in release 1.0). Routing them
  first and holding them FIXED (trial e4) cut that to 239; it is not in the flow.
- Ring port registers stay in the hub, 4.4 mm from the ring pins (fence: RSZ-2008; column of two gaps: legalisation failed; column
  of four: the south channel overflowed).
- Mutant survivors: partition 11, 13, 14 and 107, top 103 and 108, each stated in the verification plan as out of reach of a test at
  the ports. The bench's twelve runs take about 45 s in all, over the 40 s that sign-off advises for gatesim and mutants.
