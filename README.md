# Sualocin-HSR

Sualocin-HSR is the deferred visibility resolver of a cockpit display graphics chip. For every 16 x 8 pixel tile it takes the tile's primitives from the geometry block, finds the visible primitive at each pixel by layer, depth and ID, and sends the resolved tile to the compositor before shading. The block, `hsr_top`, holds four instances of one hardened lane partition, `hsr_part`, and four `sky130_sram_1kbyte_1rw1r_32x256_8` macros as its parameter store. It is built in sky130A with the sky130_fd_sc_hd cells for an 83.3 MHz core clock (12.0 ns) and carries the shading array's 144-bit frame-buffer write bus across from west to east. The 100 MHz grade (10.0 ns) is a new implementation of both levels with the function of release 1.1, now past its first full pass and its RTL freeze.

![hsr_top, routed](doc/images/hsr_top.png)

The picture is the routed top of release 1.0 (2267.34 x 1150.56 um), with the SRAMs in MX along the north edge and the four partitions in R0 along the south edge. It is written by `make layout-picture BLOCK=hsr_top PICTURE_STAGE=5_final`, and `doc/images/hsr_part.png` is the routed partition from the same target. The ECO'd top of release 1.1 looks the same at this scale (`doc/images/hsr_top_eco1.png`); `doc/images/hsr_top_eco1_map.png` shows where the ECO's cells went.

## Status

### 100 MHz grade (open)

The grade `hsr_part_100mhz` and `hsr_top_100mhz` (Specification, section 100 MHz grade) is the 1.1 copy with the patch `grade/grade100.patch`, laid out with its own constraint sets and block settings. Its first full pass is done and its RTL is frozen; closure and release 2.0 are still to come. On the layouts of commit e03b92f (run grade-layout-1), `signoff run` gave SIGNOFF PASS for `hsr_part_100mhz` (27 checks, run part-grade-signoff-1) and `hsr_top_100mhz` (30 checks, run top-grade-signoff-1), each in its modes `func` and `shift`, and the own checks, flat timing, budget record and worst paths of the grade passed (run grade-checks-1). Placed timing at ss was +0.557 ns for the partition, -0.329 ns for the top and -0.279 ns flat (run grade-flat-placed-1), within the 0.5 ns goal. The record 100 MHz grade (`runs/grade100.rst`) gives the patch, the cell counts, each RTL fix with its paths, the floorplan, placed timing and the sign-off lines. No check of the grade failed, so the open-item list `signoff/pending` has no row. A clean-clone `make signoff THREADS=8` (run grade20-2, on 92a453f, 49 min 33 s) rebuilt all three levels of releases 1.0 and 1.1 with DEF, netlists and SPEF equal by SHA-256 to run release11-2, rebuilt the grade's layouts equal to grade-layout-1, and gave SIGNOFF PASS at all five configurations (`hsr_part` 29, `hsr_top` 31, `hsr_top_eco1` 32, `hsr_part_100mhz` 28, `hsr_top_100mhz` 31 checks) with every own check passing. CI with the grade in it passed on a clean clone with an empty HOME (run ci-11 on 700a764, 10 passed, 0 failed, 11 min 26 s).

Open for the grade:
- The partition port budgets are the first ones, half the period on each side; their single revision from the grade's flat timing is not made yet.
- The top's setup after the clock tree is -0.689 ns on 18 loader ends, because the repair after the tree changes nothing there; the repair at global route clears them (+0.056 ns).
- The locked bench's `registers` run has a sweep whose outcome depends on where the register port write lands against `clk`. It failed at 10.0 ns with seeds 1 and 3 on the 1.1 copy and passes with seeds 1 to 6 on the grade, but the weakness stays (record 100 MHz grade, section Failed or unchecked). The own FAULT clear bench (`make own-fault-clear`, Specification, section FAULT clear against a fault of the same cycle) checks the same rule cycle by cycle and passed 91 cases on each copy in run fault-clear-1.
- Mutant survivors of the grade (4 of 30 and 4 of 20 at the partition, 2 of 30 at the top) have no sharper test in a grade bench yet.
- Flat timing was run as placed and as routed, not after the tree or at global route.

### Releases 1.0 and 1.1

Release 1.1 (commit f6f17d3) adds the tile signature (SIG_TILE, SIGNATURE, SIG_COUNT; Interface, section Tile signature) to the routed top of release 1.0 by a functional ECO, and is signed off and handed off. On a clean clone of 77220ca with an empty build folder, `make signoff THREADS=8 SIGNOFF_ARGS=--record` (run release11-1, 19 min 57 s) rebuilt release 1.0 at both levels, made the ECO'd top `hsr_top_eco1` from the routed top of release 1.0, and gave SIGNOFF PASS for `hsr_part` (28 checks), `hsr_top` (30) and `hsr_top_eco1` (31, its frozen check among them), with the own checks, flat timing, budget records, worst paths and the frozen-exception check passing on both tops. The commits from 77220ca to f6f17d3 change the hand-off's check of expanded constraints, records and documents, and no input of a synthesis or layout stage. A second clean-clone `make signoff` (run release11-2, on 2c21fb4) rebuilt DEF, netlists, SPEF and views equal by SHA-256, and `signoff run --release` passed at all three on its layouts. On the layouts of release11-1, `make handoff-eco1` (run handoff-eco1-2, clean clone of f6f17d3) wrote the package of release 1.1 and showed the ECO'd top's pin table and pin orders equal to those of release 1.0. The ECO kept every start cell in place and size and removed four buffers of the replaced read data path; the record ECO 1 (`runs/eco1.rst`) gives the patch, the changes, the runs, the hand-off and what stays open. `signoff/pending` is empty, and no limit was found to misstate the requirements.

Open:
- The hand-off's check of the expanded constraints allows each figure the clock-arrival gap between the reference registers that the two sessions pick, up to 10 ps (7.9 ps at ss for release 1.1), because the source set read in plain OpenSTA counts the macros' clock pins among the sinks and the router on the database does not (record ECO 1, section Hand-off). The expanded copies were not read into sign-off.
- The boundary register pairs of release 1.1 lie within 0.092 ns at ss, 8 ps inside the limit, after a clock buffer in front of one group of `u_part2` (record ECO 1). Those of release 1.0 lie within 0.097 ns.
- About 1,040 of the 1,923 added cells are slew and hold buffers of the whole design's repair, not only of the patch's nets.
- The draw of `--seed 3` catches 25 of 30 mutants at both levels of release 1.0, one short of the bar, and 27 of 30 on `hsr_top_eco1` (run mutants-eco1-1); the default draw passes at all three. The survivors and the reasons why no port shows them are in the record Mutant survivors.
- The design is far smaller than the plan's estimate (31,565 cells over both levels in release 1.1 against about 74,000). No metal fill and no test patterns are part of the hand-off, and figures that rest on the SRAM's typical-only Liberty are estimates.

## Releases

| release | commit | layouts from | sign-off |
|---|---|---|---|
| 1.1 | f6f17d3 | run release11-1 on 77220ca, rebuilt equal in release11-2 | SIGNOFF PASS `hsr_part`, `hsr_top`, `hsr_top_eco1`, and `--release` at all three; hand-off handoff-eco1-2 |
| 1.0 | 7c704a2 | run release-1 on b2bf531 | SIGNOFF PASS `hsr_part`, `hsr_top`, and `--release` at both |

No commit after 77220ca changes an input of a synthesis or layout stage of releases 1.0 and 1.1, apart from the synthesis script (b764f11), which gained an optional argument for the grade's constraint sets. With it the netlists, DEF, SPEF and views of both releases came out equal by SHA-256 to run release11-2 in the clean-clone run grade20-2.

## Targets and results, 100 MHz grade

Every figure comes from the layouts of e03b92f (run grade-layout-1) and the runs named; the sign-off figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| setup at ss, 10.0 ns with OCV | slack >= 0 | partition +0.599 ns, top +0.126 ns; flat +0.072 ns | part-grade-signoff-1, top-grade-signoff-1, grade-checks-1 |
| hold at ff | slack >= 0 | partition +0.093 ns, top +0.046 ns; flat +0.061 ns | same |
| placed setup at ss, before routing | slack >= -0.5 ns | partition +0.557 ns, top -0.329 ns, flat -0.279 ns | grade-layout-1, grade-flat-placed-1 |
| tile period, 50 primitives | <= 208 cycles | 208 | bench workload |
| pass-through latency | <= 7 cycles | 6 | bench passthrough, `make own-pt-latency-grade100` |
| signatures compared with the model | >= 8 | 36 | bench signature |
| clock insertion, flat | <= 6.0 ns | 5.432 ns at ss | grade-checks-1 |
| core-domain skew, flat | <= 0.8 ns | 0.623 ns at ss, 0.197 ns at ff | grade-checks-1 |
| boundary register pairs | <= 0.1 ns | 0.085 ns at ss, 0.045 ns at ff | grade-checks-1 |
| `res_ready` into the output register and the store gate, flat at ss | slack >= 0 | +0.696 ns, +0.664 ns | grade-checks-1 |
| static IR drop | partition 1.0%, top 2.0% | 0.040%, 0.122% (estimate, 9.6 mW an SRAM) | part-grade-signoff-1, top-grade-signoff-1 |
| outline | about twice as wide as tall | partition 501.40 x 418.88 um (210,026 um2), top 2,307.82 x 1,158.72 um (2,674,115 um2) | grade-layout-1 |
| cells at synthesis | partition 32,000, top 20,000 at most | 6,902 and 6,874 | grade-synth-2 |
| scan chains | at most 500 flops | partition 293 to 294, top 452 and 73 (cfg_clk) | grade-checks-1 |
| mutants, coverage | 85% of 30, 70% of 20; 90% | partition 26 of 30, 16 of 20, lines and branches 100%; top 28 of 30, 20 of 20, lines 99.7%, branches 99.2% | part-grade-signoff-1, top-grade-signoff-1 |

## Targets and results, release 1.1

Every figure comes from run release11-1 on commit 77220ca and was made again, equal, by run release11-2 on 2c21fb4; the sign-off figures are in `runs/signoff.csv`. No commit since 77220ca changes an input of a synthesis or layout stage of release 1.1 but the synthesis script's optional argument (b764f11), and run grade20-2 rebuilt its layouts equal. The partition is that of release 1.0.

| target | specification | measured | run |
|---|---|---|---|
| setup at ss, 12.0 ns with OCV | slack >= 0 | partition +0.807 ns, top +0.156 ns; flat +0.063 ns | release11-1 |
| hold at ff | slack >= 0 | partition +0.119 ns, top +0.042 ns; flat +0.040 ns | release11-1 |
| signatures compared with the model | >= 8 | 36 | bench signature (FIGURE signature_checks) |
| tile period, 50 primitives | <= 208 cycles | 208 | bench workload |
| pass-through latency | <= 7 cycles | 6 | bench passthrough, `make own-pt-latency-eco1` |
| clock insertion, flat | <= 6.0 ns | 4.282 ns at ss | `make flat-eco1` |
| core-domain skew, flat | <= 0.8 ns | 0.566 ns at ss, 0.168 ns at ff | `make flat-eco1` |
| boundary register pairs | <= 0.1 ns | 0.092 ns at ss, 0.051 ns at ff | `make flat-eco1` |
| partition port flat slack, four instances | >= 0 | no port bit below zero | `runs/budgets_eco1.rst` |
| static IR drop, top | 2.0% | 0.105% (estimate) | release11-1 |
| outline | top 2,660,000 um2 | 2,608,711 um2, unchanged | release11-1 |
| cells | top 20,000 at most | 6,089 logic cells | release11-1 |
| scan chains | at most 500 flops | top 376 to 487 and 73 (cfg_clk) | `make own-checks-eco1` |
| mutants, coverage | 26 of 30, 14 of 20; 90% | 28 of 30, 20 of 20; lines 99.7%, branches 99.0% | release11-1 |
| frozen start | ports, pins, pin order, outline, placement kept | 1,923 cells added, 4 removed (excepted), 0 resized or moved, 3,484 nets routed again | release11-1 |

## Release 1.1

Release 1.1 is commit f6f17d3. Its layouts are those of run release11-1 on 77220ca, which also rebuilt release 1.0 from its unchanged sources, with the same figures as release-1 (flat setup +0.260 ns at ss, pairs 0.097 ns); no later commit changes an input of a synthesis or layout stage. Its runs: release11-1 (`make signoff` from the clean clone), the sign-off runs of hsr_part, hsr_top and hsr_top_eco1 within it (eco1-signoff-2 for the ECO'd top), the layout runs eco1-layout-1 to 12 that shaped the ECO stage, the hand-offs handoff-4 (release 1.0, the reference for the pins) and handoff-eco1-2 on f6f17d3, and the CI runs listed in `runs/runs.rst`. `make handoff-eco1` writes its package in `build/handoff-eco1/`.

## Release 1.0

Release 1.0 is commit 7c704a2 (tagged `v1.0` where the tag was kept). The figures below are those of release 1.0. Its layouts are those of run release-1, `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean clone of b2bf531 with an empty build folder, which took 13 min 25 s. The tagged commit adds to b2bf531 only the figures of that run, documents and the hand-off's scripts, and no input of a synthesis or layout stage, so `make signoff` on it finds every stage up to date. The release rests on these runs, all listed in `runs/runs.rst`:

| run | what | verdict |
|---|---|---|
| release-1 | `make signoff` from the clean clone: both levels to GDS and views, sign-off of each, own checks, flat timing, budget record, worst paths, floorplan checks | all passed |
| part-signoff-6, top-signoff-5 | the sign-off runs of release-1, with `--record` | SIGNOFF PASS, 28 and 30 checks |
| part-release-1, top-release-1 | `signoff run signoff/NAME.toml --release` on the layouts of release-1 | SIGNOFF PASS |
| handoff-3 | `make handoff HANDOFF_RUN=handoff-3` on the layouts of release-1, from the tagged commit | every file and check of the package |
| ci-3 | `.ci/run` on a clean clone with an empty HOME | 6 passed, 0 failed, in 3 min 50 s |

### Targets and results, release 1.0

Every figure comes from run release-1 on the layouts of commit b2bf531, and the sign-off figures are kept in `runs/signoff.csv`. The commits after b2bf531, up to the tag `v1.0` (7c704a2) and past it to the current head, change no input of a synthesis or layout stage but the synthesis script's optional argument (b764f11), and the layouts rebuilt from it in run grade20-2 equal those of run release11-2 by SHA-256. The runs are listed in `runs/runs.rst`.

| target | specification | measured | run |
|---|---|---|---|
| setup at ss, 12.0 ns with OCV | slack >= 0 | partition +0.807 ns, top +0.422 ns; flat +0.260 ns | part-signoff-6, top-signoff-5, release-1 flat |
| hold at ff | slack >= 0 | partition +0.119 ns, top +0.051 ns; flat +0.051 ns | same |
| tile period, 50 primitives | <= 208 cycles | 208 | bench workload (FIGURE tile_cycles) |
| sustained tile rate, 60 Hz | <= 226 cycles a tile | 208 | bench workload |
| pass-through latency | <= 7 cycles | 6 | bench passthrough, `make own-pt-latency` |
| watchdog | 51st primitive cut, tile tagged | cut, tagged and counted; 50 not tagged | bench overrun |
| clock insertion, flat | <= 6.0 ns | 4.101 ns at ss | release-1 flat |
| core-domain skew, flat | <= 0.8 ns | 0.407 ns at ss, 0.146 ns at ff | release-1 flat |
| boundary register pairs | <= 0.1 ns | 0.097 ns at ss, 0.051 ns at ff, 984 pairs | release-1 flat |
| static IR drop | partition 1.0%, top 2.0% | 0.034%, 0.102% (estimate, 8 mW an SRAM) | part-signoff-6, top-signoff-5 |
| partition port flat slack, four instances | >= 0 | no port bit below zero | `runs/budgets.rst`, release-1 |
| outline | partition at most 208,000 um2, top 2,660,000 um2, about twice as wide as tall | partition 491.28 x 410.72 um (201,779 um2), top 2267.34 x 1150.56 um (2,608,711 um2) | part-signoff-6, top-signoff-5 |
| cells | partition 32,000, top 20,000 at most | 6,369 and 5,257 logic cells | part-signoff-6, top-signoff-5 |
| scan chains | at most 500 flops | partition 309 to 310, top 376 to 377 and 63 (cfg_clk) | `make own-scan`, release-1 |
| reset | no control output unknown | none | `make own-xcheck`, release-1 |
| mutants, coverage | 26 of 30, 14 of 20; 90% | partition 27 of 30 and 16 of 20, top 28 of 30 and 20 of 20; top lines 99.7%, branches 99.0% | part-signoff-6, top-signoff-5 |

Figures that rest on the SRAM's typical-only Liberty (its read path, power and IR drop) are estimates.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs or checks what it needs and runs `make ci` |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants on both levels of releases 1.0 and 1.1 and of the grade, the flow of both partitions through placement with its gate, equivalence of each placed partition with its RTL, the early sign-off of both levels and of both grade levels, the floorplan check of both placed partitions against their own limits, with the grade's once more on a die over its outline goal, and the FAULT clear bench on the 1.1 and grade copies with its bad input |
| `make signoff` | both levels from a clean checkout to GDS and views, the ECO'd top of release 1.1 and both levels of the 100 MHz grade, the sign-off command on each of the five configurations (`SIGNOFF_ARGS=--record` records the figures), the own checks, flat timing, the budget record and the worst-path record of each top |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlist, DEF, SPEF at each corner, source and expanded SDC of both modes, pin tables, the budget record, the pin orders and a manifest, in `build/handoff/` |
| `make handoff-eco1` | the same package for release 1.1 in `build/handoff-eco1/`, with the ECO'd top's pin table and pin orders held to those of `make handoff`; needs `make handoff` and `make flat-record-eco1` first |
| `make handoff-grade100` | the package of the 100 MHz grade (release 2.0) in `build/handoff-grade100/`, from the grade's layouts, with both levels' pins listed against release 1.1 in `pins_against_1.1.tsv`; needs the layouts of release 1.1 (`make eco1` and the partition's views) |
| `make help` | every other target |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from the committed files. A stage is redone when the content of its inputs changes.

Required tools: the installed sign-off command, `signoff`, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools named with their versions in `tools/README.rst`, which also says which tool runs each step. OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the testbench inside the sign-off command. The PDK is sky130A under `$PDK_ROOT`, with the OpenROAD flow's sky130hd platform under `$FLOW_HOME` for tracks, RC rules and layer maps.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `hsr_pkg.sv` first |
| `model/`, `tb/` | reference model and self-checking testbench (eleven runs) |
| `tests/` | benches of the own checks (scan shift, four-state reset check) and the trace wrapper of the locked bench |
| `constraints/` | constraint sets by level and mode |
| `flow/` | layout flow: stage drivers, library and per-block scripts |
| `scripts/` | floorplan check, trace comparison, flat timing, clock targets, budget record, worst paths, scan shift, pin tables and pin orders, hand-off |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration |
| `runs/` | runs table, run records, budget record, worst-path record, recorded sign-off figures, and in `runs/flat-before/` the tables of the flat run that the budget revision came from |
| `grade/` | the 100 MHz grade's patch of the 1.1 copy |
| `tools/` | tool command lines, synthesis script and hooks |

## RTL freeze

The RTL was frozen at commit c0efad6, and `rtl/` has not changed since. Later RTL changes need a reason from a report, a review or a failing test, given in their commit message. Coverage is part of CI from the freeze on.

The RTL of the 100 MHz grade was frozen at commit dc2744b, with `grade/grade100.patch` unchanged since. At the freeze the grade synthesizes to 6,902 cells for `hsr_part_100mhz` and 6,874 for `hsr_top_100mhz` (run grade-synth-2), and its outlines are 501.40 x 418.88 um (210,026 um2) and 2,307.82 x 1,158.72 um (2,674,115 um2); these are the die-area goals that closure holds. Later changes to the grade patch need a reason from a report, a review or a failing test, given in their commit message.
