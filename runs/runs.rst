Runs
====

Each row is a run that decided something, failed runs included. Slack and hold are in ns, overflow is the number of gcell edges over the adjusted capacity after the last global routing pass, and the violation count is that of the router's detailed route unless the row says otherwise. A dash marks a figure that the run does not make. Runs whose logs were later overwritten by a run of the same stage keep the figures noted when they were made, and say so. The records named in the last column give the failing lines, the cause and the fix.

.. list-table::
   :header-rows: 1
   :widths: 8 9 14 7 7 5 7 6 7 12 18

   * - run
     - date, commit
     - what was run
     - stage
     - WNS, ss
     - TNS, ss
     - hold, ff
     - overflow
     - violations
     - area
     - outcome
   * - synth-1
     - 2026-12-22, RTL of 145cc63
     - first synthesis of both levels at LANES = 8 (``make synth``), with the synthesis script later committed in 2e74ecd
     - synthesis
     - -0.677 partition, -2.850 top, ideal clocks, before repair
     - -16.602, -82.865
     - —
     - —
     - —
     - partition 6,347 cells, 2,474 flops, 80,515 um2; top 5,275 cells with the 8 macros, 2,699 flops
     - LANES stays at 8, outline sized from the counts. Record First synthesis and lane count.
   * - part-layout-1
     - 2026-12-22, b9ab83a
     - first pass of the partition through the layout flow to GDS and views
     - GDS, views
     - +0.30
     - not noted
     - +0.09
     - not noted
     - 0
     - die 491.28 x 410.72 um
     - reached GDS and views. Logs overwritten, figures as noted at the time.
   * - top-place-1
     - 2026-12-22, d24ed06
     - top floorplan and placement on the partition's views
     - placement
     - +0.177, before the clock tree
     - not noted
     - -0.006
     - 39, after placement
     - —
     - die 2,267.34 x 1,150.56 um
     - reached placement. Logs overwritten, figures as noted at the time.
   * - part-signoff-1
     - 2026-12-22 23:17, d24ed06
     - first full sign-off of the partition (``signoff run signoff/hsr_part.toml``)
     - sign-off
     - +0.544
     - —
     - -0.020, shift mode
     - —
     - 0, and 0 DRC
     - die 201,779 um2
     - FAIL. 23 checks passed, gatesim, slack, electrical and record failed, mutants open at 25 of 30. Record Partition sign-off, first run and its fixes.
   * - gatesim-fix
     - 2026-12-22 23:20, c0efad6
     - gate-level simulation of the partition alone (``--only gatesim``), after the assertions were made to wait for a reset held four cycles
     - sign-off, gatesim only
     - —
     - —
     - —
     - —
     - —
     - —
     - PASS. ``+test=workload`` on the synthesized and final netlists from seeds 1 to 3 and from all ones.
   * - mutants-1
     - 2026-12-22 23:09, work tree of 7d58015
     - CI's sign-off job (``--only lock,design,bench,mutants``) with the early bench
     - RTL simulation
     - —
     - —
     - —
     - —
     - —
     - —
     - partition 25 of 30 mutants caught (83.3%, at least 85% needed), top 23 of 30. Earlier draws at 22:49 and 22:57 caught 25 of 30 at the top. Record Mutant survivors.
   * - own-1
     - 2026-12-22 23:24, work tree of de1a493
     - the project's own checks (``make own-checks``) and their bad inputs (``make own-bad-inputs``), on the routed partition and the placed top of the time
     - scan shift, four-state and pass-through simulation
     - —
     - —
     - —
     - —
     - —
     - —
     - 3 passed, 0 failed. All 40 chains (12,595 flops) flushed without a miss, no control output unknown after reset, pass-through latency 6 cycles. Each check failed on its bad input.
   * - flat-1
     - 2026-12-22 23:43, ca7f0a4, on a route of the top made before 027e94b
     - flat timing and clock targets across both levels at ss and ff (``make flat``)
     - flat timing
     - +0.057
     - 0.000
     - +0.061
     - —
     - —
     - —
     - timing PASS at ss and ff. Clock targets FAIL, boundary pairs within 0.155 ns at ss (0.1 ns allowed), 0.059 ns at ff. Record Boundary clock offsets.
   * - mutants-2
     - 2026-12-22 23:59, 8512ea3
     - mutants of both levels with all ten bench runs (``--only mutants``)
     - RTL simulation
     - —
     - —
     - —
     - —
     - —
     - —
     - partition 26 of 30 caught (86.7%), which passes, top 25 of 30 (83.3%), open. Record Mutant survivors.
   * - ci-1
     - 2026-12-23 00:16, clean clone of 7b1f6b9
     - CI rehearsal (``make ci``)
     - partition placement, equivalence, early sign-off
     - —
     - —
     - —
     - —
     - —
     - —
     - 6 passed, 0 failed. Partition mutants pass, top mutants open at 25 of 30, placed partition proved equivalent to the RTL.
   * - part-layout-2
     - 2026-12-23 00:02, 027e94b
     - partition layout flow to GDS and views, with port buffers (``make layout-views BLOCK=hsr_part``)
     - GDS, views
     - +0.404
     - 0.000
     - +0.091
     - 7
     - 0, and 0 antenna
     - die 491.28 x 410.72 um, 57.1%
     - views used by the top. None of the overflowed edges lies in the pass-through band.
   * - top-route-1
     - 2026-12-23 00:18, 027e94b
     - top clock tree, route, three ECO rounds, final stage and GDS (``make layout-gds BLOCK=hsr_top``), then sign-off checks of the routed top one group at a time
     - GDS
     - +0.045 flow, +0.192 sign-off
     - 0.000
     - +0.049 flow, +0.045 sign-off
     - 3, against 1,124 on a route before the fixes, whose log was overwritten
     - 0, and 0 antenna
     - die 2.609 mm2, 10,782 placed cells, 66.9%
     - routed checks PASS, static IR drop 0.099% on VGND and 0.081% on VPWR. Record Top route, antenna and ECO.
   * - flat-2
     - 2026-12-23 00:25, 027e94b
     - flat timing, clock targets and budget record on the routed databases of both levels (``make flat``, ``make flat-record``)
     - flat timing
     - +0.045
     - 0.000
     - +0.050
     - —
     - —
     - —
     - timing PASS, every partition port nonnegative in all four instances. Clock targets FAIL, boundary pairs within 0.221 ns at ss, 0.037 ns at ff. Record Boundary clock offsets.
   * - part-signoff-2
     - 2026-12-23 00:27, 027e94b
     - full sign-off of the partition (``signoff run signoff/hsr_part.toml -j 8 --record``), 2 min 37 s
     - sign-off
     - +0.583
     - —
     - +0.094
     - —
     - 0, and 0 DRC
     - die 201,779 um2, 7,883 placed cells, 57.1%
     - FAIL. 26 checks passed, gatesim failed from the all-ones start in all 20 runs. Static IR drop 0.033% and 0.032%. Record Full sign-off of both levels.
   * - top-signoff-1
     - 2026-12-23 00:34, 027e94b with the bench's eleventh run (``+test=planes``) in the work tree, not yet committed
     - full sign-off of the top (``signoff run signoff/hsr_top.toml -j 8 --record``), 7 min 0 s
     - sign-off
     - +0.192
     - —
     - +0.045
     - —
     - 0, and 0 DRC, 0 antenna
     - die 2.609 mm2, 10,782 placed cells, 66.9%
     - FAIL. 26 checks passed, mutants (28 of 30 caught, the pending row left over), gatesim, lvs and levels failed. Record Full sign-off of both levels.
   * - part-signoff-3
     - 2026-12-23 01:28, 9d3df10
     - full sign-off of the partition with the planes run and the bench's reset start fixed
     - sign-off
     - +0.583
     - —
     - +0.094
     - —
     - 0, and 0 DRC
     - die 201,779 um2, 7,883 placed cells, 57.1%
     - PASS, 27 checks.
   * - top-signoff-2
     - 2026-12-23 01:33, 9d3df10
     - full sign-off of the top after the pair-by-pair clock tuning
     - sign-off
     - +0.226
     - —
     - +0.059
     - —
     - 0, and 0 DRC
     - die 2.609 mm2, 11,083 placed cells, 67.0%
     - FAIL, 28 checks passed. clocks: 12 of 2699 register clock pins over 150 ps at tt (211.53 ps at ``part_reset_n[1]``); electrical: 2 pins over 0.5 ns at ss (0.5106 ns). Record Boundary clock offsets.
   * - flat-3
     - 2026-12-23 01:09, 9d3df10
     - ``make flat`` on the tuned top
     - flat timing
     - +0.057
     - —
     - +0.059
     - —
     - —
     - —
     - PASS. Boundary pairs 0.088 ns at ss, 0.062 ns at ff, 0 of 984 over. Record Boundary clock offsets.
   * - flat-4
     - 2026-12-23 02:45, 19e159d
     - ``make flat`` and ``make flat-record`` after the slew fixes
     - flat timing
     - +0.082
     - —
     - +0.061
     - —
     - —
     - —
     - PASS. Insertion 4.487 ns, skew 0.382 ns at ss and 0.168 ns at ff, boundary pairs 0.100 ns at ss and 0.046 ns at ff, no partition port bit below zero.
   * - part-signoff-4
     - 2026-12-23 02:51, 19e159d
     - full sign-off of the partition (``signoff run signoff/hsr_part.toml -j 12 --record``)
     - sign-off
     - +0.583
     - —
     - +0.094
     - —
     - 0, and 0 DRC
     - die 201,779 um2, 7,883 placed cells, 57.1%
     - SIGNOFF PASS, 27 checks. IR drop 0.033%.
   * - top-signoff-3
     - 2026-12-23 02:55, 19e159d
     - full sign-off of the top (``signoff run signoff/hsr_top.toml -j 12 --record``)
     - sign-off
     - +0.182
     - —
     - +0.055
     - 3 gcell edges, one track each, after placement
     - 0, and 0 DRC
     - die 2.609 mm2, 11,186 placed cells, 67.0%
     - SIGNOFF PASS, 30 checks. Clock pin slew 134.16 ps at tt, IR drop 0.104% (estimate), 86.8 mW. Record Full sign-off of both levels.
   * - ci-2
     - 2026-12-23 01:54, c583c4a
     - ``.ci/run`` on a clean clone with an empty HOME, 4 threads
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "6 passed, 0 failed" in 4 min 0 s, coverage included, the top's early run with the placed partition's views.
   * - flat-5
     - 2026-12-23 03:52, layouts of 19e159d, scripts of 21a4a4a
     - flat timing with the top-side figure of every partition port bit (``make flat-timing``), the source of the budget revision
     - flat timing
     - +0.082
     - —
     - +0.061
     - —
     - —
     - —
     - PASS, the same figures as flat-4. Tables kept in ``runs/flat-before/``. Record Budget revision and closure.
   * - paths-1
     - 2026-12-23 04:01, layouts of 19e159d
     - worst path of each class at each level and flat (``make worst-paths``)
     - timing
     - +0.082 flat
     - —
     - +0.061 flat
     - —
     - —
     - —
     - every class named, no endpoint below zero. Superseded by paths-2.
   * - mutants-3 to mutants-6
     - 2026-12-23 03:52 to 04:09, 33e5298
     - mutants of both levels, default draw and seeds 2 and 3, then bench, coverage and mutants with the default draw
     - RTL simulation
     - —
     - —
     - —
     - —
     - —
     - —
     - default draw and seed 2 pass at both levels, seed 3 catches 25 of 30 at both. Record Mutant survivors.
   * - part-layout-3
     - 2026-12-23 04:38, content of 6c2971e
     - partition with the revised constraint set, its tree held to 50 ps, estimates on the slow corner's extraction rules, to GDS and views
     - GDS, views
     - +0.664 flow
     - 0.000
     - +0.124 flow
     - —
     - 0
     - die 491.28 x 410.72 um
     - port registers within 0.048 ns at ss. Record Budget revision and closure.
   * - top-branch-1 to top-branch-4
     - 2026-12-23 04:00 to 04:15, trial scripts not committed
     - top with one clock branch per partition built by the tree builder, routed and extracted by the flow
     - route
     - +0.16 to +0.26, global route
     - —
     - —
     - —
     - —
     - —
     - not adopted, pairs up to 0.44 ns at ss. Record Boundary clock offsets.
   * - top-layout-3
     - 2026-12-23 04:38, content of 6c2971e
     - top on the views of part-layout-3 to GDS, with the short routed repair
     - GDS
     - +0.176 flow
     - 0.000
     - +0.052 flow
     - —
     - 0
     - die 2267.34 x 1150.56 um
     - repair rounds 583, 14, 0 cells, no pin above 90% of the slew limit. Record Budget revision and closure.
   * - flat-6
     - 2026-12-23 04:38, content of 6c2971e
     - flat timing and clock targets on part-layout-3 and top-layout-3, budget record
     - flat timing
     - +0.260
     - 0.000
     - +0.051
     - —
     - —
     - —
     - PASS. Boundary pairs 0.097 ns at ss and 0.051 ns at ff, insertion 4.101 ns, no partition port bit below zero after the revision.
   * - part-signoff-5
     - 2026-12-23 04:40, content of 6c2971e
     - full sign-off of the partition (``-j 6``), 2 min 57 s
     - sign-off
     - +0.807
     - —
     - +0.119
     - —
     - 0, and 0 DRC
     - die 201,779 um2, 109,676 um2 of cells
     - FAIL on record alone (cell area and power moved by over 2%), 28 passed. A trial with ``--release`` gave the same.
   * - top-signoff-4
     - 2026-12-23 04:47, content of 6c2971e
     - full sign-off of the top (``-j 8``), 5 min 15 s
     - sign-off
     - +0.422
     - —
     - +0.051
     - —
     - 0, and 0 DRC
     - die 2.609 mm2
     - FAIL on record (moved figures) and levels (the partition's verdict), 29 passed.
   * - own-6
     - 2026-12-23 04:48, content of 6c2971e
     - ``make own-checks`` on part-layout-3 and top-layout-3
     - scan shift, four-state and pass-through simulation
     - —
     - —
     - —
     - —
     - —
     - —
     - 3 passed, 0 failed, pass-through latency 6 cycles.
   * - paths-2
     - 2026-12-23 04:49, content of 6c2971e
     - ``make worst-paths`` on part-layout-3 and top-layout-3
     - timing
     - +0.260 flat
     - —
     - +0.051 flat
     - —
     - —
     - —
     - worst setup flat inside the loader (``tile_y[3]`` to ``product_y[16]``). Record Worst path of each class.
   * - handoff-1
     - 2026-12-23 04:16, layouts of 19e159d, work tree of 33e5298
     - ``make handoff HANDOFF_RUN=handoff-1`` with the expanded constraint sets and their checks
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - 34 files, every expanded set within 5 ps of its source set at ss, tt and ff, each bad input failed (``make handoff-bad-inputs``).
   * - ci-3
     - 2026-12-23 05:04, b2bf531
     - ``.ci/run`` on a clean clone with an empty HOME, 4 threads
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "6 passed, 0 failed" in 3 min 50 s.
   * - release-1
     - 2026-12-23 05:04, clean clone of b2bf531, empty build folder
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, 13 min 25 s
     - sign-off, own checks, flat timing
     - +0.807 partition, +0.422 top, +0.260 flat
     - 0.000
     - +0.119 partition, +0.051 top, +0.051 flat
     - —
     - 0, and 0 DRC
     - die 201,779 and 2,608,711 um2
     - all passed: sign-off runs part-signoff-6 and top-signoff-5, own checks, flat timing and clock targets (pairs 0.097 ns at ss), budget record, worst paths, floorplan checks. Figures equal to those of flat-6, part-signoff-5 and top-signoff-4.
   * - part-signoff-6
     - 2026-12-23 05:08, b2bf531
     - sign-off of the partition within release-1, with ``--record``
     - sign-off
     - +0.807
     - —
     - +0.119
     - —
     - 0, and 0 DRC
     - die 201,779 um2, 8,032 placed cells, 58.8%
     - SIGNOFF PASS, 28 checks. IR drop 0.034%, 7.44 mW.
   * - top-signoff-5
     - 2026-12-23 05:11, b2bf531
     - sign-off of the top within release-1, with ``--record``
     - sign-off
     - +0.422
     - —
     - +0.051
     - —
     - 0, and 0 DRC, 0 antenna
     - die 2.609 mm2, 10,138 placed cells, 66.9%
     - SIGNOFF PASS, 30 checks with the partition's verdict. IR drop 0.102% (estimate), 88.0 mW.
   * - handoff-2
     - 2026-12-23 05:20, layouts of release-1
     - ``make handoff HANDOFF_RUN=release-1``
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - FAIL. The top's expanded sets at ss differed from the source sets by up to 6.3 ps on the ``prim_*`` ports, over the 5 ps allowed, because one copy for three corners named one reference register for all. Each set is now expanded at each corner.
   * - part-release-1, top-release-1
     - 2026-12-23 05:18, layouts of release-1
     - ``signoff run signoff/NAME.toml --release``
     - sign-off
     - +0.807, +0.422
     - —
     - +0.119, +0.051
     - —
     - 0
     - —
     - SIGNOFF PASS at both levels, 29 and 31 checks with record.
   * - handoff-3
     - 2026-12-23 05:27, clean clone at v1.0 (7c704a2), layouts of release-1
     - ``make handoff HANDOFF_RUN=handoff-3``, then ``make handoff-bad-inputs``
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - 41 files with their SHA-256 in the manifest, work tree clean. All 12 expanded sets within 3.0 ps of their source sets at ss, tt and ff. Each of the 8 checks failed on its bad input. No layout stage ran.
   * - eco-insert-1
     - 2026-12-23 05:32, layouts of release-1 with a trial repair script, not committed
     - routed repair whose first round also adds and raises clock buffers, then ``make flat``
     - flat timing
     - —
     - —
     - —
     - —
     - —
     - —
     - FAIL, boundary pairs 0.113 ns at ss. Not adopted. Record Boundary clock offsets.
   * - ci-4
     - 2026-12-23 05:30, 0d9d2db
     - ``.ci/run`` on a clean clone with an empty HOME, 4 threads
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "6 passed, 0 failed" in 4 min 6 s.
   * - ci-5
     - 2026-12-23 05:41, 0d9d374
     - ``.ci/run`` on a clean clone with an empty HOME, 4 threads
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "6 passed, 0 failed" in 4 min 1 s.
   * - top-layout-3a
     - 2026-12-23 04:16, work tree of 6d7fe7c with the estimate change
     - partition with the revised set and its first tree (150 ps), top on its views to GDS with the short routed repair, then ``make flat``
     - flat timing
     - +0.175
     - 0.000
     - +0.055
     - —
     - 0
     - —
     - FAIL, boundary pairs 0.128 ns at ss (0.058 ns at ff), every pair of ``u_part0`` shifted alike. The partition's port registers spread 0.16 ns at ss, and its tree is now held to 50 ps. Record Budget revision and closure.
   * - skew-trial-1
     - 2026-12-23 04:45, content of 6c2971e with the top's skew bound at 80 ps, not committed
     - top to GDS and ``make flat`` with a tighter skew bound on the top's tree
     - flat timing
     - +0.260
     - 0.000
     - +0.051
     - —
     - —
     - —
     - the same tree and figures as top-layout-3 (pairs 0.097 ns at ss), since the bound does not bind a tree whose skew is on purpose. Not adopted. Record Budget revision and closure.
   * - ci-6
     - 2026-12-23 05:45, 1f58fa2
     - ``.ci/run`` on a clean clone with an empty HOME, 4 threads
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "6 passed, 0 failed" in 3 min 46 s.
   * - eco1-function-1
     - 2026-12-23, working tree
     - ``signoff run signoff/hsr_top_eco1.toml --only lock,design,bench,coverage,mutants`` on the patched copy
     - RTL
     - —
     - —
     - —
     - —
     - —
     - —
     - all passed; 36 signatures compared; mutants 2 survivors in the partition (record ECO 1)
   * - eco1-layout-1, 2
     - 2026-12-23, working tree
     - ECO stage, new scan flops under grid via stacks; wires over the box taken up
     - 4_eco
     - —
     - —
     - —
     - —
     - —
     - —
     - placement check: 44 and 42 flops blocked; via columns kept free since (record ECO 1)
   * - eco1-layout-3
     - 2026-12-23, working tree
     - cells at their neighbours' mean, 892 nets taken up
     - 4_eco
     - —
     - —
     - —
     - 5,986 tracks
     - 8,339
     - —
     - stopped, packed box (record ECO 1)
   * - eco1-layout-4 to 6
     - 2026-12-23, working tree
     - global placer spread, FIFO head taps, clock buffers, clock nets held
     - 4_eco, 5_final
     - -0.202 to +0.135 (flow)
     - 0
     - +0.049 to +0.058 (flow)
     - 0
     - 0
     - patch 839 cells
     - slew reserve 145, 3 then 0 pins; eco1-signoff-1 29 of 31 checks (electrical, clocks); eco1-flat-1 skew 1.727 ns, pairs 0.117 ns
   * - eco1-layout-7 to 11
     - 2026-12-23, working tree
     - new gates on tree nets by arrival; pair trims by estimate and by chained buffers
     - 4_eco to flat
     - +0.063 flat
     - 0
     - +0.038 to +0.040 flat
     - 0
     - 0
     - —
     - skew 0.884, 0.969, 0.565 ns; pairs 0.125, 0.121, 0.131, 0.110 ns (record ECO 1)
   * - eco1-layout-12
     - 2026-12-23, working tree
     - measured pair trim with take-back
     - 4_eco to flat
     - +0.063 flat
     - 0
     - +0.040 flat
     - 0
     - 0
     - —
     - flat passed, pairs 0.092 ns; eco1-try7-check slack, electrical, clocks passed
   * - release11-1
     - 2026-12-23, 77220ca
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone, empty build folder, 19 min 57 s
     - all, three configurations
     - part +0.807, top +0.422, eco1 +0.156; flat eco1 +0.063
     - 0
     - part +0.119, top +0.051, eco1 +0.042; flat eco1 +0.040
     - 0
     - 0
     - eco1 1,923 cells added, 4 removed
     - SIGNOFF PASS hsr_part 28, hsr_top 30, hsr_top_eco1 31 (eco1-signoff-2); own checks, flat, records, frozen check passed
   * - ci-7
     - 2026-12-23, 41d05e6
     - ``.ci/run`` on a clean clone with an empty HOME, with ``hsr_top_eco1`` in the lock, design, bench, coverage and mutant checks
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "6 passed, 0 failed" in 4 min 9 s
   * - handoff-eco1-1
     - 2026-12-23, 41d05e6
     - ``make handoff-eco1 HANDOFF_RUN=handoff-eco1-1`` on the layouts of release11-1
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - failed: the expanded SDC of the ECO'd top at ss differs from the source set by up to 8 ps on port figures (``prim_ready`` 4.5877 against 4.5799 ns), against 5 ps allowed; tt and ff passed; pin comparison not reached. Record ECO 1, section Hand-off.
   * - sdc-gap-1
     - 2026-12-23 12:40, 668b7b3, files of handoff-eco1-1
     - the sinks of the sign-off's mean-arrival procedure listed in plain OpenSTA and in the router on the ECO'd top's netlist and ss SPEF; the source set read in the router with the LEFs as a trial reference
     - hand-off check
     - —
     - —
     - —
     - —
     - —
     - —
     - cause found: OpenSTA counts 2,759 sinks (mean 3.7700 ns) with the 12 macro clock pins, the router 2,747 (3.7739 ns); picks 7.5 ps apart. The router as reference read port figures up to 0.3 ns off (reconvergence credit), rejected. The check now measures the gap. Record ECO 1, section Hand-off.
   * - handoff-4
     - 2026-12-23 12:47, clean clone at f6f17d3, layouts of release11-1 (release 1.0 unchanged)
     - ``make handoff HANDOFF_RUN=handoff-4``, then ``make handoff-bad-inputs``, with the check that measures the reference registers' gap
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - 41 files, work tree clean. Every expanded set within the gap plus 0.5 ps; gap at the top 3.0 ps at ss, 1.6 at tt, 1.0 at ff. Each of the 9 checks failed on its bad input. No layout stage ran.
   * - handoff-eco1-2
     - 2026-12-23 12:49, clean clone at f6f17d3, layouts of release11-1
     - ``make handoff-eco1 HANDOFF_RUN=handoff-eco1-2``, then ``make handoff-bad-inputs-eco1``
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - 41 files, work tree clean. Every expanded set within the gap plus 0.5 ps; gap at the top 7.9 ps at ss, 1.5 at tt, 1.0 at ff. Pin table and pin orders equal release 1.0's. Each of the 10 checks failed on its bad input. Record ECO 1, section Hand-off.
   * - mutants-eco1-1
     - 2026-12-23 12:51, clean clone at f6f17d3
     - ``signoff run signoff/hsr_top_eco1.toml --only mutants --seed 3``
     - RTL simulation
     - —
     - —
     - —
     - —
     - —
     - —
     - 27 of 30 caught, 1 set aside, control 19 of 20; passes. Survivors as in release 1.0's draw. Record Mutant survivors, section Release 1.1.
   * - release11-2
     - 2026-12-23 12:50, 2c21fb4
     - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone, empty build folder, 20 min 28 s
     - all, three configurations
     - part +0.807, top +0.422, eco1 +0.156; flat +0.260, eco1 +0.063
     - 0
     - part +0.119, top +0.051, eco1 +0.042
     - 0
     - 0
     - as release11-1
     - SIGNOFF PASS hsr_part 28, hsr_top 30, hsr_top_eco1 31; own checks, flat, records and frozen check passed. DEF, netlists, SPEF and views equal those of release11-1 by SHA-256; the GDS files differ only in their time stamps (816 bytes). ``runs/signoff.csv`` unchanged; the generated records differ only in the run's time. Record ECO 1, section Release runs.
   * - part-release-2, top-release-2, eco1-release-1
     - 2026-12-23 13:12, layouts of release11-2
     - ``signoff run signoff/NAME.toml --release -j 4``, the three side by side
     - sign-off
     - as release11-2
     - —
     - as release11-2
     - —
     - —
     - —
     - SIGNOFF PASS with the release bars: hsr_part 29, hsr_top 31, hsr_top_eco1 32 checks (6 min 10 s for the ECO'd top). Record ECO 1, section Release runs.
   * - ci-8
     - 2026-12-23 13:03, 463b76a
     - ``.ci/run`` on a clean clone with an empty HOME
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "6 passed, 0 failed" in 4 min 32 s. Record ECO 1, section Release runs.
   * - ci-9
     - 2026-12-23 13:19, 7b1d27b
     - ``.ci/run`` on a clean clone with an empty HOME, PDK_ROOT unset
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "6 passed, 0 failed" in 4 min 18 s. Record ECO 1, section Release runs.
   * - grade-synth-1
     - 2026-12-23, 2a2aba9
     - first synthesis of the grade (``make synth-grade100``): the 1.1 copy with the patch's design descriptions alone, at 10.0 ns with the grade's constraint sets
     - synthesis
     - -1.042 partition, -2.166 top, before repair
     - -25.321, -48.699
     - —
     - —
     - —
     - partition 6,684 cells, 2,474 flops, 81,498 um2; top 6,248 cells, 2,820 flops
     - Partition outline sized from it at 50%. Record 100 MHz grade.
   * - grade-rtl-1
     - 2026-12-23, work trees of dc2744b
     - synthesis of each RTL fix before and after with the grade's constraints, the loader alone at a 5.0 ns stress period, and the partition placed with release 1.0's flow (scratch runs), with the locked bench after each step
     - synthesis, placement
     - partition placed +0.675 before, +0.441 after the offset split
     - —
     - partition placed +0.129, +0.128
     - —
     - —
     - —
     - Each fix kept: link and multiply, offsets, merger, select registers, signature. Record 100 MHz grade, section RTL timing fixes.
   * - grade-synth-2
     - 2026-12-23, dc2744b
     - synthesis of the frozen grade patch (link input register, multiplies, offsets, merger, select registers, signature)
     - synthesis
     - -1.068 partition, -1.695 top, before repair
     - -18.844, -43.366
     - —
     - —
     - —
     - partition 6,902 cells, 2,349 flops, 80,641 um2; top 6,874 cells, 3,237 flops, 856,739 um2
     - Cell counts of the RTL freeze. Record 100 MHz grade.
   * - grade-layout-1
     - 2026-12-23, e03b92f
     - both grade levels to GDS and views (``make layout-gds layout-views BLOCK=hsr_part_100mhz`` and ``hsr_top_100mhz``)
     - GDS, views
     - partition +0.557 placed, +0.460 final; top -0.329 placed, -0.689 after the tree, +0.072 final
     - 0.000 final
     - partition +0.096, top -0.025 (flow's own extraction)
     - partition 6 derated edges, top 16, none over the tracks
     - 0 DRC, 0 antenna
     - partition die 501.40 x 418.88 um, top 2,307.82 x 1,158.72 um
     - First full pass; and2_0 padding removed the one npc.2 fault of the earlier partition. Record 100 MHz grade.
   * - part-grade-signoff-1
     - 2026-12-23, e03b92f
     - ``signoff run signoff/hsr_part_100mhz.toml --record`` on grade-layout-1
     - sign-off
     - +0.599
     - —
     - +0.093
     - —
     - —
     - die 210,026 um2
     - SIGNOFF PASS, 27 checks. Record 100 MHz grade.
   * - top-grade-signoff-1
     - 2026-12-23, e03b92f
     - ``signoff run signoff/hsr_top_100mhz.toml --record`` on grade-layout-1
     - sign-off
     - +0.126
     - —
     - +0.046
     - —
     - —
     - die 2,674,115 um2
     - SIGNOFF PASS, 30 checks. Record 100 MHz grade.
   * - grade-checks-1
     - 2026-12-23, e03b92f
     - ``make own-checks-grade100 flat-grade100 flat-record-grade100 worst-paths-grade100`` on grade-layout-1
     - own checks, flat
     - flat +0.072
     - —
     - flat +0.061
     - —
     - —
     - —
     - All pass: insertion 5.432 ns, skew 0.623/0.197 ns, pairs 0.085/0.045 ns, res_ready paths +0.696/+0.664 ns. Record 100 MHz grade.
   * - grade-flat-placed-1
     - 2026-12-23, d34ec4e
     - ``make flat-placed-grade100``: flat timing of both placed levels with placement parasitics and ideal clocks
     - placement, flat
     - -0.279
     - 7 endpoints below zero
     - +0.041
     - —
     - —
     - —
     - Within the 0.5 ns goal before routing; the target's zero-slack verdict fails, as expected before routing. Record 100 MHz grade.
   * - grade20-1
     - 2026-12-23, ec7d18e
     - ``make signoff THREADS=8`` on a clean clone: releases 1.0 and 1.1 and the grade
     - all
     - —
     - —
     - —
     - —
     - —
     - —
     - hsr_part, hsr_top, hsr_top_eco1 SIGNOFF PASS (29, 31, 32); their DEF, netlists, SPEF and views equal to release11-2 by SHA-256, GDS by time stamps only. Own checks, flat timing and records of all three passed. The grade partition failed DRC (npc.2, before the padding) and record (no row yet), and the grade top failed DRC (the partition's fault), LVS and levels through the partition's verdict, and record. 49 min 44 s. Record 100 MHz grade.
   * - ci-10
     - 2026-12-23, 92a453f
     - ``.ci/run`` on a clean clone with an empty HOME and an empty environment
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "10 passed, 0 failed" in 9 min 38 s, the grade's lock, design, bench, coverage and mutants, partition placement, equivalence and early sign-off of both grade levels among them. Record 100 MHz grade, section Sign-off of the first pass.
   * - grade20-2
     - 2026-12-23, 92a453f
     - ``make signoff THREADS=8`` on a clean clone: releases 1.0 and 1.1 and the grade, five configurations
     - all
     - grade top +0.126, grade partition +0.599
     - —
     - +0.046, +0.093
     - —
     - —
     - —
     - SIGNOFF PASS hsr_part 29, hsr_top 31, hsr_top_eco1 32, hsr_part_100mhz 28 (record included), hsr_top_100mhz 31; own checks, flat timing, records and floorplan checks of all three tops pass; exit 0 in 49 min 33 s. DEF, netlists and SPEF of 1.0 and 1.1 equal to release11-2 and those of the grade equal to grade-layout-1 by SHA-256. Records came out equal but for their dates. On the same clone pulled to 700a764, make flat and flat-eco1 gave the same figures with the changed flat loader, and make flat-placed-grade100 the same as grade-flat-placed-1. Record 100 MHz grade.
   * - ci-11
     - 2026-12-23, 700a764
     - ``.ci/run`` on a clean clone with an empty HOME and an empty environment, THREADS=4
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "10 passed, 0 failed" in 11 min 26 s. Record 100 MHz grade, section Sign-off of the first pass.
   * - fault-clear-1
     - 2026-12-23, 03fdc65
     - ``make own-fault-clear``: the FAULT clear bench on the 1.1 copy at ``clk`` 10.0 and 12.0 ns and on the grade copy at 10.0 ns, four phases of a 40.0 ns ``cfg_clk`` and a 37.0 ns ``cfg_clk`` each
     - simulation
     - —
     - —
     - —
     - —
     - —
     - —
     - PASS on all three, 91 cases each (49 with the bit left set, 42 cleared). The link error landed 1 edge after the beat's transfer edge on the 1.1 copy and 3 edges after it on the grade copy, at every setting, where the FAULT flop rose. The bit stayed set exactly when the link error landed at or after the clear's edge. The locked bench's ``registers`` sweep stays listed as a weakness (record 100 MHz grade, section Failed or unchecked).
   * - fault-clear-bad-1
     - 2026-12-23, 03fdc65
     - ``make own-bad-fault-clear``: the same bench on a copy of the grade's RTL in which FAULT takes ``(fault | fault_set) & ~clear``
     - simulation
     - —
     - —
     - —
     - —
     - —
     - —
     - The bench failed at case 7, the first case with both at one edge: "clear at clk edge 4670, link error at 4670, FAULT reads 00000000, expected 00000004", so the bad input is caught and the check passes.
   * - grade-floorplan-1
     - 2026-12-23, 88dfc0d
     - ``make floorplan-check``, ``make floorplan-check-grade100``, ``make layout-check BLOCK=hsr_top_100mhz`` and ``make floorplan-bad-outline-grade100``, each block held to its own limits
     - placement
     - —
     - —
     - —
     - —
     - —
     - die 201,779, 210,026 and 2,674,117 um2
     - all targets met against the goals of 208,000, 212,000 and 2,700,000 um2. The bad input, a die a tenth taller, gave the die-area miss. Release 1.0's partition was placed again for the run. Record 100 MHz grade, section Floorplan.
   * - grade-mutant-trace-1
     - 2026-12-23, ac35e29
     - ``make trace-eval-pass-grade100`` and ``make trace-bad-eval-pass-grade100``: the twelve runs of the locked bench on the grade copy and on a copy without the reset of ``eval_pass``, seed 1, 10.0 ns
     - RTL
     - —
     - —
     - —
     - —
     - —
     - —
     - ports and pixel writes equal in every run. ``eval_pass`` differs at 156 edges, each the first edge of a partition reset. The bad input gave port differences at 4,519 edges. Record Mutant survivors, section 100 MHz grade.
   * - release11-layouts-1
     - 2026-12-23 20:49, 53b53f3
     - ``make layout-views BLOCK=hsr_part``, ``make layout-gds layout-views BLOCK=hsr_top`` and ``make eco1``, THREADS=4, in the hand-off's build folder, to have release 1.1's final DEFs to list the grade's pins against
     - all, to views
     - —
     - —
     - —
     - —
     - —
     - —
     - Both levels of release 1.0 and the ECO'd top to GDS and views in 13 min. The DEFs of release 1.0 match the SHA-256 that ``doc/pin_orders.rst`` names, and the pin orders made from the ECO'd top equal that file. Integration, section 100 MHz grade.
   * - grade-top-views-1
     - 2026-12-23 20:40, 53b53f3
     - ``make layout-views BLOCK=hsr_top_100mhz`` on the layouts of grade-layout-1
     - views
     - —
     - —
     - —
     - —
     - —
     - —
     - The first pass had made the partition's views alone, and the hand-off needs the top's. Only the antenna reports and the views were made, and no earlier stage ran.
   * - handoff-grade-trial-1
     - 2026-12-23 20:56, 7970845
     - ``make handoff-grade100 HANDOFF_RUN=handoff-grade-trial-1`` on the layouts of grade-layout-1, then ``make handoff-arrival-grade100`` on its package
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - 42 files, work tree clean, 1 min 24 s, no file in ``build/pnr`` touched. Every expanded set within the gap plus 0.5 ps; gap at the top 4.6 ps at ss, 2.0 at tt, 1.2 at ff. Pins against release11-layouts-1: every pin kept on its edge and layer, 651 differences listed. Arrival at the reference register of ``clk`` 5.058 ns late at ss. Integration, section 100 MHz grade.
   * - handoff-5, handoff-eco1-3
     - 2026-12-23 21:06, 7970845, layouts of release11-layouts-1
     - ``make handoff HANDOFF_RUN=handoff-5``, ``make handoff-bad-inputs``, ``make handoff-eco1 HANDOFF_RUN=handoff-eco1-3``, ``make handoff-bad-inputs-eco1``, after the hand-off rules took the layout blocks as variables, then ``make handoff-arrival`` and ``handoff-arrival-eco1``
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - 41 files each, work tree clean. Gaps at the top 3.0, 1.6, 1.0 ps (1.0) and 7.9, 1.5, 1.1 ps (1.1) at ss, tt and ff, as in handoff-4 and handoff-eco1-2 but 1.1 ps at ff where 1.0 was noted. Pins of 1.1 equal to 1.0's. Each of the 9 and 10 bad inputs of that commit failed. Arrival of ``clk`` at ss 3.886 ns (1.0) and 3.965 ns (1.1).
   * - handoff-bad-grade100-1
     - 2026-12-23 21:11, b2bd22d
     - ``make handoff-bad-inputs-grade100``, ``make handoff-bad-inputs`` and ``make handoff-bad-inputs-eco1`` on the packages of handoff-grade-trial-1, handoff-5 and handoff-eco1-3
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - Each of the 11, 10 and 11 checks failed on its bad input with its own message, the renamed top pin of the grade with "FAIL pins: 2 pins added, dropped or moved" and the expanded copy without the reference of ``clk`` with "names no reference register of clk". Integration, section 100 MHz grade.
   * - grade-flat-1
     - 2026-12-23 20:29, 53b53f3
     - ``make flat-grade100`` on the first-pass layouts of e03b92f, rebuilt on this machine equal to grade-layout-1 (netlists 981550ce and 6159635d)
     - flat, final
     - +0.072
     - 0.000
     - +0.061
     - —
     - —
     - —
     - PASS at ss and ff, insertion 5.432 ns, skew 0.623 and 0.197 ns, pairs 0.085 and 0.045 ns. Its port tables are kept in ``runs/flat-before-grade100`` and gave the single budget revision (Specification, section Grade port budgets). Record 100 MHz grade, section Budget revision.
   * - cts-repair-1
     - 2026-12-23 20:45, 53b53f3
     - trials of the setup repair after the tree on the first-pass top's ``3_cts`` database, each taken back: the flow's repair of failing paths alone with several options, a full repair, and sizing with pin swaps alone
     - clock tree
     - -0.778 as loaded
     - -3.851
     - —
     - —
     - —
     - —
     - The repair of failing paths alone made no move under any option (its table holds the first and final rows only). A full repair reached +0.630 ns with 1,579 buffers removed, 3,141 inserted and 3,870 cells sized; sizing and pin swaps alone reached +0.035 ns with 3,451 cells sized and no buffer. Record 100 MHz grade, section Closure.
   * - part-rev-1
     - 2026-12-23 20:41, cb7f2bf
     - grade partition on the revised budgets, synthesis to views, THREADS=8
     - all, to views
     - +0.214
     - 0.000
     - +0.114
     - —
     - —
     - 7,029 cells
     - placed +0.084, after the tree +0.246, global route +0.242. The worst path is the setup offset adder (``pin_data`` to ``pass_base``), which synthesis had met with 0.04 ns to spare by its estimate.
   * - part-grade-signoff-2
     - 2026-12-23 20:55, 89815e4
     - ``signoff run signoff/hsr_part_100mhz.toml`` on part-rev-1
     - sign-off
     - +0.244
     - —
     - +0.112
     - —
     - —
     - die 210,026 um2
     - SIGNOFF FAIL, 27 passed: sdc (the configuration still named the first budgets, so every revised port failed its entry) and record (figures changed). Run part-sdc-1 passes sdc on the configuration with the revised budgets.
   * - top-rev-1
     - 2026-12-23 20:56, 89815e4
     - grade top on part-rev-1's views, the repair after the tree sizing cells and swapping pins
     - all, to GDS
     - -0.249
     - -0.312
     - +0.072
     - —
     - —
     - —
     - placed -0.698, after the tree -0.306 ns (3,667 cells sized, against -0.689 in the first pass), global route -0.272, final -0.249 ns on ``partial_x_low[4]`` to ``product_x[16]``: nine ``fa_2`` in a ripple chain (7.3 ns) and the capture clock 0.28 ns early. The repair at global route made no move. Not signed off.
   * - synth-grade-3
     - 2026-12-23 21:06, 602272a
     - ``make synth-grade100`` with the synthesis sets, 0.3 ns more setup uncertainty
     - synthesis
     - +0.02 by the estimate
     - —
     - —
     - —
     - —
     - partition 6,954 cells, top 6,907
     - The product adder's arrival by the estimate fell from 9.363 to 9.092 ns against a required time 0.28 ns earlier. The partition's latest path moved to the lanes.
   * - part-rev-2
     - 2026-12-23 21:07, 602272a
     - grade partition on synth-grade-3, to views
     - all, to views
     - +0.281
     - 0.000
     - +0.082
     - —
     - —
     - 6,954 cells
     - placed -0.093, after the tree +0.310, global route +0.277. The worst path is ``scan_in`` into ``u_setup`` in ``func``, whose revised budget of 7.75 ns leaves 1.89 ns inside.
   * - part-grade-signoff-3
     - 2026-12-23 21:21, 602272a
     - ``signoff run signoff/hsr_part_100mhz.toml`` on part-rev-2
     - sign-off
     - +0.321
     - —
     - +0.083
     - —
     - —
     - die 210,026 um2
     - 28 passed, record failed alone (setup and power changed from the recorded first pass), to be recorded by the release run.
   * - top-rev-2
     - 2026-12-23 21:17, 602272a
     - grade top on part-rev-2's views
     - all, to the ECO
     - +0.218 after the ECO
     - 0.000
     - +0.028
     - —
     - —
     - —
     - placed -0.217, after the tree +0.139, global route +0.196. The ECO failed: u_part1's boundary pairs went from -0.038 to -0.285 ns at ss once the first round's raised clock buffer was routed, and five clock pins kept under a tenth of their slew limit (0.457 ns against 0.45 at ``u_part1_boundary3_clock_driver/A``). Record 100 MHz grade, section Closure.
   * - part-sdc-1
     - 2026-12-23 20:58, 3b8c187
     - ``signoff run signoff/hsr_part_100mhz.toml --only sdc`` on part-rev-1, the configuration with the revised budgets
     - sign-off
     - —
     - —
     - —
     - —
     - —
     - —
     - PASS sdc, 20 of 20 items.
   * - top-rev-3
     - 2026-12-23 21:37, 602272a and a changed ECO script
     - the grade top's ECO again: a block whose pairs miss 0.09 ns on the second round is tuned again, insertions and raises included
     - ECO
     - +0.218
     - 0.000
     - +0.028
     - —
     - —
     - —
     - ``u_part1``'s pairs from -0.285 to -0.043 ns at ss. The stage failed on six clock pins on one trunk net at 0.459 to 0.466 ns, above 90% of the 0.5 ns limit.
   * - top-rev-4
     - 2026-12-23 21:44, the same and a changed ECO script
     - the ECO with the slow trunk net's driver sized up one step where the pairs allow
     - ECO
     - +0.218
     - 0.000
     - +0.028
     - —
     - —
     - —
     - the driver ``clkbuf_5_6__f_clk`` was kept at ``clkbuf_8``, since a larger one moved the pairs past 0.09 ns. The same six pins failed the stage.
   * - top-rev-5
     - 2026-12-23 21:59, 1abe85a
     - the ECO with the six pins waived in the block's setup (the waiver was later dropped)
     - all, to GDS
     - +0.218
     - 0.000
     - +0.028
     - —
     - —
     - —
     - passed the stage. Its layouts gave grade-flat-2, grade-flat-grt-1, top-grade-signoff-2 and release20-1.
   * - grade-flat-2
     - 2026-12-23 22:05, 1abe85a
     - ``make flat-grade100`` on top-rev-5 and part-rev-2
     - flat, final
     - +0.218
     - 0.000
     - +0.012
     - —
     - —
     - —
     - flat timing passed at ss and ff. Clocks: insertion 5.147 ns, pairs 0.081 and 0.047 ns, but core-domain skew 0.810 ns at ss against 0.8 ns, from ``u_regs/overruns[2]`` (5.147 ns) to ``u_part0/u_pt_stage.q[50]`` (4.337 ns).
   * - grade-flat-grt-1
     - 2026-12-23 22:08, 1abe85a
     - ``make flat-grt-grade100``: both levels flat on their global-route netlists and parasitics after the repair there, propagated clocks
     - flat, global route
     - +0.196
     - 0.000
     - +0.019
     - —
     - —
     - —
     - PASS at ss and ff. The route stage was not run again after 1abe85a, so these are also the global routes of ebf4718.
   * - grade-flat-placed-2
     - 2026-12-23 22:26, 1abe85a
     - ``make flat-placed-grade100`` on the placements of part-rev-2 and top-rev-2
     - flat, placed
     - -0.227
     - —
     - +0.040
     - —
     - —
     - —
     - 6 top register endpoints below zero at ss, within the placed goal of -0.5 ns; every partition and port class above +0.7 ns.
   * - top-grade-signoff-2
     - 2026-12-23 22:13, 1abe85a
     - ``signoff run signoff/hsr_top_100mhz.toml`` on top-rev-5
     - sign-off
     - +0.277
     - —
     - +0.019
     - —
     - —
     - die 2,674,118 um2
     - 29 passed; failed levels (the partition's trial run failed its record alone) and record (cell area 173,450 against 164,810 um2 and wire length, changed from the first pass). Electrical, clocks, DRC, LVS, antennas, IR and every other check passed.
   * - release20-1
     - 2026-12-23 22:05 to 22:50, 1abe85a
     - clean clone, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
     - all
     - —
     - —
     - —
     - —
     - —
     - —
     - SIGNOFF PASS at all five configurations (28, 30, 31, 28, 30 checks). Releases 1.0 and 1.1: DEF, netlists and SPEF equal by SHA-256 to the rebuild of 53b53f3 (run release11-layouts-1) and to the DEF sums in the pin orders. Exit 2 on the grade's flat clock check, core-domain skew 0.810 ns. 45 min. Not a release.
   * - top-rev-6
     - 2026-12-23 22:12, the ECO script of 1abe85a changed
     - the trunk driver sized up together with the boundary drivers of the blocks that then miss
     - ECO
     - +0.218
     - 0.000
     - +0.028
     - —
     - —
     - —
     - taken back in every round, the pairs missed 0.09 ns. Layout as top-rev-5.
   * - top-rev-7
     - 2026-12-23 22:20, the same
     - clock gates ahead of top registers more than 0.65 ns after the earliest partition clock sized up
     - ECO, flat clocks
     - +0.218
     - 0.000
     - +0.028
     - —
     - —
     - —
     - six gates sized to ``sdlclkp_2`` and ``_4``; core-domain skew 0.818 ns, worse, since the larger gates loaded the slow trunk net. Removed.
   * - top-rev-8
     - 2026-12-23 22:43, the same
     - the boundary drivers on the slow trunk net behind a buffer of their own, boundary drivers sized again
     - ECO, flat clocks
     - +0.217
     - 0.000
     - +0.028
     - —
     - —
     - —
     - a syntax error and then ``insert_buffer`` refused the drivers under ``dont_touch``; on the third try the split was taken back, but its buffer stayed: skew 0.561 ns, pairs 0.439 ns at ss (``u_part1`` -0.440 ns), failed.
   * - top-rev-9
     - 2026-12-23 22:47, the same
     - the split with the blocks that then miss tuned again
     - ECO, flat clocks
     - +0.217
     - 0.000
     - +0.028
     - —
     - —
     - —
     - four boundary drivers moved behind ``clock_trunk_split0``; no pin above 90% of the slew limit; flat insertion 5.068 ns, skew 0.731 and 0.221 ns, pairs 0.081 and 0.047 ns. Kept, committed as ebf4718.
   * - top-rev-10
     - 2026-12-23 23:15, ebf4718
     - the grade top from its floorplan on the committed flow, without the slew waiver, THREADS=5
     - all, to views
     - +0.218
     - 0.000
     - +0.028
     - —
     - —
     - —
     - DEF, netlist and SPEF equal to those of release20-2. Its global-route netlist and parasitics equal those of grade-flat-grt-1. Routed picture of the grade top.
   * - release20-2
     - 2026-12-23 22:53 to 23:37, ebf4718
     - clean clone, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
     - all
     - top +0.277, partition +0.321, flat +0.218
     - 0.000
     - top +0.019, partition +0.083, flat +0.021
     - —
     - —
     - partition 210,026 um2, top 2,674,118 um2
     - exit 0 in 43 min 14 s. SIGNOFF PASS at all five (28, 30, 31, 28, 30 checks), own checks, flat timing (insertion 5.068 ns, skew 0.731 and 0.221 ns, pairs 0.081 and 0.047 ns), budget and worst-path records and floorplan checks passed. Releases 1.0 and 1.1 equal by SHA-256 to release11-layouts-1 and release20-1. The layouts of release 2.0. Record 100 MHz grade, section Release 2.0.
   * - part-grade-release-1
     - 2026-12-23 23:42, ebf4718
     - ``signoff run signoff/hsr_part_100mhz.toml --release`` on release20-2's layouts
     - sign-off
     - +0.321
     - —
     - +0.083
     - —
     - —
     - —
     - SIGNOFF PASS, 29 checks, record included.
   * - top-grade-release-1
     - 2026-12-23 23:50, ebf4718
     - ``signoff run signoff/hsr_top_100mhz.toml --release`` on release20-2's layouts
     - sign-off
     - +0.277
     - —
     - +0.019
     - —
     - —
     - —
     - SIGNOFF PASS, 31 checks, record and levels included.
   * - handoff-release20-1
     - 2026-12-24 00:30, 0f6b09e
     - ``make handoff-grade100 HANDOFF_RUN=handoff-release20-1`` and ``make handoff-arrival-grade100`` on release20-2's layouts
     - hand-off
     - —
     - —
     - —
     - —
     - —
     - —
     - The first call on 1b5062d stopped in the partition's extraction: the router setup read the flow's stage where no stage was set, fixed in 0f6b09e. Then 42 files, work tree clean, every expanded set within 1 ps of its source set, 651 pin differences against release 1.1 with every pin kept on its edge and layer. ``clk`` arrives at its reference register at 4.586, 2.505 and 1.656 ns (ss, tt, ff).
   * - ci-12
     - 2026-12-23 23:47, 1b5062d
     - ``.ci/run`` on a clean clone, empty HOME and environment
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "14 passed, 0 failed" in 9 min 33 s, with the floorplan check of the grade, its bad outline and the FAULT clear bench and its bad input.
   * - ci-13
     - 2026-12-24 00:46, fb666e9
     - ``.ci/run`` on a clean clone, empty HOME and environment
     - CI
     - —
     - —
     - —
     - —
     - —
     - —
     - "14 passed, 0 failed" in 9 min 59 s, on the commit after the release's hook guard and documents.
