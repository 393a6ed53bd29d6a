Boundary clock offsets
======================

Every partition port other than the pass-through is registered at the partition's pin and at a top register 20 to 60 um away, in ``part_bcast[p]``, ``part_drain[p]`` or ``part_reset[p]``. The specification's clock plan asks that both registers of each such pair be clocked within 0.1 ns of each other at ss and at ff. Each instance has 246 pairs (195 broadcast, 50 drain, 1 reset), 984 in all. The flat clock check (``make flat-clocks``) compares the clock arrival at both registers of every pair across both levels, with extracted parasitics.

Run flat-1, on a route of the top made before 027e94b, missed the target at ss:

.. code-block:: text

   PASS clock insertion delay at ss 4.283 ns, limit 6.000 ns
   PASS core-domain skew at ss 0.425 ns, limit 0.800 ns
   FAIL boundary register pairs at ss within 0.155 ns, limit 0.100 ns
   PASS boundary register pairs at ff within 0.059 ns, limit 0.100 ns

The top's tree allowed for each partition's insertion from its timing view while it was built, but nothing adjusted the ``clk`` pins afterwards, so routing and repair moved them away from their boundary registers. The fix in 027e94b tunes, at the clock stage and again in each ECO round, the clock buffer that drives each partition's ``clk`` pin, by sizing it or by inserting one, until the partition's registers are clocked at the mean arrival of its boundary registers:

.. code-block:: text

   clock: u_part0 size clkbuf_8, offset -0.015 ns at ss, -0.033 ns at ff
   clock: u_part1 size clkbuf_4, offset +0.012 ns at ss, -0.005 ns at ff
   clock: u_part2 insert clkbuf_16, offset -0.003 ns at ss, -0.030 ns at ff
   clock: u_part3 size clkbuf_8, offset -0.010 ns at ss, -0.048 ns at ff

After routing, before the ECO's tuning, the offsets had moved to as much as -0.204 ns at ss (``u_part2``). At the final stage of run top-route-1 they are +0.003, +0.032, -0.020 and +0.014 ns at ss and +0.015, +0.042, +0.028 and +0.007 ns at ff.

Run flat-2, on the routed databases of 027e94b, still misses the target at ss, by more than before:

.. code-block:: text

   u_part1 part_bcast: 195 pairs, worst offset +0.159 ns
   u_part1 part_drain: 50 pairs, worst offset +0.107 ns
   u_part2 part_drain: 50 pairs, worst offset +0.221 ns
   u_part2 part_reset: 1 pairs, worst offset +0.221 ns
   u_part3 part_bcast: 195 pairs, worst offset +0.122 ns
   FAIL boundary register pairs at ss within 0.221 ns, limit 0.100 ns
   PASS boundary register pairs at ff within 0.037 ns, limit 0.100 ns

79 of the 984 pairs lie beyond 0.1 ns at ss: 3 broadcast and 22 drain pairs of ``u_part1``, all 50 drain pairs and the reset pair of ``u_part2``, and 3 broadcast pairs of ``u_part3``. A positive offset means that the partition's register is clocked later.

The tuning matches each partition's clock to the mean of its boundary registers, while the check takes every pair. The top registers of one partition sit on several leaves of the top's tree, and at ss their arrivals spread by more than the 0.2 ns that the target allows around the mean, so no single pin offset can meet it. In ``u_part2`` the top's drain and reset registers are clocked about 0.3 ns earlier than the top's broadcast registers of the same partition. A fix has to balance the leaves that feed a partition's boundary registers against one another, for example as one skew group per partition, or tune to the worst pair instead of the mean. Neither has been tried yet.

.. list-table::
   :header-rows: 1

   * - figure
     - run flat-1
     - run flat-2
   * - worst boundary pair at ss
     - 0.155 ns
     - 0.221 ns
   * - worst boundary pair at ff
     - 0.059 ns
     - 0.037 ns
   * - pairs beyond 0.1 ns at ss
     - not counted
     - 79 of 984
   * - partition pin against its boundary registers, final stage, ss
     - not measured
     - within 0.032 ns
   * - insertion delay at ss
     - 4.283 ns
     - 4.500 ns
   * - core-domain skew at ss, ff
     - 0.425, 0.112 ns
     - 0.398, 0.118 ns
   * - flat hold at ff, worst
     - +0.061 ns
     - +0.050 ns

The miss is against the clock plan and not a timing failure. In run flat-2 hold at ff is 0.178 ns or more on every path into the instances and 0.248 ns or more out of them, and setup at ss 2.2 ns or more. The clock check is one of the project's own scripts, so the sign-off command does not see the miss, and it stays open.

Run flat-3, on the routed databases of 9d3df10, meets the target. The clock paths of the late pairs showed that a partition's boundary registers sit on three branches of the top's tree, behind the ``part_bcast[p]`` gate, behind the ``part_drain[p]`` gate, and on shared ungated leaves, one of which fed two partitions. No single ``clk`` pin setting could bring all three within 0.1 ns. In 9d3df10 each group gets its own clock buffer, and the tuning measures every pair, with each partition port register's own clock taken from a table that the partition's views now carry. The tree stage's wire estimate uses each corner's extraction rules while it tunes.

.. code-block:: text

   PASS clock insertion delay at ss 4.639 ns, limit 6.000 ns
   PASS core-domain skew at ss 0.497 ns, limit 0.800 ns
   PASS boundary register pairs at ss within 0.088 ns, limit 0.100 ns
   PASS boundary register pairs at ff within 0.062 ns, limit 0.100 ns

=============================== ============= =============
figure                          flat-2        flat-3
=============================== ============= =============
pairs over 0.1 ns at ss         79 of 984     0 of 984
worst pair at ss, ff            0.221, 0.037  0.088, 0.062
insertion delay at ss           4.500 ns      4.639 ns
core-domain skew at ss, ff      0.398, 0.118  0.497, 0.191
=============================== ============= =============

The margin at ss is 12 ps, and the tree stage now takes about seven minutes. The weaker group buffers that this tuning chose left 12 register clock pins above the sign-off command's 150 ps clock slew limit at the typical corner, which run top-signoff-2 shows.

Branch per partition, trials top-branch-1 to top-branch-4
---------------------------------------------------------

Four trials, on the partition built with the revised constraint set, tried to make the boundary clocks a structure of the tree rather than a tuning after it. Each partition's ``clk`` pin, its ``part_bcast`` and ``part_drain`` gates and its six ungated boundary registers were put on one net of their own, driven by a ``clkbuf_16`` 30 um above the partition, and the tree builder built the gated trees first, then the four branches against the insertion of the partition's timing view, then the trunk. No tuning followed. The offsets below are those of the flow's own extraction of each routed trial, with the partition's register behind each port taken from its views as in the flat check. The scripts of the trials are not committed.

========================================================= ================== ==================
trial                                                     pairs at ss, ns    pairs at ff, ns
========================================================= ================== ==================
top-branch-1, the branch against the slow view as read    +0.03 to +0.37     -0.01 to +0.09
top-branch-2, the clock stage reads a copy of the slow    +0.05 to +0.19     -0.01 to +0.08
view with early and late insertion exchanged
top-branch-2 repeated after the estimate change           +0.16 to +0.44     +0.02 to +0.10
top-branch-3, as 2 with each clk pin taken one cell up    -0.10 to +0.17     -0.07 to +0.01
top-branch-4, as 3 with each 192-register broadcast gate  -0.02 to +0.33     -0.03 to +0.07
split into four gates of 48 registers
========================================================= ================== ==================

Within one group behind a gate the branch held its registers to 0.04 to 0.15 ns of each other. Across groups, partitions and repeats it did not hold. The tree builder balances a branch on its own delay model, and on extracted wires the same branch came out up to 0.3 ns away from that at ss, by different amounts in each partition and each repeat, while the estimates on placed wires were up to 0.3 ns off the extraction in the other direction. The partition's own tree, of ``clkbuf_4`` and ``clkbuf_8`` cells, also slows about 2.9 times from ff to ss (0.71 to 2.04 ns), so a branch centred at ff sits 0.2 to 0.3 ns off at ss.

The branch was therefore not adopted, and the layouts keep the tree of runs flat-3 and flat-4, in which each group of boundary registers has its own clock buffer and the group buffers and the partition's ``clk`` driver are tuned on both corners' extraction rules. Its worst pair sits within the 0.1 ns limit without margin, and the offset stays listed as a weak spot. Holding it with margin needs the branch to be judged on extracted wires, or a register side built from the same cells and loads as the partition's own tree, and neither was tried.

A further trial, eco-insert-1 on the layouts of release-1, let the routed repair's first round also add and raise clock buffers, on the extracted wires of the round before. The new buffers' nets have no extraction until the next round, and the round predicted pairs within -0.067 to +0.039 ns in ``u_part0`` at ss, which the next extraction read as -0.087 to +0.088 ns. Its flat check failed at 0.113 ns at ss, and it was not adopted.
