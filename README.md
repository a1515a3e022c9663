# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank after detailed placement](runs/pcc_bank_place.png)

The design is **not signed off**. The RTL, the reference model, the testbench, the constraints and the flow through detailed
placement exist for both levels, and the partition's clock tree is built as a trial. Routing, GDS and the first whole sign-off run
are the next work.

## Targets and results

Figures come from placement runs p3 (`pcc_engine`, commit f191b98) and p5 (`pcc_bank`) in [runs/index.rst](runs/index.rst), and
from the bench and sign-off's checks on the RTL of p5.
Placement timing is with ideal clocks and estimated wires, so it is a guide and not a sign-off figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | setup WNS +0.89 ns (`pcc_engine`), +0.67 ns (`pcc_bank`), placed | p3, p5 |
| throughput | 260 core cycles a block or less | 257 (`FIGURE block_cycles`) | bench `+case=workload` |
| size | about 74,000 placed cells | 39,767 a partition, 40,464 at the top, 199,532 in all | p3, p5 |
| synthesized cells (sign-off `size`) | 1.5 x 32,000 partition, 1.5 x 20,000 top | 34,140 partition (LANES = 2; 21,687 with LANES = 1); 29,731 top, buffers and ties aside (38,486 at first synthesis) | p2, p5 synthesis |
| SRAMs | 15 | 15 | p3 |
| utilization | 52% partition, 54% top | 49.7%, 43.8% | p3, p5 |
| outline | about 5:1 | 5,905.92 x 1,414.14 um (4.2:1) | p3 |
| plain channels | 30 um or narrower | 26.46 um channel, 14.88 um gaps | p3 |
| scan | 4 chains a partition, 2 at the top | 4 x 899 flops a partition; 3,916 and 4,058 at the top | p3, p5 |
| partition clock tree | skew 0.6 ns, insertion 5.1 ns or less, 150 ps clock-pin slew at typical | spread 0.84 ns (slow), insertion 3.01 ns, flop slew 0.108 ns (SRAMs 0.154 ns); setup +0.94 ns, hold +0.06 ns after repair, placement parasitics | p6 |
| hold, slew, skew at the top, IR drop, routing, DRC, LVS | see the specification | not measured yet | none |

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
model writes, runs `signoff run --only lock,design,bench,mutants` on both levels, takes `pcc_engine` through detailed placement with
the flow and floorplan checks (and their tests on bad inputs), writes the partition's views and the top's netlist, and runs
`signoff run --early` on both levels.

Other targets: `make LEVEL-synth`, `LEVEL-floorplan`, `LEVEL-place`, `LEVEL-detail`, `LEVEL-check`, `LEVEL-report`, `LEVEL-picture`
for `pcc_engine` and `pcc_bank`, `make pcc_engine-abstract`, and the trial stages `pcc_engine-cts`, `pcc_engine-tree-report` and
`pcc_engine-groute`. Each stage is redone when the content of its inputs changes. Outputs
go to `build/`.

Tools the project needs, as installed on the build machine: the `signoff` command (1.6d, the project's sign-off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Open items

- The synthesized top is 38,486 cells (buffers and ties aside) against a bound of 30,000 for sign-off's size check; its per-pair state needs to shrink.
- The partition's global route overflows over its SRAM stack, because each MAC lane's logic is placed on both sides of it (run p6).
  Its gated clock branches are not balanced (0.84 ns of spread against 0.6). The top's clock trunk, routing, antennas, GDS and the
  hand-off views are not built yet.
- No whole sign-off run has been made. The own checks for clock slew, skew and insertion delay, current density, the trunk report,
  flat timing, the scan shift simulation and the four-state simulation are not written yet.
- The mutant check passes at both levels (top 30 of 30 and 18 of 20, partition 26 of 30 and 18 of 20). The survivors left cannot
  change port behaviour in functional mode, or need a case too long for the bench (sample indices past 4,096 after a re-arm).
