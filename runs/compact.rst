Compact top
===========

Release 4.0 lays the 100 MHz grade out again, with the netlists of release
3.0, on a top about a tenth smaller. The partition keeps its area and its
50% start and is reshaped to the width that the SRAM row allows. The area
comes from the top's strips. The figures of release 3.0 are those of run
release30-1 on its final layouts. Congestion is the count of gcell edges
over the adjusted capacity of the global router, by strip
(``scripts/congestion_strips.py`` on the router's congestion report), and
area by strip comes from ``scripts/strip_area.tcl``, which counts a cell in
the strip that holds its centre.

Outline
-------

The SRAM row sets the width. Four macros of 479.78 um with gaps of 60.5 um
and half gaps at the row's ends give a core 2,161.54 um wide (2,167.06 less
the 5.52 um margin), on the 0.46 um site grid. The requested gap is 0.5 um
over the 60 um minimum because the macros stand on sites: at 60.0 the
floorplan check found ``u_sram1`` and ``u_sram2`` 59.8 um apart. The
partition row then fits with the strips of release 3.0 beside it.

======================== ==================== ====================
item                     release 3.0          release 4.0
======================== ==================== ====================
partition die            501.40 x 418.88 um   466.90 x 448.80 um
partition core           1066 sites x 150     991 sites x 161 rows
                         rows
partition pitch, channel 521.64 um, 20.24 um  487.60 um, 20.70 um
west / east strip        101.2 / 129.3 um     101.2 / 130.6 um
SRAM gaps (ends)         94.4 (47.2) um       60.5 (30.3) um
between partitions and   200.18 um            170.26 um
SRAMs
SRAM row                 397.50 um            397.50 um
loader strip             131.28 um            98.64 um
die                      2,307.82 x           2,172.58 x
                         1,158.72 um          1,126.08 um
die area                 2,674,117 um2        2,446,499 um2
aspect ratio             1.992                1.929
======================== ==================== ====================

The heights are worked through the floorplan script's grids. The SRAMs'
top edges lie 0.8 um above a multiple of 6.9 um, so the 164 um asked
between partitions and SRAMs come to 170.26 um, and the 98 um asked for the
loader strip come to 98.64 um on the 2.72 um rows. The strip between
partitions and SRAMs holds, from the bottom, the boundary register columns
from 18 to 58 um, the merger's FIFO fence from 64 to 144 um above
``u_part3`` and the east strip (440 x 80 um, release 3.0's 390 x 90 um
laid flatter), and the SRAMs' capture rows 14 um under the macros.

Area by strip
-------------

The final layouts of both releases, by strip (``make compact-area``, the
table of the hand-off from ``make area-table-compact``):

========= ====================== ====================== ================
strip     area, 3.0 / 4.0 (um2)  logic, 3.0 / 4.0 (um2) logic share
========= ====================== ====================== ================
west      42,005 / 45,006        6,286 / 6,372          15.0 / 14.2 %
channels  25,434 / 27,870        0 / 0                  0
east      54,530 / 59,044        7,801 / 7,486          14.3 / 12.7 %
middle    459,769 / 368,024      102,486 / 105,643      22.3 / 28.7 %
gaps      150,120 / 96,362       3,612 / 3,921          2.4 / 4.1 %
loader    301,521 / 213,214      52,897 / 49,425        17.5 / 23.2 %
========= ====================== ====================== ================

The strip between partitions and SRAMs ("middle") holds the sequencer
(29,647 um2 in release 4.0), the top's own clock and repair cells
(28,876 um2), the merger (22,141 um2), the signature unit, the register
file, the store's capture rows and the register-port bridge. The loader
strip holds the loader (34,347 um2) and 12,775 um2 of the top's own cells;
3,852 um2 of the loader's cells stand in the middle strip, against 1,205
um2 in release 3.0. The die loses 227,618 um2. The middle strip gives
91,745 um2, the loader strip 88,307 and the SRAM gaps 53,758, the taller
partition row takes 9,951 um2 more in its strips and channels, and the
rest is the margin outside the core.

Tries
-----

Each try is judged first at placement, by the worst setup at ss and the
congestion of the placement's global route, then after the tree by a
global route of the tree stage's database alone
(``scripts/grt_congestion.tcl``). On release 3.0's tree stage that route
leaves 6 edges over (run compact-grt-lp), where the placement's route had
243.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 12 12 24

   * - run
     - outline and setting
     - setup at placement
     - edges over at placement
     - edges over after the tree
     - finding
   * - compact-try-1
     - 150 um between partitions and SRAMs (asked 144), loader 100.3 um, FIFO 532 x 66 um, density 0.35
     - -2.194 ns
     - 1,953
     - —
     - the loader no longer fits its strip: 319 of its cells went through the SRAM gaps into the strip below, among them ``partial_x_low[14]``, 450 um from the ``phase`` register that selects its inputs
   * - compact-try-2
     - as try 1, density 0.45
     - -0.662 ns
     - 1,957 (1,812 in the middle strip)
     - —
     - the loader keeps to its strip; +0.125 ns after the tree
   * - compact-try-3
     - as try 1, density 0.55
     - +0.066 ns
     - 1,505
     - 4,081 (2,874 middle, 894 loader)
     - packed cells crowd the horizontal layers of both strips
   * - compact-try-4
     - as try 1, density 0.40
     - -0.620 ns
     - 2,997 (2,328 middle)
     - —
     - 150 um leave the middle strip short of horizontal tracks at every density
   * - compact-try-5
     - 164 um asked (170.26 um), loader 88 um asked (90.5 um), FIFO 440 x 80 um, density 0.45
     - -0.558 ns
     - 758 (199 middle, 531 loader)
     - —
     - the middle strip recovers; the loader strip overflows under 100 um
   * - compact-try-6
     - as try 5, density 0.40
     - -0.860 ns
     - 655 (436 middle, 186 loader)
     - —
     - lower density moves the overflow, and loses setup
   * - compact-try-7
     - 176 um asked (177.2 um), loader 78 um asked (78.1 um), FIFO 390 x 90 um, density 0.45
     - -2.806 ns
     - 1,857 (518 middle, 735 loader)
     - —
     - the loader strip is too short
   * - compact-try-8
     - as try 1 with the loader fenced into its strip
     - —
     - —
     - —
     - the spare islands of the loader strip found no clear spot outside the fence; dropped
   * - compact-1
     - 164 um asked, loader 98 um asked (98.64 um), FIFO 440 x 80 um, density 0.45
     - -0.543 ns
     - 473
     - 1,850 (1,077 middle, 634 loader)
     - kept; routed without violations, 1,777 edges over at the route stage's global route
   * - compact-try-9 to -11
     - as compact-1 with density caps for global placement alone: loader 40% and middle 35% (9), loader 40% (10), loader 36% and middle 30% (11)
     - -1.073, -0.382, -1.334 ns
     - —
     - 2,270, 4,893, 1,636
     - the overflow moves into the SRAM gaps (747, 1,014 and 535 vertical edges); not kept
   * - compact-try-12
     - as compact-1 with signals on met1 to met5
     - -0.553 ns
     - —
     - 1,226 (555 middle, 440 loader)
     - routed clean with 0 antenna violations, but flat pairs 0.192 ns at ss, insertion 5.385 ns, and sign-off's slew and SRAM output load checks fail; not kept
   * - compact-try-13
     - try 12 with the caps of try 11
     - -1.884 ns
     - —
     - 754 (670 in the gaps)
     - -0.332 ns after the tree; not kept

Partition
---------

The partition is laid out with the grade's block files and a core of 991
sites by 161 rows (run compact-part-1). It routes with 3 gcell edges over (4 with the setup margin below),
as release 3.0's did, but its setup fell from +0.276 to +0.083 ns: the
lane paths from ``u_setup.pass_a`` through the offset adders into
``eval_inside`` run further in the taller core. Repair after the tree and
on global routes now aims at 0.25 ns of setup (run compact-part-8), which
brings the lane paths to +0.307 ns and more, and inside the partition to
+0.507 ns flat. The worst path left is ``scan_in[6]`` into
``u_drain.pull_pin``, on its revised budget of 7.75 ns.

The registers behind the ports spread over 0.065 ns at ss, against the
0.05 ns that the port budgets rest on (0.043 ns in release 3.0). The tree
hangs the three ungated setup-control registers (``pin_valid``,
``pin_start`` and ``pin_end``) on a leaf of their own near the north-west
pins, 0.035 ns ahead of the gated groups. None of the tries kept them
within 0.05 ns:

========================================================= ===================
try (runs)                                                spread at ss
========================================================= ===================
the grade's tree (compact-part-1, -8)                     0.065 ns
a clock buffer of their own behind the leaf (-2)          0.199 ns at the tree
the leaf buffers sized one at a time (-3)                 no size under 0.058
a buffer beside the leaf, from its or the gate's input    no cell under 0.058
(-4)
the clock cells around them sized together (-5)           no size under 0.058
``clock_max_skew`` 0.03                                   0.065 ns
an untimed tree at 0.03 and 0.05 (-6)                     0.076 ns
a second tree with their lead as latency, built as skew   0.057 ns, 0.22 ns
(-7)                                                      more insertion
========================================================= ===================

The steps of the leaf cells are 0.04 to 0.2 ns, coarser than the 0.035 ns
to be taken, and the skew bound of the tree builder did not bind. The
partition keeps the grade's tree, and the spread is open. The flat budget
record shows whether any port bit falls below zero with it.

Top ECO
-------

The top's tree, sizing stage and ECO rounds are release 3.0's. Four causes
stopped or spoiled the compact top's ECO, and each has a rule of the
compact block (``flow/hsr_top_100mhz_compact/eco.tcl``):

- The FIFO's gates, at the east end of the flatter fence, drove their leaf
  buffers over about 400 um: 0.454 ns of slew after the last round, over
  the ECO's 90% of the limit (run compact-1). Moving a gate to its loads
  left it off the site grid, since the round locks every cell of its old
  master (run compact-1b). A gate at its largest size now gets a
  ``clkbuf_16`` behind it among its loads (run compact-2).
- Flat setup was +0.057 ns, on ``product_x[0]`` into ``rec_e0_c[19]``:
  the capture leaf 0.78 ns earlier than the launch, since release 2.1's
  delay ahead of the product gate also delays the launch of these paths
  (run compact-2). A clock delay buffer of about 0.3 ns ahead of each of
  the four record gates made those registers the latest of the domain, at
  0.854 ns of core-domain skew (run compact-4). A ``clkbuf_1`` or
  ``clkbuf_2``, whichever leaves the most setup into and out of the
  registers, took the worst of these paths to +0.265 ns (run compact-5).
- Tuned boundary drivers and four leaf buffers shared ``clkbuf_9_7__f_clk``,
  0.540 ns of slew after the last round, where neither a larger driver nor
  a buffer ahead of the boundary drivers kept the pairs (run compact-3).
  Behind a buffer of their own the leaves came 0.2 ns late and a spare flop
  on them set the skew (run compact-4); beside the tree buffer, driven from
  its input, they keep their time (run compact-5).
- That split sped the boundary drivers that keep the net, and sizing alone
  left ``u_part2``'s pairs at +0.117 ns flat (run compact-5). A partition
  that still misses 0.09 ns in the third or fourth round is now tuned again
  with insertions (run compact-6).

The worst flat path of run compact-6 is ``partial_z_low[4]`` into
``product_z[17]`` at +0.153 ns, with the z product registers' outputs
0.7 ns clear. Delaying their gate as the record gates (run compact-7)
changed every round's routes and left +0.099 ns flat with 0.006 ns of
hold, so it was taken back; run compact-8 is run compact-6 again and equal
to it.

Release run
-----------

Run release40-1 made ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean clone of dc8a68f in 103 min 10 s. The compact levels came out equal by
SHA-256 to runs compact-part-8 and compact-8 of the work tree, and releases
1.0 to 3.0 equal to release30-1.

============================================= =========================
figure                                        release40-1
============================================= =========================
sign-off, partition / top                     PASS 27 / PASS 29 checks
setup at ss, partition / top / flat           +0.120 / +0.236 / +0.196
hold at ff, partition / top / flat            +0.068 / +0.006 / +0.041
power, partition / top's own logic            9.544 / 20.651 mW
insertion, skew ss / ff, pairs ss / ff        4.731; 0.691 / 0.213;
                                              0.064 / 0.037 ns
global-route overflow, partition / top        4 / 1,738 edges
port registers at ss                          0.065 ns (miss)
============================================= =========================

The run ended with exit status 2 on two own checks. ``port-skew-compact``
fails on the spread above. ``spare-check-compact`` lost chains 4 and 5 of
the partition after 17 and 218 flops: repair had carried their links from
``u_setup.pin_index[1]`` and ``u_setup.eval_pass[1]`` through a pair of
inverters that the functional logic shares (``_07128_`` and ``_07075_``),
and the check followed buffers alone. The scan shift simulation of the
own checks had passed. The check now follows inverters on a chain's links
and fails a link through an odd number of them, and it passes on the same
layouts (run spare-compact-release40-1).

Release 4.2
-----------

Release 4.1 (run release41-1) carried the core reset mend into the compact
top with release 4.0's settings. Its flat setup fell to +0.084 ns against
the target of +0.203 ns, on the register file's parity error counter
(``u_regs/parity_errors[2]`` to ``[31]``), a 32-bit increment whose carry
runs through 21 cells in 8.889 ns. The top's ECO rounds repaired setup only
to 0.05 ns, and that path kept more, so no round touched it. Release 4.2
keeps release 4.1's route stage, whose database is equal by SHA-256, and
changes the ECO stage alone: its repair aims at 0.25 ns of setup at ss and
keeps each load 10% under its capacitance limit
(``flow/hsr_top_100mhz_compact/eco.tcl``).

Its global-route overflow over the adjusted capacity stays that of release
4.1, 2,150 gcell edges (release 4.0: 1,738): 1,503 in the horizontal
layers of the middle strip and 470 in the loader strip. In the middle
strip the edges lie over ``u_part2``, where the register file, the
sequencer and the signature unit pack their rows. The router's congestion
report lists 1,254 of these edges between x = 1,000 and 1,400 um with
22,013 net entries. Counted by the register that roots each net's buffer
chain, 9,219 belong to the sequencer's ``stage_hi`` and ``stage_lo`` buses
to the four partitions' broadcast registers and 4,217 to the merger's
drain buses from ``u_part0`` and ``u_part1``, against 880 to the register
file (``make compact-congestion-roots``, ``scripts/congestion_roots.py``, on
the route stage of release42-1, equal to release41-1's). The register file stands 500 um east of the
register port's bridge, and the strip over ``u_part0`` and ``u_part1`` has
no edge over.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 12 34

   * - run
     - change
     - flat setup / hold
     - overflow
     - finding
   * - compact-try-14
     - the register file fenced in the middle strip from 640 to 900 um, beside the bridge
     - —
     - —
     - the placement stage stops: the bridge followed the register file out of the loader strip, and the register port's spare island found no ``cfg_clk`` flop of the bridge there; not kept
   * - compact-try-15
     - the ECO's setup margin at 0.25 ns, on release 4.1's route stage
     - +0.248 / +0.054 ns
     - 2,150
     - sign-off's electrical check fails: ``u_store/u_sram3/u_macro/dout1[24]`` drives 28.63 fF at ss, at most 27.56, where the flow's extraction kept it under the limit
   * - compact-try-16
     - as try 15, with no buffer taken out by setup repair
     - +0.248 / +0.054 ns
     - 2,150
     - equal figures and the same miss: no buffer had been taken out of that net
   * - compact-try-17
     - as try 15, with loads repaired to 10% under their limits
     - +0.255 / +0.034 ns
     - 2,150
     - electrical, slack, clocks and power pass; kept

The release run release42-1 made ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on a clean clone of 719890f in 64 min 4 s. The
compact top came out equal by SHA-256 to compact-try-17, and every other
level equal to release41-1.

======================================= =========================== ========================
figure                                  release 4.1                 release 4.2
======================================= =========================== ========================
sign-off, top                           PASS 29                     PASS 29
setup at ss, top / flat                 +0.288 / +0.084 ns          +0.286 / +0.255 ns
hold at ff, top / flat                  +0.019 / +0.036 ns          +0.020 / +0.034 ns
worst flat setup path                   ``u_regs/parity_errors[2]`` ``u_loader/phase[1]``
                                        to ``[31]``                 to ``partial_y_low[14]``
``res_ready`` to output enable / strobe +0.924 / +0.530 ns          +0.929 / +0.736 ns
top's own logic / whole block           20.624 / 112.63 mW          20.630 / 112.64 mW
insertion at ss                         4.895 ns                    4.905 ns
skew at ss / ff                         0.555 / 0.211 ns            0.554 / 0.208 ns
pairs at ss / ff                        0.074 / 0.043 ns            0.065 / 0.048 ns
top clock slew at tt, IR drop           120.4 ps, 0.129%            125.2 ps, 0.129%
global-route overflow, top              2,150 edges                 2,150 edges
======================================= =========================== ========================

The run ended with exit status 2 on the partition's port-register spread
alone (0.065 ns against 0.05), the listed miss of release 4.0.
