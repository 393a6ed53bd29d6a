# Sualocin-HSR

Sualocin-HSR is the deferred visibility resolver of a cockpit display graphics chip. For every 16 x 8 pixel tile it takes the tile's primitives from the geometry block, finds the visible primitive at each pixel by layer, depth and ID, and sends the resolved tile to the compositor before shading. The block, `hsr_top`, holds four instances of one hardened lane partition, `hsr_part`, and four `sky130_sram_1kbyte_1rw1r_32x256_8` macros as its parameter store. It is built in sky130A with the sky130_fd_sc_hd cells for an 83.3 MHz core clock (12.0 ns) and carries the shading array's 144-bit frame-buffer write bus across from west to east.

![hsr_top, routed](doc/images/hsr_top.png)

The picture is the routed top of release 1.0 (2267.34 x 1150.56 um), with the SRAMs in MX along the north edge and the four partitions in R0 along the south edge. It is written by `make layout-picture BLOCK=hsr_top PICTURE_STAGE=5_final`, and `doc/images/hsr_part.png` is the routed partition from the same target.

## Status

Release 1.0 is signed off. On a clean clone of commit b2bf531 with an empty build folder, `make signoff` (run release-1) rebuilt both levels to GDS and gave SIGNOFF PASS for `hsr_part` (28 checks passed) and for `hsr_top` (30 checks passed, the partition's verdict among them), and the project's own checks and flat timing passed on the same databases. `signoff run --release` then passed on both levels on those layouts (runs part-release-1 and top-release-1). `signoff/pending` is empty, and no limit was found to misstate the requirements.

The specification's exit criteria and their evidence:

| exit criterion | evidence |
|---|---|
| both levels signed off, one partition layout placed four times | SIGNOFF PASS in runs part-signoff-6 and top-signoff-5 (part of release-1). The top's GDS places the one `hsr_part` layout four times, its DRC reads the merged layout, and its LVS takes the partition as a black box that passed its own LVS, as the top's levels check confirms |
| flat setup and hold met with extracted parasitics at ss and ff | release-1: setup +0.260 ns at ss and hold +0.051 ns at ff over 26,224 endpoints, every path class and every instance (`make flat`) |
| nonnegative flat slack on every partition port in all four contexts | `runs/budgets.rst` from release-1, before and after the single revision |
| pass-through latency within its bound, watchdog firing on an overrunning tile | bench runs `passthrough` (6 cycles, bound 7) and `overrun` (51st primitive cut, tile tagged), and `make own-pt-latency` on the final netlist |
| hand-over of both GDS, the partition constraint set, the budget record and the pin orders | `make handoff` of run handoff-3, with a manifest of SHA-256 sums, and the pin orders in the integration notes |
| every target met by the flat run with the constraint set unchanged after its single revision | the revision is commit 6d7fe7c, and `constraints/hsr_part.func.sdc` and `constraints/hsr_part.shift.sdc` have not changed since; release-1 meets every target below |

Open, none of them a failing check:
- The worst boundary register pair lies 0.097 ns from its partner at ss, inside the 0.1 ns limit by 3 ps. A clock branch for each partition was tried four times and not adopted, as the record Boundary clock offsets explains. The partitions' `-min` budgets take the full 0.1 ns into account.
- The draw of `--seed 3` catches 25 of 30 mutants at both levels, one short of the bar. The default draw, which the sign-off uses, passes, and so does `--seed 2`. No test written from the specification reaches the survivors, for the reasons given in the record Mutant survivors.
- The design is far smaller than the plan's estimate (30,733 cells over both levels at sign-off against about 74,000). LANES stays at its largest allowed value, 8, since nothing is padded to reach a size.
- No metal fill and no test patterns are part of the hand-off, as the integration notes say, and the figures that rest on the SRAM's typical-only Liberty are estimates.

## Targets and results

Every figure comes from run release-1 on the layouts of commit b2bf531, and the sign-off figures are kept in `runs/signoff.csv`. The commits after b2bf531, up to the tag `v1.0` (7c704a2) and past it to the current head, change no input of a synthesis or layout stage, so the layouts of release-1 are those of every one of them. The runs are listed in `runs/runs.rst`.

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

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layouts are those of run release-1, `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean clone of b2bf531 with an empty build folder, which took 13 min 25 s. The tagged commit adds to b2bf531 only the figures of that run, documents and the hand-off's scripts, and no input of a synthesis or layout stage, so `make signoff` on it finds every stage up to date. The release rests on these runs, all listed in `runs/runs.rst`:

| run | what | verdict |
|---|---|---|
| release-1 | `make signoff` from the clean clone: both levels to GDS and views, sign-off of each, own checks, flat timing, budget record, worst paths, floorplan checks | all passed |
| part-signoff-6, top-signoff-5 | the sign-off runs of release-1, with `--record` | SIGNOFF PASS, 28 and 30 checks |
| part-release-1, top-release-1 | `signoff run signoff/NAME.toml --release` on the layouts of release-1 | SIGNOFF PASS |
| handoff-3 | `make handoff HANDOFF_RUN=handoff-3` on the layouts of release-1, from the tagged commit | every file and check of the package |
| ci-3 | `.ci/run` on a clean clone with an empty HOME | 6 passed, 0 failed, in 3 min 50 s |

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs or checks what it needs and runs `make ci` |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants on both levels, the partition's flow through placement with its gate, equivalence of that netlist with the RTL, the early sign-off of both levels, and the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS and views, the sign-off command on each (`SIGNOFF_ARGS=--record` records the figures), the own checks, flat timing, the budget record and the worst-path record |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlist, DEF, SPEF at each corner, source and expanded SDC of both modes, pin tables, the budget record, the pin orders and a manifest, in `build/handoff/` |
| `make help` | every other target |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from the committed files. A stage is redone when the content of its inputs changes.

Required tools: the installed sign-off command, `signoff`, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools named with their versions in `tools/README.rst`, which also says which tool runs each step. OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the testbench inside the sign-off command. The PDK is sky130A under `$PDK_ROOT`, with the OpenROAD flow's sky130hd platform under `$FLOW_HOME` for tracks, RC rules and layer maps.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `hsr_pkg.sv` first |
| `model/`, `tb/` | reference model and self-checking testbench (eleven runs) |
| `tests/` | benches of the own checks (scan shift, four-state reset check) |
| `constraints/` | constraint sets by level and mode |
| `flow/` | layout flow: stage drivers, library and per-block scripts |
| `scripts/` | floorplan check, flat timing, clock targets, budget record, worst paths, scan shift, pin tables and pin orders, hand-off |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration |
| `runs/` | runs table, run records, budget record, worst-path record, recorded sign-off figures, and in `runs/flat-before/` the tables of the flat run that the budget revision came from |
| `tools/` | tool command lines, synthesis script and hooks |

## RTL freeze

The RTL was frozen at commit c0efad6, and `rtl/` has not changed since. Later RTL changes need a reason from a report, a review or a failing test, given in their commit message. Coverage is part of CI from the freeze on.
