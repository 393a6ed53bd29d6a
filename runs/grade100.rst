100 MHz grade
=============

The 100 MHz grade is a new implementation of both levels at a 10.0 ns core clock with the function of release 1.1 (Specification, section 100 MHz grade). This record gives the grade's patch, its first synthesis, the RTL timing fixes, the floorplan, placed timing, the first full pass through sign-off, the single budget revision, closure and release 2.0, with what failed or went unchecked. The runs are those of ``runs/runs.rst``.

Patch
-----

``grade/grade100.patch`` is applied to the 1.1 copy by ``make grade100-source``. It changes no file of ``tb/`` or ``model/``, and ``make grade100-bench-equal`` holds the grade copy's bench and model files equal to those of the 1.1 copy by SHA-256.

========================= ===== ======= =================================================================================
file                      added removed change
========================= ===== ======= =================================================================================
``design.json``           3     3       clock 10.0 ns, the grade's layout setup and constraints
``designs/hsr_part.json`` 5     4       the same, and the signature unit and run in its bench
``rtl/hsr_loader.sv``     174   49      link input register and skid entries, two-stage multiplies
``rtl/hsr_merger.sv``     46    15      counts on a registered copy of ``res_ready``, popped beat copy
``rtl/hsr_part_setup.sv`` 40    42      partition offsets in two stages
``rtl/hsr_regs.sv``       52    11      registered read and write select
``rtl/hsr_signature.sv``  79    25      registered select, CRC behind the popped beat copy, SIGNATURE from the next value
``rtl/hsr_top.sv``        12    9       wiring of the popped beat copy
========================= ===== ======= =================================================================================

First synthesis
---------------

The first synthesis of the grade (run grade-synth-1) took the 1.1 copy with the design descriptions of the patch alone, at 10.0 ns with the grade's constraint sets. It set the partition outline. Run grade-synth-2 is the synthesis of the frozen patch (commit dc2744b). Release 1.1 is the partition of release 1.0 and the resynthesized top of the ECO, both at 12.0 ns.

======================= ============= ============= ============= ===============
level                   release 1.1   grade-synth-1 grade-synth-2 change to 1.1
======================= ============= ============= ============= ===============
``hsr_part`` cells      6,378         6,684         6,902         +524 (+8.2%)
``hsr_part`` flops      2,474         2,474         2,349         -125
``hsr_part`` area, um2  81,240        81,498        80,641        -0.7%
``hsr_top`` cells       6,107         6,248         6,874         +767 (+12.6%)
``hsr_top`` flops       2,820         2,820         3,237         +417
``hsr_top`` area, um2   845,409       not recorded  856,739       +1.4%
======================= ============= ============= ============= ===============

The top's area counts the four SRAMs. The top gains the link input register and skid entries (about 200 flops) and the partial products of the multiplies (117 flops). The partition loses the setup stage's full offset and its two operand copies.

RTL timing fixes
----------------

Each fix was judged by synthesis of the same script before and after, since the top's layout did not yet run on the grade netlist, and the partition's by its placement in the flow of release 1.0 (scratch runs). The synthesis figures are the tool's own path report before repair, which reads long ripple chains of size-1 cells pessimistically, so only before and after of one row compare.

=========================================== ==================================================== ====================================================
class                                       before (1.1 copy at 10.0 ns)                         after
=========================================== ==================================================== ====================================================
link input                                  ``prim_valid`` to ``u_loader/index[4]``, -0.344 ns   ``prim_valid`` to ``in_valid`` D, +5.334 ns
link input into a clock gate enable         ``prim_valid`` to ``bank_table[0].u_gate``, +1.355   none, every ``prim_*`` bit has one load, a flop D pin
``prim_ready`` out                          flop to port, +4.847 ns                              flop to port, +4.750 ns
rebase multiply                             ``tile_x[2]`` to ``product_x[16]``, -0.824 ns        stage 1 -0.56 ns, stage 2 -0.324 ns
``res_ready`` into the merger               to ``fifo_count[2]``, +0.912 ns                      to ``res_last``, +2.820 ns, and no count in its cycle
held address to read data (10.0 ns bound)   ``access_address[8]`` to ``core_rdata[4]``, +2.868   to ``u_regs/select[5]``, +5.839 ns
signature CRC                               ``read_pointer[0]`` to ``crc[29]``, +0.866 ns        ``popped_first`` to ``crc[4]``, +2.905 ns
partition offsets (placed, flow of 1.0)     ``pin_index[0]`` to ``setup_offset[22]``, +0.704     ``pin_data[148]`` to ``setup_offset_y[13]``, +0.561
lanes (placed, flow of 1.0)                 ``pass_base[76]`` to ``eval_depth[24]``, +0.675      ``pass_a[24]`` to ``eval_inside``, +0.441
=========================================== ==================================================== ====================================================

The loader alone, synthesized at a 5.0 ns stress period to show the multiply split, went from -1.123 ns to -0.393 ns on its worst multiply path. At 10.0 ns the partition placed within +0.44 to +0.68 ns with or without the offset split: synthesis aims every path at the period, so a shorter path comes out as a smaller adder rather than as slack, and the scan flops that layout swaps in cost about 0.33 ns of setup on every path. The lanes, the broadcast (+3.42 ns), the drain (+3.04 ns out, +3.80 ns in) and the pass-through (+2.26 ns out) were read at that placement and needed no change.

Floorplan
---------

The partition outline comes from grade-synth-1: 81,498 um2 of cells, 15,477 um2 more for the scan flops that replace plain ones, and about 1.7% of the core for taps, which needs a core of about 200,600 um2 at 50% utilization. Release 1.0's aspect of 1.2 gives 408.7 x 490.4 um, rounded to 150 rows and 1,066 sites, so the core is 490.36 x 408.00 um and the die 501.40 x 418.88 um, with margins of 12 sites and 2 rows. On the frozen patch the partition fills 49.3% of its core at placement.

The floorplan check holds each block to the limits of its own configuration. In run grade-floorplan-1 (``make floorplan-check-grade100``) the placed grade partition gave these lines among its targets, all met:

.. code-block:: text

   check_floorplan: hsr_part_100mhz against signoff/hsr_part_100mhz.limits.toml
   ok: die area 210026 um2 (501.40 by 418.88 um), goal at most 212000 um2
   check_floorplan: hsr_part_100mhz: all targets met

The grade top (``make layout-check BLOCK=hsr_top_100mhz``) gave a die area of 2,674,117 um2 against its goal of 2,700,000 um2, and the partition of release 1.0, placed again for the run, 201,779 um2 (491.28 by 410.72 um) against 208,000 um2. The check was seen to fail on a copy of the grade partition's DEFs with the die a tenth taller (``make floorplan-bad-outline-grade100``):

.. code-block:: text

   MISS: die area 231029 um2 (501.40 by 460.77 um), more than the goal of 212000 um2
   check_floorplan: hsr_part_100mhz: 11 misses

The top follows with release 1.0's arrangement: the four partitions in R0 along the south edge from x = 105.80 um on a 521.64 um pitch (channels of 20.24 um), the four SRAMs in MX from y = 624.50 to 1,022.00 um with gaps of 94.42 um, and an east strip of 130 um, which gives a die of 2,307.82 x 1,158.72 um (2,674,115 um2). Pins keep their edges and the pass-through band stays on met3. Both floorplan checks pass (``make layout-check``).

Layout changes against release 1.0's flow, all in the grade's own block files:

- The boundary register search fenced the top's four broadcast clock gates at the partitions' ``scan_en`` pin by chance in release 1.0, where one net drove both. In the grade that net is split, so the gates are fenced with their registers at the mean pin position. Left free, they sat at their shared enable, and the enable reached them with 6.3 ns of slew; with the gates fenced the top's placed slack went from -0.712 to -0.169 ns and the placed global route from 353 edges over to 8.
- The clock tuning at the tree runs its insertion round twice, because tuning ``u_part1`` had pushed ``u_part0``'s pairs through a shared branch.
- Six met2 straps over the SRAM row reach down onto a rail's vias, which the grade die had put 0.095 um from them.
- The ECO rounds may insert buffers and delay cells into the clock in the first round and resize the clocking cells in the second.
- ``and2_0`` keeps a site from its neighbours in the partition, because its NPC layer stops 0.16 um short of one side, and the first pass had one npc.2 fault where a neighbour's NPC met that side.

Placed timing
-------------

Worst slack in ns at ss (setup) and ff (hold), with scan flops, clock gates, OCV of 5% and 0.36 ns of uncertainty, on the layouts of commit e03b92f (run grade-layout-1). The flat figure comes from ``make flat-placed-grade100`` (run grade-flat-placed-1) on both levels' placed netlists and placement parasitics with ideal clocks.

====================== ============ ============ ============ ============
level                  placed       after tree   global route final
====================== ============ ============ ============ ============
``hsr_part_100mhz``    +0.557       +0.456       +0.493       +0.460
``hsr_top_100mhz``     -0.329       -0.689       +0.056       +0.072
flat                   -0.279       not run      not run      +0.072
====================== ============ ============ ============ ============

Placed timing is within 0.5 ns of the period at both levels and flat. The seven flat endpoints below zero are top register paths (-0.142 ns) and SRAM write paths (-0.279 ns); every partition class and port class keeps more than +0.6 ns. After the tree the top drops to -0.689 ns on 18 loader ends, because the setup repair after the tree, which changes only failing paths as in release 1.0, made no change; the repair at global route clears them. Flat placed by class at ss:

====================================== ========= =========
class                                  setup     hold (ss)
====================================== ========= =========
inside a partition                     +0.645    +0.324
into a partition                       +2.058    +0.927
out of a partition                     +1.373    +1.063
top register to register, ``clk``      -0.142    +0.689
SRAM read                              +3.440    +5.420
SRAM write                             -0.279    +0.821
input ports                            +1.985    +0.271
output ports                           +1.373    +0.768
====================================== ========= =========

Sign-off of the first pass
--------------------------

``signoff run`` on both grade configurations, each with its modes ``func`` and ``shift``, on the layouts of e03b92f, with ``--record`` (runs part-grade-signoff-1 and top-grade-signoff-1):

.. code-block:: text

   SIGNOFF PASS hsr_part_100mhz: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   figures: bench_tile_cycles=208 bench_pt_latency=6 synth_cells=6902 die_area_um2=2.1003e+05
     power_mw=9.3723 period_ns=10 setup_slack_ns=0.59922 hold_slack_ns=0.092856
   SIGNOFF PASS hsr_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: bench_tile_cycles=208 bench_pt_latency=6 bench_signature_checks=36 synth_cells=6866
     die_area_um2=2.6741e+06 power_mw=110.58 period_ns=10 setup_slack_ns=0.12574 hold_slack_ns=0.045726

================================ ======================================== ========================================
item                             ``hsr_part_100mhz``                      ``hsr_top_100mhz``
================================ ======================================== ========================================
setup at ss, hold at ff          +0.599 ns, +0.093 ns                     +0.126 ns, +0.046 ns
clock slew at tt                 109 ps                                   129 ps
static IR drop                   0.040% (limit 1.0%)                      0.122% (limit 2.0%, estimate)
power, workload at tt            9.37 mW                                  110.6 mW (SRAMs at 9.6 mW each)
coverage, lines and branches     100%, 100%                               99.7%, 99.2%
mutants, all and control         26 of 30, 16 of 20                       28 of 30, 20 of 20
goals                            none                                     tile 208, latency 6, signatures 36
================================ ======================================== ========================================

The project's own checks on the same layouts (run grade-checks-1):

===================================== ============================== ==============================================
check                                 target                         result
===================================== ============================== ==============================================
scan shift, partition                 8 chains, at most 500 flops    8 chains of 293 to 294, all 2,349 flops, pass
scan shift, top                       8 chains, chain 7 on cfg_clk   7 of 452 and 73 on ``cfg_clk``, pass
four-state reset check                no control output unknown      pass
pass-through latency                  at most 7 cycles               6
flat setup at ss, hold at ff          slack >= 0                     +0.072 ns, +0.061 ns
clock insertion, flat                 at most 6.0 ns                 5.432 ns at ss
core-domain skew, flat                at most 0.8 ns                 0.623 ns at ss, 0.197 ns at ff
boundary register pairs               within 0.1 ns                  0.085 ns at ss, 0.045 ns at ff
partition port flat slack             >= 0 on the first budgets      no port bit below zero (``runs/budgets_grade100.rst``)
``res_ready`` paths (S4), flat at ss  >= 0                           output register enable +0.696 ns, store gate +0.664 ns
===================================== ============================== ==============================================

The worst path of each class at each level and flat is in ``runs/worst_paths_grade100.rst``, with the two ``res_ready`` paths in a section of their own. The budget record holds the first budgets alone, since their single revision from the grade's flat timing belongs to closure.

Clean-clone runs
----------------

Run grade20-1 (clean clone of ec7d18e, ``make signoff THREADS=8``, 49 min 44 s) came before the ``and2_0`` padding. Releases 1.0 and 1.1 passed at all three levels and rebuilt equal to run release11-2. The grade partition failed DRC on its one npc.2 fault and record, which had no row yet, and the grade top failed DRC, LVS and levels through the partition's verdict, and record.

Run grade20-2 (clean clone of 92a453f, the same command, 49 min 33 s, exit 0) gave SIGNOFF PASS at all five configurations (``hsr_part`` 29, ``hsr_top`` 31, ``hsr_top_eco1`` 32, ``hsr_part_100mhz`` 28 with its record, ``hsr_top_100mhz`` 31 checks), and the own checks, flat timing, records and floorplan checks of all three tops passed. DEF, netlists and SPEF of releases 1.0 and 1.1 equal those of run release11-2 by SHA-256, and the GDS differs in time stamps only. The grade's equal those of grade-layout-1. The regenerated records differ from the committed ones in their dates alone. On the same clone pulled to 700a764, ``make flat`` and ``make flat-eco1`` gave the same figures with the changed flat loader, and ``make flat-placed-grade100`` those of grade-flat-placed-1.

CI with the grade in it passed on clean clones with an empty HOME and environment: run ci-10 on 92a453f (10 passed, 0 failed, 9 min 38 s) and run ci-11 on 700a764 (the same, 11 min 26 s, four threads).

Hand-off trial
--------------

``make handoff-grade100`` runs the hand-off rules of release 1.0 with the grade's layout blocks and constraint sets, and lists both levels' pins against release 1.1. Its trial on the layouts of grade-layout-1 (run handoff-grade-trial-1) first needed the top's views, which the first pass had not made (run grade-top-views-1). Release 1.1's layouts were rebuilt in the same build folder for the listing (run release11-layouts-1).

.. code-block:: text

   PASS hsr_top ss: hsr_top.func.ss.expanded.sdc read without the sign-off procedures, 1783 constraints as the
     source set, 592 figures within 0.0046 ns of it, whose reference registers differ in clock arrival by 0.0046 ns
   pin_compare:   north edge, 236 pins moved along it by +2.760 to +37.720 um
   pin_compare:   die width_um 2267.340 to 2307.820 um
   PASS pins: every pin of release 1.1 is kept on its edge and layer; 651 differences in
     build/handoff-grade100/pins_against_1.1.tsv
   manifest: 42 files of run handoff-grade-trial-1, commit 797084512c96, work tree clean

============================================ ==================== ====================
item                                         release 1.1          handoff-grade-trial-1
============================================ ==================== ====================
files in the package                         41                   42
reference register gap at the top, ss        7.9 ps               4.6 ps
arrival of ``clk`` at its reference, ss      3.965 ns             5.058 ns
top die                                      2,267.34 x 1,150.56  2,307.82 x 1,158.72
============================================ ==================== ====================

The release 1.1 column comes from runs handoff-eco1-3 and release11-layouts-1. The package's content is that of the first pass and is made again by the release run. The hand-off's bad inputs all failed on the grade's package as they must (run handoff-bad-grade100-1).

Budget revision
---------------

The grade partition's port budgets were revised once, from flat timing of the first-pass layouts with extracted parasitics at ss and ff (run grade-flat-1, which rebuilt the layouts of grade-layout-1 with equal netlists and gave the same figures as grade-checks-1). The method is release 1.0's: the latest top-side figure of the four instances at ss plus 0.5 ns, and the earliest at ff less 0.1 ns, on a 0.05 ns grid, with ``pt_out`` from the neighbour's ``pt_in`` budget. ``scripts/budget_revision.tcl`` derives the figures from the run's tables, kept in ``runs/flat-before-grade100``, and ``scripts/port_loads.tcl`` reads the top-side loads. The derivation table is in Specification, section Grade port budgets, and the constraint sets carry the figures by group.

.. code-block:: text

   pt wire: at most 0.026 ns at ss (u_part1.pt_out[101] to u_part2.pt_in[101]), allowance 0.20 ns
   pt_out -max: 10.00 - 0.36 - 3.30 + 0.20 = 6.54 ns
   u_part3  scan_out  8  33.2  u_part3/scan_out[4]
   u_part2  dr_valid  1  26.6  u_part2/dr_valid

Every input budget but the scan links fell from 5.0 ns to between 1.7 and 3.3 ns, and the outputs ``dr_*`` to 1.65 and 1.9 ns. The scan links rose to 7.75 ns in and 7.9 ns out, because the top's chain links, lengthened by the shift mode's hold repair, arrive late in ``func``, and ``pt_out`` rose to 6.55 ns. The ``scan_out`` load rose from 15 to 45 fF. The first sign-off of the revised partition (run part-grade-signoff-2) failed its ``sdc`` check, because the configuration still named the first budgets. The configuration now holds the revised figures by group in both modes (run part-sdc-1).

The budget record ``runs/budgets_grade100.rst`` gives each port with its first and revised budget and its flat slack in each instance before and after.

Closure
-------

Both levels were laid out again on the revised set. Four causes were found and fixed in turn, each at its source, and the runs are those of ``runs/runs.rst``.

Setup repair after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree the first-pass top stood at -0.689 ns on 18 loader ends, and the repair after the tree changed nothing. Its own output shows why. The top's repair is limited to the cells of failing paths (``repair_failing_paths_only``, kept since release 1.0 because a repair of the whole design rebuffered the broadcast into the rows beside the boundary registers). On the placement's estimates that mode made no move at all. Its table held only the first and the final row, whatever else was given (run cts-repair-1, five trials on the first pass's database, each taken back):

.. code-block:: text

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.778 |       -3.9 |     14 | u_store/u_sram3/u_macro/din0[24]
    final |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.778 |       -3.9 |     14 | u_store/u_sram3/u_macro/din0[24]

The failing paths were of three kinds: the write path to an SRAM, whose slew buffers ran 2.7 mm for 0.9 mm of distance, with the SRAM's clock 0.43 ns early; the loader's multiply adders, bound by logic, with the capture clock 0.2 ns early; and ``res_ready`` into the signature's store gate, which sits 1.44 ns early in the tree. A full repair met timing (+0.630 ns) but replaced 1,579 buffers with 3,141 and sized 3,870 cells. Sizing with pin swaps alone met it too (+0.035 ns) with 3,451 cells sized and no buffer added, which leaves the rows beside the boundary registers as they were. The grade top's repair after the tree therefore sizes and swaps pins alone (``tree_repair_sizing_only``), and the repair at global route stays limited to failing paths, where it works.

=========================== ============= ============= =============
top, worst setup at ss      first pass    top-rev-1     top-rev-2
=========================== ============= ============= =============
placed                      -0.329        -0.698        -0.217
after the tree              -0.689        -0.306        +0.139
global route                +0.056        -0.272        +0.196
final                       +0.072        -0.249        +0.218
=========================== ============= ============= =============

Synthesis margin
~~~~~~~~~~~~~~~~

Run top-rev-1 met the after-tree goal, but ended at -0.249 ns on ``partial_x_low[4]`` to ``product_x[16]``, a ripple of nine ``fa_2`` cells of 7.3 ns with the capture clock 0.28 ns early, which no repair at or after global route could shorten. Synthesis builds each adder as small as its timing allows, and by its own estimate of the layout it had met 10.0 ns with 0.03 ns to spare on this adder and 0.04 ns on the partition's offset adders. Both levels are now synthesized against the functional sets with 0.3 ns more setup uncertainty (``constraints/hsr_*_100mhz.synth.sdc``), which covers the skew that the tree puts on those ends. The product adder's estimated arrival fell from 9.363 to 9.092 ns (run synth-grade-3), at +33 cells at the top and -75 in the partition, and the top's final setup rose to +0.218 ns (run top-rev-2).

Boundary clocks and core skew in the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the new layouts the routed ECO first failed (run top-rev-2). Its first round tunes the boundary pairs on extracted wires and may raise a boundary driver one level up the tree. For ``u_part1`` it predicted pairs within 0.04 ns, but the raised driver hung on a long trunk net, and once routed the pairs read -0.285 ns at ss, which no size of the second round won back. Five clock pins on that net also kept under a tenth of their 0.5 ns slew limit, against the stage's reserve. A block whose pairs miss 0.09 ns on the second round's wires is now tuned again, raises and insertions included, and sized on the third round's (``u_part1`` from -0.285 to -0.043 ns, run top-rev-3).

Flat timing on that layout (run grade-flat-2) then failed one target: the core-domain skew at ss was 0.810 ns against 0.8 ns. The latest registers were ``u_regs``' gated counters and the capture flops of ``u_sram2``, all below one trunk net, ``clknet_5_6__f_clk``. The tuning had hung four boundary drivers of ``u_part1`` and ``u_part2`` on it beside a leaf buffer, behind a ``clkbuf_8``, and it read 0.461 ns of slew. Three fixes were tried:

================================================================= ==================== ===========================================
fix                                                               run                  result
================================================================= ==================== ===========================================
a larger trunk driver, the boundary drivers sized again           top-rev-4, top-rev-6 pairs missed 0.09 ns in every round, taken back
larger clock gates ahead of the late registers                    top-rev-7            skew 0.818 ns, the gates loaded the trunk more
the boundary drivers behind a buffer of their own, blocks retuned top-rev-9            skew 0.731 ns, pairs 0.081 ns, no slow pin
================================================================= ==================== ===========================================

The third is kept. The first stays in the ECO script, since it may serve another layout, and takes itself back here. The second was removed. On the way, run top-rev-8 showed that the split's taking back failed while the moved drivers were under ``dont_touch``, which left ``u_part1``'s pairs at -0.440 ns. The flat check caught the fault (boundary pairs 0.439 ns at ss). The taking back now frees the drivers first; it was not exercised again, since the split held in run top-rev-9.

Results by stage
~~~~~~~~~~~~~~~~

Worst slack in ns at ss (setup) and ff (hold) on the layouts of ebf4718. The levels' own figures are the flow's, the final ones sign-off's (run release20-2). Flat timing runs on both levels' netlists: as placed on placement parasitics with ideal clocks (``make flat-placed-grade100``, run grade-flat-placed-2), at global route on the global router's parasitics after its repair with propagated clocks (``make flat-grt-grade100``, run grade-flat-grt-1), and final on extracted parasitics (``make flat-grade100`` in run release20-2). Before extraction the flow's wire estimate takes the slow corner's rules at both corners, so the ff figures there are of that kind.

====================== ============ ============ ============ ============ ============
level                  placed       after tree   global route final        final hold
====================== ============ ============ ============ ============ ============
``hsr_part_100mhz``    -0.093       +0.310       +0.277       +0.321       +0.083
``hsr_top_100mhz``     -0.217       +0.139       +0.196       +0.277       +0.019
flat                   -0.227       not run      +0.196       +0.218       +0.021
====================== ============ ============ ============ ============ ============

Flat setup at ss and hold at ff by class:

====================================== ============ ============ ============ ============ ============ ============
class                                  placed setup grt setup    final setup  placed hold  grt hold     final hold
====================================== ============ ============ ============ ============ ============ ============
inside a partition                     +0.734       +0.413       +0.428       +0.153       +0.123       +0.127
into a partition                       +2.455       +1.275       +0.922       +0.247       +0.311       +0.311
out of a partition                     +1.436       +1.341       +1.471       +0.299       +0.176       +0.229
top register to register, ``clk``      -0.227       +0.196       +0.218       +0.161       +0.056       +0.027
top register to register, ``cfg_clk``  +33.899      +31.272      +34.257      +0.089       +0.073       +0.109
SRAM read                              +3.441       +3.416       +3.418       +5.298       +5.084       +5.008
SRAM write                             +1.497       +1.584       +1.480       +0.288       +0.142       +0.197
input ports                            +1.975       +0.829       +0.841       +0.040       +0.019       +0.021
output ports                           +1.436       +1.341       +1.471       +0.224       +0.137       +0.111
====================================== ============ ============ ============ ============ ============ ============

Against the first pass the top gained setup (+0.126 to +0.277 ns) and flat setup rose from +0.072 to +0.218 ns. The partition gave up setup (+0.599 to +0.321 ns): its worst path is now ``scan_in`` into ``u_setup`` in ``func``, because the revised budget of 7.75 ns follows the top's late scan links and leaves 1.89 ns inside. Flat hold fell from +0.061 to +0.021 ns, on ``prim_data[11]`` into the link input register ``u_loader/in_data[11]``, whose clock arrives 0.24 ns after the mean at ff against an input ``-min`` of 0.0 ns; the hold repair keeps that end at its margin. The ``res_ready`` paths of review finding S4 rose to +0.841 ns (output register enable) and +1.031 ns (store gate) flat. The clock targets: insertion 5.068 ns, core-domain skew 0.731 ns at ss and 0.221 ns at ff, boundary pairs within 0.081 ns at ss and 0.047 ns at ff.

Release 2.0
-----------

Release 2.0 was made from a clean clone of ebf4718 with an empty build folder (run release20-2, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, 43 min 14 s, exit 0). It rebuilt releases 1.0 and 1.1 and both grade levels from their sources, ran the sign-off of all five configurations with their figures recorded, and the own checks, flat timing, budget records, worst paths and floorplan checks of every top.

.. code-block:: text

   SIGNOFF PASS hsr_part: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS hsr_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS hsr_part_100mhz: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS hsr_top_100mhz: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS clock insertion delay at ss 5.068 ns, limit 6.000 ns
   PASS core-domain skew at ss 0.731 ns, limit 0.800 ns
   PASS boundary register pairs at ss within 0.081 ns, limit 0.100 ns
   record: runs/budgets_grade100.rst, 0 port bits with negative or no slack after the revision

The DEF, netlists and SPEF at ss and ff of releases 1.0 and 1.1 came out equal by SHA-256 to those of run release11-layouts-1 (a rebuild of 53b53f3) and of run release20-1, and their DEFs carry the sums named in the pin orders (``hsr_part`` 0417b207, ``hsr_top`` 8a2616f6). The grade's equal those of the trial runs part-rev-2 and top-rev-10. The regenerated records of releases 1.0 and 1.1 differ from the committed ones in their dates and in the sum of the flat loader alone.

On the same clone, ``signoff run --release`` passed at both grade levels (runs part-grade-release-1, 29 checks, and top-grade-release-1, 31 checks), each with its record. The clone was then brought to 0f6b09e, which changes records, documents, the budget record's generator and a guard in the router setup that the hand-off's extraction needed, and ``make handoff-grade100 HANDOFF_RUN=handoff-release20-1`` wrote the package: 42 files, every expanded constraint set within 1 ps of its source set, and the pins listed against release 1.1 with 651 differences, every pin kept on its edge and layer.

.. code-block:: text

   SIGNOFF PASS hsr_part_100mhz: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS hsr_top_100mhz: 31 passed; not applicable: frozen, rebuilt, faults
   PASS pins: every pin of release 1.1 is kept on its edge and layer; 651 differences in build/handoff-grade100/pins_against_1.1.tsv
   manifest: 42 files of run handoff-release20-1, commit 0f6b09e5bcb5, work tree clean

CI with the grade's new checks passed on a clean clone of 1b5062d with an empty HOME and environment (run ci-12, 14 passed, 0 failed, 9 min 33 s), and again on fb666e9, after the hook guard, records and documents (run ci-13, the same in 9 min 59 s).

Failed or unchecked
-------------------

- The locked bench's ``registers`` run failed at 10.0 ns on the 1.1 copy with seeds 1 and 3 ("the bit is clear with the fault 6 cycles after the write, but set a cycle earlier"). Its fault-clear sweep places the clearing write by real time, and at 10.0 ns the write lands 6, 9 or 10 edges after the aimed cycle from one step to the next, so the expected single switch of the outcome can come twice. The RTL leaves the bit set exactly when the fault lands at or after the clear. On the frozen patch the extra link cycle moves the phases, and the run passes with seeds 1 to 6, but the weakness of the sweep stays. The own bench of the FAULT clear places every access by clock edge and passed on both copies (run fault-clear-1). Its own limits are in the Specification, section FAULT clear against a fault of the same cycle.
- Flat timing is run as placed, at global route and final, not after the tree.
- Mutant survivors of the partition: 9 (``lane[2].old_key[0]`` stuck at 0), 11 (``eval_end`` never reset), 17 (``tile_open`` stuck at 1), 29 (``eval_pass`` never reset), and in the control draw 90, 99, 101 (``pin_start``, ``pass_valid``, ``pin_valid`` never reset) and 107 (a ``tile_open_next`` term stuck at 1). Of the top: 8 (a partition record gate's clock inverted) and 28 (``u_setup.data_enable`` stuck at 1). These are the kinds of survivors of release 1.0 (record Mutant survivors), and no grade bench was written for them yet. Survivor 29 was traced in run grade-mutant-trace-1 and differs only in the first cycle of a partition reset, with no pixel write or port changed (record Mutant survivors, section 100 MHz grade).
- Sign-off's equivalence check of the grade top proves all but 30 of 9,983 compare points, which rest on 20,000 random cycles (``u_loader.product_x`` and kin). It passes with that note, and no other proof of those points was made.
- At placement and global route the flow's wire estimate takes the slow corner's rules at both corners, so the flat ff figures there are estimates of that kind, and the ff parasitics files equal the ss ones.
- The ECO's trunk-driver sizing never held in this layout; it stays in the script and takes itself back. The taking back of the trunk split was not exercised after its fix.
- No metal fill and no test patterns. SRAM-based figures (SRAM path slack, power, the top's IR drop) are estimates.
