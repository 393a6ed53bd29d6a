Power recovery
==============

Release 3.0 lays out the 100 MHz grade again to cut the logic power by a
tenth. Each change is judged at the stage it acts on, by the flow's own power
report (``make power-report POWER_BLOCK=... POWER_STAGE=...``), which runs the
locked bench's workload test (``+test=workload +period_ns=10``, seed 1) on the
stage's netlist and reads the activity of every net into the router at the
typical corner (tt_025C_1v80). A partition's netlist stands at ``dut.u_part0``
beside three RTL partitions, and a top's netlist at ``dut`` with RTL
partitions. The workload lasts 81,400.148 ns from time 0 at every stage.

Parasitics follow the stage: the placement estimate with the kit's nominal
extraction rules at 2_place and 3_cts, and extraction with the nominal rules
on the routed stages (4_route, 4_eco and 5_final). The clock is ideal at
2_place and propagated after the tree.

Cells are put into classes as follows.

============== =========================================================
Class          Cells
============== =========================================================
clock_tree     buffers and inverters on the clock network, from each
               clock's source through buffers and clock gates
clock_gate     dlclkp and sdlclkp
flop           flip-flops and latches
port_buffer    buffers named ``input*`` and ``output*``
hold_cell      buffers and delay cells named ``hold*``
repair_buffer  other buffers of the router (``rebuffer*``, ``load_slew*``,
               ``split*``, ``wire*``, ``max_cap*``, ``antbuf*``, ...)
spare          cells named ``spare_*``, used or not
logic          all other cells, the router's ``remap*`` cells included
physical       diodes, decap, fill and tap cells
macro          partitions and SRAMs (top only, outside the total)
============== =========================================================

A cell's unit is the first level of its hierarchical name. A cell without one
(the partition's flattened logic and most repair buffers) takes the unit that
most of its loads have, then that of its drivers. The clock tree and the
spares form units of their own.

Release 2.2 against sign-off
----------------------------

The top's sign-off figure is its ``power_mw`` less ``macro_power_mw``
(113.054 - 92.005 mW). The top's total here leaves out the SRAMs (15.804 mW)
and the partitions, whose timing views carry no power.

===================================== ========== ========== ==========
Level (run)                           Report mW  Sign-off   Difference
===================================== ========== ========== ==========
hsr_part_100mhz 5_final (lp-power-12) 9.670      9.547      +1.29 %
hsr_top_eco2 5_final (lp-power-13)    20.915     21.049     -0.64 %
===================================== ========== ========== ==========

On the partition the internal power is 5.096 mW against sign-off's 5.103
(-0.14 %) and the switching power 4.574 mW against 4.444 (+2.92 %). Sign-off's
per-instance table, joined by instance name, shows the same excess of
switching power in every class (2 to 3 %), so the difference lies in the wire
capacitance of the extraction, not in the activity or the classes.

Both levels by class (lp-power-12 and lp-power-13):

============== ========== ======== ========== ========
Class          Partition  Share    Top        Share
============== ========== ======== ========== ========
clock_tree     2.191      22.7 %   7.548      36.1 %
clock_gate     0.184      1.9 %    0.272      1.3 %
flop           3.280      33.9 %   5.956      28.5 %
port_buffer    0.720      7.4 %    0.369      1.8 %
hold_cell      0.000      0.0 %    0.082      0.4 %
repair_buffer  0.973      10.1 %   4.887      23.4 %
spare          0.151      1.6 %    0.418      2.0 %
logic          2.171      22.4 %   1.383      6.6 %
total          9.670               20.915
============== ========== ======== ========== ========

By unit, in mW (lp-power-12 and lp-power-13):

================ =========  ================ =========
Partition unit   mW         Top unit         mW
================ =========  ================ =========
u_setup          2.266      (clock tree)     7.548
(clock tree)     2.191      u_loader         5.852
u_pixel_state    1.698      u_sequencer      4.030
u_pt_stage       1.582      u_pt_west        0.915
lane[0..7]       1.715      u_pt_east        0.857
(spares)         0.151      u_merger         0.493
u_drain          0.067      (spares)         0.418
                            u_store          0.377
                            u_signature      0.248
                            others           0.177
================ =========  ================ =========

The top's repair buffers are almost all ``load_slew*`` cells (4.886 mW of
4.887), which the unit rule places in u_loader and u_sequencer. In the
partition they are ``rebuffer*`` cells (0.964 mW).

Release 2.1 by stage
--------------------

The partition of release 2.1 equals that of 2.2. Totals in mW, top without
macros:

========= =================== ====================
Stage     hsr_part_100mhz     hsr_top_100mhz
========= =================== ====================
2_place   7.819 (lp-power-14) 13.034 (lp-power-17)
3_cts     9.728 (lp-power-15) 20.545 (lp-power-18)
4_route   9.667 (lp-power-16) 20.690 (lp-power-19)
4_eco                         20.899 (lp-power-20)
5_final   9.670 (lp-power-12) 20.912 (lp-power-21)
========= =================== ====================

By class, in mW:

============== ======= ======= ======= ======= ======= ======= ======= =======
Class          Part    Part    Part    Top     Top     Top     Top     Top
               2_place 3_cts   4_route 2_place 3_cts   4_route 4_eco   5_final
============== ======= ======= ======= ======= ======= ======= ======= =======
clock_tree     0       2.217   2.190   0       7.413   7.486   7.541   7.545
clock_gate     0.385   0.184   0.184   0.616   0.273   0.272   0.272   0.272
flop           3.308   3.284   3.279   5.995   5.960   5.953   5.955   5.956
port_buffer    0.631   0.720   0.719   0.332   0.386   0.383   0.369   0.369
hold_cell      0       0.000   0.000   0       0.012   0.013   0.082   0.082
repair_buffer  1.131   0.996   0.972   4.388   4.688   4.779   4.880   4.887
spare          0.155   0.151   0.151   0.428   0.418   0.418   0.418   0.418
logic          2.208   2.176   2.171   1.276   1.396   1.385   1.382   1.383
============== ======= ======= ======= ======= ======= ======= ======= =======

At 2_place the clock is ideal and has no tree, so its nets are counted with
the clock gates and flops that drive and load them. The tree then adds
1.9 mW in the partition and 7.5 mW at the top. The stages after the tree move
the totals by less than 2 %.

What the levers can reach
-------------------------

The levers are the clock tree (leaves of about 16 flops, fewer levels, sized
leaves), repair beyond the flow's margins, a power-recovery sizing stage and
the placement of the broadcast wires. What stays is the flops and clock
gates, the port buffers of the unchanged constraint set, the hold cells, the
spares and the switching of the leaf nets into the flops' clock pins, taken
here as the switching power of the ``clkbuf_leaf_*`` cells. The shares below
are upper bounds from the 5_final tables of lp-power-12 and lp-power-13, not
savings that a run has shown.

================================== =============== ===============
Part of the figure                 Partition mW    Top mW
================================== =============== ===============
clock tree less leaf switching     1.294 (13.4 %)  5.337 (25.5 %)
repair buffers                     0.973 (10.1 %)  4.887 (23.4 %)
reach of tree and repair           2.267 (23.4 %)  10.224 (48.9 %)
logic, for sizing alone            2.171 (22.4 %)  1.383 (6.6 %)
stays, with the leaf switching     5.232 (54.1 %)  9.308 (44.5 %)
================================== =============== ===============

A tenth of the logic power is 0.97 mW in the partition and 2.09 mW at the top,
so the partition needs about 43 % of its reachable tree and repair power and
the top about 20 %. The broadcast wires' switching is spread over the port
buffers, repair buffers and logic of the partition's u_setup and the top's
loader, and this report does not give it apart.

Checks and limits
-----------------

``make power-bad-inputs`` runs the report on a missing activity file, an empty
one and one cut to a fifth of its nets, and passes only where each fails with
its own message. Its run (lp-power-11, on hsr_part_100mhz 5_final) refused
all three, the cut file at 20.18 % of 33,907 cell pins against the 95 % limit.
Every run above annotated 100 % of the cell pins on a net.

The activity comes from a simulation without cell delays, so glitch power is
left out, as it is in sign-off. The top's reports print 56 warnings (STA-0106)
while the units are assigned, whose source was not found. The unit of a cell
without a hierarchical name is a rule of thumb, not a fact of the RTL. The
top's total has not been compared with sign-off at any stage before 5_final,
and no stage of release 2.1 has a sign-off figure of its own.
