Integration
===========

``hsr_top`` is delivered to chip integration as a hardened block. It contains four placed copies of one partition layout, four ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros from the kit and the top logic. It routes on met1 to met5, so the chip routes no signal over it. Its own signals and clocks keep to met1 to met4, and met5 carries only the grid, because long met5 runs into small gates broke the side-area antenna rule (see Specification, section Power grid). The supplies are ``VPWR`` and ``VGND``, reached on the block's met5 straps. The static IR drop limit of the block, given in Specification, section Power grid, counts from those straps, and the chip's own drop to them comes on top.

Hand-off views
--------------

The views are built by make from a clean checkout, through the per-block targets of the layout stages (``make layout-gds BLOCK=<block>``, ``make layout-views BLOCK=<block>``). ``make handoff`` builds the top's views as well and copies the views of both levels, their pin tables (``<block>.pins.csv``) and the budget record into ``build/handoff/``. Liberty views are written for three corners of the kit.

====== ================================================
corner Liberty of the kit's cells
====== ================================================
ss     ``sky130_fd_sc_hd__ss_100C_1v60``
tt     ``sky130_fd_sc_hd__tt_025C_1v80``
ff     ``sky130_fd_sc_hd__ff_n40C_1v95``
====== ================================================

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - ``hsr_part``
     - ``hsr_top``
   * - GDS
     - ``build/pnr/hsr_part/views/hsr_part.gds``
     - ``build/pnr/hsr_top/5_final.gds``, with the partitions and the SRAMs merged in
   * - LEF
     - ``build/pnr/hsr_part/views/hsr_part.lef``
     - ``build/pnr/hsr_top/views/hsr_top.lef``, written by ``make handoff``
   * - Liberty, ss, tt and ff
     - ``build/pnr/hsr_part/views/hsr_part_<corner>.lib``
     - ``build/pnr/hsr_top/views/hsr_top_<corner>.lib``, written by ``make handoff``
   * - netlist
     - ``build/pnr/hsr_part/5_final.v``
     - ``build/pnr/hsr_top/5_final.v``
   * - SPEF, ss and ff
     - ``build/pnr/hsr_part/5_final.ss.spef``, ``build/pnr/hsr_part/5_final.ff.spef``
     - ``build/pnr/hsr_top/5_final.ss.spef``, ``build/pnr/hsr_top/5_final.ff.spef``
   * - SDC, by mode
     - ``constraints/hsr_part.func.sdc``, ``constraints/hsr_part.shift.sdc``
     - ``constraints/hsr_top.func.sdc``, ``constraints/hsr_top.shift.sdc``

The partition's views and GDS were built by run part-layout-2 of the runs table, and the top's GDS and the SPEF files of both levels by runs part-layout-2 and top-route-1. No run has built the top's LEF and Liberty views or filled ``build/handoff/`` yet. The final stage extracts parasitics at ss and ff only, so there is no typical SPEF.

The SRAM views are the kit's, read from the PDK where they lie, apart from the run-time copies given below. The SRAM has a typical Liberty only, so the timing of the top's paths through it, in every corner's view, is an estimate. Which views a run has built, and from which database, is recorded in the runs table.

The layout reads run-time copies of three kit views, written into the build folder by the flow.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - change and reason
   * - cell LEF
     - The pin of ``sky130_fd_sc_hd__diode_2`` loses its gate area. With it, the router's antenna check counted each diode as a gate and passed long met4 and met5 nets that the sign-off antenna check, which takes the diode as diffusion alone, failed.
   * - SRAM LEF
     - Each input pin gets a gate area, which the kit's LEF lacks, so that the router protects the nets into the macro.
   * - SRAM Liberty
     - The 0.04 ns slew limit of the address and mask pins is removed, because no cell meets it. The constraint set holds those pins to 0.5 ns.

The GDS of the block takes the SRAM from the kit's GDS. The LVS check of run top-signoff-1 reports that the SRAM cell in the merged GDS differs from the kit's GDS file. This is open.

Partition constraint set
------------------------

One constraint set, in the two files of the table above, serves all four partition instances. Its port budgets start at half the period and are revised once from flat timing with extracted parasitics, as given in Specification, section Timing budgets. After that revision the set is not changed. Chip integration times the block with the top's set, and needs the partition's set only to rebuild or time a partition on its own.

Budget record
-------------

The budget record lists each partition port with the following columns.

================================== ===============================================================
column                             content
================================== ===============================================================
port                               partition port or bus
budget before                      ``-max`` and ``-min`` delay of the first constraint set, in ns
budget after                       the same after the revision, in ns
``u_part0`` to ``u_part3``         flat setup slack at ss and hold slack at ff, extracted, in ns
================================== ===============================================================

The record is kept with the run records under the title Partition port budgets. It is generated from each flat run by ``make flat-record`` and copied into the hand-off by ``make handoff``. Its last form comes from run flat-4 and holds the first budgets only, because the single revision has not been made yet. In that run every timed port bit has nonnegative flat setup slack at ss and hold slack at ff in all four instances.

Pin orders
----------

Each bus is placed in ascending bit order, from west to east on the north edge and from south to north on the west and east edges. The pass-through bus enters on the west edge and leaves on the east edge on met3, and ``pt_out[i]`` is at the same height as ``pt_in[i]``, at the top and in each partition, so each bit runs straight across the block.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - neighbour
     - edge
     - ports, in order
   * - shading array
     - west, in the pass-through band
     - ``pt_in[0]`` to ``pt_in[143]`` from the foot of the band, on consecutive met3 tracks
   * - memory controller
     - east, in the pass-through band
     - ``pt_out[0]`` to ``pt_out[143]``, each at the height of ``pt_in`` with the same index
   * - compositor
     - east, above the band
     - ``res_valid``, ``res_first``, ``res_last``, ``res_ready``, ``res_tile[12:0]``, ``res_data[47:0]``
   * - geometry block
     - north, middle
     - ``prim_valid``, ``prim_sot``, ``prim_ready``, ``prim_data[63:0]``
   * - clock and reset source
     - north, middle, west of the primitive link
     - ``rst_n``, ``clk``
   * - register port host
     - north, west of the middle
     - ``cfg_rst_n``, ``cfg_clk``, ``cfg_req``, ``cfg_we``, ``cfg_ack``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
   * - test controller
     - north, east of the primitive link
     - ``scan_mode``, ``scan_en``
   * - test controller
     - north, over partition p
     - the chains of ``u_part<p>``, each ``scan_in`` beside its ``scan_out`` (see `Test ports`_)
   * - test controller
     - north, spread along the edge
     - top chains 0 to 6 over the seven columns in which they are stitched, chain 7 just east of the register port, each ``scan_in`` beside its ``scan_out``

From west to east the north edge therefore carries top chain 0, the chains of ``u_part0``, the register port with top chain 1, top chains 7 and 2, the chains of ``u_part1``, the clock and reset, the primitive link with top chain 3, the test controls, the chains of ``u_part2``, top chains 4 and 5, the chains of ``u_part3`` and top chain 6. The pins of top chains 1 and 3 stand between bits of ``cfg_addr`` and of ``prim_data``, whose bits are still in ascending order.

The pin coordinates of each level are written by ``make handoff`` from the final DEF as a table (``hsr_top.pins.csv``, ``hsr_part.pins.csv``). The ranges below were read from such a table, made from the final DEFs of runs top-route-1 and part-layout-2 (589 top pins, 555 partition pins). Heights are from the south edge of the die and positions along the north edge from its west end, at pin centres, in um.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 40

   * - ports
     - edge
     - layer
     - range (um)
   * - ``pt_in[0]`` to ``pt_in[143]``
     - west
     - met3
     - 11.90 to 109.14
   * - ``pt_out[0]`` to ``pt_out[143]``
     - east
     - met3
     - 11.90 to 109.14
   * - ``res_valid``, ``res_first``, ``res_last``, ``res_ready``, ``res_tile``, ``res_data``
     - east
     - met3
     - 296.82 to 411.06
   * - ``cfg_rst_n`` to ``cfg_rdata[31]``
     - north
     - met2
     - 453.33 to 761.07
   * - ``rst_n``, ``clk``
     - north
     - met2
     - 975.89, 980.49
   * - ``prim_valid`` to ``prim_data[63]``
     - north
     - met2
     - 985.09 to 1,282.25
   * - ``scan_mode``, ``scan_en``
     - north
     - met2
     - 1,286.85, 1,291.45
   * - chains of ``u_part0`` to ``u_part3``
     - north
     - met2
     - 295.09 to 407.79, 806.61 to 919.31, 1,318.13 to 1,430.83, 1,829.65 to 1,942.35
   * - top chains 0 to 7, ``scan_in``
     - north
     - met2
     - 161.69, 484.15, 805.69, 1,128.15, 1,451.07, 1,773.53, 2,095.53, 778.09

Inside each partition the pass-through pins lie at 6.46 to 103.70 um above its south edge on both sides, so at the top's heights once the row is placed at y = 5.44 um.

Clocks and resets at the boundary
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - requirement
   * - ``clk``
     - 12.0 ns in ``func``, 50.0 ns in ``shift``
   * - ``cfg_clk``
     - 40.0 ns in ``func``, asynchronous to ``clk``, 50.0 ns in ``shift``
   * - ``rst_n``, ``cfg_rst_n``
     - active low, asserted and released at any time, synchronized inside the block
   * - minimum reset lengths
     - as given in Interface, section Resets
   * - clocks during a reset
     - both clocks running, whichever reset is asserted
   * - ``func`` mode
     - ``scan_mode`` and ``scan_en`` low
   * - ``shift`` mode
     - ``scan_mode`` and ``scan_en`` high, ``rst_n`` and ``cfg_rst_n`` held high
   * - after scan
     - a reset of both domains before functional operation
   * - drivers and loads assumed at the ports
     - ``sky130_fd_sc_hd__buf_4`` and 10 fF
   * - port budgets
     - as given in Specification, section Timing budgets

Test ports
----------

The block has 40 scan chains of mux-D scan flops, each at most 500 flops long and each on one clock.

========================== ========================== ============ ==================================================
``scan_in``, ``scan_out``  chains                     clock        flops a chain
========================== ========================== ============ ==================================================
bits 6:0                   top chains 0 to 6          ``clk``      376 or 377
bit 7                      top chain 7                ``cfg_clk``  63
bits 15:8                  ``u_part0``, chains 0 to 7 ``clk``      309 or 310
bits 23:16                 ``u_part1``, chains 0 to 7 ``clk``      309 or 310
bits 31:24                 ``u_part2``, chains 0 to 7 ``clk``      309 or 310
bits 39:32                 ``u_part3``, chains 0 to 7 ``clk``      309 or 310
========================== ========================== ============ ==================================================

The lengths are those stitched in runs part-layout-2 and top-route-1. The scan shift simulation (``make own-scan``) traced the same lengths through all 40 chains (12,595 flops) on an earlier placement in run own-1. Partition p's chain c is on ``scan_in[8 + 8p + c]`` and ``scan_out[8 + 8p + c]``. The partition chains reach the top ports with no top logic between. Shift is the only test mode that is timed at sign-off, with 40% of the 50 ns period as the budget on each port. The hand-off contains no test patterns.
