# Sualocin-HSR

Sualocin-HSR is the deferred visibility resolver of a cockpit display graphics chip. For every 16 x 8 pixel tile it takes the tile's primitives from the geometry block, finds the visible primitive at each pixel by layer, depth and ID, and sends the resolved tile to the compositor before shading. The block, `hsr_top`, holds four instances of one hardened lane partition, `hsr_part`, and four `sky130_sram_1kbyte_1rw1r_32x256_8` macros as its parameter store. It is built in sky130A with the sky130_fd_sc_hd cells for an 83.3 MHz core clock (12.0 ns) and carries the shading array's 144-bit frame-buffer write bus across from west to east.

![hsr_top, routed](doc/images/hsr_top.png)

The picture is the routed top (2267.34 x 1150.56 um) with the SRAMs in MX along the north edge and the four partitions in R0 along the south edge. It is written by `make layout-picture BLOCK=hsr_top PICTURE_STAGE=5_final` and copied to `doc/images/`.

## Status

Both levels give SIGNOFF PASS with layouts built from commit 19e159d: `hsr_part` with 27 checks passed and `hsr_top` with 30, among them DRC, LVS, setup and hold in both modes at ss, tt and ff with extracted parasitics and 5% OCV, IR drop, mutants and coverage. The project's own checks pass on the same databases: flat timing across both levels at ss and ff, the flat clock targets, the budget record with nonnegative flat slack on every partition port in all four instances, the scan shift through all 40 chains, the four-state reset check and the pass-through latency. `signoff/pending` is empty.

The RTL is frozen (see below). Open work: the partition port budgets have their first column only, and the single revision from flat timing is still to be made. The worst boundary register pair at ss sits exactly at the 0.1 ns limit, and one partition output (`u_part2/dr_data[15]`) keeps less than 10% slew margin in the flow's own extraction. The design is far smaller than the plan's estimate (30,609 cells over both levels at synthesis against about 74,000), and LANES stays at its largest allowed value, 8, since nothing is padded to reach a size.

## Targets and results

Every figure comes from the run named beside it. Sign-off runs are `signoff run signoff/NAME.toml`, whose figures are kept in `runs/signoff.csv`. The flat figures come from `make flat` on both levels' final netlists with extracted parasitics. The runs are listed in `runs/runs.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at ss, 12.0 ns with OCV | slack >= 0 | partition +0.583 ns, top +0.182 ns; flat +0.082 ns | part-signoff-4, top-signoff-3, flat-4; 19e159d |
| hold at ff | slack >= 0 | partition +0.094 ns, top +0.055 ns; flat +0.061 ns | same |
| tile period, 50 primitives | <= 208 cycles | 208 | bench workload (FIGURE tile_cycles) |
| sustained tile rate, 60 Hz | <= 226 cycles a tile | 208 | bench workload |
| pass-through latency | <= 7 cycles | 6 | bench passthrough, `make own-pt-latency` |
| watchdog | 51st primitive cut, tile tagged | cut, tagged and counted; 50 not tagged | bench overrun |
| clock insertion, flat | <= 6.0 ns | 4.487 ns at ss | flat-4, 19e159d |
| core-domain skew, flat | <= 0.8 ns | 0.382 ns at ss, 0.168 ns at ff | flat-4 |
| boundary register pairs | <= 0.1 ns | 0.100 ns at ss, 0.046 ns at ff, 984 pairs | flat-4 |
| static IR drop | partition 1.0%, top 2.0% | 0.033%, 0.104% (estimate, 8 mW an SRAM) | part-signoff-4, top-signoff-3 |
| partition port flat slack, four instances | >= 0 | no port bit below zero | `runs/budgets.rst`, flat-4 |
| cells | partition 32,000, top 20,000 at most | 6,338 and 5,257 logic cells | part-signoff-4, top-signoff-3 |
| outline | about twice as wide as tall | 2267.34 x 1150.56 um, partition 491.28 x 410.72 um | 19e159d |
| scan chains | at most 500 flops | partition 309 to 310, top 376 to 377 and 63 (cfg_clk) | `make own-scan` |
| reset | no control output unknown | none | `make own-xcheck` |
| mutants, coverage | 26 of 30, 14 of 20; 90% | top 28 of 30 and 20 of 20, lines 99.7%, branches 99.0% | top-signoff-3 |

Figures that rest on the SRAM's typical-only Liberty (its read path, power and IR drop) are estimates.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs or checks what it needs and runs `make ci` |
| `make ci` | sign-off checks lock, design, bench, coverage and mutants on both levels, the partition's flow through placement with its gate, equivalence of that netlist with the RTL, the early sign-off of both levels, and the floorplan check |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, the own checks and flat timing |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and pin tables of both levels in `build/handoff/` |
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
| `scripts/` | floorplan check, flat timing, clock targets, budget record, scan shift, pin tables |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration |
| `runs/` | runs table, run records, budget record, recorded sign-off figures |
| `tools/` | tool command lines, synthesis script and hooks |

## RTL freeze

The RTL was frozen at commit c0efad6, and `rtl/` has not changed since. Later RTL changes need a reason from a report, a review or a failing test, given in their commit message. Coverage is part of CI from the freeze on.
