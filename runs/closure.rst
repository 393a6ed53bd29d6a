Budget revision and closure
===========================

Run flat-5 repeated the flat timing of run flat-4 on the same layouts of 19e159d, with the flat script now writing, for every partition port bit in every instance, the top-side figure as the partition's budgets count it. Its tables are kept in ``runs/flat-before/``, and the revision that came from them is given in Specification, section Timing budgets. The partition was then laid out again with the revised constraint set (run part-layout-3), the top on its views (run top-layout-3), and both levels were timed flat (run flat-6), with the flow changes below made in the same pass.

Budget revision
---------------

Run flat-5 met timing through every port, but two first budgets did not describe the top they were meant for:

.. code-block:: text

   u_part2 bc_data    earliest arrival at ff  0.093 ns after the mean clock, first -min 0.1 ns
   u_part1 scan_in    latest arrival at ss    7.630 ns after the mean clock, first -max 6.0 ns
   u_part2 scan_out   outside delay at ss     8.581 ns, first -max 6.0 ns

The flat slack stayed positive only because the partition's own paths behind those ports held more than the budget asked for. The revised set takes each budget from the four instances' figures with the margins that the specification states, and sets ``pt_out`` from the neighbour's ``pt_in`` budget. The budget record shows every port before and after.

Output drivers
--------------

``u_part2/dr_data[15]`` kept under a tenth of the top's 0.5 ns slew limit in run flat-5 (0.469 ns at ss). Its driver was a ``clkbuf_1``, to which the partition's repair had sized the port buffer down under the first set's 10 fF load, while the top-side wire and pins took 24 fF. The revised set gives the outputs the top-side load of the heaviest instance with a quarter more and a 0.4 ns slew limit. The 201 output drivers are now ``buf_4`` (144), ``clkbuf_4`` (49) and ``clkbuf_2`` (8, on ``scan_out``), ``dr_data[15]`` among the ``clkbuf_4``, and the top's routed repair leaves no pin above 90% of the slew limit, against three driven from the partitions before.

Partition port registers
------------------------

The partition's first layout with the revised set spread the clock arrivals of its port registers over 0.16 ns at ss (-0.060 to +0.099 ns about the mean insertion), against 0.05 ns in the layout of 19e159d. The boundary pairs at the top take that spread on top of their own offset, and run top-layout-3a, the first pass of the top on that partition, read pairs up to 0.128 ns at ss. The partition's tree is now held to 50 ps of skew, and its port registers lie within +0.002 to +0.049 ns at ss and -0.017 to +0.003 ns at ff. The tighter tree also raised the partition's setup slack at the flow's final stage from +0.387 to +0.664 ns.

Estimates and the routed repair
-------------------------------

The routed top's repair had done the work of the earlier stages. Placement and the clock stage estimated wires with the platform's plain values, which read long nets up to a third faster than the slow corner's extraction, so the repair on placed wires left slews that only the extraction showed. Estimates at every stage now follow the slow corner's extraction rules. The repair's later rounds also padded ends that met hold narrowly and sized the boundary clocks again, so every round changed a few more routes. The first round now sizes the clocks and repairs with the full margins, and later rounds mend only slews within the final check's tenth of the limit and hold where it fails.

================================== ================================= ==================
routed repair                      top-route-1 to top-signoff-3      top-layout-3
================================== ================================= ==================
cells changed, round by round      1,739, 742, 158, 42, 18, 17       583, 14, 0
slew faults found, round by round  709, 394, 95, 19, 5, 2            134, 9, 0
rounds                             6, the last still changing        3, the last unchanged
clock stage                        about 6 minutes                   about 4 minutes
================================== ================================= ==================

Boundary clocks
---------------

The tree of runs flat-3 and flat-4 stays, with its group buffers tuned at the clock stage and sized once more on extracted wires in the repair's first round. A branch per partition, built by the tree builder alone, was tried four times and not adopted (record Boundary clock offsets). With the partition's port registers held together, the worst pair of run flat-6 lies 0.097 ns from its partner at ss and 0.051 ns at ff, inside the 0.1 ns limit with only 3 ps of margin at ss. A tighter skew bound of 80 ps on the top's tree (trial skew-trial-1) left the tree and every figure unchanged, because the tree's skew is on purpose, toward each partition's ``clk`` pin. At ss the spread in ``u_part0`` and ``u_part2`` comes from the ungated ``valid`` and ``pull`` registers of the drain against the gated ``data`` registers, whose buffers the sizing cannot move apart far enough. The ``-min`` budgets rest on the 0.1 ns limit and keep their margin whatever the offset within it.

Worst paths
-----------

The worst path of each class at each level and flat is given in the record Worst path of each class. The worst setup path flat, +0.260 ns in run flat-6, runs inside the loader, from ``tile_y[3]`` through the rebase product to ``product_y[16]``, with 10.75 ns of data delay. In 19e159d the same path set the top's sign-off slack (+0.182 ns) and flat slack (+0.082 ns), the difference being the flow's extraction against sign-off's. The new placement gives it a shorter route through the multiplier's rows. The ports of the partitions keep 1.8 ns or more at ss. Hold is narrowest on the register port and the primitive link inputs (+0.051 ns at ff flat), whose budgets count from the clock's mean arrival.

Figures
-------

========================================== ====================== ======================
figure                                     before, 19e159d        after, run flat-6 and
                                                                  sign-off trials
========================================== ====================== ======================
partition setup at ss, sign-off            +0.583 ns              +0.807 ns
partition hold at ff, sign-off             +0.094 ns              +0.119 ns
top setup at ss, sign-off                  +0.182 ns              +0.422 ns
top hold at ff, sign-off                   +0.055 ns              +0.051 ns
flat setup at ss                           +0.082 ns              +0.260 ns
flat hold at ff                            +0.061 ns              +0.051 ns
worst hold into a partition at ff, flat    +0.180 ns              +0.381 ns
boundary pairs at ss, ff                   0.100, 0.046 ns        0.097, 0.051 ns
clock insertion at ss, flat                4.487 ns               4.101 ns
core-domain skew at ss, ff, flat           0.382, 0.168 ns        0.407, 0.146 ns
partition cell area                        106,500 um2            109,676 um2
========================================== ====================== ======================

The sign-off trials part-signoff-5 and top-signoff-4 passed every check but record, whose figures had moved by more than 2% (partition cell area and power, top setup slack, cell area and wire length), and the top's levels check, which reads the partition's verdict. Both are recorded anew in the release runs. The scan shift through all 40 chains, the four-state reset check and the pass-through latency passed on the same databases (run own-6).
