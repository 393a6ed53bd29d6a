Integration
===========

``hsr_top`` is delivered to chip integration as a hardened block. It contains four placed copies of one partition layout, four ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros from the kit and the top logic. It routes on met1 to met5, so the chip routes no signal over it. The supplies are ``VPWR`` and ``VGND``, reached on the block's met5 straps. The static IR drop limit of the block, given in Specification, section Power grid, counts from those straps, and the chip's own drop to them comes on top.

Hand-off views
--------------

The views are built by make from a clean checkout, through the per-block targets of the layout stages (``make layout-gds BLOCK=<block>``, ``make layout-views BLOCK=<block>``). Liberty views are written for three corners of the kit.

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
     - *to be filled in when the top's views are built*
   * - Liberty, ss, tt and ff
     - ``build/pnr/hsr_part/views/hsr_part_<corner>.lib``
     - *to be filled in when the top's views are built*
   * - netlist
     - ``build/pnr/hsr_part/5_final.v``
     - ``build/pnr/hsr_top/5_final.v``
   * - SPEF, by corner
     - *to be filled in when the extraction step is added*
     - *to be filled in when the extraction step is added*
   * - SDC, by mode
     - ``constraints/hsr_part.func.sdc``, ``constraints/hsr_part.shift.sdc``
     - ``constraints/hsr_top.func.sdc``, ``constraints/hsr_top.shift.sdc``

The SRAM views are the kit's, read from the PDK where they lie. The SRAM has a typical Liberty only, so the timing of the top's paths through it, in every corner's view, is an estimate. Which views a run has built, and from which database, is recorded in the runs table.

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

Its location is *to be filled in when the budgets are revised*.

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
     - north, east of the middle
     - ``scan_mode``, ``scan_en``, then the top chains' ``scan_in`` and ``scan_out``
   * - test controller
     - north, ``u_part0`` and ``u_part3`` at the ends of the edge, ``u_part1`` and ``u_part2`` over the channels on their outer sides
     - the chains of ``u_part<p>`` (see `Test ports`_)

From west to east the north edge therefore carries the chains of ``u_part0`` and ``u_part1``, the register port, the clock and reset and the primitive link in the middle, the test controls with the top chains, and the chains of ``u_part2`` and ``u_part3``.

The pin coordinates are written by the flow from the placed design. Their table is *to be filled in from the top's floorplan run*.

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
bits 6:0                   top chains 0 to 6          ``clk``      *to be filled in from the scan insertion run*
bit 7                      top chain 7                ``cfg_clk``  *to be filled in from the scan insertion run*
bits 15:8                  ``u_part0``, chains 0 to 7 ``clk``      *to be filled in from the scan insertion run*
bits 23:16                 ``u_part1``, chains 0 to 7 ``clk``      *to be filled in from the scan insertion run*
bits 31:24                 ``u_part2``, chains 0 to 7 ``clk``      *to be filled in from the scan insertion run*
bits 39:32                 ``u_part3``, chains 0 to 7 ``clk``      *to be filled in from the scan insertion run*
========================== ========================== ============ ==================================================

Partition p's chain c is on ``scan_in[8 + 8p + c]`` and ``scan_out[8 + 8p + c]``. The partition chains reach the top ports with no top logic between. Shift is the only test mode that is timed at sign-off, with 40% of the 50 ns period as the budget on each port. The hand-off contains no test patterns.
