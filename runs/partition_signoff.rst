Partition sign-off, first run and its fixes
===========================================

Run part-signoff-1 was the first full sign-off of ``hsr_part``, on the routed partition of d24ed06, with ``signoff run signoff/hsr_part.toml``. Layout, routing, DRC, LVS, equivalence and IR drop passed, 23 checks in all. Four checks failed and one stayed open:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 78 ports meet logic with no buffer or pad between: bc_end, bc_start, bc_valid, pt_in[10], pt_in[13] and 73 more
   FAIL  slack        35 of 36 items passed
         fail hold/shift/ff_n40C_1v95: -0.019953 ns (at least 0), bc_valid to u_setup.pin_valid$_DFF_PP0_/D; 10 of 4995 endpoints miss, by 0.04693 ns in all
   FAIL  gatesim      0 of 2 items passed
         fail synth/test=workload: fails from seed1, seed2, ones: %Error: hsr_merger.sv:134: Assertion failed in hsr_tb.dut.u_merger.a_drain_latency
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for hsr_part

Gate-level simulation starts every flop at a random value, the reset synchronizers included. The merger's assertion ``a_drain_latency`` was disabled only while ``rst_n`` was low, so it checked the drain round trip in the cycles between the bench's reset and the moment the synchronized reset reached the merger, when the pull and capture registers still held their start values. The design was not at fault. The fix (c0efad6) arms every assertion of the top units and of the partition's setup and drain only after ``rst_n`` has been seen low for four cycles, which covers the synchronizer and the two register stages that carry the reset. Run gatesim-fix then passed the workload run on the synthesized and final netlists from seeds 1 to 3 and from all ones.

The shift-mode constraints gave every partition input a minimum input delay of zero. The input registers sit at the pins, so ten endpoints behind ``bc_valid`` and other inputs missed hold at ff, by up to 20 ps. The top register that drives each of these pins and its clock are the same in both modes, so the fix (5ac0dd4) gives shift mode the functional minimum delays, 0.1 ns on inputs and -0.1 ns on outputs, and keeps 40% of the shift period as the maximum.

The electrical check requires a buffer between each port and the logic behind it. 78 partition inputs went straight into the pin registers and lane logic. Since 027e94b the placement stage buffers the ports of both levels, 352 inputs and 201 outputs in the partition and 277 inputs and 282 outputs at the top.

The record check failed because no row for the partition stood in the sign-off record yet. A run with ``--record`` writes one, and run part-signoff-2 wrote 15 figures.

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-1, d24ed06
     - part-signoff-2, 027e94b
   * - checks passed
     - 23
     - 26
   * - setup at ss, func
     - +0.544 ns
     - +0.583 ns
   * - hold at ff, shift
     - -0.020 ns, 10 endpoints
     - +0.094 ns
   * - ports without a buffer
     - 78
     - 0
   * - gate-level runs passed
     - 0 of 2
     - 0 of 20
   * - mutants caught
     - 25 of 30
     - 26 of 30
   * - cells after synthesis, placed cells
     - 6,347, not noted
     - 6,347, 7,883

The gate-level check is still failing, now for another reason. The bench grew from the workload run to ten runs in 8512ea3, and all of them fail on both netlists from the all-ones start state, while the seeds pass. The record Full sign-off of both levels gives the lines. The shift hold fix was checked only by run part-signoff-2 and not by a run of its own, and the partition's 26 of 30 mutants rest on the ten-run bench without the later ``+test=planes``.
