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

Partition trials
----------------

Each trial changed the partition's block files of release 3.0, laid the
partition out again (about 11 s) and ran sign-off's power check alone
(``signoff run signoff/hsr_part_100mhz_lp.toml --only power``, about a
minute). Setup is the flow's at 5_final at ss. The port-register spread is
that of ``scripts/port_skew.tcl`` at ss, against the 0.05 ns bound on which
the port budgets rest (a dash where it was not measured).

=========== ========================================================== ======= ======= ====== ======= ======
run         change against the grade partition                         buffers leaves  mW     setup   spread
=========== ========================================================== ======= ======= ====== ======= ======
grade       release 2.2 (run release22-1)                              404     316     9.547  +0.276  0.043
lp-try-1    leaves of at most 16 flops                                 389     312     9.545  +0.266  —
lp-try-2    as lp-try-1, skew limit 0.15 ns for the whole tree         321     262     9.335  +0.281  —
lp-try-3    as lp-try-1, 80 um clusters on ``clkbuf_8`` leaves          550     483     9.992  +0.337  —
lp-try-4    as lp-try-2, leaves aimed at 0.2 ns                        332     267     9.371  +0.247  0.107
lp-try-5    as lp-try-4 at 0.05 ns, placement repairs dropped          366     293     9.427  +0.199  0.061
lp-try-6    as lp-try-4 at 0.05 ns, the router's power recovery        395     311     9.560  +0.254  —
lp-try-7    as lp-try-6, with slack spending and a 0.1 ns margin       395     311     9.560  +0.254  —
lp-try-8    as lp-try-6 without it, tree built for the clock alone     354     278     9.521  +0.211  0.044
lp-try-9    as lp-try-8, skew limit 0.1 ns (no change)                 354     278     9.521  +0.211  0.044
lp-try-10   as lp-try-8, ``clkbuf_8`` leaves                           351     273     9.553  +0.273  0.042
lp-try-11   as lp-try-10, 250 um clusters                              359     283     9.632  +0.246  —
lp-try-12   as lp-try-10, placement that lines registers up by clock   330     262     9.463  +0.255  0.110
lp-try-13   as lp-try-8, with the sizing stage                         354     278     9.544  +0.243  0.031
lp-try-14   as lp-try-8, ``clkbuf_8`` and ``clkbuf_16`` in the tree    302     234     9.517  +0.167  0.167
lp-try-15   grade tree with ``clkbuf_8`` and ``clkbuf_16``             291     233     9.717  +0.315  0.076
=========== ========================================================== ======= ======= ====== ======= ======

The tree's leaves stayed at eight to nine flops on average whatever the
cluster size, because 2,174 of the 2,381 sinks sit behind the 47 clock
gates and the banks of the pixel-state records spread over 300 to 470 um
of the 500 um core (``u_pixel_state.record[13]``: 36 flops over 466 x
139 um), so each gated branch takes several small leaves. The router's tree
keeps 166 ps back for routing under a 0.05 ns limit (CTS-0911) and balances
every branch to it, which is where lp-try-2 and lp-try-4 saved 0.18 to
0.21 mW. With the limit relaxed the registers behind the ports spread over
0.107 ns, and the port budgets rest on 0.05 ns. The untimed tree of
lp-try-8 kept them within 0.044 ns but saved only 0.026 mW. The sizing
stage found 733 cells of drive 2 or more and kept 163 one size down, and
the routed repair then took the gain back. Dropping the placement repairs
(lp-try-5) replaced 646 small buffers by 192 slew buffers and raised the
switching of the logic and flops that they had isolated.

None of these is kept. Beside its small gain, the untimed tree raised the
partition's insertion by 0.05 ns, and with the partition of lp-try-8 every
top laid out came to a clock arrival 0.2 to 0.28 ns later than release
2.2's (runs lp-top-try-4 to 6). The partition of release 3.0 is therefore
laid out with the grade's block files, and its DEF, netlist and views equal
those of release 2.2.

Top trials
----------

Each trial laid the top out to GDS (10 to 12 min on 7 or 8 threads). Power is
the flow's report at 5_final (the top's own logic), the arrival is the mean
late arrival of the top's ``clk`` registers at ss on the final database,
which is where the hand-off's reference register lies (4.237 ns in release
2.2, against a mean of 4.2375 ns), and the pairs are those of flat timing
(``make flat-lp``, limit 0.1 ns).

=============== ============================================================ ====== ======== ============
run             change                                                       mW     arrival  pairs ss/ff
=============== ============================================================ ====== ======== ============
lp-layout-1     grade block files on the patched netlist                     20.918 —        —
lp-top-try-1    partition of lp-try-8, leaves of 16 flops aimed at 0.2 ns    20.105 —        —
lp-top-try-2    as lp-top-try-1, placement that lines registers up by clock  20.776 —        —
lp-top-try-3    lp-top-try-1 again, options moved into the hooks (equal)     20.105 —        0.112 miss
lp-top-try-4    as lp-top-try-3, sizing stage and third ECO round            19.850 4.488    0.056/0.045
lp-top-try-5    as lp-top-try-4, leaves of 16 flops without the slew aim     20.902 4.442    0.101 miss
lp-top-try-6    as lp-top-try-4 with the grade's tree                        20.353 4.514    0.071/0.028
lp-top-try-7    as lp-top-try-4 with the grade partition                     20.516 4.288    0.030/0.037
lp-top-try-8    as lp-top-try-6 with the grade partition                     20.711 4.718    0.055/0.045
lp-top-try-9    as lp-top-try-7, skew limit 0.47 ns                          —      —        —
lp-top-try-10   as lp-top-try-8, skew limit 0.47 ns                          —      —        —
=============== ============================================================ ====== ======== ============

The tree with leaves of up to 16 flops aimed at 0.2 ns saved 0.68 to
0.8 mW of tree power at the top. The sizing stage took 1,604, 116 and 6
cells one size down in three passes (3,573 candidates, 7 s) and saved
0.25 mW at 3_cts, 0.3 mW once routed, almost all of it on the slew buffers
(3,344 of drive 4 or more). In lp-top-try-3 routing the second ECO round's
changes moved the pairs of u_part1 and u_part2 by up to 0.1 ns after they
had met 0.09 ns, and the ECO of release 2.1 sizes again only the blocks that
it retuned. From the third round on, every block whose pairs miss 0.09 ns is
sized again, which brought lp-top-try-4 to 0.056 ns.

The arrival is not held by these settings: the tree's latency came out
between 3.9 and 4.5 ns in the tree stage on the same netlist, and the
mean arrival between 4.29 and 4.72 ns once routed. The router keeps 324 to
380 ps back under the 0.15 ns skew limit, and with the limit it names as
leaving room (0.47 ns) the trees came out early (3.9 ns), but their trunks
were weak and the ECO stopped on 13 and 9 clock pins over 90% of the slew
limit (lp-top-try-9 and 10). A delay at the root serves only an early tree.
Release 3.0 keeps lp-top-try-7's settings, whose arrival is the nearest to
release 2.2's.

Release 3.0 against release 2.2
-------------------------------

Sign-off's figures come from run release30-1, the flow's report from
``make power-table-lp`` on its layouts (``power_against_2.2.tsv`` in the
hand-off). The partition is the grade's layout, so its rows do not change.

=============================== ========== ========== ========
Top's own logic                 2.2 mW     3.0 mW     change
=============================== ========== ========== ========
sign-off                        21.049     20.588     -0.462
flow report, clock tree         7.548      7.462      -0.086
flow report, clock gates        0.272      0.275      +0.003
flow report, flops              5.956      5.944      -0.012
flow report, port buffers       0.369      0.368      -0.001
flow report, hold cells         0.082      0.130      +0.047
flow report, repair buffers     4.887      4.625      -0.261
flow report, spares             0.418      0.418      0.000
flow report, other logic        1.383      1.294      -0.089
flow report, total              20.915     20.516     -0.399
=============================== ========== ========== ========

The sizing stage gave most of the change, on the repair buffers and other
logic. The top's leaves hold 9.22 sinks on average and 16 at most (354
leaves), against 9.30 and 29 in release 2.1 (351 leaves), from
``make lp-leaf-maps``; with the grade's partition the new leaves saved
0.09 mW, where with the partition of lp-try-8 they had saved 0.68 mW. Both
goals stay open, 0.96 mW short in the partition and 1.65 mW at the top.

Sign-off lines of run release30-1 (``signoff run ... --record`` within
``make signoff``)::

   SIGNOFF OPEN hsr_part_100mhz_lp (not signed off): 26 passed; open: goals
           fail power_mw: 9.5475 (at most 8.59)
   SIGNOFF OPEN hsr_top_100mhz_lp (not signed off): 27 passed; open: levels, goals
           fail top_logic_power_mw: 20.588 (at most 18.94)
   figures: ... power_mw=112.6 period_ns=10 setup_slack_ns=0.3156 hold_slack_ns=0.055537 ... top_logic_power_mw=20.588

The lock check is not applicable in a clean clone, which has no locked
copy beside it, and passes from the work tree (run lock30-1).
