Top route, antenna and ECO
==========================

The top was first routed in the work tree that followed d24ed06, and its routed database was checked with the sign-off command one group of checks at a time (``signoff run signoff/hsr_top.toml --only slack,electrical,routing,antenna,grid,placement,macros,clocks``). The first such check, on 2026-12-22 at 23:48, found routing clean and timing met, but antenna and electrical faults:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 12 nets break an antenna rule: _1914_ on met5 at _2077_/A (ratio 4047.25, at most 3299.84),
         net23499 on met5 at u_merger/_0827_/B2 (ratio 5009.07, at most 3308.48), ...
   FAIL  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 1152 pins over; worst u_part3/scan_mode 5.071 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_store/u_sram3/u_macro/dout1[20] 38.92 fF (at most 27.56)

An earlier placement of the top, at 22:51, had shown the congestion that the route then had to resolve. Its global route left 362 gcell edges over capacity after the last pass, the tightest at x = 2,111 to 2,139 um and y = 373 to 400 um, where the east strip meets the north-east corner of ``u_part3``. The east strip held 1,215 cells, 35.5% of its free area, against about 14% in the other strips, mostly the merger's FIFO and output register, which had been placed there beside ``u_pt_east``. A later route before the fixes was noted at 1,124 gcell edges over capacity, and its log was overwritten.

The causes and fixes, all in 027e94b, were these:

- The merger's FIFO (667 cells) is placed in a region of 390 x 90 um above ``u_part3``, and only its output register (65 cells) stays in the east strip, in a region of 128.2 x 120 um by the resolved-output pins.
- The grid's via stacks stop at met2 in the strips north and south of the SRAM row and in the pass-through band of the west and east strips, which frees the met3 tracks there.
- Long met5 runs into single small gates broke the side-area antenna ratio, which a diode lifts too little to help. The second check, at 23:53, still found 14 such nets, and the three that it named were bits of ``part_bcast[3]`` at ratios of 6,345 to 7,755 against 3,308. Signals and clocks are now routed on met1 to met4, and met5 carries the grid alone.
- The router's antenna check counted each diode of the kit's cell LEF as a gate and passed nets that sign-off failed. The flow reads a run-time copy of the LEF without the diode's gate area, and the router's check now agrees with sign-off.
- ``scan_mode`` crossed the die unbuffered, because the flow held it constant, with a slew of 5 ns at the partitions. The flow's copy of the constraints leaves it free so that it is buffered.
- Every port of both levels gets a buffer at placement.
- The clock stage tunes the buffer that drives each partition's ``clk`` pin (record Boundary clock offsets).
- An ECO stage repairs the routed database from its extracted parasitics in up to three rounds, each followed by an incremental route and an antenna repair.

The later checks closed the remaining slew faults in steps. At 23:59 three nets still broke the antenna rule on met4 and 10 pins the slew limit, worst 0.549 ns. At 00:05 the antenna check passed and 44 pins were over the slew limit, at 00:10 four pins. The check at 00:13, on the database that the flow then rebuilt at 027e94b, passed all eight groups, and a power and IR drop check at 00:20 passed as well.

The ECO rounds of the final flow run read as follows.

.. code-block:: text

   flow: 4_grt ss worst setup slack 0.149 ns, total 0.000 ns
   flow: 4_grt ff worst hold slack 0.010 ns
   flow: eco round 1 changed 1819 cells and routes 2597 nets again
   flow: eco round 2 changed 686 cells and routes 982 nets again
   flow: eco round 3 changed 110 cells and routes 170 nets again
   flow: 5_final ss worst setup slack 0.045 ns, total 0.000 ns
   flow: 5_final ff worst hold slack 0.049 ns

The first round found 736 slew faults, 8 hold and 2 setup endpoints on the extracted parasitics, and the detailed route of every round ended with no violation and no antenna fault.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top, 23:48
     - run top-route-1, 027e94b
   * - nets over the antenna ratio
     - 12, on met5
     - 0
   * - pins over the slew limit at ss
     - 1,152, worst 5.071 ns
     - 0, worst 0.325 ns
   * - pins over the capacitance limit at ss
     - 2, worst 38.92 fF
     - 0, worst 25.68 fF
   * - setup at ss, sign-off
     - +0.294 ns
     - +0.192 ns
   * - hold at ff, sign-off
     - +0.060 ns
     - +0.045 ns
   * - gcell edges over capacity
     - 1,124, noted before the fixes
     - 3
   * - detailed route violations
     - 0
     - 0
   * - standard cell area
     - 122,440 um2
     - 134,800 um2
   * - static IR drop, VGND and VPWR
     - not run
     - 0.099% and 0.081%, estimates

Sign-off times the top with the partition's Liberty views and not flat. The flat runs flat-1 and flat-2 cover that, and flat-2 also finds the boundary clock pairs at ss outside their target. Paths through the SRAMs rest on its typical-only Liberty and are estimates, and so are the top's power and IR drop. The DRC run checked no density. The top's LEF and Liberty views have not been built, and the LVS check of run top-signoff-1 fails on the SRAM cell of the merged GDS. The ECO stage changes no function, and the equivalence checks of run top-signoff-1 passed on the final netlist.
