Spare cells, release 2.1
========================

Release 2.1 is the 100 MHz grade laid out again at both levels with spare cells, so that a later fix can be made in the metal and via layers alone. The design is in the Specification, section Spare cells, and the review cases P1 to P3 in the design review, section Spare cells. This record gives the plan as built, the runs, the results against release 2.0 (run release20-2) and release 2.1 itself. Every run has a row in ``runs/runs.rst``.

Plan as built
-------------

- The spare stage runs in the placement stage of both grade levels, after global placement and before the chains are stitched (``flow/stages/place.tcl`` sources the block's ``spares.tcl`` where it has one). The island cells are created, packed around their points clear of taps and of the grid's met2 straps, fixed, tied and held there (``flow/lib/spares.tcl``). Their flops are left free for the tree builder, and ``flow/stages/cts.tcl`` holds them once the tree is built.
- The flops are stitched with the other flops by location, so each joins the chain of its column. ``scan_end_avoid`` of both grade blocks names them, so none ends a chain.
- The partition has 16 islands on a 4 x 4 grid over the rows above the pass-through band. The top has 45: two rows of 9 in the control strip, 9 in the loader strip, two in each of the five gaps of the SRAM row, three in each edge stage and one on each side of the register-port bridge.
- Every other stage keeps its commands but for three changes that the spares needed, each found in a run below:

  ================================================ ============================================================================================
  change                                           why
  ================================================ ============================================================================================
  ``flow/lib/clocks.tcl``: a clock delay buffer     The grade top's second ECO round tunes the boundary clocks of a block whose pairs miss
  counts as a group's clock driver                  0.09 ns. With the spares in the tree, ``u_part2`` missed after the first round (-0.225 ns),
                                                    and its group was driven by a delay buffer from the first round, which the tuning refused
                                                    (run spare-top-1).
  grade top keeps a site beside ``and2_0``          One ``npc.2`` fault in sign-off's DRC, where an ``and2_0`` abutted a slew buffer in the
                                                    sequencer (run spare-top-so-1); the grade partition already keeps that site.
  grade top's first ECO round puts a ``clkbuf_2``   With the spare flops in the tree the loader's beat gate hangs on a slow leaf in an SRAM
  ahead of ``u_loader/u_product_gate``              gap, and the top's setup fell to +0.003 ns on ``partial_x_high[0]`` to ``product_x[14]``
                                                    (run spare-top-so-2). The delayed capture clock gives that path +0.185 ns (run
                                                    spare-top-so-3), with hold unchanged.
  ================================================ ============================================================================================

Point finding
-------------

The first trial of the top's points on release 2.0's placement (a scratch session, not a run of the flow) gave one island in the middle of each SRAM gap and one in each edge stage. The spare-cell check then found cells over 200 um from every island: repeaters at the ends of the SRAM gaps (207 um) and the merger's output cells in the east stage (up to 256 um). The gaps now have two islands each, at a quarter and three quarters of the SRAMs' height, and each edge stage three. The two outer gaps between the end SRAMs and the core's edges, 47.4 um wide, hold repeaters of the SRAMs' side pins, and their islands are packed in five rows.

The partition's first packing put each row's cells left to right from the point and skipped taps and the met2 via landings on the rails, which left islands up to 16 um off their points and 57 cells over 100 um. The packing now puts the widest cell first and adds the others on the side that keeps the row centred, and only met2 straps taller than a row are kept clear (the landings cover no pin). The islands then stand within 0.23 um of their points, except four columns at up to 0.89 um at the top, and the partition's worst cell above the band lies 99.3 um from its island.

Runs
----

=================== ============================================================================================================
run                 outcome
=================== ============================================================================================================
spare-part-1        Partition to GDS and views on 61b95c7's stage inputs: 16 islands, 256 cells, 2,381 flops in chains of 297 and
                    298. Flow setup +0.276 ns at ss, hold +0.101 ns at ff. Made twice more, after changes of the library that it
                    does not use, with 5_final equal by SHA-256.
spare-part-so-1     Sign-off of spare-part-1: lvs stopped with an error of sign-off itself (a design cell not found in the layout
                    stream). The same layout, equal by SHA-256, passed lvs in spare-part-so-2. Layout runs of the partition's
                    placement were running beside it; the cause was not found.
spare-part-so-2     Sign-off of spare-part-1: every check passes but record (``power_mw`` 9.548 against 9.156 mW recorded).
                    Setup +0.278 ns, hold +0.097 ns.
spare-top-1         Top on the views of spare-part-1: stopped in the second ECO round, "the clock of u_part2_boundary0 is not
                    driven by a clock buffer" (see the table above).
spare-top-2         Top with the clock driver fix: to GDS and views. Spare-cell check PASS.
spare-top-so-1      Sign-off of spare-top-2: drc failed on one ``npc.2`` at (1296.20, 518.29) beside ``u_sequencer/_0380_``
                    (``and2_0``), levels failed on the partition's record, record on ``cell_area_um2``, ``power_mw`` and
                    ``setup_slack_ns`` (+0.009 ns).
spare-top-3         Top with the ``and2_0`` site (8a7bca3): to GDS and views.
spare-top-so-2      Sign-off of spare-top-3: every check passes but levels (the partition's record) and record. Setup +0.003 ns on
                    ``partial_x_high[0]`` to ``product_x[14]``, hold +0.041 ns.
spare-flat-1        ``make flat-grade100`` on spare-part-1 and spare-top-3: setup +0.022 ns at ss, hold +0.044 ns at ff,
                    insertion 4.517 ns, skew 0.464 / 0.141 ns, pairs 0.094 / 0.039 ns. Budget record: no port bit below zero.
release21-1         The first release run, on 8a7bca3 with the layouts of spare-part-1 and spare-top-3: every check passed (top
                    setup +0.003 ns). Its records were committed as 0d8b67b; it is superseded by release21-2.
spare-top-4         Top from its ECO stage with the ``clkbuf_2`` ahead of the product gate (306f5f6): flow setup +0.207 ns.
spare-top-so-3      Sign-off of spare-top-4: every check passes but levels (the partition's record of spare-part-so-2). Setup
                    +0.185 ns, hold +0.041 ns.
spare-flat-2        ``make flat-grade100`` on spare-part-1 and spare-top-4: setup +0.205 ns at ss, hold +0.044 ns at ff,
                    insertion 4.512 ns, skew 0.460 / 0.140 ns, pairs 0.070 / 0.039 ns.
spare-own-1         ``make own-checks-grade100`` on spare-part-1 and spare-top-2: 3 passed; the scan shift simulation flushed
                    all 40 chains and 12,851 flops, spare flops included.
spare-check-1       ``make spare-check-grade100`` on spare-part-1 and spare-top-3: PASS at both levels; the same on spare-top-4.
spare-equiv-1       ``make equiv-part-grade100`` on the placed partition of spare-part-1, spare cells included: EQUIVALENT.
handoff trial       Run handoff-spares-trial-1: ``make handoff-grade100`` on spare-part-1 and spare-top-2 with release 2.0's DEFs
                    of release20-rebuild-1: 44 files, both spare tables, no pin difference against release 2.0.
release20-rebuild-1 ``git archive 0f6b09e`` into a folder of its own and that commit's ``make synth-grade100`` and grade layouts:
                    the netlists and SPEF at ss of both grade levels equal by SHA-256 those that ``runs/budgets_grade100.rst``
                    of release 2.0 names (run release20-2).
=================== ============================================================================================================

Results against release 2.0
---------------------------

Figures of release 2.0 are those of run release20-2; figures of release 2.1 those of the release run release21-2, whose layouts equal by SHA-256 those of runs spare-part-1 and spare-top-4 (section Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - figure
     - release 2.0
     - release 2.1
     - cause of a change over 20 ps, with the path
   * - partition setup at ss
     - +0.321 ns
     - +0.278 ns
     - ``scan_in[5]`` to ``u_setup.pin_data[190]`` in ``func`` (2.0: ``scan_in[6]`` to ``u_setup.setup_id[5]``). The chains' first flops changed when the spare flops joined the columns; the input's hold delay buffer (``clkdlybuf4s50_1``) now drives 7.6 fF to its flop against 4.3 fF and takes 0.792 against 0.752 ns, and the capture clock stands 5 ps earlier against the reference.
   * - partition hold at ff
     - +0.083 ns
     - +0.097 ns
     -
   * - top setup at ss
     - +0.277 ns
     - +0.185 ns
     - ``u_loader/partial_x_high[0]`` to ``u_loader/product_x[14]`` (2.0: the same adder, from ``partial_x_low[4]``, skew -0.126 ns). With 90 spare flops among its sinks the tree hangs the loader's beat gate on ``clkbuf_leaf_5_clk``, which stands in the third SRAM gap and drives 232 fF to four sinks up to 500 um apart at 0.363 ns of slew; the launch clock arrives at 4.341 ns. The ``clkbuf_2`` that the ECO puts ahead of the product gate brings the capture clock to 4.079 ns (3.902 ns without it, +0.003 ns of slack in run spare-top-so-2): 0.262 ns of skew, 0.130 ns after reconvergence, against -0.126 ns in 2.0. The data path (nine ``fa_2``) is 9.09 ns.
   * - top hold at ff
     - +0.019 ns
     - +0.041 ns
     -
   * - flat setup at ss
     - +0.218 ns
     - +0.205 ns
     - the same path as the top's
   * - flat hold at ff
     - +0.021 ns
     - +0.044 ns
     -
   * - clock insertion, flat at ss
     - 5.068 ns
     - 4.512 ns
     -
   * - core-domain skew, flat
     - 0.731 / 0.221 ns
     - 0.460 / 0.140 ns
     -
   * - boundary register pairs, flat
     - 0.081 / 0.047 ns
     - 0.070 / 0.039 ns
     -
   * - partition port bits, every instance
     - none below zero
     - none below zero
     -
   * - ``res_ready`` to the output enable, flat at ss
     - +0.841 ns
     - +0.517 ns
     - the top's hold repair put a delay cell (``dlygate4sd1_1``, 0.455 ns at ss) on the ``res_ready`` input net ahead of both loads (data 2.249 against 1.843 ns); the enable's clock is 0.08 ns later than in 2.0 (skew -1.569 against -1.644 ns)
   * - ``res_ready`` to the store gate, flat at ss
     - +1.031 ns
     - +0.484 ns
     - the same delay cell (data 2.572 against 2.229 ns), and the store gate's clock 0.20 ns earlier (skew -1.304 against -1.102 ns)
   * - static IR drop
     - 0.040% / 0.121%
     - 0.040% / 0.118%
     -
   * - power
     - 9.156 / 110.4 mW
     - 9.548 / 113.05 mW
     - see below
   * - scan chains
     - 293 to 294; 452 and 73
     - 297 and 298; 464 to 465 and 75
     - 32 and 90 spare flops
   * - global-route overflow over the adjusted capacity, partition / top
     - 4 / 610 edges
     - 3 / 360 edges
     - no edge over the tracks themselves at either level
   * - pass-through band, routed track use
     - 27.2%
     - 27.4%
     - met1 35.2 to 35.5%, met2 15.0 to 15.9%, met3 47.1 to 46.1%, met4 3.1 to 3.4%
   * - mutants, partition / top
     - 26 of 30, 16 of 20; 28 of 30, 20 of 20
     - 26 of 30, 16 of 20; 28 of 30, 20 of 20
     -
   * - coverage, partition / top
     - 100%; 99.7% / 99.2%
     - 100%; 99.7% / 99.2%
     -
   * - pins, pin orders, die areas
     - —
     - no difference
     - ``pins_against_2.0.tsv`` of the hand-off

Power rises by the spare cells and the clock tree that reaches their flops. Per instance, from the power runs of sign-off (``power/instances.tsv``; release 2.0 from runs r20-part-so-1 and r20-top-so-1 on its rebuild release20-rebuild-1, release 2.1 from runs spare-part-so-2 and spare-top-so-3):

================= ============== ============== ===========================================
group             partition      top's own      share of the change
================= ============== ============== ===========================================
clock tree, gates +0.218 mW      +0.919 mW      buffers of the branches to the islands
spare cells       +0.151 mW      +0.417 mW      the spare flops' clock pins; leakage is nW
flops             +0.020 mW      +0.022 mW
other logic       +0.003 mW      -0.272 mW      placement and repair of the new layout
total             +0.392 mW      +1.085 mW      the top's figure adds four partitions: +2.65 mW
================= ============== ============== ===========================================

The global-route figure counts gcell edges over the capacity that the flow's layer adjustments leave (the reservation for pins), after the last pass; the router reports that every such edge still has free tracks, as in release 2.0, and detailed routing ends without a violation at both levels. The band's routed track use is measured by ``scripts/band_usage.tcl`` on the final databases: the length of signal wire in the band in each layer's direction against the length of its tracks there.

Release 2.1
-----------

Run release21-2 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of 306f5f6 with an empty build folder: 50 min 17 s, beside ``make release20-layouts`` on 4 threads in the same clone, no check failed.

- SIGNOFF PASS for ``hsr_part`` (27 checks), ``hsr_top`` (29), ``hsr_top_eco1`` (30), ``hsr_part_100mhz`` (27) and ``hsr_top_100mhz`` (29). The lock check is not applicable in a clone without the lock beside it; from the work tree at 306f5f6 it passed at all five (run lock21-2).
- The own checks of all three tops, the spare-cell check of both grade levels, flat timing, the budget and worst-path records and the floorplan checks passed.
- The grade's DEF, netlists and SPEF equal by SHA-256 those of the trial runs spare-part-1 and spare-top-4, so every figure above holds for the release.
- Releases 1.0 and 1.1: the regenerated budget and worst-path records, which name the SHA-256 of their netlists and SPEF, differ from those of release20-2 in their dates alone, and the DEFs of release 1.0 carry the sums that the pin orders name (``hsr_top`` 8a2616f6, ``hsr_part`` 0417b207). Their sign-off figures in ``runs/signoff.csv`` are unchanged.
- ``signoff run signoff/NAME.toml --release`` passed at both grade levels on the layouts of release21-2 (runs part-grade-release21-2 and top-grade-release21-2).
- ``make release20-layouts`` built release 2.0 from 0f6b09e in 14 min 43 s, equal by SHA-256 to release20-rebuild-1. ``make handoff-grade100`` (run handoff-release21-2) then wrote 44 files: the 42 of release 2.0's package and the two spare tables. The pins of both levels, their straps, the partitions' placement and the pin orders showed no difference against release 2.0. ``make handoff-arrival-grade100`` gave the arrivals in Integration, section Release 2.1, and ``make handoff-bad-inputs-grade100`` failed each of its 12 bad inputs with its own message, the listing with one difference among them.

The final grade top of release21-2, from which the metal-only change of release 2.2 starts, has these SHA-256 sums (paths below the layout folder). The ECO stage compares its start with them and stops on a difference:

.. code-block:: text

   cf2e91c868b91f72d8f0ab0237933c984d3cb1580fb59532ee13a9f1646d9f33  hsr_top_100mhz/5_final.odb
   d3ae5d7ac7fbc59657738b67a335fb8e35b198097a0ea874113bc7a370705c91  hsr_top_100mhz/5_final.def
   cfe44ed174ee10a013a622a1dbb5d921535282d8ee4cb9a1074845d3c9194633  hsr_top_100mhz/5_final.v
   9bb1bd45c729b785f0187cb522fae26e9decfb3fbac527ea9dab42b73b0e09f9  hsr_top_100mhz/5_final.ss.spef
   554cd04e7ab1eb7b091cbf127df6a4d22b8ef06e2de7e32b1183f764d4288369  hsr_top_100mhz/5_final.ff.spef

The first release run, release21-1 on 8a7bca3, passed every check with the top's setup at +0.003 ns, with lock21-1, part-grade-release21-1, top-grade-release21-1, release20-rebuild-2 and handoff-release21-1 beside it (rows in ``runs/runs.rst``). Its records were committed (0d8b67b); the ECO fix of 306f5f6 followed, and release21-2 supersedes it.

CI passed on clean clones with an empty HOME: run ci-14 on 8a7bca3 (16 passed, 0 failed, 11 min 27 s on 4 threads) run ci-15 on 0d2a724, the commit after the release's (16 passed, 0 failed, 8 min 40 s), run ci-16 on 1f42338 with the six bad inputs (16 passed, 0 failed, 9 min 7 s), and run ci-17 on 0c0b36e, which names release 2.1 (16 passed, 0 failed, 9 min 40 s).

Not done or not checked
-----------------------

- The top's setup slack at ss is +0.185 ns against +0.277 ns in release 2.0, on the loader's product adder (section Results against release 2.0); the ECO's delay ahead of the product gate wins back 0.18 ns of the 0.27 ns that the spare flops' tree took.
- The global-route target of zero overflow is not met against the capacity that the layer adjustments leave: 3 gcell edges in the partition and 360 at the top, against 4 and 610 in release 2.0. The router reports free tracks on each, no edge is over its tracks, and detailed routing ends clean.
- The ``res_ready`` paths of finding S4 keep +0.517 and +0.484 ns flat, against +0.841 and +1.031 ns.
- The spare-cell check's six bad inputs cover the island content, ties, band, clocks, ``Q`` loads and chain ends (runs spare-bad-1 and spare-bad-2); the distance test fails only through the island moved into the band, not on a cell placed too far.
- Run spare-part-so-1 stopped in lvs with an error of sign-off itself, which the same layout did not give again in spare-part-so-2 or the release run. Its cause was not found.
- The spare flops are held (``dont_touch``) after the tree, so the router's later hold repair cannot put a buffer ahead of a spare flop's scan input; the shift timing of those links passed without one.
- No metal-only fix was made or tried on the release databases; the spare tables and Integration, section Release 2.1, describe what one may use.
