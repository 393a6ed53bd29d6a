Mutant survivors
================

The sign-off command draws 30 mutants of each level from the RTL and runs the bench on each, and at least 85% of them must be caught, which is 26 of 30. A second draw of 20 control mutants needs 70%. The partition's mutants are run through the top's bench, with the partition at ``hsr_tb.dut.u_part0`` to ``u_part3``. Neither the draw nor the design was changed to remove a survivor.

Run mutants-1, with the early bench in the work tree of 7d58015, caught 25 of 30 in the partition and 23 of 30 at the top, where earlier runs of the same draw at 22:49 and 22:57 had caught 25. The survivors of the partition's draw were these:

.. code-block:: text

   survivor 9 (all): rtl/hsr_lane.sv:105: lane[2].u_lane.old_key[0] stuck at 0
   survivor 11 (all): rtl/hsr_part_setup.sv:260: u_setup.eval_end is never reset
   survivor 18 (all): rtl/hsr_part_setup.sv:78: u_setup.tile_open stuck at 1
   survivor 21 (all): rtl/hsr_lane.sv:107: lane[0].u_lane.old_key[4] stuck at 1 in 'new_key > old_key'
   survivor 22 (all): rtl/hsr_lane.sv:106: lane[7].u_lane.eval_depth[3] stuck at 0 in '~eval_depth[EVAL_W-2:0]'

The bench of 8512ea3, written from the specification with ten runs, caught partition mutant 22 in ``+test=drain``, which brought the partition to 26 of 30 and past the limit in run mutants-2. The top stayed at 25 of 30 in that run, with five survivors in the partitions:

.. code-block:: text

   survivor 7 (all): rtl/hsr_clock_gate.sv:8: u_part0.lane[0].u_lane.u_gate.clk inverted at pin CLK of u_part3.u_pixel_state.record[27].u_gate.u_cell
   survivor 18 (all): rtl/hsr_pixel_state.sv:40: u_part3.u_pixel_state.record[3].record_depth[0] stuck at 1
   survivor 20 (all): rtl/hsr_lane.sv:91: u_part1.lane[1].u_lane.eval_depth[8] inverted
   survivor 23 (all): rtl/hsr_part_setup.sv:76: u_part0.u_setup.data_enable stuck at 1
   survivor 26 (all): rtl/hsr_part_setup.sv:191: u_part2.u_setup.plane[3].setup_b[3] stuck at 0

Three of them change one bit of a depth value or of a depth slope, which a random workload seldom makes decisive for a winner. The bench's eleventh run, ``+test=planes``, sends primitives whose single bits of depth, layer, ID and plane coefficients decide the winner at every pixel of every partition, and slopes of zero and at the extremes so that every bit of A and B is set one way and the other. In run top-signoff-1 it caught mutants 18, 20 and 26, and the top reached 28 of 30.

.. list-table::
   :header-rows: 1

   * - level
     - mutants-1, 7d58015
     - mutants-2, 8512ea3
     - part-signoff-2 and top-signoff-1, 027e94b
   * - ``hsr_part``
     - 25 of 30
     - 26 of 30
     - 26 of 30, control 16 of 20
   * - ``hsr_top``
     - 23 of 30
     - 25 of 30
     - 28 of 30, control 20 of 20

The following survivors are still open and need sharper tests:

- Top mutant 7 feeds one pixel record's clock gate an inverted clock, and mutant 23 holds the partition setup's data enable high. Neither has been shown to change what the ports see.
- Partition mutants 9 and 21 change a bit of the stored key in a lane's compare, and 11 and 18 leave the setup's tile framing without a reset or stuck open. Control mutants 90, 99, 101 and 107 leave setup registers without a reset or the tile-open term stuck.

The partition's figures rest on the ten-run bench, because run part-signoff-2 did not yet list ``+test=planes``. The eleventh run stands in the work tree and is not yet committed. The pending row of the top's mutants is now stale, and run top-signoff-1 fails on it for that reason alone.

Three draws at both levels
--------------------------

The open survivors above, and those of two further draws, were examined against the bench of 33e5298 with the RTL unchanged. On 2026-12-23 between 03:52 and 04:01, run mutants-3 drew the default set at both levels, mutants-4 the set of ``--seed 2`` and mutants-5 the set of ``--seed 3``, each with ``--only mutants``. A mutant of the partition acts in all four instances at once.

.. list-table::
   :header-rows: 1

   * - level, draw
     - run
     - caught of 30
     - caught of 20 control
     - survivors
   * - ``hsr_part``, default
     - mutants-3
     - 27, 2 more proved equivalent
     - 16
     - 9, 11, 18, control 90, 99, 101, 107
   * - ``hsr_part``, seed 2
     - mutants-4
     - 29, 1 more proved equivalent
     - 20, 1 more proved equivalent
     - 6
   * - ``hsr_part``, seed 3
     - mutants-5
     - 25, below the bar of 26
     - 19, 1 more proved equivalent
     - 1, 2, 7, 10, 26, control 108
   * - ``hsr_top``, default
     - mutants-3
     - 28
     - 20
     - 7, 23
   * - ``hsr_top``, seed 2
     - mutants-4
     - 29, 2 more proved equivalent, 1 set aside
     - 19
     - 14, control 90
   * - ``hsr_top``, seed 3
     - mutants-5
     - 25, 1 set aside, below the bar of 26
     - 19
     - 7, 13, 16, 29, 30, control 107

Partition mutant 21 of the first list is now caught by ``+test=planes``. The survivors not quoted above are these:

.. code-block:: text

   hsr_part, default, survivor 90 (control): rtl/hsr_part_setup.sv:50: u_setup.pin_start is never reset
   hsr_part, default, survivor 99 (control): rtl/hsr_part_setup.sv:241: u_setup.pass_valid is never reset
   hsr_part, default, survivor 101 (control): rtl/hsr_part_setup.sv:50: u_setup.pin_valid is never reset
   hsr_part, default, survivor 107 (control): rtl/hsr_part_setup.sv:75: 'tile_open & ~pin_end' stuck at 1 in 'pin_start | (tile_open & ~pin_end)'
   hsr_part, seed 2, survivor 6 (all): rtl/hsr_pt_stage.sv:8: u_pt_stage.q[129] inverted
   hsr_part, seed 3, survivor 1 (all): rtl/hsr_part_setup.sv:241: u_setup.pass_valid is never reset
   hsr_part, seed 3, survivor 2 (all): rtl/hsr_drain.sv:54: u_drain.dr_valid is never reset
   hsr_part, seed 3, survivor 7 (all): rtl/hsr_lane.sv:105: u_pixel_state.record[2].record_id[0] stuck at 1 in 'stored_id[eval_pass]', in the logic of lane[2].u_lane.old_key
   hsr_part, seed 3, survivor 10 (all): rtl/hsr_part_setup.sv:75: 'tile_open & ~pin_end' stuck at 1 in 'pin_start | (tile_open & ~pin_end)'
   hsr_part, seed 3, survivor 26 (all): rtl/hsr_drain.sv:54: u_drain.busy stuck at 1
   hsr_part, seed 3, survivor 108 (control): rtl/hsr_part_setup.sv:102: u_setup.setup_end is never reset
   hsr_top, seed 2, survivor 14 (all): rtl/hsr_sync.sv:11: u_cfg_bridge.u_request_sync.stage1 is never reset
   hsr_top, seed 2, survivor 90 (control): rtl/hsr_top.sv:65: part_reset_n[1] stuck at 1
   hsr_top, seed 3, survivor 7 (all): rtl/hsr_regs.sv:89: u_regs.tiles[24] stuck at 0 in 'tiles + 32'd1'
   hsr_top, seed 3, survivor 13 (all): rtl/hsr_watchdog.sv:33: bit 1 of a constant inverted in 'count <= 8'(LAST_READ)'
   hsr_top, seed 3, survivor 16 (all): rtl/hsr_sync.sv:11: u_cfg_bridge.u_acknowledge_sync.stage1 is never reset
   hsr_top, seed 3, survivor 29 (all): rtl/hsr_loader.sv:141: u_loader.store_overflow is never reset
   hsr_top, seed 3, survivor 30 (all): rtl/hsr_part_setup.sv:102: u_part1.u_setup.setup_start is never reset
   hsr_top, seed 3, survivor 107 (control): rtl/hsr_part_setup.sv:75: u_part1.u_setup.tile_open_next stuck at 1

Apart from top mutant 7 of ``--seed 3``, a long counter, none of these changes what the ports show for inputs that Interface allows, so no test was added for them. The table gives the reason for each group. The reasons rest on reading the RTL and on the two trial runs described below, and none of them was proved. The last column counts, over the eleven bench runs on the unchanged RTL, the cycles in which the changed signal would first differ from the original (in ``u_part1`` for the partition's mutants, ``u_part0`` for top mutant 23 and ``u_part3`` for top mutant 7).

.. list-table::
   :header-rows: 1
   :widths: 22 26 40 12

   * - survivors
     - change
     - why no port shows it
     - first differs
   * - part 11, 90, 99, 101 (default), 1, 2, 108 (seed 3), top 29, 30 (seed 3)
     - a flop of the setup pipeline, the drain port or the loader loses its reset
     - Such a flop still loads its input while the core reset is held, where the original is cleared. Its input comes from flops that are reset with it or one edge later, so it differs for at most the first two cycles of the reset. Every flop that reads it is held in reset too, or is loaded again before it is read, such as the drain buffer that ``eval_end`` loads and the top's capture register that ``dr_valid`` enables.
     - pin_start 3, pin_valid 12, pass_valid 29, dr_valid 5, setup_start 6, eval_end, setup_end and store_overflow 0
   * - top 16 (seed 3)
     - the first acknowledge synchronizer stage in the register port domain loses its reset
     - The request falls as the register port reset arrives, and the acknowledge follows within three ``clk`` cycles. A reset of at least six ``cfg_clk`` cycles therefore ends with the stage at zero in both designs.
     - 12 cycles in reset, 0 at the release
   * - top 14 (seed 2)
     - the first request synchronizer stage in the core loses its reset
     - An access that waits through a core reset is carried out one ``clk`` cycle earlier after the release. Interface sets no exact bridge latency, and no fault bit or counter can change in the first two cycles after the release.
     - 10 releases with a request waiting
   * - top 90 (seed 2)
     - ``u_part1`` never takes the core reset
     - The partition's pipeline empties within a few cycles of the reset, before the sequencer can send its next start strobe. That strobe clears the pixel records, and the next end strobe reloads the drain buffer and beat count before the merger pulls the partition again.
     - 2,002 cycles with its reset pin low
   * - part 18, 107 (default), 10 (seed 3), top 107 (seed 3), top 23 (default)
     - the broadcast data gate is held open between tiles or in every cycle
     - The extra loads take a new broadcast value only after a core reset has cut a tile. In both designs the register is loaded with every record and with the end strobe before it is read, and the tag path uses it only at the end strobe.
     - 305, all in ``+test=reset_length``
   * - part 9 (default), 7 (seed 3)
     - an ID bit of the stored key in the lane 2 compare reads as set
     - The stored key reads either unchanged or one lower, so the compare differs only where the new key equals the stored one. The write then stores the same layer, depth and ID again.
     - 30 and 8
   * - part 26 (seed 3)
     - the drain port's busy flag is stuck at 1
     - It differs only for a pull before the end strobe's load or after the eighth beat, and the merger sends neither.
     - 0
   * - part 6 (seed 2)
     - bit 129 of the pass-through stage inverted
     - The bit is inverted once in each of the four partitions, so ``pt_out`` carries it unchanged.
     - not counted
   * - top 7 (default)
     - record 27 of ``u_part3`` clocked on the falling edge
     - The record loads the same value half a cycle early. Its writes, its clears and the drain load fall in different cycles, so nothing reads it in the second half of a cycle in which it changes.
     - 2,599
   * - top 13 (seed 3)
     - the watchdog's last read count is 194 instead of 192
     - The sequencer decides only at counts that are multiples of PASSES (4), so counts of 193 and 194 are never compared.
     - 0
   * - top 7 (seed 3)
     - bit 24 of the TILES increment reads as zero
     - A long counter. It differs only after 2\ :sup:`24` tiles, which take at least 6.7 x 10\ :sup:`8` cycles at one short tile every 40 cycles.
     - 0, at most 264 tiles in a run

Two trial benches were run outside the repository. The first added a run with a core reset of the minimum length at each of the first 110 cycles after a header, on tiles of 0, 1, 2 and 65 records with and without a pending injection, followed by a tile and a read of every register. It passed on the unchanged RTL and caught none of the 24 survivors of the six draws, so it was not added to the bench. The second counted the cycles of the last column from inside the design, which the bench may not do.

Run mutants-6 (2026-12-23 04:09, ``--only bench,coverage,mutants`` with the default draw) passed at both levels with the figures and survivors of mutants-3. Coverage stayed at 99.7% of lines and 99.0% of branches at the top and 100% of both in the partition, and the eleven runs of the top's bench took 4.1 s together in Verilator. The default draw thus passes at both levels and the draw of ``--seed 2`` passes too. The draw of ``--seed 3`` stays at 25 of 30 at both levels, one short of the bar, and no test can raise it. The draws of ``--seed 2`` and ``--seed 3`` were not run again, because neither the bench nor the RTL changed.

Release 1.1
-----------

The patched copy of release 1.1 is drawn as ``hsr_top_eco1``. In run release11-1 its default draw caught 28 of 30 and 20 of 20 control mutants. Its two survivors are top mutants 7 and 23 of the default draw above, now numbered 8 and 24: record 27 of ``u_part3`` clocked on the falling edge, and the partition setup's data enable held open. The table above gives the reason for each.

Run mutants-eco1-1 (2026-12-23 12:51, clean clone at f6f17d3, ``signoff run signoff/hsr_top_eco1.toml --only mutants --seed 3``, 92 s) caught 27 of 30, with one more set aside by the sign-off's rule, and 19 of 20 control mutants, which passes both bars. Two mutants of the new signature unit were drawn: ``access_address == ADDR_SIG_TILE`` stuck at 0 (all) and ``res_tile == sig_tile_pos`` stuck at 0 (control). ``+test=signature`` caught both. The survivors all appear in the table above:

.. code-block:: text

   survivor 8 (all): rtl/hsr_regs.sv:89: u_regs.tiles[24] stuck at 0 in 'tiles + 32'd1'
   survivor 14 (all): rtl/hsr_watchdog.sv:33: bit 1 of a constant inverted in 'count <= 8'(LAST_READ)'
   survivor 17 (all): rtl/hsr_sync.sv:11: u_cfg_bridge.u_acknowledge_sync.stage1 is never reset
   survivor 108 (control): rtl/hsr_part_setup.sv:75: u_part1.u_setup.tile_open_next stuck at 1

They are top mutants 7, 13 and 16 and control mutant 107 of the ``--seed 3`` draw of release 1.0. The sign-off draws again from the patched RTL, so the numbers moved. The draw of ``--seed 2`` was not run on ``hsr_top_eco1``.

100 MHz grade
-------------

The grade copy is drawn as ``hsr_part_100mhz`` and ``hsr_top_100mhz`` with the default draw, in runs part-grade-signoff-1 and top-grade-signoff-1. The partition caught 26 of 30 and 16 of 20 control mutants, and the top 28 of 30 and 20 of 20, which passes both bars at both levels. The survivors:

.. code-block:: text

   hsr_part_100mhz, survivor 9 (all): rtl/hsr_lane.sv:105: lane[2].u_lane.old_key[0] stuck at 0
   hsr_part_100mhz, survivor 11 (all): rtl/hsr_part_setup.sv:254: u_setup.eval_end is never reset
   hsr_part_100mhz, survivor 17 (all): rtl/hsr_part_setup.sv:79: u_setup.tile_open stuck at 1
   hsr_part_100mhz, survivor 29 (all): rtl/hsr_part_setup.sv:254: u_setup.eval_pass is never reset
   hsr_part_100mhz, survivor 90 (control): rtl/hsr_part_setup.sv:50: u_setup.pin_start is never reset
   hsr_part_100mhz, survivor 99 (control): rtl/hsr_part_setup.sv:235: u_setup.pass_valid is never reset
   hsr_part_100mhz, survivor 101 (control): rtl/hsr_part_setup.sv:50: u_setup.pin_valid is never reset
   hsr_part_100mhz, survivor 107 (control): rtl/hsr_part_setup.sv:76: 'tile_open & ~pin_end' stuck at 1, in the logic of u_setup.tile_open_next
   hsr_top_100mhz, survivor 8 (all): rtl/hsr_clock_gate.sv:8: record[27] gate of u_part3's pixel state clocked inverted
   hsr_top_100mhz, survivor 28 (all): rtl/hsr_part_setup.sv:77: u_part0.u_setup.data_enable stuck at 1

All but survivor 29 are mutants of release 1.0's draws in the table above, on the same signal and of the same kind, in lines of the partition setup that the grade's offset change moved. No bench of the grade's own was written for them, and they stay listed for the same reasons as in release 1.0, which rest on reading the RTL and were not proved.

Survivor 29, ``eval_pass`` never reset, is new in the default draw. The mutant holds the reset of the register inactive, so ``eval_pass`` takes ``pass_index`` at every clock edge, in reset too. The partition's internal reset is its pin register ``reset_pin``, which falls just after a clock edge, and ``pass_index`` is cleared with it. At that edge the mutant has loaded the ``pass_index`` of the primitive in flight, where the design is cleared. At the next edge both load the cleared ``pass_index``. The two therefore differ during the first cycle of a partition reset alone, and only where the reset cut a primitive in its passes 1 to 3. At power-up the mutant holds X for that same first cycle. From the reset release on, both load ``pass_index`` at every edge and never differ. The first non-zero value after a release comes with the second pass of the tile's first primitive, in both.

The lanes are the only readers of ``eval_pass``. It selects the stored record for the compare (``old_covered`` and ``old_key``, so ``win``) and the pass slot of ``write``, and ``write`` is gated by ``eval_valid``. ``eval_valid`` is cleared by the same reset, so no pixel record is written in the cycle in which the mutant differs, and no port of ``hsr_part`` or ``hsr_top`` can show it. No test from the specification would fail on it, so none was added.

Run grade-mutant-trace-1 (``make trace-eval-pass-grade100``) ran the locked bench's twelve runs on the grade copy and on a build copy of it in which ``eval_pass`` is loaded at every edge without the clear, at 10.0 ns with seed 1 in the four-state simulator. A wrapper bench prints, at every core clock edge and before the edge's updates, each partition's reset, ``eval_valid``, ``eval_pass``, ``pass_index``, the lanes' ``old_covered`` and ``win`` and the 32 pixel writes, and every output port of the top. Both versions passed every run, and the comparison found these differences:

.. list-table::
   :header-rows: 1

   * - signal
     - edges that differ, all runs, four partitions
     - where
   * - ``eval_pass``
     - 156
     - first edge of a partition reset: 48 at power-up, 108 at the 27 resets of 127 that cut a primitive in passes 1 to 3 (2 in ``+test=passthrough``, 4 in ``+test=core_reset``, 21 in ``+test=reset_length``)
   * - ``old_covered``, ``win``
     - 57 and 32
     - among those edges, with ``eval_valid`` low
   * - ``eval_valid``, ``pass_index``, partition reset
     - 0
     -
   * - pixel writes
     - 0
     -
   * - output ports, bench verdict
     - 0
     -

The first such edge in ``+test=core_reset`` shows the mechanism (fields: reset, ``eval_valid``, ``eval_pass``, ``pass_index``, ``old_covered``, ``win``, pixel writes of ``u_part0``):

.. code-block:: text

   edge 1245  design  1 1 1 2 00 ff 0000ff00   mutant  1 1 1 2 00 ff 0000ff00
   edge 1246  design  0 0 0 0 ff 00 00000000   mutant  0 0 2 0 03 fe 00000000
   edge 1247  design  0 0 0 0 ff 00 00000000   mutant  0 0 0 0 ff 00 00000000

The comparison was seen to fail once on a bad input (``make trace-bad-eval-pass-grade100``): a copy in which ``eval_pass`` takes the neighbouring pass gave pixel writes that differ at 3,193 edges and ports at 4,519 in ``+test=workload``, whose bench failed. The trace covers the locked bench's stimulus and seed 1 alone. No own stimulus was written, the control draw and the other seeds were not traced, and the argument that no input can show the mutant rests on the RTL and was not proved. The sign-off's proof did not replace the mutant, and no proof of the project's own was run.
