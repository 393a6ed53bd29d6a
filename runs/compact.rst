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
die area                 2,674,117 um2        2,446,527 um2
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

Release 3.0's final layout, by strip (``make compact-area``):

========= =========== =========== ===========
strip     area (um2)  logic (um2) logic share
========= =========== =========== ===========
west      42,005      6,286       15.0 %
channels  25,434      0           0
east      54,530      7,801       14.3 %
middle    459,769     102,486     22.3 %
gaps      150,120     3,612       2.4 %
loader    301,521     52,897      17.5 %
========= =========== =========== ===========

The strip between partitions and SRAMs ("middle") holds the sequencer
(29,473 um2), the top's own clock and repair cells (28,611 um2), the merger
(22,002 um2), the signature unit, the register file, the store's capture
rows and the register-port bridge. The loader strip holds the loader
(37,101 um2) and 13,322 um2 of the top's own cells. The compact strips hold
the same at 28% and 24%, which sets the height of each.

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
