# Humite-PCC

Humite-PCC is the paired-carrier canceller bank of a satellite hub modem. For 48 carrier pairs it subtracts an adaptive 32-tap
complex FIR estimate of the hub's own echo from each receive sample, adapts the coefficients by delayed LMS and tracks each pair's
echo delay. It is built in IHP SG13G2 for a 115 MHz core clock and a fifteen-year life, as a top level `pcc_bank` with four identical
hardened partitions `pcc_engine` and 15 SRAMs.

![pcc_bank routed (build r26)](runs/pcc_bank_final.png)

Build r26 ([runs/r26_build.rst](runs/r26_build.rst)) is the layout of the present sources: the RTL of commit 0836fd2 and the
flow of commit 87fd4b0. It is build r24's partition and top route with the top's ECO round run again, which now also evens out
the clock trunk's two halves. `make -j2 RECORD=1 NUM_CORES=7 release`, at the pinned 7 threads, gave `SIGNOFF PASS pcc_engine: 29
passed` and `SIGNOFF OPEN pcc_bank (not signed off): 29 passed; open: goals`. `make checks` passed every row, the flat clock
arrival spread at slow (0.594 ns against 0.6 ns), all 84 rows of the bank views and `make antenna` (no gate over a limit on either
level's final GDS) among them. `make scan-shift`, `make four-state`, the hand-off collection, `make checks-test` and `make scan-shift-test` passed. `signoff run
--release` gave `SIGNOFF PASS pcc_engine: 30 passed` and `SIGNOFF FAIL pcc_bank (not signed off): 30 passed; failed: goals`, since
nothing may be open at release. The two release runs were started by hand while the make ran the test targets, with the make's
own arguments.

The design is not signed off. It misses the throughput bound with a block-wise source, two whole blocks of a pair a turn (the last
segment of the bench's `aligned` run): sign-off's goal `bench_max_block_idle` reads 721 idle cycles after a block against at most 4
at seed 1, and `make block-idle` 422 to 721 over seeds 1 to 12. Every other segment stays within 3 idle cycles at every seed (trial
t38, [runs/t38_held_header.rst](runs/t38_held_header.rst)). The open items below list this miss with the design's other
weaknesses. Build r21a, of older sources, is the last layout that signed off at both levels
([runs/r21_build.rst](runs/r21_build.rst)).

Each pair's reference window is a ring of 80 samples in its engine's window SRAM, so that the top takes a reference sample up to
`S - D + 45` (trial t30, [runs/t30_window_ring.rst](runs/t30_window_ring.rst)). An engine's credit returns wait in counters and
leave in a link cycle that nothing else takes, so they never hold an entry of its westward send queue (trial t33,
[runs/t33_send_room.rst](runs/t33_send_room.rst)). The scheduler holds reference samples in four slots that are checked in turn,
so a sample that waits for window room holds its own slot and the samples of other pairs in the other slots pass it (trial t35,
[runs/t35_reference_side.rst](runs/t35_reference_side.rst)). The receive port takes a sample at most every other cycle, as the
reference port does, while the receive stream leads the reference stream by 32 samples (trial t37). The bench's `aligned` run ends with four segments of full load from a
core reset (trials t32 and t36, [runs/t32_idle_cases.rst](runs/t32_idle_cases.rst)).

The flow routes the clock trunk first and alone on Metal4 and Metal5, and holds it as special wiring, which the router takes as
fixed, while every other net is routed around it, in the route stage and in the ECO round (trial t16,
[runs/t16_trunk_special.rst](runs/t16_trunk_special.rst); `flow/scripts/route_trunk.tcl`, `route_main.tcl`, `trunk_hold.tcl`,
`eco.tcl`). The router draws the last segments ahead of a pin at the default width, and ahead of the partitions' `clk` pins these
reached beyond pin access (release 1.6, 4 nets), so the top draws them again at the rule's width after its trunk session (trial
t20, [runs/t20_trunk_widen.rst](runs/t20_trunk_widen.rst); `flow/scripts/trunk_widen.tcl`). The trunk nets are every clock net
above the last buffer level, the nets into clock gates among them, and while the trunk is held each of its segments outside pin
access carries a box that keeps other nets at the rule's spacing (trial t21, [runs/t21_trunk_spacing.rst](runs/t21_trunk_spacing.rst)).
After the widening, a third trunk session at the top puts an antenna diode on the site beside each trunk gate that the trunk
session's repair rounds left unprotected and routes that net again (`flow/scripts/trunk_diodes.tcl`). A trunk gate with no free
site beside it keeps its violation into the routed database, and the top's ECO round then puts a diode on the site west of it,
moving the logic cell there, and joins it to the gate's pin with Metal1 (`flow/scripts/eco_trunk_antennas.tcl`; build r25:
`clkbal_213`). The round then tries each repeater that the trunk's early half shares one size down and keeps the one that leaves
the smallest range of arrivals at the four partition clock pins, moving only the input wire's via stack onto the smaller cell's pin
(`flow/scripts/eco_trunk_balance.tcl`; build r26: `clk_trunkw_2`, range 0.027 to 0.017 ns). The final variant is the ECO round's. RTL changes after the freeze at commit ed65e58 need a reason from a report, a
review or a failing test.

## Targets and results

Figures come from build r26: its sign-off and the project's own checks (`make checks`, `make scan-shift`, `make four-state`) in
the run of `make signoff` above, except where the run column says otherwise. All runs are listed in
[runs/index.rst](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| outline | about 5:1; at most 1,600,000 um2 partition, 8,800,000 um2 bank | bank 6,660.00 x 1,319.64 um (5.05:1, 8,788,802 um2); partition 1,240.32 x 1,288.98 um (1,598,748 um2); sign-off's area goals pass | r26 |
| core clock | 115 MHz (8.695 ns) at slow_1p08V_125C, 5% OCV, 4% aging | partition setup +0.140 ns; top +0.393 ns in func (on the partitions' views); flat +0.173 ns in func, +1.425 ns in shift | r26 |
| hold | fast and slow corners, 50 ps uncertainty | partition +0.035 ns; top +0.037 ns; flat +0.028 ns at fast | r26 |
| scan enable, shift | timed at the shift period with its budget | sign-off times `scan_en` to every scan flop in `shift` (19,765 timed endpoints in the partition, 53,394 at the top), and recovery and removal from the reset ports in the tester's window; flat in `shift`: setup +1.425 ns at slow, hold +0.028 ns at fast | r26 |
| throughput | one sample per engine every 16 cycles, at most 4 idle cycles per 16-sample block (260 cycles a block) | mean 257 cycles a block over the workload (`FIGURE block_cycles`); **721** after a block (`bench_max_block_idle`, seed 1) and **422 to 721** in `make block-idle` (seeds 1 to 12), all in the block-wise segment of `aligned`; every other segment at most 3 at every seed (open items) | r23; t38 |
| size | about 74,000 placed cells; the top's size count at most 30,000 | 44,431 in each partition, 44,729 at the top; the top's size count 27,530 (same RTL as r23) | r26; r23 |
| SRAMs | 15 | 15 | r26 |
| utilization | 52% partition, 54% top | partition 51.4% (616,130 um2 over 1,197,534 um2 of open rows), top 51.2% (890,885 over 1,740,090 um2) | r26 |
| SRAM read paths | setup met at slow with the aging derate | every one of the 15 met | r26 |
| clock skew, insertion | 0.6 ns, 5.1 ns | flat over every register and SRAM clock pin: spread 0.594 ns at slow (3.731 to 4.324 ns), 0.333 ns at fast, 0.404 ns at typical; ring clock 0.431 ns at slow | r26 |
| clock slew | 0.5 ns at every tree pin, 150 ps at flop clock pins at typical | flat: 0 of 51,208 clock pins over 0.5 ns, worst 0.303 ns at slow; sign-off's typical flop check passes at both levels | r26 |
| static IR drop | 1.2% partition, 0.8% top | partition 0.052%, top 0.049% (fed at the pins) | r26 |
| supply current density | 0.85 of the technology limits | no segment or via over at either level | r26 |
| clock trunk rule | Metal4 and Metal5, double width and spacing | partition: 0 of 1,098 trunk nets with a violation; top: 0 of 3,119 | r26 |
| DRC, LVS, antennas, routing | clean | clean at both levels in sign-off; on the GDS with the blocks' own metal and gates (`make antenna`), 0 gates over a limit at either level | r26 |
| clock-domain crossings | every crossing listed and synchronized | both levels pass | r26 |
| scan | 18 chains, 0011 and random shift | all 18 chains pass on the final netlists (0011 and random patterns, with the clocks in phase and with the ring clock 10 ns late); each reset asserted in test mode clears exactly its flops | r26 |
| coverage, mutants | 90% lines and branches; 85% and 70% | coverage and mutants pass at both levels in build r26's sign-off; the counts were last read in build r22: partition 26 of 30 (86.7%), control 19 of 20; top 29 of 30 (96.7%), control 17 of 20 | r26; r22 |
| bank views | margins for the chip team | 84 of 84 rows within the margins, on views whose input check arcs carry the derates | r26 |
| write-back after the last residual | the interface manual's bounds (480, 170, 60 and 8 cycles by pair group) | most 6, 4, 3 and 0 cycles in `aligned` over 492 blocks of each pair group (`make writeback-lag`) | RTL of 03dea45, trial t35 |
| power | not a target | partition 50.4 mW, top 225.8 mW on the workload | r26 |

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
netlist, runs the counter-saturation simulation (`make sim-counters`, about 445,000 cycles in Verilator) and the engine test
(`make engine-test`, two chained engines against the model at both lane counts, the re-arm cases among them), runs the antenna
check on three small layouts (`make antenna-test`: a gate with no diode and one whose diode only Metal2 joins must fail), and runs
`signoff run --early` on both levels. `make writeback-lag` (about 3 minutes, outside CI) runs every bench case with a monitor of
each block's loop-state write-back against its last residual, and `make writeback-lag-test` must see it fail on a lowered bound.
`make block-idle` (about 3 minutes, outside CI and `make signoff`) runs `aligned` at seeds 1 to 12 and fails when a block has more
than 4 idle cycles, and `make block-idle-test` must see seed 1 fail a bound of 0. `make scheduler-slots` (seconds, Icarus) runs
three benches of the scheduler alone (`tests/scheduler/`), which fail on the faults M1 and M2 of the design review in build r21a's
sources and on M4 in build r22's, and pass on the present ones.

`make` (the target `handoff`) runs `make signoff`, which builds both levels to GDS with the partition's LEF and Liberty (`make
levels`), signs both off, writes the top's LEF and Liberty with sign-off's extraction of each corner, and then collects the
hand-off views (GDS, LEF, Liberty at three corners, netlists with and without supply pins, sign-off's SPEF at
three corners, SDC of each mode and the trunk report) in `build/handoff/`, from the databases and extraction that sign-off judged.
`make signoff` runs sign-off on the partition and the top, and the project's
own checks: `make checks` (flat timing across the hierarchy, slow-corner setup of every SRAM's read paths, clock slew at every tree pin, flat skew and insertion delay,
utilization and plain channels, supply current density against 0.85 of the technology limits, the clock trunk report with its
measured clearances, the floorplan check on each final layout, the bank's timing views against flat timing at its ports, and `make antenna`, the
kit's antenna deck on each final GDS with a diode or driver counted only from the metal that joins it),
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

`signoff/pending` holds the top's goal `bench_max_block_idle` and one row of the project's own checks, the
throughput misses of `make block-idle`. Runs are recorded in `runs/` and listed in
[runs/index.rst](runs/index.rst): releases 1.0 to 1.10 in `runs/r1_release.rst` to `runs/r9_release.rst`, `runs/r11_release.rst`
and `runs/r12_release.rst`, builds r10, r14 to r18, r19 to r20, r21, r22, r23, r24, r25 and r26 in `runs/r10_release.rst`, `runs/r14_release.rst`,
`runs/r19_build.rst`, `runs/r21_build.rst`, `runs/r22_build.rst`, `runs/r23_build.rst`, `runs/r24_build.rst`, `runs/r25_build.rst` and
`runs/r26_build.rst`, and the trials of each release in the files that the index
names.

- The idle bound with a block-wise source. In the last segment of `aligned`, two whole blocks of a pair a turn, engines idle up
  to 721 cycles after a block at seed 1 (422 to 721 over seeds 1 to 12) while their next blocks are complete, and `ref_ready`
  stays low for up to 493 cycles. The source gives an engine's twelve pairs 24 blocks in a row, at four times the rate at which
  that engine runs them, so a pair's next turn arrives while its previous blocks are unrun, and its samples beyond the window rule
  (`S - D + 45`) fill the four reference slots and stop the port. The held header of design review M4 sends the waiting pair's
  block next but one on its engine, which shortens the stop but does not end it. In simulation, 8 to 128 slots did not mend it
  either (trial t37), so the mend needs room for about a turn of reference samples of every such pair. The window SRAM holds 480
  of its 512 words in the 80-sample rings, and a staging word has 8 spare bits, so neither has that room. A wait at the receive
  port instead can hold it for good, because the stream contract lets a source send the waiting pair's reference samples behind
  those of pairs whose receive samples stand behind the wait (trial t34).
- The clock spread at slow has 6 ps to spare (0.594 ns against 0.6 ns in build r26). Each engine spreads 0.578 ns from its own
  clock pin. Its latest 85 sinks are behind `clkbuf_2_0_1_clk_regs`, whose net, like that of `clkbuf_2_0_0_clk_regs`, goes round
  the east end of the SRAM stack (1,402 and 1,479 um routed against spans of 535 and 612 um), and the partition's SRAM input
  diodes send these nets further east at global route. In flat timing of build r25, `clkbuf_2_0_1_clk_regs` as `sg13g2_buf_16`
  gave 0.545 ns. That change needs the partition's routed database changed and the top built again
  ([runs/r25_build.rst](runs/r25_build.rst)).
- The partition keeps `flow/scripts/macro_diodes.tcl`, and the top uses `block_diodes.tcl`, which also leaves out the links
  between partitions. Both should become one script at the next rebuild of the partition.
- The partition's timing views carry no derates on their check arcs, unlike the bank's. The bank views' largest gaps left at
  slow are the hold of `scan_in` (0.376 ns, chains that end in the partitions) and the removal of `rst_n` (0.222 ns).
- Placement of chain 17's end. The restitch in clock-tree order ends chain 17 on a ring-node register beside the ring pins, about
  5 mm from `scan_out[17]`, so its last link runs through 20 wire buffers (6.98 ns from `ring_clk` at slow, in `shift` with a
  40 ns period). It meets timing, but it made the views of the flow's extraction miss their margins there (build r21a).
- Routing margin of the top. Build r22's global route of the top cleared its overflow only at the 31st extra iteration (build
  r21a: the 29th), and the flow now allows 60.
- The band density. Build r21b (MAC band density 0.50) routed the partition in 6 extra iterations against 11 at 0.54, but it was
  stopped after the partition's views and is not signed off.
- Mutant survivors. The top's survivor 2 (bit 2 of a pair's wrap count) needs four wraps of a pair's 16-bit index, about 4.2
  million core cycles, which no bench run reaches. Partition survivors 2, 12, 14, 15 and 107, and top 104, 108 and 109, are stated in
  the verification plan. The bench's runs took 73 s in build r26's sign-off of the top, over the 40 s that sign-off advises for
  gatesim and mutants.
- The loop-state write-back bounds of the interface manual are far above the most that the bench's cases show (trial t31), and
  no worst case has been derived for them.
- Release 2.0 (clip hold, `CONFIG` bit 5) is not built. The patch (`eco/clip_hold.patch`) applies, and `make clip-hold` passed, on
  commit 34760d0, whose sources differ from the present ones only in the stream counter, which the patch does not touch. The layout ECO scripts (`eco/clip_hold_engine.tcl`, `eco/clip_hold_bank.tcl`, `make
  clip-hold-layout`, `make clip-hold-signoff`) and their sign-off configurations were written for release 1.9's databases and
  run at commit 55c77e4 on them (`eco/clip_hold.rst`); the present databases need them written again. The top's size count is
  27,530 of at most 30,000 in build r23 (the present RTL), and the patch added 145 in release 1.9.
- In build r19 the sign-off script counted the partition's sign-off as failed from a status file left by a stopped run, though
  the run's log says PASS, and the top's synthesis ran again in the copied build folder for a reason not found.
- The bank's own timing views can still be optimistic at its ports, and the integration notes give the margin a chip team must
  add at each port group and corner ("Timing on the bank's own views"). The margins were measured on views of the flow's
  extraction without derated check arcs and were kept.
