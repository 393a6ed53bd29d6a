# Sualocin-HSR

Sualocin-HSR is the deferred visibility resolver of a cockpit display graphics chip. For every 16 x 8 pixel tile it takes the tile's primitives from the geometry block, finds the visible primitive at each pixel by layer, depth and ID, and sends the resolved tile to the compositor before shading. The block, `hsr_top`, holds four instances of one hardened lane partition, `hsr_part`, and four `sky130_sram_1kbyte_1rw1r_32x256_8` macros as its parameter store. It is built in sky130A with the sky130_fd_sc_hd cells for an 83.3 MHz core clock (12.0 ns) and carries the shading array's 144-bit frame-buffer write bus across from west to east. The 100 MHz grade (10.0 ns) is a new implementation of both levels with the function of release 1.1, signed off as release 2.0, and laid out again with spare cells for a metal-only fix as release 2.1. Release 2.2 adds a lock bit to CTRL in the metal and via layers alone, on the routed grade top of release 2.1. Release 3.0 takes the lock into the RTL and lays both grade levels out again to cut their power. Release 4.0 lays the grade out again with release 3.0's netlists on a top outline 8.5% smaller. Releases 1.2 and 4.1 mend the register bridge and the loader against a core reset, and the assertions in shift mode, in the current top of each line. Release 4.2 repairs the compact top's routed design further, to the grade's flat setup target.

![hsr_top, routed](doc/images/hsr_top.png)

The picture is the routed top `hsr_top` (2267.34 x 1150.56 um) as run release41-1 lays it out from the mended RTL, with the SRAMs in MX along the north edge and the four partitions in R0 along the south edge. It is written by `make layout-picture BLOCK=hsr_top PICTURE_STAGE=5_final`, and `doc/images/hsr_part.png` is the routed partition from the same target. The ECO'd top of release 1.2 looks the same at this scale (`doc/images/hsr_top_eco1.png`); `doc/images/hsr_top_eco1_map.png` shows where the ECO's cells went (`make eco1-map`).

## Status

### Flat setup of the compact top, release 4.2

Release 4.2 is `hsr_top_100mhz_compact` with the repair of its routed ECO rounds aimed at 0.25 ns of setup at ss, the grade's flat target of +0.203 ns with room for the last round's new routes, and at loads 10% under their capacitance limits (`flow/hsr_top_100mhz_compact/eco.tcl`; Specification, section Release 4.0: compact top; record Compact top, section Release 4.2). In release 4.1 the rounds repaired setup to 0.05 ns, and the register file's parity error counter, a 32-bit increment, kept +0.084 ns flat. Function, netlists, route stage, partition, pins and spare islands are those of release 4.1. Release 4.2 is commit 8f8cb15, with its layouts from run release42-1 on 719890f; the commits between them add the overflow count by root register (`make compact-congestion-roots`), records, documents, pictures and run rows, and no input of a synthesis or layout stage. Release 4.1's layouts build from 36a3fb6.

Closed:
- Flat setup at ss is +0.255 ns against the target of +0.203 ns (release 4.1: +0.084, release 4.0: +0.196 ns), now on the loader's `phase[1]` into `partial_y_low[14]`; flat hold at ff +0.034 ns (`make flat-compact`, `runs/worst_paths_compact.rst`).
- On a clean clone of 719890f, `make signoff THREADS=8 SIGNOFF_ARGS=--record` (run release42-1, 64 min 4 s) gave SIGNOFF PASS for `hsr_part` (27 checks), `hsr_top` (29), `hsr_top_eco1` (30), `hsr_part_100mhz_compact` (27) and `hsr_top_100mhz_compact` (29), and release 4.0 rebuilt from 90ad095 passed at both levels. Every level but the compact top came out equal by SHA-256 to release41-1, and the compact top's route stage too. The own checks, flat timing, records, frozen, spare, hold-rule and floorplan checks and the reset tests passed; `make signoff` ends with exit status 2 on the partition's port-register spread alone, the listed miss of release 4.0.
- Release 4.2: top setup +0.286 ns, hold +0.020 ns, own logic 20.630 mW (at most 21.00), whole block 112.64 mW, clock slew 125.2 ps, IR drop 0.129%; flat insertion 4.905 ns, skew 0.554 and 0.208 ns, pairs 0.065 and 0.048 ns, no port bit below zero (`runs/budgets_compact.rst`), `res_ready` paths +0.929 and +0.736 ns; spare distances 179.7 and 170.2 um at the top.
- Hand-off `make handoff-compact` (run handoff-release42-41): every pin of release 4.0 kept in edge, layer, order and position; power and area against release 4.0 and the clock arrival in Integration, section Release 4.2.
- The global-route overflow is listed in `signoff/pending` with release 4.2's figure, run and cause, and in the table of targets below.
- Interface, section Link errors, states that in the 100 MHz grade a header, or a beat where a header is due, that finds no free bank waits in the loader, and that its store overflow or link error is recorded once a bank is free (commit 7e31385, documents alone).
- CI passed on clean clones with an empty HOME: run ci-30 on 719890f, the commit of the release run (21 passed, 0 failed, 386 s on 4 threads), and run ci-31 on e101d1e, which names the release (21 passed, 0 failed, 324 s on 8 threads); the commits after it add run rows and README text alone, so ci-31 stands for the head. The lock check passes from the work tree (run lock42-1).

Open:
- Global-route overflow over the adjusted capacity is 2,150 gcell edges at the top (release 4.0: 1,738; target zero), 1,503 in the horizontal layers of the middle strip and 470 in the loader strip (`make compact-congestion`, `doc/images/hsr_top_100mhz_compact_congestion.png`), and 4 in the partition; detailed routing ends without a violation. The middle strip's edges lie over `u_part2`, where the sequencer's `stage_hi` and `stage_lo` buses to the partitions' broadcast registers and the merger's drain buses from `u_part0` and `u_part1` cross the packed rows of the register file, sequencer and signature unit (`make compact-congestion-roots`). A fence for the register file beside the register port's bridge stopped the placement stage (run compact-try-14).
- The `res_ready` paths keep +0.929 and +0.736 ns flat (release 4.0: +1.590, +1.383 ns), and `clk` arrives 0.11 to 0.33 ns later than in release 4.0 (reported, not held).
- The open items of releases 4.1 and 4.0 that this release does not name stand: the partition's port-register spread of 0.065 ns, the 13 pins whose order changed against release 3.0, and the limits of the reset and shift-mode tests listed for releases 1.2 and 4.1. No limit was found to misstate the requirements.

### Core reset and shift-mode mend, releases 1.2 and 4.1

Releases 1.2 and 4.1 mend three defects of the RTL that stood in every release up to 4.0: the register bridge lost or repeated register accesses that a minimum core reset met, the loader took a link beat in the cycle after the core reset had reached it, and the units' assertions fired in shift mode (record Core reset and shift-mode mend, `runs/reset_mend.rst`; Specification, sections Register file and bridge, and Clocks, resets and modes; Interface, section Resets). The mend is in `rtl/` and in the regenerated `eco/eco1.patch` and `grade/grade100.patch` (commit 1651d06). Release 1.2 is `hsr_top_eco1`, the 83.3 MHz top with release 1.1's function, made by the functional ECO on `hsr_top` laid out again from the mended RTL. Release 4.1 is `hsr_top_100mhz_compact` laid out again with release 4.0's settings. Both partitions keep their layouts. Releases 1.2 and 4.1 are commit 36a3fb6, with their layouts from run release41-1 on 52ca01f; the commits between them change records, documents, pictures, comments, run rows, the tools' README and the shift-mode test with its bad inputs, and no input of a synthesis or layout stage. The commits from 36a3fb6 to 4f69f5d change README text and run rows alone, and CI run ci-29 on 36a3fb6 stands for them.

Closed:
- Each defect is fixed at its cause in every copy that carries the unit. The bridge's handshake is reset with the register port, a core reset sets `core_void`, which only `cfg_ack` samples, and the port asks again for an access that a core reset undid. `prim_ready` is cleared with the loader's flops. The seven units with assertions disarm them while `scan_en` is high until a core reset of four cycles.
- Three own tests (`make reset-tests`, in CI) fail on the commit before the mend (reset-access 679 of 1,450 and 630 of 1,210 accesses, reset-link 27 of 72 and 23 of 60 resets, shift-assert every seed) and pass after it on the 1.1 copy at 12.0 ns and the grade's copy at 10.0 ns. The shift-mode test breaks each of the units' assertions (17 on the 1.1 copy, 20 on the grade's) in turn by forcing the signals it reads while `scan_en` is high, and checks that none fires. `make reset-tests-bad` puts each defect back, the shift-mode mend of each unit alone, five hand-made faults and the same breaks in functional mode, and each test fails on each of its bad inputs (34 runs).
- The partitions' netlists came out equal by SHA-256 to those before the mend, and their DEFs equal to release 1.0's and 4.0's. Sign-off's equivalence and RTL checks of both partitions pass against the mended RTL, and `make equiv-part` and `make equiv-part-compact` (both in CI) prove the placed partitions against it.
- On a clean clone of 52ca01f, `make signoff THREADS=8 SIGNOFF_ARGS=--record` (run release41-1, 58 min 46 s) gave SIGNOFF PASS for `hsr_part` (27 checks), `hsr_top` (29), `hsr_top_eco1` (30, its frozen check among them), `hsr_part_100mhz_compact` (27) and `hsr_top_100mhz_compact` (29), in `func` and `shift`. Release 4.0, built from 90ad095 in the same run, came out with its DEFs equal to its earlier build and gave SIGNOFF PASS at both levels with its recorded figures. The own checks, flat timing, budget and worst-path records, frozen exceptions, spare, hold-rule and floorplan checks and the reset tests passed; `make signoff` ends with exit status 2 on the partition's port-register spread alone, the listed miss of release 4.0.
- Release 1.2: top setup +0.079 ns at ss, hold +0.013 ns at ff; flat +0.007 and +0.009 ns, insertion 4.355 ns, skew 0.443 and 0.147 ns, pairs 0.097 and 0.062 ns, no port bit below zero (`runs/budgets_eco1.rst`). The ECO adds 1,793 cells, removes 8 and sizes one start cell, each excepted from the frozen placement with its reason (`make eco1-frozen-check`). `hsr_top` signs off at +0.200 and +0.049 ns, flat +0.117 and +0.035 ns, pairs 0.068 ns.
- Release 4.1: top setup +0.288 ns, hold +0.019 ns, own logic 20.624 mW (at most 21.00), whole block 112.63 mW, clock slew 120.4 ps, IR drop 0.129%; flat +0.084 and +0.036 ns, insertion 4.895 ns, skew 0.555 and 0.211 ns, pairs 0.074 and 0.043 ns, no port bit below zero (`runs/budgets_compact.rst`), `res_ready` paths +0.924 and +0.530 ns; spare distances 179.7 and 170.2 um at the top.
- Hand-offs on the layouts of release41-1: `make handoff-eco1` (run handoff-release41-12) holds release 1.2's pin table and pin orders equal to `make handoff`'s (run handoff-release41-10); `make handoff-compact` (run handoff-release41-41) finds every pin of release 4.0 kept in edge, layer, order and position, and writes the power and area tables against 4.0 (Integration, section Releases 1.2 and 4.1). `doc/pin_orders.rst` is written again from the new top's DEF with the same orders.
- The sign-off crossing entry of `core_rdata` now states a true reason in every configuration of a top, and `core_void` has an entry of its own (scheme other, with its reason).
- CI passed on clean clones with an empty HOME: run ci-27 on 52ca01f, the commit of the release run (21 passed, 0 failed, 598 s on 2 threads), run ci-28 on 5f82f5f, the records (21 passed, 0 failed, 308 s on 8 threads), and run ci-29 on 36a3fb6, the release itself with the stronger shift-mode test (21 passed, 0 failed, 293 s on 8 threads).

Open:
- Release 1.2's margins are thin: top setup +0.079 ns, flat setup +0.007 ns on the loader's product path (`tile_x[3]` to `product_z[17]`, its launch clock about 0.56 ns after its capture clock at ss), flat hold +0.009 ns and pairs within 0.097 ns of the 0.1 ns limit (release 1.1: +0.156, +0.063, +0.040 and 0.092 ns).
- Release 4.1's flat setup is +0.084 ns against the target of +0.203 ns (release 4.0: +0.196 ns), on the register file's parity error counter (`u_regs/parity_errors[2]` to `[31]`), and the `res_ready` paths fell to +0.924 and +0.530 ns (4.0: +1.590, +1.383 ns).
- `clk` reaches the registers 0.11 to 0.31 ns later than in release 4.0 and 0.05 to 0.14 ns later than in release 1.1 (Integration, section Releases 1.2 and 4.1); this is reported, not held.
- Global-route overflow over the adjusted capacity is 2,150 gcell edges at the compact top (release 4.0: 1,738), 1,503 in the horizontal layers of the middle strip and 470 in the loader strip (`make compact-congestion`, `doc/images/hsr_top_100mhz_compact_congestion.png`), and 4 in the unchanged partition; detailed routing ends without a violation. The other open items of release 4.0, among them the port-register spread of 0.065 ns, stand for the unchanged partition. No limit was found to misstate the requirements.
- The shift-mode test cannot tell the two halves of each unit's mend apart: the `scan_en` term in `disable iff` alone, or the `scan_en` clear of the arming flag alone, keeps its breaks quiet. The clear matters only for the edges between `scan_en` falling and the core reset reaching a unit, where no break is held. The forced breaks reach the drain and setup of `u_part0` alone, and the bad inputs run seed 1 alone.
- A core reset that meets the `cfg_clk` edge at which the port takes the acknowledge leaves the outcome to `cfg_ack`'s flop, which has a whole `cfg_clk` period to settle. The tests run in RTL simulation and do not see that case.
- The grade levels of releases 2.1, 2.2, 3.0 and 4.0 are no longer built on main. They build from commit 90ad095 (`make release40-layouts`, and `make signoff` in `build/release40/src`), where the metal-only ECO of release 2.2 (`scripts/eco2*.mk`, `flow/eco2.mk`, `flow/hsr_top_eco2/`, `flow/stages/metal_eco*.tcl`) and the layouts of release 3.0 also run; those files stay in the tree outside the build and CI. Release 1.1's layouts build from f6f17d3.

### Compact top, release 4.0

Release 4.0 is the 100 MHz grade with release 3.0's function and netlists on a compact top, 2,172.58 x 1,126.08 um (2,446,499 um2 against 2,674,117), with the partition reshaped at its area and 50% start to 466.90 x 448.80 um (Specification, section Release 4.0: compact top; record Compact top, `runs/compact.rst`). The blocks are `hsr_part_100mhz_compact` and `hsr_top_100mhz_compact` and the configurations `signoff/hsr_part_100mhz_compact.toml` and `signoff/hsr_top_100mhz_compact.toml`. Release 4.0 is commit 90ad095, with its layouts from run release40-1 on dc8a68f; the commits between them change the spare check's chain tracer and its bad inputs, the power table's column names, the hand-off's pin-order switch, records, documents, pictures and run rows, and no input of a synthesis or layout stage.

Closed:
- Both levels read release 3.0's netlists (its own files). The partition is 991 sites by 161 rows at 49.5% and the top's die width comes from the SRAM row with gaps of 60.5 um (30.3 at the ends). The floorplan check holds the die-area goal, the 50% start, channels (20.70 um) and the top's new aspect-ratio line (1.929) on each block's floorplan stage, and fails on stretched outlines (`make floorplan-check-compact`, `make floorplan-bad-outline-compact`, in CI).
- On a clean clone of dc8a68f, `make signoff THREADS=8 SIGNOFF_ARGS=--record` (run release40-1, 103 min 10 s) rebuilt all ten configurations. SIGNOFF PASS for `hsr_part_100mhz_compact` (27 checks) and `hsr_top_100mhz_compact` (29), both in `func` and `shift`, and for the six configurations of releases 1.0 to 2.2; release 3.0's two stay OPEN on their power goals. Releases 1.0 to 3.0 came out equal by SHA-256 to release30-1 (32 DEF, netlist and SPEF files), and release 2.0 builds from 0f6b09e equal to its earlier build (run release20-rebuild-6). `signoff run --release` passes at both new levels (runs part-compact-release40-1 and top-compact-release40-1, 28 and 30 checks). The lock check passes from the work tree (run lock40-1).
- Sign-off figures: partition setup +0.120 ns, hold +0.068 ns, `power_mw` 9.544 mW (at most 9.74); top setup +0.236 ns, hold +0.006 ns, own logic 20.651 mW (at most 21.00), whole block 112.66 mW, clock slew 131.4 ps, IR drop 0.122%.
- Flat: setup +0.196 ns at ss, hold +0.041 ns at ff, insertion 4.731 ns, skew 0.691 and 0.213 ns, pairs 0.064 and 0.037 ns, no port bit below zero (`runs/budgets_compact.rst`), `res_ready` paths +1.590 and +1.383 ns.
- Hold fixes stand at the end point or after the fork by a rule of the new blocks; `make hold-rule-compact` finds no hold cell before a fork with a load under 1.0 ns and none on `res_ready`'s trunk, and fails on its bad fork and trunk inputs.
- Spare check with its distances (97.6 and 197.6 um in the partition, 176.9 and 170.2 um at the top) and its seven bad inputs, now including a chain link through an odd number of inverters.
- Hand-off (`make handoff-compact COMPACT_PIN_ORDER=0`, run handoff-release40-1, 47 files) with both levels' views, spare tables, pins against 3.0 (every pin on its edge and layer, positions listed), the power and area tables against 3.0 and the clock arrival (Integration, section Release 4.0).
- CI passed on clean clones with an empty HOME: run ci-23 on 5dbe80e (18 passed, 6 min 29 s on 4 threads), run ci-24 on dc8a68f (18 passed, 6 min 37 s) and run ci-25 on 79fe37f, the records of the release (18 passed, 5 min 18 s on 6 threads); run ci-26 on 90ad095, the release itself, passed (18 passed, 5 min 41 s), and the commits after it add README text and run rows alone. Release 3.0's checks that the new ones repeat left CI (section Tests).

Open for release 4.0:
- Global-route overflow over the adjusted capacity is 1,738 gcell edges at the top (release 3.0: 5) and 4 in the partition: 1,036 in the horizontal layers of the strip between partitions and SRAMs and 605 in the loader strip, where the strips lost 30 and 33 um of height, each edge listed with its strip in `build/compact/congestion_top.tsv` (`make compact-congestion`) and drawn in `doc/images/hsr_top_100mhz_compact_congestion.png`. Detailed routing ends without a violation. Density caps, other splits of the strips and signals on met5 moved the overflow or cost timing (record Compact top). The die is 2,446,499 um2, within the goal of 2,450,000 but over the plan's aim of about 2,400,000, since 150 um between partitions and SRAMs overflowed by 1,812 to 2,328 edges at placement.
- Flat setup is +0.196 ns against the target of +0.203 ns: release 3.0's record-register loss is fixed at its cause (+0.057 to +0.265 ns on those paths), and the worst path is now `partial_z_low[4]` into `product_z[17]`; delaying that gate as well made the ECO's routes and clocks worse (run compact-7).
- The partition's port registers spread over 0.065 ns at ss against 0.05 (`make port-skew-compact`, a listed miss in `make signoff`); eight tries are in the record Compact top.
- Pins keep their edges and layers, but 13 change their order along their edge against release 3.0 (scan ports among the buses, whose columns follow the outline), so the hand-off's order check fails (run handoff-order-40-1) and the package was written with `COMPACT_PIN_ORDER=0`.
- `cfg_clk` arrives 0.49, 0.29 and 0.20 ns later than in release 3.0 at ss, tt and ff, and `clk` 0.02 to 0.03 ns earlier; these are reported, not held.
- `make signoff` ends with exit status 2: on the partition's port-register spread, and in release40-1 also on the spare check, whose tracer lost two chains that repair carried through a pair of inverters. The fixed check passes on the same layouts (run spare-compact-release40-1). The open items of release 3.0 stand for its own levels. No limit was found to misstate the requirements.

### Power recovery, release 3.0

Release 3.0 is the 100 MHz grade laid out again to cut its logic power, with the CTRL lock of release 2.2 in the RTL (Specification, section Release 3.0: power recovery; record Power recovery). The source is `rtl/` with the three locked patches in `build/lp`, the blocks are `hsr_part_100mhz_lp` and `hsr_top_100mhz_lp`, and the configurations `signoff/hsr_part_100mhz_lp.toml` and `signoff/hsr_top_100mhz_lp.toml`. Release 3.0 is commit 879580e, with its layouts from run release30-1 on 347b06b; the commits between them add records, documents, run rows, the leaf-map generator with its pictures and help text, and no input of a synthesis or layout stage. The commits after it add run rows, README text and the tools' README alone, and CI run ci-22 on f450a4b stands for the head.

Closed:
- Both levels synthesize from the patched copy with the grade's script, constraint sets and 0.3 ns margin, to the netlists of release 2.2 (equal by SHA-256, run lp-synth-1). The lock run and the own FAULT clear bench pass on the copy. Sixteen hand-made mutants of the lock logic are each killed (`make lock-mutants`, in CI), mutant 10 only by the own lock read test (`tests/lock_read_tb.sv`), since the locked bench drives write data 0 on every read; `make lock-mutants-bad` and `make lock-read-bad` fail as they should. No further RTL patch is made.
- The flow's power report (`make power-report`) gives each stage's power by class and unit on the workload's activity, within 1.3% and 0.6% of sign-off on release 2.2's layouts, and fails on a missing, empty or cut activity file (`make power-bad-inputs`). The record Power recovery opens with release 2.2's breakdown, release 2.1's stages and the reachable share.
- The top's leaves take at most 16 flops aimed at 0.2 ns at ss, a sizing stage takes cells one size down where 0.3 ns of setup and 0.35 ns of slew stay, and the ECO sizes every partition's boundary clock again from its third round on. The top's own logic falls from 21.049 to 20.588 mW, and the whole block from 113.05 to 112.60 mW.
- Setup and hold are met at both levels and flat, with no port bit below zero (`runs/budgets_lp.rst`). The top's setup at sign-off is +0.316 ns (release 2.0: +0.277), and the `res_ready` paths +1.688 and +1.219 ns flat. Insertion, skew, pairs, clock slew and IR drop are within their limits (table below). Global-route overflow over the adjusted capacity is 3 gcell edges in the partition and 5 at the top (release 2.2: 3 and 360), each named with its nets in the route stage's congestion report, the top's all in the boundary register columns above the partitions and each one track over with free tracks beside it.
- The spare-cell check passes on both levels with its distances (99.3 and 199.4 um in the partition, 192.9 and 172.2 um at the top); the partition's port registers lie within 0.043 ns at ss (`make port-skew-lp`, which fails at a bound of 0.01 ns).
- Validation refuses a configuration that sets another power corner, window start or mode, and a window end fails the `workload_ns` goal (`make lp-bad-power-config`, `make lp-bad-power-window`).
- On a clean clone of 347b06b, `make signoff THREADS=8 SIGNOFF_ARGS=--record` (run release30-1, 79 min 11 s, exit 0) rebuilt all eight configurations and gave SIGNOFF PASS for `hsr_part` (27 checks), `hsr_top` (29), `hsr_top_eco1` (30), `hsr_part_100mhz` (27), `hsr_top_100mhz` (29) and `hsr_top_100mhz_eco2` (30), and SIGNOFF OPEN on the power goals alone for `hsr_part_100mhz_lp` (26 passed) and `hsr_top_100mhz_lp` (27 passed, the partition's open goal counting at its levels check), both in `func` and `shift`. The own checks, flat timing, records, spare, port-skew and power-window checks passed. Releases 1.0, 1.1, 2.1 and 2.2 came out equal by SHA-256 to release22-1 (24 DEF, netlist and SPEF files), the new partition equal to the grade's, and release 2.0 builds from 0f6b09e equal to its earlier build (run release20-rebuild-5). `signoff run --release` fails at both new levels, on their open power goals (runs part-lp-release30-1 and top-lp-release30-1). The lock check passes from the work tree (run lock30-1).
- The hand-off (`make handoff-lp`, run handoff-release30-1) writes 45 files with no pin, strap, partition-placement or pin-order difference against release 2.2, the spare tables and the power table against 2.2 (Integration, section Release 3.0); its 12 bad inputs fail as they should.
- CI passed on clean clones with an empty HOME: run ci-21 on 347b06b (16 passed, 0 failed, 5 min 21 s on 6 threads) and run ci-22 on f450a4b, after the commit that names release 3.0 (16 passed, 0 failed, 4 min 21 s); the later commits change README text, run rows and the tools' README alone; run ci-20 on b81b9fa had failed on the window-end case, which needs a routed partition and now runs in `make signoff` (section Tests). The checks of released levels that left CI are named in section Tests with where they run.

Open for release 3.0:
- Neither power goal is met: the partition stays at 9.547 mW against 8.59, and the top's own logic is 20.588 mW against 18.94. Both rows stand in `signoff/pending`, so both configurations end SIGNOFF OPEN and `--release` fails at both. Fifteen partition trials and ten top trials are in the record Power recovery. In the partition 94% of the logic is at drive 1, 2,174 of its 2,381 clock sinks sit behind clock gates whose banks spread over most of the core, and the trials that saved up to 0.21 mW broke the 0.05 ns bound on the port registers or made the top's clock arrive 0.2 to 0.28 ns later, so the partition keeps the grade's layout. At the top the broadcast's 192 stage bits span the outer partitions' pins wherever their source stands, and the layout that saved 1.07 mW by the flow's report (run lp-top-try-4, on the partition of lp-try-8) came with a clock arrival 0.25 ns late.
- The `clk` arrival at the block's registers is 4.288 ns at ss, 0.0504 ns later than release 2.2's, just over the 0.05 ns held for the chip's tree (within it at tt and ff); `cfg_clk` arrives 0.22, 0.11 and 0.08 ns later at ss, tt and ff. Every tree of the trials came out late, so the delay at the root had nothing to mend, and the leaf aim applies to both clocks' trees (Integration, section Release 3.0).
- Flat setup at ss is +0.133 ns against +0.203 ns in release 2.2: the loader's `rec_d_c` capture register hangs on a gated leaf 0.63 ns earlier than the `product_y` launch register. No hold cell stands on the `res_ready` net, but no rule of the flow keeps one off it; the plan's rule of hold fixes after the fork is not enforced.
- The open items of releases 2.2, 2.1 and 2.0 stand, apart from the two losses of release 2.1 and the global-route figure above. No limit was found to misstate the requirements.

### Metal-only ECO, release 2.2

Release 2.2 adds LOCK, CTRL bit 2, so that an errant write can no longer turn the store's parity check off (Interface, section Register port). The fix is made in the metal and via layers alone on the routed grade top of release 2.1 (Specification, section Release 2.2: CTRL lock; record Metal-only ECO: CTRL lock, `runs/eco2.rst`). The grade partition, its layout and sign-off are those of release 2.1. Release 2.2 is commit 3cb5656 (tag v2.2 where tags are kept), with its layouts from run release22-1 on b795092; the commits between them add records, documents and run rows, and no input of a synthesis or layout stage.

Closed:
- `eco/eco2.patch` adds the lock to the RTL, the model and the bench; the bench's lock run compares every rule with the model (`FIGURE lock_checks` 46) and reads ID after a locked CTRL. It fails on a copy whose CTRL write ignores the lock (`make eco2-bad-lock`). The FAULT clear bench passes on the patched copy.
- `make eco2` starts only from release 2.1 itself (its sums in the record Spare cells, release 2.1; `make eco2-bad-start` stops on a changed DEF), joins eight spares of island `b4` by query from named registers, proves the edited netlist equal to the resynthesized patched top before routing (8,878 points), routes only the changed nets on met1 to met3 with every other net held, and splices the new shapes in. No cell is added, removed, resized or moved. `doc/images/hsr_top_eco2_change.png` shows the change.
- Only mcon, met1, via, met2, via2 and met3 differ from release 2.1's GDS (`make eco2-masks`, which fails on met4, li1 and a met4 label in its bad inputs). The spare-cell check reads the ECO's list of used spares (8 used, 712 free at the top) and fails on a used spare left out and on a listed spare left tied.
- Every figure of the top and of flat timing is within 5 ps of release 2.1's (table below), and no port bit is below zero.
- On a clean clone of b795092, `make signoff THREADS=8 SIGNOFF_ARGS=--record` (run release22-1, 57 min 40 s, no check failed) rebuilt all six configurations and gave SIGNOFF PASS for `hsr_part` (27 checks), `hsr_top` (29), `hsr_top_eco1` (30), `hsr_part_100mhz` (27), `hsr_top_100mhz` (29) and `hsr_top_100mhz_eco2` (30), the grade levels in `func` and `shift`; the lock check passed from the work tree (run lock22-1). Releases 1.0, 1.1 and 2.1 came out equal by SHA-256 to release21-2 (20 DEF, netlist and SPEF files), and the ECO'd top equal to the trial eco2-try-10. `signoff run --release` passed at `hsr_top_100mhz_eco2` (run top-eco2-release22-1, 31 checks). Release 2.0 builds from 0f6b09e equal to its earlier build (run release20-rebuild-4).
- The hand-off (`make handoff-eco2`, run handoff-release22-1) adds the ECO'd top's views, the change list, the masks that changed and the spare table of what remains, with no pin difference against release 2.1 (Integration, section Release 2.2). CI passed on clean clones with an empty HOME: run ci-18 on b795092 (18 passed, 0 failed, 12 min 47 s on 4 threads) and run ci-19 on 17fec79, the commit that names release 2.2 (18 passed, 0 failed, 11 min 17 s). The commits after 17fec79 add this run row and README text alone.

Open for release 2.2:
- The plan's hold mux, with LOCK at its select and synthesis' next-state gate at its other input, broke the 0.5 ns slew limit wherever it stood, since that gate (an `o22a_1`) lies 122 um from the nearest island. The mux at `check_enable`'s D takes the whole next state instead, selected by the write term gated by LOCK, and the `o22a_1` stays without a load.
- The plan names the six changeable layers in sign-off's `[frozen]` table, but the table holds unchanged what it names, so it names via3, met4, via4 and met5. li1 is left out, as the table counts every new contact's enclosure as an li1 change, and is held by the GDS comparison (XOR 0 on li1).
- Where a branch meets the router's redrawn copy of a net's met4 parts rather than its old wires, a short second path of the same net stays (`net40247`). The equivalence proof before routing runs without the checker's pulse rule, and no drawn mutant lands in the lock logic (15 hand-made ones were caught outside the repository).
- The open items of releases 2.1 and 2.0 stand. `signoff/pending` has no row, and no limit was found to misstate the requirements.

### 100 MHz grade with spare cells, release 2.1

Release 2.1 is the 100 MHz grade laid out again at both levels with spare cells for a metal-only fix (Specification, section Spare cells; record Spare cells, release 2.1, `runs/spares.rst`). Its function, RTL, constraint sets, budgets, configurations, limits, outlines, pins and pin orders are those of release 2.0. The partition holds 16 islands of 16 kit cells on a 4 x 4 grid over the rows above its pass-through band, and the top 45, in its strips, SRAM gaps, edge stages and on both sides of the register-port bridge: 256 and 720 spare cells, with 32 and 90 spare flops, two of them on `cfg_clk`. Release 2.1 is commit e743016 (tag v2.1 where tags are kept), with its layouts from run release21-2 on 306f5f6; the commits between them add documents, records and run rows, and no input of a synthesis or layout stage, and the commits after e743016 change no input of its synthesis or layout stages: run release22-1 rebuilt its layouts equal by SHA-256. A first release run on 8a7bca3 (release21-1, records in 0d8b67b) passed with the top's setup at +0.003 ns, which the ECO fix of 306f5f6 took to +0.185 ns; it is superseded.

Closed:
- The spare stage (`flow/lib/spares.tcl` with each level's `spares.tcl`) runs after global placement, finds its points from the floorplan's objects, fixes and holds the islands, leaves their flops to the tree builder and holds them after it, and stitches them into the chains, never at a chain's end. Three other stage changes followed from runs: the boundary clock tuning takes a clock delay buffer as a group's driver, the grade top keeps a site beside `and2_0`, and the grade top's ECO puts a `clkbuf_2` ahead of the loader's product gate, whose registers the spare flops' tree had left 0.44 ns early against the launching beat gate (top setup +0.003 to +0.185 ns).
- `doc/images/hsr_part_100mhz_spares.png` and `doc/images/hsr_top_100mhz_spares.png` show each level's islands in red with the line of their distance rule (`make spare-maps-grade100` on the layouts of runs spare-part-1 and spare-top-3; the ECO of 306f5f6 moved no island).
- The own spare-cell check (`scripts/spare_check.tcl`) passes on both routed levels in `make signoff` and on the placed partition in CI, and fails on each of its six bad inputs (run spare-bad-2). Worst wire-length distance to an island: 99.3 um above the partition's band (limit 100), 199.4 um in the band (205), 192.0 um at the top (200).
- On a clean clone of 306f5f6, `make signoff THREADS=8 SIGNOFF_ARGS=--record` (run release21-2, 50 min 17 s beside the build of release 2.0, no check failed) rebuilt all five configurations and gave SIGNOFF PASS for `hsr_part` (27 checks), `hsr_top` (29), `hsr_top_eco1` (30), `hsr_part_100mhz` (27) and `hsr_top_100mhz` (29), each grade level in `func` and `shift`; the lock check, not applicable in a clone without the lock beside it, passed at all five from the work tree (run lock21-2). The own checks, spare-cell checks, flat timing, budget and worst-path records and floorplan checks passed. Releases 1.0 and 1.1 came out equal by SHA-256 to release20-2 (their regenerated records differ in dates alone, and the DEFs carry the sums that the pin orders name), and the grade's layouts equal those of the trial runs spare-part-1 and spare-top-4. `signoff run --release` passed at both grade levels (runs part-grade-release21-2 and top-grade-release21-2).
- The hand-off (`make handoff-grade100`, run handoff-release21-2) adds the spare tables of both levels and lists both levels' pins against release 2.0 with no difference. Integration, section Release 2.1, says what a fix may use.
- CI passed on clean clones with an empty HOME: run ci-14 on 8a7bca3 (16 passed, 0 failed, 11 min 27 s on 4 threads) run ci-15 on 0d2a724 (16 passed, 0 failed, 8 min 40 s), run ci-16 on 1f42338, with the six bad inputs of the spare-cell check (16 passed, 0 failed, 9 min 7 s), and run ci-17 on 0c0b36e, the commit that names release 2.1 (16 passed, 0 failed, 9 min 40 s).
- Release 2.0 stays buildable from its commit: `make release20-layouts` exports 0f6b09e into `build/release20/src` and builds its grade layouts there with that commit's Makefile (`make signoff` in that folder signs it off); its netlists and SPEF came out equal by SHA-256 to those of run release20-2 (run release20-rebuild-1).

Open for release 2.1:
- The top's setup slack at ss is +0.185 ns against +0.277 ns in release 2.0 (flat +0.205 against +0.218 ns), on the loader's rebase product adder (`partial_x_high[0]` to `product_x[14]`): with the spare flops in the tree, the loader's beat gate hangs on a leaf buffer in the third SRAM gap that drives 232 fF at 0.363 ns of slew, and the ECO's delay ahead of the product gate wins back 0.18 ns of the 0.27 ns lost.
- The `res_ready` paths of review finding S4 fell to +0.517 and +0.484 ns flat (+0.841 and +1.031 ns in release 2.0), through a hold delay cell that the top's repair put on the `res_ready` input net.
- The partition's setup is +0.278 ns against +0.321 ns, on `scan_in` in `func` as in release 2.0.
- Global-route overflow over the adjusted capacity is 3 gcell edges in the partition and 360 at the top (release 2.0: 4 and 610); no edge is over its tracks, and detailed routing ends without a violation. The target of zero over the adjusted capacity is not met.
- The spare-cell check's distance test has no bad input of its own beyond the island moved into the band; its six bad inputs are an island removed, a spare input untied, an island in the band, a spare flop on a gated clock, a spare flop's `Q` with another load and a spare flop at a chain's end. The first sign-off of the partition with spares (run spare-part-so-1) stopped in lvs with an error of sign-off itself, which the same layout did not give again; its cause was not found.
- Open items of release 2.0 stand: the locked bench's `registers` sweep, the grade's mutant survivors, the grade top's equivalence points on random simulation (64 of 11,597 points in release 2.1, `u_signature.crc` and kin), and the slow-corner wire rules of the estimates before extraction. No fill and no test patterns; SRAM-based figures are estimates. `signoff/pending` has no row, and no limit was found to misstate the requirements.

### 100 MHz grade, release 2.0

Release 2.0 is the 100 MHz grade, `hsr_part_100mhz` and `hsr_top_100mhz` (Specification, section 100 MHz grade): the 1.1 copy with the patch `grade/grade100.patch` at a 10.0 ns core clock, laid out with its own constraint sets and block settings. Release 2.0 is commit 0f6b09e (tag v2.0), and its layouts come from commit ebf4718; the commits between them change records, documents, the budget record's generator and a guard in the router setup that the hand-off needed, which gives every layout stage the same commands. The commits on main after 0f6b09e up to cf2fdb0 add records, documents and run rows alone; from 61b95c7 on, main lays the grade out with spare cells (release 2.1), and release 2.0 is built from its own commit (`make release20-layouts`). On a clean clone of ebf4718, `make signoff THREADS=8 SIGNOFF_ARGS=--record` (run release20-2, 43 min 14 s, exit 0) rebuilt all five configurations and gave SIGNOFF PASS for `hsr_part` (28 checks), `hsr_top` (30), `hsr_top_eco1` (31), `hsr_part_100mhz` (28) and `hsr_top_100mhz` (30), each grade level in its modes `func` and `shift`. The own checks, flat timing, budget records, worst paths and floorplan checks of every top passed. Releases 1.0 and 1.1 came out with DEF, netlists and SPEF equal by SHA-256 to the rebuild of 53b53f3 (run release11-layouts-1) and to the DEF sums that the pin orders name, and the grade's equal those of the trial layout run top-rev-10. `signoff run --release` then passed at both grade levels (runs part-grade-release-1 and top-grade-release-1), and `make handoff-grade100` wrote the package on 0f6b09e (run handoff-release20-1, 42 files, pins listed against release 1.1 with every pin kept on its edge and layer). CI passed on clean clones with an empty HOME (run ci-12 on 1b5062d, 14 passed, 0 failed, 9 min 33 s, and run ci-13 on fb666e9, the same in 9 min 59 s).

The partition's port budgets were revised once, from the first pass's flat timing (run grade-flat-1), by release 1.0's method (Specification, section Grade port budgets), and the budget record `runs/budgets_grade100.rst` gives every port before and after in each instance, with no port bit below zero. Closure fixed four causes, each at its source (record 100 MHz grade, section Closure): the top's repair after the tree, which made no move and now sizes and swaps pins (-0.689 to +0.139 ns after the tree); synthesis, which met the period by 0.03 ns on the adders and now maps with 0.3 ns more setup uncertainty; the routed ECO's boundary clock tuning, which is run again where a block's pairs miss; and a slow trunk net, whose boundary drivers now stand behind a buffer of their own (core-domain skew 0.810 to 0.731 ns). `signoff/pending` has no row.

Open for the grade:
- The partition gave up setup slack against the first pass (+0.321 against +0.599 ns): its worst path is now `scan_in` in `func`, whose revised budget of 7.75 ns follows the top's late scan links. Flat hold is +0.021 ns against +0.061 ns, on `prim_data[11]` into the link input register, whose clock arrives 0.24 ns after the mean at ff.
- The locked bench's `registers` sweep places its fault-clear write by real time, and failed at 10.0 ns with seeds 1 and 3 on the 1.1 copy. The locked bench stays as it is. The own FAULT clear bench (`make own-fault-clear`, Specification, section FAULT clear against a fault of the same cycle) checks the rule cycle by cycle on both copies and is part of CI.
- Grade mutant survivors (4 of 30 and 4 of 20 at the partition, 2 of 30 at the top) have no sharper test. Survivor 29 was traced: it differs only at the first edge of a partition reset, and no port shows it (record Mutant survivors).
- Sign-off's equivalence check of the grade top proves all but 30 of 9,983 compare points, which rest on 20,000 random cycles (`u_loader.product_x` and kin); it passes with that note.
- At placement and global route the flow's wire estimate uses the slow corner's rules at both corners, so the flat figures at ff before extraction are estimates of that kind.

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
| 4.2 | 8f8cb15 | run release42-1 on 719890f | SIGNOFF PASS at all five configurations, the compact top new and the others equal to release41-1; release 4.0 rebuilt and signed off from 90ad095 in the same run; hand-off handoff-release42-41; `make signoff` exits 2 on the listed port-register miss |
| 1.2 and 4.1 | 36a3fb6 | run release41-1 on 52ca01f | SIGNOFF PASS at `hsr_part`, `hsr_top`, `hsr_top_eco1`, `hsr_part_100mhz_compact` and `hsr_top_100mhz_compact`; release 4.0 rebuilt and signed off from 90ad095 in the same run; hand-offs handoff-release41-12 and handoff-release41-41; `make signoff` exits 2 on the listed port-register miss |
| 4.0 | 90ad095 | run release40-1 on dc8a68f | SIGNOFF PASS at `hsr_part_100mhz_compact` and `hsr_top_100mhz_compact` and at the six configurations of releases 1.0 to 2.2, `--release` at both new levels; release 3.0's two OPEN on their power goals; hand-off handoff-release40-1; `make signoff` exits 2 on the listed port-register miss |
| 3.0 | 879580e | run release30-1 on 347b06b | SIGNOFF PASS at the six configurations of releases 1.0 to 2.2; SIGNOFF OPEN at `hsr_part_100mhz_lp` and `hsr_top_100mhz_lp` on their power goals alone, so `--release` fails at both; hand-off handoff-release30-1; release 2.0 is built from 0f6b09e by `make release20-layouts` |
| 2.2 | 3cb5656 (tag v2.2) | run release22-1 on b795092 | SIGNOFF PASS at all six configurations, and `--release` at `hsr_top_100mhz_eco2`; hand-off handoff-release22-1; release 2.0 is built from 0f6b09e by `make release20-layouts` |
| 2.1 | e743016 | run release21-2 on 306f5f6 | SIGNOFF PASS at all five configurations, and `--release` at `hsr_part_100mhz` and `hsr_top_100mhz`; hand-off handoff-release21-2; release 2.0 is built from 0f6b09e by `make release20-layouts` |
| 2.0 | 0f6b09e (tag v2.0) | run release20-2 on ebf4718 | SIGNOFF PASS at all five configurations, and `--release` at `hsr_part_100mhz` and `hsr_top_100mhz`; hand-off handoff-release20-1 |
| 1.1 | f6f17d3 | run release11-1 on 77220ca, rebuilt equal in release11-2 | SIGNOFF PASS `hsr_part`, `hsr_top`, `hsr_top_eco1`, and `--release` at all three; hand-off handoff-eco1-2 |
| 1.0 | 7c704a2 | run release-1 on b2bf531 | SIGNOFF PASS `hsr_part`, `hsr_top`, and `--release` at both |

No commit after 77220ca changes an input of a synthesis or layout stage of releases 1.0 and 1.1 in a way that changes their output. The synthesis script gained an optional argument for the grade's constraint sets (b764f11), the router's setup gained a setting that only the grade top sets (cdeed8e), and the route stage writes its global-route parasitics for flat timing (89815e4). With these, the netlists, DEF and SPEF of both releases came out equal by SHA-256 in runs grade20-2, release20-1 and release20-2. No commit from ebf4718 to cf2fdb0 changes a command of a synthesis or layout stage of release 2.0; 0f6b09e guards a line of the router setup that only the hand-off's scripts reached without a stage. The commits of release 2.1 change the grade's placement, tree and ECO stages and two lines of the layout library that releases 1.0 and 1.1 pass through without effect; their netlists, DEF and SPEF came out equal by SHA-256 in runs release21-1 and release21-2. The commits of release 2.2 add the block `hsr_top_eco2`, its stages and checks, and a choice of final script in `flow/flow.mk` that leaves every other block's stages as they were; releases 1.0, 1.1 and 2.1 came out equal by SHA-256 in run release22-1. The commits of release 3.0 add the blocks `hsr_part_100mhz_lp` and `hsr_top_100mhz_lp` with their files, an optional `recover.tcl` of a block that the tree stage sources after hold repair, router options in the hooks that only these blocks ask for, a formula goal in the floorplan check's reader and constraint-set names in the hand-off that default to the block's; releases 1.0, 1.1, 2.1 and 2.2 came out equal by SHA-256 in run release30-1.

## Targets and results, release 4.2

Every figure comes from the layouts of 719890f in run release42-1 unless another run is named; the sign-off figures are in `runs/signoff.csv`, and the record Compact top, section Release 4.2, gives each beside release 4.1.

| target | specification | release 4.2 | release 4.1 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS in `func` and `shift` | PASS, 29 checks | PASS, 29 checks | release42-1 |
| setup at ss, top and flat | slack >= 0; flat +0.203 ns or better (grade) | +0.286, +0.255 ns | +0.288, +0.084 ns; target not met | release42-1 |
| hold at ff, top and flat | slack >= 0 | +0.020, +0.034 ns | +0.019, +0.036 ns | release42-1 |
| global-route overflow, adjusted capacity | zero, or each edge named with its cause (grade) | 2,150 edges at the top, 4 in the partition, listed by strip; not met | 2,150 and 4; not met | release42-1 |
| partition port bits, flat | none below zero | none | none | release42-1 |
| insertion, skew, pairs | 6.0 ns, 0.8 ns, 0.1 ns | 4.905 ns; 0.554, 0.208 ns; 0.065, 0.048 ns | 4.895 ns; 0.555, 0.211 ns; 0.074, 0.043 ns | release42-1 |
| clock slew, IR drop | 150 ps, 2% / 1% | 125.2 ps, 0.129% | 120.4 ps, 0.129% | release42-1 |
| top's own logic power | at most 21.00 mW (grade) | 20.630 mW | 20.624 mW | release42-1 |
| partition port-register spread at ss | at most 0.05 ns | 0.065 ns; not met | 0.065 ns; not met | release42-1 |
| pins and pin orders | those of release 4.0 | equal | equal | handoff-release42-41 |
| tile period, pass-through latency, signature and lock checks | 208, 6, at least 8, at least 8 | 208, 6, 36, 46 | 208, 6, 36, 46 | release42-1 |

## Targets and results, releases 1.2 and 4.1

Every figure comes from the layouts of 52ca01f in run release41-1 unless another run is named; the sign-off figures are in `runs/signoff.csv`, and the record Core reset and shift-mode mend gives each beside releases 1.1 and 4.0.

| target | specification | release 1.2 | release 4.1 | run |
|---|---|---|---|---|
| register access met by a minimum core reset | completed before it, or carried out once after it and acknowledged after that; read data never loaded while it changes | no failure in 1,450 accesses at 12.0 ns | no failure in 1,210 accesses at 10.0 ns | release41-1 (`make reset-tests`) |
| link beats while the loader is in reset | none transferred | none in 72 resets | none in 60 resets | release41-1 |
| assertions in shift mode | none fires; each still checks functional operation | none of 17 forced breaks fires in four seeds; each fires in functional mode, and each unit's mend taken out alone fails | the same with 20 breaks | reset-tests-2 |
| partition netlists and layouts | unchanged, shown by equivalence | equal by SHA-256, proved against the RTL | the same | release41-1, ci-27 |
| sign-off | SIGNOFF PASS in `func` and `shift` | PASS, 30 checks | PASS, 29 checks | release41-1 |
| setup at ss, top and flat | slack >= 0 | +0.079, +0.007 ns | +0.288, +0.084 ns (target +0.203 not met) | release41-1 |
| hold at ff, top and flat | slack >= 0 | +0.013, +0.009 ns | +0.019, +0.036 ns | release41-1 |
| partition port bits, flat | none below zero | none | none | release41-1 |
| insertion, skew, pairs | 6.0 ns, 0.8 ns, 0.1 ns | 4.355 ns; 0.443, 0.147 ns; 0.097, 0.062 ns | 4.895 ns; 0.555, 0.211 ns; 0.074, 0.043 ns | release41-1 |
| top's own logic power | at most 21.00 mW (grade) | — | 20.624 mW | release41-1 |
| global-route overflow, adjusted capacity | zero, or each edge named with its cause (grade) | — | 2,150 edges at the top, 4 in the partition; not met | release41-1 |
| pins and pin orders | those of the release before | equal to `make handoff`'s | equal to release 4.0's | handoff-release41-12, handoff-release41-41 |
| tile period, pass-through latency, signature and lock checks | 208, 7, at least 8, at least 8 | 208, 6, 36, — | 208, 6, 36, 46 | release41-1 |

## Targets and results, release 4.0

Every figure comes from the layouts of dc8a68f in run release40-1 unless another run is named; the sign-off figures are in `runs/signoff.csv`, and the record Compact top gives each try.

| target | specification | measured | release 3.0 | run |
|---|---|---|---|---|
| top die area | at most 2,450,000 um2, aim about 2,400,000, ratio 1.8 to 2.2 | 2,446,499 um2 (2,172.58 x 1,126.08 um), ratio 1.929; aim not met | 2,674,117 um2 | release40-1 |
| partition die area, start | at most 212,000 um2, 50% | 209,545 um2 (466.90 x 448.80 um), 49.5% | 210,026 um2, 49.3% | release40-1 |
| partition `power_mw` | at most 9.74 mW | 9.544 mW | 9.547 mW | release40-1 |
| top's own logic | at most 21.00 mW | 20.651 mW | 20.588 mW | release40-1 |
| sign-off of both levels | SIGNOFF PASS in `func` and `shift`, `--release` | PASS, 27 and 29 checks; `--release` at both | OPEN on power | release40-1, part- and top-compact-release40-1 |
| setup at ss, partition, top, flat | slack >= 0; flat +0.203 ns or better | +0.120, +0.236 ns; flat +0.196 ns, not met | +0.278, +0.316; +0.133 ns | release40-1 |
| hold at ff, partition, top, flat | slack >= 0 | +0.068, +0.006 ns; flat +0.041 ns | +0.097, +0.056; +0.067 ns | release40-1 |
| partition port bits, flat | none below zero | none (`runs/budgets_compact.rst`) | none | release40-1 |
| channels | at most 30 um | 20.70 um | 20.24 um | release40-1 |
| global-route overflow, adjusted capacity | zero, or each edge named with its cause | 4 and 1,738 edges, listed by strip; not met | 3 and 5 | release40-1 |
| insertion, skew, pairs, clock slew, IR drop | 6.0 ns, 0.8 ns, 0.1 ns, 150 ps, 2% / 1% | 4.731 ns; 0.691, 0.213 ns; 0.064, 0.037 ns; 131.4 ps; 0.122% | 4.542; 0.408, 0.123; 0.030, 0.037; 110.7 ps; 0.121% | release40-1 |
| partition port-register spread at ss | at most 0.05 ns | 0.065 ns; not met | 0.043 ns | release40-1 |
| spare distances | 100 / 205 / 200 um | 97.6 / 197.6 / 176.9 um | 99.3 / 199.4 / 192.9 um | spare-compact-release40-1 |
| hold fixes after the fork | no hold cell before a fork with a setup-critical load, none on `res_ready` | none, at both levels | no rule | release40-1 |
| `clk` and `cfg_clk` arrival at ss, tt, ff | reported against 3.0 | clk 4.259, 2.333, 1.546 ns; cfg_clk 2.450, 1.348, 0.901 ns | 4.288, 2.354, 1.566; 1.961, 1.058, 0.705 ns | handoff-release40-1 |
| pins | same edge, layer and order as 3.0 | edges and layers kept; 13 pins change order; not met | — | handoff-order-40-1 |
| tile period, pass-through latency, signature and lock checks | 208, 6, at least 8, at least 8 | 208, 6, 36, 46 | 208, 6, 36, 46 | release40-1 |

## Targets and results, release 3.0

Every figure comes from the layouts of 347b06b in run release30-1 unless another run is named; the sign-off figures are in `runs/signoff.csv`, and the record Power recovery gives each trial.

| target | specification | measured | release 2.2 | run |
|---|---|---|---|---|
| partition `power_mw`, workload at tt | at most 8.59 mW | 9.547 mW; not met | 9.547 mW | release30-1 |
| top's own logic, `power_mw - macro_power_mw` | at most 18.94 mW | 20.588 mW; not met | 21.049 mW | release30-1 |
| `workload_ns` | at least 81,000 | 81,400 | 81,400 | release30-1 |
| sign-off of both levels | SIGNOFF PASS in `func` and `shift`, `--release` | SIGNOFF OPEN on the power goals alone; `--release` fails on them | PASS | release30-1 |
| setup at ss, top and flat | slack >= 0 | +0.316 ns, flat +0.133 ns | +0.182, +0.203 ns | release30-1 |
| hold at ff, top and flat | slack >= 0 | +0.056 ns, flat +0.067 ns | +0.041, +0.044 ns | release30-1 |
| `res_ready` paths flat at ss | about +0.841, +1.031 ns (release 2.0) | +1.688, +1.219 ns | +0.517, +0.484 ns | release30-1 |
| partition port bits, flat | slack >= 0 | none below zero (`runs/budgets_lp.rst`) | none | release30-1 |
| clock insertion, skew, pairs | <= 6.0, 0.8, 0.1 ns | 4.542 ns; 0.408 and 0.123 ns; 0.030 and 0.037 ns | 4.517; 0.461, 0.140; 0.071, 0.039 | release30-1 |
| clock slew at registers, tt | <= 150 ps | 110.7 ps top, 106.3 ps partition | 111.4, 106.3 ps | release30-1 |
| IR drop | 2% top, 1% partition | 0.121%, 0.040% | 0.118%, 0.040% | release30-1 |
| global-route overflow, adjusted capacity | zero, or each edge named | 3 and 5 gcell edges, named in the route stage's congestion report | 3 and 360 | release30-1 |
| `clk` arrival at ss, tt, ff (hand-off) | within 0.05 ns of release 2.2 | 4.288, 2.354, 1.566 ns; +0.0504 at ss, not met | 4.237, 2.326, 1.548 ns | handoff-release30-1 |
| tile period, pass-through latency, signature and lock checks | 208, 6, at least 8, at least 8 | 208, 6, 36, 46 | 208, 6, 36, 46 | release30-1 |
| pins, pin orders, partition placement | those of release 2.2 | no difference (`pins_against_2.2.tsv`) | — | handoff-release30-1 |
| lock mutants | each killed | 16 of 16 | — | ci-21 |

## Targets and results, release 2.2

Every figure comes from the layouts of b795092 in run release22-1 unless another run is named; the sign-off figures are in `runs/signoff.csv`, and the record Metal-only ECO: CTRL lock gives each beside release 2.1's.

| target | specification | measured | release 2.1 | run |
|---|---|---|---|---|
| sign-off of the ECO'd top | SIGNOFF PASS in `func` and `shift`, `--release` | 30 checks passed; `--release` 31 | — | release22-1, top-eco2-release22-1 |
| lock rules compared with the model | `bench_lock_checks` >= 8 | 46 | — | release22-1 |
| cells added, removed, resized, moved | 0 | 0, 0, 0, 0; 8 spares joined | — | release22-1 |
| layers changed | mcon, met1, via, met2, via2, met3 only | exactly those six; li1 XOR 0 | — | release22-1 (`make eco2-masks`) |
| equivalence before routing | proved | 8,878 points, none open | — | release22-1 (`make eco2-equiv`) |
| setup at ss, top and flat | slack >= 0 | +0.182 ns, flat +0.203 ns | +0.185, +0.205 ns | release22-1 |
| hold at ff, top and flat | slack >= 0 | +0.041 ns, flat +0.044 ns | +0.041, +0.044 ns | release22-1 |
| partition port bits, flat | slack >= 0 | none below zero (`runs/budgets_eco2.rst`) | none | release22-1 |
| clock insertion, skew, pairs | <= 6.0, 0.8, 0.1 ns | 4.517 ns; 0.461 and 0.140 ns; 0.071 and 0.039 ns | 4.512; 0.460, 0.140; 0.070, 0.039 | release22-1 |
| new end points (LOCK, `check_enable`, `core_rdata[2]`) | slack >= 0 | setup +6.952, +5.753, +4.052 ns; hold +0.323, +0.479, +0.335 ns | — | eco2-try-10 (flow's final timing) |
| pins, pin orders, partition placement | those of release 2.1 | no difference (`pins_against_2.1.tsv`) | — | handoff-release22-1 |
| power, bench workload at tt | — | 113.05 mW (estimate) | 113.05 mW | release22-1 |
| spares remaining at the top | — | 712 of 720 | 720 | release22-1 (`make spare-check-eco2`) |

## Targets and results, release 2.1

Every figure comes from the layouts of 306f5f6 in run release21-2 unless another run is named; the sign-off figures are in `runs/signoff.csv`, and the record Spare cells, release 2.1 gives each beside release 2.0's with the cause of every loss over 20 ps.

| target | specification | measured | release 2.0 | run |
|---|---|---|---|---|
| setup at ss, 10.0 ns with OCV | slack >= 0 | partition +0.278 ns, top +0.185 ns; flat +0.205 ns | +0.321, +0.277; +0.218 ns | release21-2 |
| hold at ff | slack >= 0 | partition +0.097 ns, top +0.041 ns; flat +0.044 ns | +0.083, +0.019; +0.021 ns | release21-2 |
| partition port bits, flat, every instance | slack >= 0 | no bit below zero (`runs/budgets_grade100.rst`) | none below zero | release21-2 |
| clock insertion, flat | <= 6.0 ns | 4.512 ns at ss | 5.068 ns | release21-2 |
| core-domain skew, flat | <= 0.8 ns | 0.460 ns at ss, 0.140 ns at ff | 0.731, 0.221 ns | release21-2 |
| boundary register pairs | <= 0.1 ns | 0.070 ns at ss, 0.039 ns at ff | 0.081, 0.047 ns | release21-2 |
| `res_ready` into the output register and the store gate, flat at ss | slack >= 0 | +0.517 ns, +0.484 ns | +0.841, +1.031 ns | release21-2 |
| spare islands | partition 16 on the grid, top at every strip, gap, edge stage and bridge side | 16 and 45 islands, 256 and 720 cells, every island as the table, clear of bands and fences | none | release21-2 (`make spare-check-grade100`) |
| distance to an island, wire length | partition 100 um above the band and 205 um in it, top 200 um | 99.3 and 199.4 um; 192.0 um | none | release21-2 |
| spare flops | ungated leaf or `cfg_clk`, reset tied, never a chain's end | 32; 88 on `clk` and 2 on `cfg_clk`; none at an end | none | release21-2 |
| scan chains | at most 500 flops | partition 297 and 298, top 464 to 465 and 75 (cfg_clk) | 293 to 294; 452 and 73 | release21-2 |
| pins, pin orders, die areas | those of release 2.0 | no difference (`pins_against_2.0.tsv`) | — | handoff-release21-2 |
| power, bench workload at tt | rises by the spares' clock load and leakage | 9.548 mW, 113.05 mW (estimate) | 9.156, 110.4 mW | release21-2 |
| static IR drop | partition 1.0%, top 2.0% | 0.040%, 0.118% (estimate) | 0.040%, 0.121% | release21-2 |
| die area | goals 212,000 and 2,700,000 um2 | 210,026 and 2,674,118 um2, unchanged | the same | release21-2 |
| global-route overflow, adjusted capacity | zero | 3 and 360 gcell edges, none over its tracks; not met | 4 and 610 | spare-part-1, spare-top-3 (the route stage of release21-2) |
| pass-through band, routed track use | beside release 2.0 | 27.4% | 27.2% | `scripts/band_usage.tcl` on release21-2 |
| tile period, pass-through latency, signatures | <= 208, <= 7, >= 8 | 208, 6, 36 | the same | release21-2 |
| mutants, coverage | 85% of 30, 70% of 20; 90% | partition 26 of 30, 16 of 20, 100%; top 28 of 30, 20 of 20, lines 99.7%, branches 99.2% | the same | release21-2 |

## Targets and results, 100 MHz grade (release 2.0)

Every figure comes from the layouts of ebf4718 in run release20-2 unless another run is named; the sign-off figures are in `runs/signoff.csv`.

| target | specification | measured | run |
|---|---|---|---|
| setup at ss, 10.0 ns with OCV | slack >= 0 | partition +0.321 ns, top +0.277 ns; flat +0.218 ns | release20-2 |
| hold at ff | slack >= 0 | partition +0.083 ns, top +0.019 ns; flat +0.021 ns | release20-2 |
| placed setup at ss, before routing | slack >= -0.5 ns | partition -0.093 ns, top -0.217 ns, flat -0.227 ns | part-rev-2, top-rev-2, grade-flat-placed-2 |
| setup after the top's clock tree | within the placed goal of -0.5 ns | +0.139 ns (first pass -0.689 ns) | top-rev-2 |
| flat setup at global route | judged there | +0.196 ns at ss, hold +0.019 ns at ff | grade-flat-grt-1 |
| partition port bits, flat, every instance | slack >= 0 after the revision | no bit below zero (`runs/budgets_grade100.rst`) | release20-2 |
| tile period, 50 primitives | <= 208 cycles | 208 | bench workload |
| pass-through latency | <= 7 cycles | 6 | bench passthrough, `make own-pt-latency-grade100` |
| signatures compared with the model | >= 8 | 36 | bench signature |
| clock insertion, flat | <= 6.0 ns | 5.068 ns at ss | release20-2 |
| core-domain skew, flat | <= 0.8 ns | 0.731 ns at ss, 0.221 ns at ff | release20-2 |
| boundary register pairs | <= 0.1 ns | 0.081 ns at ss, 0.047 ns at ff | release20-2 |
| `res_ready` into the output register and the store gate, flat at ss | slack >= 0 | +0.841 ns, +1.031 ns | release20-2 |
| static IR drop | partition 1.0%, top 2.0% | 0.040%, 0.121% (estimate, 9.6 mW an SRAM) | release20-2 |
| die area | goals 212,000 and 2,700,000 um2 | partition 210,026 um2 (501.40 x 418.88 um), top 2,674,118 um2 (2,307.82 x 1,158.72 um) | release20-2 |
| cells at synthesis | partition 32,000, top 20,000 at most | 6,954 and 6,907 (6,899 by the sign-off's own count) | synth-grade-3, release20-2 |
| scan chains | at most 500 flops | partition 293 to 294, top 452 and 73 (cfg_clk) | release20-2 |
| mutants, coverage | 85% of 30, 70% of 20; 90% | partition 26 of 30, 16 of 20, lines and branches 100%; top 28 of 30, 20 of 20, lines 99.7%, branches 99.2% | release20-2 |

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
| `make ci` | the checks of the compact grade, the reset tests and the lock: the reset and shift-mode tests of both lines with their bad inputs, the 83.3 MHz partition's proof against the RTL, sign-off's lock, design, bench, coverage and mutants on both compact levels, the compact partition through placement with its gate and its equivalence with the RTL, the early sign-off of both compact levels, the floorplan checks on each block's floorplan stage with their stretched outlines, the spare-cell check on the placed partition with its seven bad inputs, the hold rule's bad fork input, the FAULT clear bench on release 3.0's copy with its bad input, the lock mutants and the own lock read test with their bad inputs, and the refusal of power settings in the configurations of releases 3.0 and 4.0 (section Tests) |
| `make signoff` | the current levels of both lines (`hsr_part`, `hsr_top`, `hsr_top_eco1`, `hsr_part_100mhz_compact`, `hsr_top_100mhz_compact`) from a clean checkout to GDS and views, the sign-off command on each of their five configurations (`SIGNOFF_ARGS=--record` records the figures), release 4.0's layouts and sign-off from commit 90ad095, the own checks, flat timing, the budget and worst-path records of each top, the frozen-exception, spare, port-skew and hold-rule checks, the reset tests and the power and area tables of release 4.2 against 4.0 |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlist, DEF, SPEF at each corner, source and expanded SDC of both modes, pin tables, the budget record, the pin orders and a manifest, in `build/handoff/` |
| `make handoff-eco1` | the same package for release 1.2 in `build/handoff-eco1/`, with the ECO'd top's pin table and pin orders held to those of `make handoff`; needs `make handoff` and `make flat-record-eco1` first |
| `make handoff-grade100` | the package of the 100 MHz grade (release 2.1) in `build/handoff-grade100/`, from the grade's layouts, with the spare tables of both levels and both levels' pins listed against release 2.0 in `pins_against_2.0.tsv`, where no difference is allowed; needs `make release20-layouts` and `make flat-record-grade100` first |
| `make release20-layouts` | release 2.0 built from its own commit, 0f6b09e: `git archive` of that commit into `build/release20/src`, then its own `make synth-grade100` and grade layouts there (about 10 minutes on 4 threads); the full sign-off of release 2.0 is `make signoff` in that folder |
| `make spare-check-grade100` | the own spare-cell check on the routed grade levels (part of `make signoff`); `spare-check-placed-grade100` and `spare-bad-inputs-grade100` run it on the placed partition and on six bad inputs, in CI |
| `make handoff-lp` | the package of release 3.0 in `build/handoff-lp/`, with both levels' pins listed against release 2.2 in `pins_against_2.2.tsv`, where no difference is allowed, the spare tables and `power_against_2.2.tsv`; needs `make signoff` and `make flat-record-lp` first |
| `make handoff-compact` | the package of release 4.2 in `build/handoff-compact/`, with both levels' pins listed against release 4.0 in `pins_against_4.0.tsv`, where every pin must keep its edge, layer and order (`COMPACT_PIN_ORDER=0` leaves the order to that listing), the spare tables and `power_against_4.0.tsv` and `area_against_4.0.tsv`; needs `make signoff` first |
| `make release40-layouts`, `make release40-signoff` | release 4.0 built and signed off from its own commit, 90ad095, in `build/release40/src`; `make signoff` in that folder builds and signs off releases 1.0 to 4.0 as they were released |
| `make reset-tests`, `make reset-tests-bad` | the register access and link tests against a minimum core reset and the shift-mode assertion test, on the 1.1 copy at 12.0 ns and the grade's copy at 10.0 ns, and the same on copies with each defect or fault put back, where each must fail |
| `make compact-area`, `make compact-congestion`, `make compact-congestion-roots`, `make compact-leaf-map` | area by strip and unit against release 4.0, global-route overflow by strip with its pictures, the nets on the middle strip's over-capacity edges by the register that roots them, and the top's clock leaves, of the compact top |
| `make power-report POWER_BLOCK=... POWER_STAGE=...` | the flow's power by class and unit at a layout stage, on the workload's activity; `make power-table-lp` gives both levels against release 2.2 |
| `make lock-mutants`, `make lock-read` | the lock logic's hand-made mutants, each of which the bench or the own lock read test must kill, and that test alone |
| `make help` | every other target |

`build/` may be a link to a folder elsewhere; everything in it is rebuilt from the committed files. A stage is redone when the content of its inputs changes.

Required tools: the installed sign-off command, `signoff`, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools named with their versions in `tools/README.rst`, which also says which tool runs each step. OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the testbench inside the sign-off command. The PDK is sky130A under `$PDK_ROOT`, with the OpenROAD flow's sky130hd platform under `$FLOW_HOME` for tracks, RC rules and layer maps.

## Tests

`.ci/run` runs `make ci`, which runs the checks of the compact grade, the reset and shift-mode tests of both lines with their bad inputs (`make reset-tests`, `make reset-tests-bad`), the 83.3 MHz partition's proof against the RTL and the lock, goes on past a failure and fails at the end. Release 3.0's placement, equivalence, early sign-off, floorplan and spare checks left CI with release 4.0, since the compact levels' checks repeat them on the same netlists, and run in `make signoff` with the release run's SHA-256 equality. Each check of the released levels that CI ran up to release 2.2 now runs in `make signoff`, which the release run makes on a clean clone, and repeats what sign-off's lock check and the release run's SHA-256 equality already hold: the RTL, bench and model of every release are locked, and the layouts of releases 1.0, 1.1, 2.1 and 2.2 are rebuilt equal to their release runs.

| check that left CI | what it checked | where it runs instead |
|---|---|---|
| `signoff-ci`, `signoff-ci-grade100`, `signoff-ci-eco2` | lock, design, bench, coverage and mutants of releases 1.0, 1.1, 2.1 and 2.2 | every check of each configuration in `make signoff` |
| `layout-place`, `layout-place-grade100` | both earlier partitions through placement with the gate | the full layouts in `make signoff`, with the DEF sums compared |
| `equiv-part-grade100` | the placed grade partition against its RTL | the compact partition's proof in CI, which holds the same netlist; `equiv-part` is back in CI |
| `signoff-early`, `signoff-early-grade100` | constraints and taps before routing | sign-off's full runs in `make signoff` |
| `floorplan-check`, `floorplan-check-grade100`, `floorplan-bad-outline-grade100` | floorplan targets of the earlier partitions, and the stretched outline | `layout-check` of every block in `make signoff`; the stretched outline of release 3.0 in CI |
| `own-fault-clear` (1.1, grade and 2.2 copies) | the FAULT clear bench | `own-fault-clear-lp` in CI on the copy of release 3.0, which holds the same `hsr_regs` with the lock; the other copies by `make own-fault-clear` |
| `spare-check-placed-grade100`, `spare-bad-inputs-grade100` | the spare-cell check of release 2.1 | `spare-check-grade100` in `make signoff`; the placed partition of release 3.0 and the six bad inputs in CI |
| `eco2-bad-lock` | the lock run on a copy whose CTRL write ignores the lock | `make signoff`, beside the sixteen lock mutants in CI |
| `signoff-ci-lp`, `layout-place-lp`, `equiv-part-lp`, `signoff-early-lp` | lock, design, bench, coverage and mutants, placement, equivalence and early sign-off of release 3.0 | the same checks of the compact levels on release 3.0's netlists in CI; every check of release 3.0's configurations in `make signoff` |
| `floorplan-check-lp`, `floorplan-bad-outline-lp` | the floorplan targets of release 3.0's partition and its stretched outline | `layout-check` of every block in `make signoff`; the compact levels' floorplan checks and stretched outlines in CI |
| `spare-check-placed-lp`, `spare-bad-inputs-lp` | the spare check on release 3.0's placed partition and its bad inputs | `spare-check-lp` in `make signoff`; the compact partition and the seven bad inputs in CI |

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `hsr_pkg.sv` first |
| `model/`, `tb/` | reference model and self-checking testbench (eleven runs) |
| `tests/` | benches of the own checks (scan shift, four-state reset check, the FAULT clear against a fault of the same cycle, the lock read test, the register access and link against a core reset, the assertions in shift mode), the lock mutants, the reset tests' defect patches and the trace wrapper of the locked bench |
| `constraints/` | constraint sets by level and mode |
| `flow/` | layout flow: stage drivers, library and per-block scripts |
| `scripts/` | floorplan check, trace comparison, flat timing, clock targets, budget record, worst paths, scan shift, pin tables and pin orders, hand-off, the spare-cell check with its bad inputs and maps, the pass-through band's track use, the global-route overflow by strip and by the nets' root registers, the builds of releases 2.0 and 4.0 from their commits |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration |
| `runs/` | runs table, run records, budget record, worst-path record, recorded sign-off figures, and in `runs/flat-before/` and `runs/flat-before-grade100/` the tables of the flat runs that the budget revisions of release 1.0 and of the grade came from |
| `grade/` | the 100 MHz grade's patch of the 1.1 copy |
| `tools/` | tool command lines, synthesis script and hooks |

## RTL freeze

The RTL was frozen at commit c0efad6. Since then `rtl/` has changed once, by the core reset and shift-mode mend of commit 1651d06, whose reasons are the failing tests of `make reset-tests`. Later RTL changes need a reason from a report, a review or a failing test, given in their commit message. Coverage is part of CI from the freeze on.

The RTL of the 100 MHz grade was frozen at commit dc2744b, with `grade/grade100.patch` unchanged since. At the freeze the grade synthesizes to 6,902 cells for `hsr_part_100mhz` and 6,874 for `hsr_top_100mhz` (run grade-synth-2), and its outlines are 501.40 x 418.88 um (210,026 um2) and 2,307.82 x 1,158.72 um (2,674,115 um2); these are the die-area goals that closure holds. The grade patch changed since only by that mend, in its copies of the loader, merger, setup and top. Later changes to the grade patch need a reason from a report, a review or a failing test, given in their commit message.
