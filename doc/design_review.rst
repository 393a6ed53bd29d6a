Design review
=============

The specification was reviewed in its first form, as the plan, before design work started. Concrete cases were worked through it in ordinary operation, in limits, errors and mode changes, and in the budgets across boundaries and corners. Cases O1 to O5, L1 to L5 and B1 to B4 come from that review. Cases R1 to R3 come from a second review of the revised plan, and their fixes changed the start rule, the output framing and the reset assertion. No requirement was eased to close a case.

A case is high when the block misses a requirement in ordinary use, medium when it gives wrong output or misses a target in a reachable case, and low when it fails only in a corner case or starts from a wrong estimate. The cover names the bench run (``+test=``), the project's own check or the layout and timing run that shows the fix, with its outcome where a run has shown it. Bench outcomes are those of the RTL runs in the full sign-off of both levels (runs part-signoff-2 and top-signoff-1 of the runs table), in which every run of the bench passed. The same runs on the netlists failed from an all-ones start state before the first reset, as the record Full sign-off of both levels gives.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - case
     - severity
     - failing case
     - fix
     - cover
   * - O1
     - medium
     - With valid and ready registered at both ends of the drain port, the partition learns of a transfer one cycle late and sends beat 0 twice unless the merger drops ready every other cycle. A tile then drains in 64 cycles, at two pixels a cycle instead of four.
     - The drain port is a pull with a fixed latency (``dr_pull`` in, ``dr_valid`` and ``dr_data`` out). The merger overlaps the pulls of consecutive partitions and keeps a FIFO for the round trip.
     - ``+test=drain`` with ``res_ready`` held high measures 32 cycles a tile drain (``FIGURE drain_cycles 32``), and with random ``res_ready`` checks that no beat is lost or repeated, as ``+test=random`` does. Both pass.
   * - O2
     - medium
     - A top register 20 to 60 um from a partition's input register gives about 0.2 ns of data delay at ff, while the partition's register is clocked later by the partition's insertion delay of 0.3 ns or more. Hold fails on the boundary endpoints of each instance.
     - The top's tree drives each partition's ``clk`` pin early by the partition's mean insertion delay, and both registers of a boundary pair are clocked within 0.1 ns at ss and ff. The ``-min`` budgets were first taken from the ``u_part0`` context and then revised from flat timing with a margin of 0.1 ns, the pair limit.
     - ``make flat`` (flat hold at ff on each boundary endpoint of the four instances, and the clock pair check) and the budget record. In run flat-2 hold at ff is 0.178 ns or more into the instances and 0.248 ns or more out of them, and every partition port has nonnegative slack. After the pair-by-pair clock tuning, run flat-4 has every pair within 0.100 ns at ss and 0.046 ns at ff (record Boundary clock offsets). With the partition's tree held to 50 ps and the budgets revised, run release-1 has every pair within 0.097 ns at ss and 0.051 ns at ff, and hold at ff is 0.381 ns or more into the instances (record Budget revision and closure).
   * - O3
     - low
     - The tile period ran from one first store read to the next, so a 50-primitive tile followed by an empty one measured 216 cycles and a watchdog set to 208 tagged a legal tile.
     - The period starts at the tile's start strobe, and an empty tile is a start strobe followed by an end strobe.
     - ``+test=overrun`` sends tiles of 50, 0 and 50 primitives back to back and expects no tag. It passes.
   * - O4
     - low
     - One pass-through stage cannot sit next to both ``pt_in`` and ``pt_out``. Registering the bus at the top in each channel instead adds three stages, for a latency of 9 against the bound of 7.
     - The stage sits in the middle of the partition, and the pass-through is the stated exception to the port register rule. Channels hold no cells, and the latency is 6.
     - ``+test=passthrough`` gives ``FIGURE pt_latency 6`` (at most 7), and ``make own-pt-latency`` measured 6 cycles on its own in run own-1. The floorplan check of the top (``make layout-check BLOCK=hsr_top``) finds no cell in the channels in run top-route-1.
   * - O5
     - low
     - A record beat where a header was due started a tile with no position or count. The compositor received 128 extra pixels, and each later tile landed one place late.
     - Such beats are accepted and discarded up to the next header, one link error is recorded and the next tile is tagged.
     - ``+test=errors``, with a header for two records, their six beats, and then seven record beats before the next header. It passes.
   * - L1
     - high
     - After ``rst_n`` alone the geometry block goes on sending the rest of a tile, and the loader sees record beats where a header is due. The output tile can be cut at any beat while nothing on the output marks where a tile begins, and all later tiles are misplaced.
     - Beats are discarded up to the next header as in O5. A core reset alone is specified to lose the tiles in flight, and ``res_last`` marks the last beat of each tile. R2 completes this fix.
     - ``+test=core_reset``, with a core reset alone at several beats of a link record and of an output tile, and correct tiles from the next header on. It passes with 64 core resets and 192 tiles checked.
   * - L2
     - medium
     - The tile markers rode on primitives. A parity error on the first or last record of a tile lost the clear of the pixel state or the hand-over to the drain buffer, and an empty tile had no markers at all.
     - ``bc_start`` and ``bc_end`` are strobes that carry no primitive. A dropped primitive clears only ``bc_valid``.
     - ``+test=errors``, with a tile of no primitive, a tile of one corrupted primitive, and a tile of 50 with records 0 and 49 corrupted. It passes.
   * - L3
     - medium
     - A core reset after the read data was captured, or a register port reset while the core samples the address, completes an access with zero data or carries out an access that was never issued.
     - Only the request, acknowledge and synchronizer flops of the bridge are reset. The held address, data and read data are not, ``cfg_rdata`` comes from a register on the register port side, and an access cut by a core reset is carried out once after it.
     - ``+test=core_reset`` and ``+test=cfg_reset``, each sweeping its reset across every cycle of a read and of a write. Both pass.
   * - L4
     - medium
     - The top register that drives each partition's ``rst_n`` is a scan flop, so shifting a pattern asserts the partition's reset and clears its flops. The synchronizers do the same to their domains.
     - ``scan_mode`` reaches the partition, and under it every reset that a flop generates is held inactive at both levels. ``rst_n`` and ``cfg_rst_n`` are held inactive in shift, and a reset is required after shift.
     - ``make own-scan``, the scan shift simulation through all 40 chains with a 0011 flush and random bits, on the placed netlists. In run own-1 it flushed 12,595 flops without a miss, and none of the 341 reset and set pins was asserted in shift. It has not been run on the databases of 027e94b.
   * - L5
     - low
     - Firmware that reads ID before it releases ``rst_n`` waits for ``cfg_ack`` forever.
     - ID is on the register port side and answers whatever the state of the core. Accesses to core registers are specified as not acknowledged during a core reset.
     - ``+test=core_reset`` reads ID with the core in reset, checks that a core register is not acknowledged then, and reads a core register in the first cycle after the reset ends. It passes.
   * - B1
     - medium
     - The case of O2, worked from the kit's ff figures (clock to output about 0.17 ns, hold about -0.04 ns). A boundary pair tolerates only about 0.2 ns of capture lag, and a ``-min`` input budget fitted to ``u_part1`` to ``u_part3`` breaks ``u_part0``.
     - As O2, with the pass-through stage in the middle of the partition.
     - As O2.
   * - B2
     - medium
     - With the partition supply on met4 straps, the via stacks down to the rails block half of the met3 tracks. The 144-bit bus then needs about 196 um of band, and the logic outside it runs at 73 to 80% utilization.
     - Inside the band the rails are joined by met2 straps that reach the met4 straps only outside it, which keeps the band at about 100 um.
     - The partition's global route in run part-layout-2 leaves 7 gcell edges over the adjusted capacity, all between y = 179 and 256 um and none in the band, and the floorplan check (``make layout-check BLOCK=hsr_part``) finds the band's cells other than the 144 pass-through flops at 13% of its area. The layout picture was not reviewed for this table.
   * - B3
     - low
     - The registers that the plan listed add up to about 2,680 flops, where it had counted 1,560, so a partition of 610 x 610 um would start at 54.5% utilization.
     - The partition starts from 640 x 640 um and the die from about 2,710 x 1,320 um, both to be replaced by the first synthesis.
     - Run synth-1 in the runs table: 6,347 cells and 80,515 um2 for the partition, which was then sized at 491.28 x 410.72 um.
   * - B4
     - low
     - In orientation MX ``addr1[7:4]`` face north and ``addr1[3:1]`` lie on the east side near the north edge, so the read address from the sequencer must climb each macro.
     - The pin sides are stated in Specification, section Memories. The gaps between macros are at least 60 um wide, and the address and mask pins are listed with the reason for their 0.04 ns slew limit.
     - The top's global route in run top-route-1 leaves 3 gcell edges over the adjusted capacity. Its tightest area lies just north of the north-west corner of ``u_sram2``, where the gap between ``u_sram1`` and ``u_sram2`` opens into the loader's strip, at 109% of what detailed routing can fill, and the detailed route has no violation. The electrical check of run top-signoff-1 passes, with the worst address slew at 0.325 ns at ss against the 0.5 ns of the constraint set.
   * - R1
     - high
     - When each tile start waits until every drain buffer is free, tiles of 50 primitives start about 240 cycles apart, which gives a frame of 17.7 ms against 16.7 ms. The watchdog stays quiet, since it does not count the wait.
     - A tile starts while the drain buffers still empty, and only its ``bc_end`` waits for them. The wait is left out of the watchdog count.
     - ``+test=workload`` gives ``FIGURE tile_cycles 208``, the sustained period of full tiles, against the average of 226 cycles a tile.
   * - R2
     - high
     - After a core reset alone the compositor can place later tiles at wrong positions, because the output carried no position and the ``res_last`` of a cut tile came late, inside the next tile.
     - ``res_first`` and the 13-bit position ``res_tile`` go with every beat beside ``res_data``, and the compositor drops an unfinished tile when it sees ``res_first``.
     - ``+test=core_reset`` checks ``res_first`` and ``res_tile`` on every beat around 64 core resets. It passes.
   * - R3
     - medium
     - An asynchronous reset assertion changes ``prim_ready``, ``res_valid`` and ``cfg_ack`` between clock edges, inside the setup window of the neighbouring blocks.
     - Each reset is synchronized on assertion as well as on release. ``res_valid`` and ``cfg_ack`` take it as data, and ``prim_ready`` is cleared with the loader's flops at the edge at which the synchronized reset reaches them. The minimum reset lengths include the synchronizer stages.
     - ``+test=core_reset`` and ``+test=cfg_reset`` assert the resets between clock edges and check that those outputs change only at clock edges. ``+test=reset_length`` applies the resets at their minimum length, alone and together (61 core resets). All three pass.

Release 1.1
-----------

The plan's section on the tile signature and its ECO was reviewed by reading, with the same aim, before the patch was written. Cases E1 to E4 come from that review. Its further notes, given without a failing case, are the last three rows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - case
     - severity
     - failing case
     - fix
     - cover
   * - E1
     - high
     - The early top of release 1.0 placed 1,215 cells in the east strip and its global route left 362 edges over capacity at the north-east corner of ``u_part3``, until the merger's FIFO moved out. Another 500 to 900 cells and about 95 nets there, with every start cell locked, would overflow the same corner.
     - The unit's cells are fenced in a box beside the FIFO's fence, west of it and above the boundary register columns of ``u_part3``, and no new cell may enter the east strip. The CRC takes its beats at the FIFO head, whose existing gates the patch taps for equal function in place of doubling them.
     - Run release11-1: no new cell east of ``u_part3``, and the patch's global route with its congestion report (record ECO 1, with the map). The first spread of the patch into a box with its cells at the mean of their neighbours packed them and left 8,339 router violations at the box (run eco1-layout-3), which the global placer's spread cured.
   * - E2
     - medium
     - Tile Q is signed from its ``res_first``. A write selecting P lands in mid-tile, and at Q's ``res_last`` SIG_COUNT steps and the monitor compares Q's CRC with its own of P, a false fault.
     - A write to SIG_TILE drops a signature in progress, and a write in the cycle of a ``res_first`` transfer applies from the following tile (Interface, sections Tile signature and Where requests meet).
     - ``+test=signature`` aims writes at beat 12, at the ``res_first`` transfer, one edge before it, at the ``res_last`` transfer and one edge after it, under ``res_ready`` stalls, and checks each outcome against the model. It passes on the patched RTL (36 signatures compared) and fails on release 1.0.
   * - E3
     - medium
     - The final top is filled, so new cells need fill removed, and removed start cells fail the frozen placement.
     - The ECO and its frozen start are the routed top of release 1.0 before fill, and fill comes after the ECO.
     - The frozen check of ``hsr_top_eco1`` passes with no fill exception, and ``make eco1-frozen-check`` holds the stage's list of removed cells to the configuration's exceptions (four buffers of the replaced read data path).
   * - E4
     - low
     - A step order of route, repair, fill leaves repaired buffers unwired.
     - Repair and incremental routing in rounds, with antenna repair after each route, until a round changes nothing; then fill and extraction.
     - The routing, antenna and LVS checks of ``hsr_top_eco1`` in run release11-1.
   * - note
     - low
     - New flops hung on a tuned boundary clock buffer would move the boundary pairs, which stood at 0.097 ns against 0.1 ns.
     - New flops and clock gates join only nets of the tree whose whole subtree serves no boundary register group. The patch's wires still coupled onto the trunk and made it slower at ss, which put one group of ``u_part2`` 0.125 ns late; a clock buffer in front of that group, tuned on extracted wires, brings it back.
     - ``make flat-eco1`` in run release11-1, and the record ECO 1 for the three attempts.
   * - note
     - low
     - Synthesis gives plain flops, which the chains cannot take.
     - The ECO makes every new flop its scan twin and stitches it into an existing chain of its clock, no chain above 500 flops and no new scan port.
     - ``make own-checks-eco1`` shifts through every chain of the ECO'd top.
   * - note
     - low
     - The copied list of unread ``cfg_wdata`` bits would let bits that are now read pass as unread.
     - The list of ``hsr_top_eco1`` holds bits 30:13.
     - The structure check of ``hsr_top_eco1``.

100 MHz grade
-------------

The plan's section on the 100 MHz grade was reviewed by reading, against the locked bench of release 1.1 and the grade's locked limits, before the grade's patch was written. Cases S1 to S5 come from that review, and its further note is the last row. The grade's bench outcomes are those of the sign-off runs of both grade levels (runs part-grade-signoff-1 and top-grade-signoff-1), in which every run of the locked bench passed at 10.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - case
     - severity
     - failing case
     - fix
     - cover
   * - S1
     - high
     - A display of 1280x800 has 80 tile columns, which need a seventh bit of ``tile_x``. The header, ``res_tile``, LAST_TAGGED and SIG_TILE carry six, so the tile at column 70 is resolved and reported as column 6.
     - The grade serves the 1024x768 display at 75 Hz, 6,144 tiles a frame and 217 cycles a tile at 10.0 ns, and the formats stay.
     - The bench's tile period figure against the goal ``bench_tile_cycles`` of at most 208 cycles: 208 in the goals check of ``hsr_top_100mhz``.
   * - S2
     - high
     - A read select registered ahead of ``core_rdata``, with the acknowledge a cycle later, moves every register access to the fourth edge after the request is taken, where the bench expects the third, and a read at the storing ``res_last`` transfer sees the new SIGNATURE.
     - The select is decoded from the held address into a register that loads on every ``clk`` edge outside an access, so its last load is at the edge where the synchronized request rises, in ``hsr_regs`` and in ``hsr_signature``. Reads, writes and the acknowledge keep their edges.
     - ``+test=registers`` and ``+test=signature`` pass on the grade in the sign-off of ``hsr_top_100mhz``. With the register file and signature changes alone, a trace of the ports and of FAULT, SIGNATURE, SIG_COUNT and SIG_TILE at every edge of all twelve runs equalled that of the 1.1 copy. The crossing's bound of 10.0 ns is in the grade's constraint sets, and the crossings, constrained and exceptions checks of ``hsr_top_100mhz`` pass.
   * - S3
     - high
     - With the beat registered ahead of the CRC, the accumulator takes beat 31 only at the ``res_last`` transfer, so a store of the accumulator then holds beats 0 to 30.
     - SIGNATURE loads the accumulator's next value.
     - ``+test=signature`` (plain and empty tiles, 36 signatures compared) passes on the grade. Storing the accumulator instead of its next value fails that run.
   * - S4
     - medium
     - The output register's enable and the signature's store strobe must see ``res_ready`` in the transfer cycle, so ``res_ready`` cannot feed only flops.
     - The FIFO and pull counts take a registered copy, and the output register's enable and the store gate are the only loads of ``res_ready`` in its cycle.
     - The worst-path record of the grade times both paths at the top level and flat and lists every other load in the cycle (none). Flat at ss the output register's enable kept +0.696 ns and the store gate +0.664 ns against the 5.0 ns budget on the first pass, and +0.841 ns and +1.031 ns on the layouts of release 2.0 (run release20-2).
   * - S5
     - low
     - The locked open-item row ``*`` also covers the configurations of releases 1.0 and 1.1.
     - The project keeps its own open-item list, ``signoff/pending``, which may drop or narrow the locked row. It holds a row only for a failing item of the grade, so none names ``hsr_part``, ``hsr_top`` or ``hsr_top_eco1``. In the first pass no grade check failed, so the list is empty.
     - ``hsr_part``, ``hsr_top`` and ``hsr_top_eco1`` give SIGNOFF PASS in the clean-clone runs grade20-2 (29, 31 and 32 checks) and release20-2 (28, 30 and 31), and the open-item list is empty.
   * - note
     - low
     - The register-to-register data budget at 10.0 ns is about 9.0 ns, not 9.2 ns, since the worst paths of release 1.1 spend 0.9 to 1.1 ns outside the data path.
     - The fixes aim at 9.0 ns of data delay.
     - Placed timing of both levels before routing, in the record 100 MHz grade.

Spare cells
-----------

The plan's section on spare cells for release 2.1 was reviewed by reading, against the grade's floorplan and region scripts and the grade's locked limits, before the spare stage was written. Cases P1 to P3 come from that review, and its further notes are the last rows. The figures are those of the spare-cell check on the routed levels of release 2.1 (run spare-check-1, on runs spare-part-1 and spare-top-3, made again in the release run release21-2).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - case
     - severity
     - failing case
     - fix
     - cover
   * - P1
     - high
     - With one island every 250 um along the top's control strip, which is 200 um tall and holds cells at both edges, a capture flop lies 214 um in wire length from the nearest island, over a 150 um rule. A 4 x 4 grid over the whole partition core leaves each grid cell's corners 112 um from an island, over 100 um. An island point in the merger FIFO fence cannot be legalized, and repeaters in the SRAM gaps lie 264 um from both strips.
     - Distance is wire length along x plus y. The top has two island rows in the control strip, one in the loader strip, islands in each SRAM gap and in the edge stages, points moved clear of the fences, and every top cell within 200 um. The partition grid covers the rows above the band at 122.6 x 76.2 um, every cell there within 100 um (Specification, section Spare cells).
     - The spare-cell check's distance figures on both levels: in the partition every cell above the band lies within 99.3 um of an island (worst ``clkbuf_leaf_3__00028_``) and the band's cells within 199.4 um (``input1188``, limit 205 um); at the top every cell lies within 192.0 um (``output39446`` in the loader strip) and the edge stages' band cells within 171.8 um. No cell is over its limit. Its bad inputs fail as they should (runs spare-bad-1 and spare-bad-2, and in CI).
   * - P2
     - high
     - The partition grid's bottom row falls in the pass-through band, where the bus takes 144 of about 148 met3 tracks, so the clock, scan and every later fix wire to those islands must push a bus bit off its track or run 50 um of met2.
     - No island in a pass-through band at either level; the band's cells are served from the lowest island row at up to 205 um.
     - The spare-cell check's band test on both levels and its bad input with an island moved into the band. No island lies in a band or fence at either level. The re-laid partition's band uses 27.4% of its routed track length against 27.2% in release 2.0 (met3 46.1% against 47.1%), and its global route leaves no gcell edge over the tracks (3 edges over the adjusted capacity, 4 in release 2.0).
   * - P3
     - medium
     - One flop with and one without reset in each island, and two ``cfg_clk`` spares in all, give no synchronizer in either direction across the bridge, and a spare flop could end a chain and become a synchronizer's first stage, which the crossing check rejects.
     - Both flops of an island are ``sdfrtp_1`` with the reset tied inactive; an island stands on each side of ``hsr_cfg_bridge``, the register-port one on ``cfg_clk``; a spare flop never ends a chain.
     - The spare tables list the flops by clock and chain position, and the spare-cell check fails a spare flop at a chain's end. The partition's 32 spare flops and the top's 88 are on ungated branches of ``clk`` and the top's 2 of island ``rp`` on ``cfg_clk``; none ends a chain, and the scan shift simulation flushed every chain with them (run spare-own-1). The check fails on a spare flop moved to a chain's end and on one clocked from a gate (run spare-bad-2).
   * - note
     - low
     - 256 spare cells are 3.7% of the partition's 6,954 synthesized cells.
     - None needed; the outline holds with 1.3% more cell area.
     - The die-area goal and the goals check of ``hsr_part_100mhz`` (run spare-part-so-2: 210,026 um2 against the goal of 212,000 um2).
   * - note
     - low
     - Spare flops on an ungated leaf sit with the pass-through flops, so the flat skew must be checked again rather than assumed; their clock load and the new branches add power.
     - The flat clock checks and power run again on the layouts with spares.
     - ``make flat-grade100`` (run spare-flat-2): skew 0.460 ns at ss and 0.140 ns at ff, pairs within 0.070 and 0.039 ns. Power rose by 0.392 mW in the partition and 2.65 mW at the top, of which the clock tree and the spare flops' clock pins take almost all (record Spare cells, release 2.1).

Metal-only ECO: CTRL lock
-------------------------

The plan's section on the metal-only ECO of release 2.2 was reviewed by working cases through the grade's register file, bridge, spare-cell stage and sign-off configurations, and through the sign-off tool's notes on frozen layouts and ECOs, before the ECO stage was written. Cases E1 to E5 come from that review, and its further note is the last row. The figures are those of the ECO'd top in run eco2-so-6, made again in the release run release22-1.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - case
     - severity
     - failing case
     - fix
     - cover
   * - E1
     - high
     - "The bridge's read data register bit 2" fits both ``core_rdata[2]`` (``clk``) and ``cfg_rdata[2]`` (``cfg_clk``). Joined at ``cfg_rdata``, LOCK and ``select[CTRL]`` reach a ``cfg_clk`` flop with no synchronizer, and since an ID access does not reload the held address, a read of ID after CTRL = 0x5 returns 0x4853040C for 0x48530408; the crossing check fails too.
     - The whole change is in the core domain, ahead of ``u_cfg_bridge`` ``core_rdata[2]``, which loads at the third edge (Specification, section Release 2.2: CTRL lock).
     - The bench's lock run reads ID after CTRL = 0x5 and after a register-port reset while locked, and compares it with the model's 0x48530408 (``make sim-eco2``, and sign-off's bench on RTL and netlist). Sign-off's crossing check on the ECO'd top passes with the crossings of release 2.1 and no new one (run eco2-so-6).
   * - E2
     - high
     - ``write_ctrl`` is a combinational wire that synthesis can fold into ``check_enable``'s next-state gate or share with ``inject_pending``, so a query finds no net or the wrong one, and gate and net names of synthesis do not match.
     - The write term is taken where synthesis kept it (the ``nand3`` of ``access``, the held write flag and ``select[0]``, found by the registers that feed it), and otherwise rebuilt from register outputs. ``check_enable`` is held by a spare ``mux2`` at its D. The edited netlist is proved before routing.
     - ``make eco2-equiv`` proves the edited netlist equal to the resynthesized patched top before routing (8,878 points, none open), and fails on a copy with the mux's select moved (``make eco2-bad-equiv``). Sign-off's equivalence and RTL checks pass on the final netlist (run eco2-so-6).
   * - E3
     - high
     - ``access_wdata[2]`` gains a load and already runs up to met4. Destroying and rerouting a touched net, as the usual ECO round does, changes its via3 and met4 shapes. Spare outputs are bare li1 pins, so every used output needs a new mcon.
     - A net that gains a load keeps its wires and gains a branch on met3 or below; other nets are held as fixed shapes; the record lists each touched net with its layers in release 2.1. Sign-off's table holds via3 to met5, since it holds unchanged the layers that it names (Specification, section Release 2.2: CTRL lock, Layers).
     - The frozen check (via3, met4, via4, met5, base layers, placement and clock tree unchanged; no cell added, removed, resized or moved) and the layer-by-layer comparison of the two GDS streams, which fails on any change outside the six layers and on its bad inputs (``make eco2-masks``, ``make gds-layers-bad-input``).
   * - E4
     - high
     - If a later commit changes a stage that the top of release 2.1 passes through, make rebuilds another start, the frozen check compares with that and passes, and the new metal fits no held wafer.
     - The ECO stage checks its start's database, DEF, netlist and SPEF against the sums that the record Spare cells, release 2.1 commits, and stops on a difference.
     - ``make eco2-start-check`` in every ``make eco2``, and ``make eco2-bad-start``, which changes one line of the start's DEF and must stop it. The release run compares releases 1.0, 1.1 and 2.1 with release21-2 by SHA-256.
   * - E5
     - medium
     - With limits equal to those of ``hsr_top_100mhz``, a bench that never writes CTRL while locked still reaches SIGNOFF PASS.
     - The configuration carries the goal ``bench_lock_checks`` of at least 8, from the bench's ``FIGURE lock_checks`` line, and goals of zero on ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``.
     - Sign-off's goals check of ``hsr_top_100mhz_eco2`` (run eco2-so-6: ``bench_lock_checks`` 46, all four cell counts 0).
   * - note
     - low
     - With the check locked off (0x4) an injection is used up without a drop, fault or count, so the injection test no longer runs on every locked block; the hand-off's views of the ECO'd top include its LEF and Liberty.
     - Interface, section Register port, says so; the hand-off of release 2.2 carries every view of the ECO'd top.
     - The bench's lock run checks an injection locked off and locked on against the model. ``make handoff-eco2`` writes the ECO'd top's GDS, LEF, Liberty, DEF, netlist, SPEF and SDC.

Power recovery, release 3.0
---------------------------

The plan's section on the power recovery of release 3.0 was reviewed by working cases through the locked limits of the two new configurations, the sign-off tool's notes on power and goals, the grade's constraint sets, flow settings and run records, the integration notes and release 2.2's power tables, before the new blocks were laid out. Cases L1 to L5 come from that review, and its further notes are the last row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - case
     - severity
     - failing case
     - fix
     - cover
   * - L1
     - high
     - The limits set the workload and mode but neither corner nor window, and a configuration may add both. At ``ss_100C_1v60`` the partition's 9.547 mW reads about 7.6 mW and the top's own 21.05 mW about 16.8 mW, under both goals, with no change to the design; a window over the bench's idle tail does the same.
     - The locked limits set ``corner = "tt_025C_1v80"`` and ``from_ns = 0``, and a goal holds ``workload_ns`` at 81,000 or more. The configurations have no ``[power]`` table.
     - ``make lp-bad-power-config`` (run lp-bad-power-3): validation refuses copies of both configurations that set another corner, window start or mode, each naming the key; a window end, which the limits leave open, fails the goal on ``workload_ns`` (40,000 against 81,000). The goals check of both configurations in the release run: both configurations are open on their power goals alone, with ``workload_ns`` at 81,400 (runs lp-so-part-2 and lp-so-top-1, made again in release30-1).
   * - L2
     - medium
     - Judged at placement, the loader's product adders and the partition's offset adders (ripple chains of ``fa_2``) show margin, so the plan's rule would drop the 0.3 ns synthesis margin and bring back the -0.25 ns miss after the tree.
     - The margin stays: both levels synthesize with the grade's script and constraint sets, to the same netlists as release 2.2. Power is sought in the tree, the repair buffers and sizing.
     - ``make synth-lp`` (run lp-synth-1): netlists equal by SHA-256 to those of release 2.2. Setup at ss of both levels and the adders' paths in the record Worst paths, release 3.0: the top's setup at sign-off is +0.316 ns and flat +0.133 ns, whose worst path is the loader's adder chain into ``rec_d_c[24]``, late by the capture register's early gated leaf, not by the mapping.
   * - L3
     - medium
     - Repair and leaves sized to the limits ignore the flow's correlation margins: a net repaired to 0.50 ns reads 0.60 ns at sign-off, and a leaf of 24 flops on ``clkbuf_8`` reaches 170 ps at tt against the 150 ps limit.
     - The margins stay (slew repaired 30% under the limit at the top's placement and 20% in its ECO rounds, the tree bounded at 0.21 ns at ss). Leaves take at most 16 flops, aimed at 0.2 ns at ss. The sizing stage keeps 0.3 ns of setup at ss and 0.35 ns of slew on every load, and hold is repaired again at ff. The partition's 0.05 ns bound on its port registers stays.
     - Sign-off's electrical and clocks checks at both levels in the release run. ``make port-skew-lp`` holds the partition's port registers to 0.05 ns and fails at a bound of 0.01 ns (``make port-skew-bad-lp``): both levels pass, with the clock slew at registers at 110.7 ps (top) and 106.3 ps (partition) at tt against 150 ps, and the partition's port registers within 0.043 ns at ss.
   * - L4
     - medium
     - A shallower tree moves the block's clock arrival, to which the chip's tree and the neighbours' hold budgets are balanced; re-laying 2.0 out as 2.1 moved it by -0.354 ns at ss, and 0.11 ns early at ff is a hold miss at the neighbours that the block's sign-off cannot see.
     - The arrival at ``clk`` is held within 0.05 ns of release 2.2's 4.237, 2.326 and 1.548 ns at ss, tt and ff, by a delay at the tree's root where it comes out early.
     - The hand-off's arrival figures beside release 2.2's (Integration, section Release 3.0): ``clk`` arrives 4.288, 2.354 and 1.566 ns against 4.237, 2.326 and 1.548 ns, 0.0504 ns late at ss and within 0.05 ns at tt and ff. Every tree of the trials came out late, so the root delay had nothing to mend, and ``cfg_clk`` came out 0.22 ns later at ss. Both are open (README, section Status).
   * - L5
     - medium
     - Two further configurations add their bench, coverage, mutants, placement, equivalence, early sign-off, floorplan and spare checks, and CI would reach 18 to 21.5 minutes.
     - CI runs the checks of release 3.0 and the lock. The checks of released levels that repeat what the lock and the release run's SHA-256 equality hold run in ``make signoff`` instead (README, section Tests).
     - The CI runs' times in the runs table: run ci-21 on 347b06b took 5 min 21 s on 6 threads with 16 checks (ci-19 took 11 min 17 s with 18), and run ci-22 on the commit after release 3.0 is named.
   * - note
     - low
     - The plan's buffer counts at the top were wrong; much of each level's figure is out of reach of the levers; release 2.2 has no placement or tree of its own; the settings of release 3.0 must stay out of the stages of releases 1.0 to 2.2.
     - The record Power recovery gives the reachable share first and compares the stages with those of release 2.1. The new settings are files of the new blocks, and the router options that they need are set in the hooks only where a block asks for them.
     - The record Power recovery. The release run rebuilds releases 1.0, 1.1, 2.1 and 2.2 equal by SHA-256 to release22-1: run release30-1.

Compact top, release 4.0
------------------------

The plan's section on the compact top of release 4.0 was reviewed by working the outlines through the floorplan, region and pin scripts, the grade's floorplan record, the README's figures and the power record, before the new blocks were laid out. Cases A1 and A2 come from that review, and its further notes are the last row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - case
     - severity
     - failing case
     - fix
     - cover
   * - A1
     - high
     - A first outline set the partition at 180,000 um2, a 59% start for its 100,300 um2 of cells, scan flops and taps, against the requirements' starting utilization of 50%. With the band's 37 rows kept, the rows above it would go from about 57% to 70% at placement and about 80% routed, where release 3.0 already left 3 gcell edges over.
     - The partition keeps its area and its 50% start and is reshaped to the SRAM row's width: 991 sites by 161 rows, 466.90 x 448.80 um, 209,545 um2. The area comes from the top alone.
     - The floorplan check of the compact partition on its floorplan stage and placed (``make floorplan-check-compact``, in CI): 209,545 um2 against at most 212,000, 49.5% at the floorplan. Its CI run through global placement with the equivalence proof (``make layout-place-compact``, ``make equiv-part-compact``). Global-route overflow above the band at the route stage against release 3.0's (record Compact top).
   * - A2
     - medium
     - The top's arithmetic did not close: the plan's example outline came to 2,300,200 um2 over its own goal, the script's grids leave a row of slack either way, the fenced boundary columns, the FIFO fence and the capture rows put the SRAM row 168 to 177 um above the partitions, and release 3.0's SRAM gaps are 94.4 um, not 60.
     - The goal is 2,450,000 um2, aiming at about 2,400,000. The outline is worked through the grids (Specification, section Release 4.0: compact top), the gaps come to 60.5 um (30.3 um at the ends), the FIFO fence is laid flatter, and the spare islands follow the outline.
     - The floorplan check's die-area and aspect-ratio lines on the top's floorplan stage, which fail on a stretched outline (``make floorplan-bad-outline-compact``, in CI). Global-route overflow in the loader strip and the SRAM gaps for every try before any detailed route (record Compact top). The spare check's distances on both routed levels (``make spare-check-compact``).
   * - note
     - low
     - Power ceilings at release 3.0's figures left 2 to 3 uW of room while a partition swap alone moved the top by 0.67 mW; the partition's tree should stay the grade's; the floorplan check lacked the aspect ratio the plan named; the broadcast stage stays fenced over each partition; an area setting in synthesis would change the netlists; the limits' cell-area figure excludes scan flops and taps.
     - The power ceilings are 2% over release 3.0's. The partition keeps the grade's tree, the floorplan check gains ``floorplan_aspect``, and the blocks read release 3.0's netlists.
     - Sign-off's goals check of both configurations in the release run; the floorplan check's aspect-ratio line and its bad outline.
