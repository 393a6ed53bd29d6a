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
