# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank routed (run p15)](runs/pcc_bank_final.png)

The design is **not signed off**. Both levels are routed to GDS from `make` on the outline of 5.05:1 that the die-area goals allow,
and each has had a whole sign-off run, recorded in `runs/signoff.csv`. The partition `pcc_engine` (run e3) gives SIGNOFF FAIL: 26 checks pass, DRC, LVS, IR, rtl, mutants and the die-area goal among them; slack (setup -0.075 ns, hold -0.056 ns) and electrical (51 slew pins) stand open, and clocks failed on 4 register clock pins at 208 ps at typical, which was listed as pending only after the run started. The top `pcc_bank` (run p15) gives SIGNOFF FAIL: 28 checks pass, DRC, LVS, slack (+0.084 ns setup, +0.054 ns hold), clocks, IR and the die-area goal among them; electrical stands open on 5 slew pins, and levels fails because the partition's own run did. The RTL is frozen at commit ed65e58; later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

Figures of the partition come from run e3 (commit 41a145c) and figures of the top from run p15 (commit fe0f143, on e3's routed
partition), with their sign-off runs (`signoff run signoff/LEVEL.toml --record`) and the project's own checks (`make checks`,
`make scan-shift`, `make four-state`). All runs are listed in [runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| outline | about 5:1; at most 1,600,000 um2 partition, 8,800,000 um2 bank | bank 6,660.00 x 1,319.64 um (5.05:1, 8,788,802 um2); partition 1,240.32 x 1,288.98 um (1,598,748 um2); sign-off's goals pass | e3, p15 |
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup -0.075 ns (3 endpoints); top +0.084 ns with the partition's views; flat -0.044 ns (TNS -0.183) | e3, p15 |
| hold | fast and slow corners, 50 ps uncertainty | partition -0.056 ns at fast (7 endpoints); top +0.054 ns; flat -0.045 ns at fast | e3, p15 |
| throughput | 260 core cycles a block or less | 257 (`FIGURE block_cycles`) | bench `+case=workload` |
| size | about 74,000 placed cells | 44,460 in each partition, 47,933 at the top | e3, p15 |
| SRAMs | 15 | 15 | p15 |
| utilization | 52% partition, 54% top | 52.3% partition, 55.0% top; plain channels within 30 um | e3, p15 |
| SRAM read paths | setup met at slow with the aging derate | worst +0.505 ns (`u_rxbuf1`), every one of the 15 met | p15 |
| clock skew, insertion | 0.6 ns, 5.1 ns | flat over every register and SRAM clock pin: spread 0.831 ns at slow (was 1.115 in p14), 0.434 ns at fast; latest arrival 4.425 ns | p15 |
| clock slew | 0.5 ns at every tree pin, 150 ps at flop clock pins at typical | flat: 4 pins at 0.545 ns at slow (one delay buffer of the partition's tree, in each copy), none at fast or typical; sign-off's typical flop check: 4 partition pins at 208 ps, top passes | e3, p15 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.095%, top 0.05% (fed at the pins) | e3, p15 |
| supply current density | 0.85 of the technology limits | partition: no segment or via over; top: no segment or via over | e3, p15 |
| clock trunk rule | Metal4 and Metal5, double width and spacing | 640 of 905 partition trunk nets and 1,979 of 2,665 top trunk nets have Metal2 or Metal3 wire beyond 1 um of pin access (239 of 893 in the trial e4) | e3, p15 |
| DRC, LVS, antennas, routing | clean | partition clean; top clean, with the partitions as black boxes (checked at their own level) | e3, p15 |
| scan | 18 chains, 0011 and random shift | all chains pass on the final netlists | p15 |
| coverage, mutants | 90% lines and branches; 85% and 70% | pass at both levels | e3, p15 |
| power | not a target | partition 54.2 mW, top 242.7 mW on the workload | e3, p15 |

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
`pcc_bank`, and `make pcc_engine-abstract`. `LEVEL-eco` is an ECO stage on the routed database (variant `eco`); it is not used, see
run p8. Each stage is redone when the content of its inputs changes. Outputs go to `build/`.

Tools the project needs, as installed on the build machine: the `signoff` command (1.6d, the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Open items

The misses with a figure stand in `signoff/pending`. Runs e1 to e4 and p15 are recorded in `runs/e1_outline.rst`.

- Partition timing on the revised outline (run e3): setup -0.075 ns on 3 endpoints from `dist_in_valid` to the input stage's clock
  gate, hold -0.056 ns at fast on 7 endpoints, and 51 pins up to 1.289 ns of slew in the lanes. The ECO stage on the routed database
  (`make pcc_engine-eco`) is the next step and was not run.
- Partition utilization 52.3% against 52% and top 55.0% against 54%. The tree builder now uses buf_8 and buf_4, but at the top each
  of the roughly 300 gated clock nets still gets a buf_16 root (1,826 of them, 82,800 um2), and the balancing step's delay cells add
  about 30,000 um2 at the top and 7,000 um2 in the partition.
- Flat clock spread 0.831 ns at slow against 0.6 ns (p15). The balancing step brought the partition alone to 0.308 ns after the tree
  (run e2). The ring clock's arrivals spread 0.617 ns at slow. One delay buffer of the partition's tree has 0.545 ns of slew at slow,
  and 4 partition register clock pins have 208 ps at typical (one leaf buffer driving flops 600 um apart).
- Trunk rule: the detailed router does not hold trunk nets to Metal4 and Metal5. Routing them first and holding them FIXED (trial e4)
  cut the partition's violations from 640 to 239 of about 900 nets, since the main route still rewired some; it is not in the flow.
- Ring port registers stay in the hub, 4.4 mm from the ring pins. Held in the column east of `u_engine3` they failed legalisation
  in a column of two gaps and overflowed the south channel with the crossing's held signals in a column of four (run p15's record).
  An earlier fence trial stopped with RSZ-2008.
- Top electrical: 5 hub pins up to 1.113 ns of slew near `u_rxbuf1` (p15). The SRAM read-data loads now pass.
- Mutant survivors: partition 11 (an inverted clock at one gate), 13 and 107 (SRAM wrapper write enables on the read ports'
  logic), 14 and 103 (the reset bypass, scan only) and 28 (a sample index bit past 4,096 after a re-arm, which needs a case too
  long for the bench); top 103 (`u_distribution.hold` stuck at 1) and 108 (the never-reset `state_pending` flop).
