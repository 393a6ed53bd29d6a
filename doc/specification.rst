Specification
=============

Sualocin-HSR is the deferred visibility resolver of the cockpit display graphics chip. For each 16 x 8 pixel screen tile it takes the primitives that touch the tile, finds the visible primitive at each pixel and sends the result to the compositor before shading. The block, ``hsr_top``, is built in sky130A with the sky130_fd_sc_hd cells for a core clock of 83.3 MHz (12.0 ns). It contains four instances of one hardened lane partition, ``hsr_part``, four SRAM macros for the parameter store, and the top logic that feeds and drains the partitions.

What the block shows at its ports and registers is specified in Interface.

Design rate
-----------

The block is sized for one 1024 x 768 display at 60 Hz.

=============================== ================================
quantity                        value
=============================== ================================
tiles a frame                   64 x 96 = 6,144
frame period                    16.7 ms
core cycles a frame             1,388,889
average cycles a tile           226
tile cap                        208 cycles
primitives a tile at the cap    50, at 8 lanes
frame time, all tiles at cap    6,144 x 208 x 12.0 ns = 15.3 ms
=============================== ================================

The cap leaves 1.3 ms of the frame period for tiles that wait on the link or on the compositor. The sustained rate holds only because resolving one tile overlaps draining the previous one (see `Start rule`_).

Data flow
---------

A tile arrives on the primitive link as a header beat and its records of three 64-bit beats each. The loader rebases each record to the tile origin, adds byte parity and writes it into one bank of the parameter store. While the loader fills one bank, the sequencer reads the tile in the other bank, one primitive per pass of the lanes, checks its parity and broadcasts the 192-bit record to the four partitions through a register placed next to each of them.

Partition ``p`` owns tile rows 2p and 2p + 1, which are 32 pixels. Its lanes test the pixel centres against the three edges, evaluate the depth plane and keep the winner of each pixel. At the end of the tile each partition moves its 32 results into its drain buffer. The merger pulls the four drain buffers in order, ``u_part0`` first, and sends the tile to the compositor as 32 beats of four pixels, with ``res_first`` on the first beat, ``res_last`` on the last and the tile position on each beat.

The 144-bit frame-buffer write bus of the shading array crosses the block from west to east. It is registered at the west edge (``u_pt_west``), once in the middle of each partition (``u_pt_stage``) and at the east edge (``u_pt_east``), which gives a latency of 6 cycles against the bound of 7. The channels between partitions hold no cells.

Formats
-------

The bit layouts of the header beat, the primitive record and the resolved pixel are in Interface, sections Primitive link and Resolved output. The broadcast record has the link record's layout with the rebased constants in place of the link's. With ``bc_end`` it carries the fault tag of the tile in bit 0.

The loader computes ``C' = C + 32 tile_x A + 16 tile_y B`` for the three edges and the depth plane, which takes eight 11 x 7 bit multiplies per record, spread over the three beat cycles of the record. The table shows that no value overflows its field.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - quantity
     - largest magnitude
     - signed bits
   * - A or B
     - 1,024
     - 11
   * - ``A (2x + 1) + B (2y + 1)`` over a tile (x up to 15, y up to 7)
     - 1,024 x 31 + 1,024 x 15 = 47,104, below 2\ :sup:`16`
     - 17
   * - ``32 tile_x A``
     - 32 x 63 x 1,024 = 2,064,384
     - 22
   * - ``16 tile_y B``
     - 16 x 95 x 1,024 = 1,556,480
     - 22
   * - edge C' before saturation
     - 2\ :sup:`22` + 3,620,864 = 7,815,168
     - 24
   * - edge C' after saturation
     - 2\ :sup:`22`
     - 23
   * - evaluated edge value
     - 2\ :sup:`22` + 47,104 = 4,241,408
     - 24, held in 25
   * - depth C' and evaluated depth
     - taken modulo 2\ :sup:`25`
     - 25

Saturating an edge C' keeps the inside test correct. When the exact C' lies beyond the 23-bit range, its magnitude is at least 2\ :sup:`22`, and the edge moves by at most 47,104 inside the tile, so the edge has the sign of C' at each pixel of the tile. The saturated value has the same sign and a magnitude of at least 2\ :sup:`22` - 1, so it gives the same sign at each pixel as well.

The depth is exact. The geometry block keeps each depth value on the screen within 25 bits, and addition modulo 2\ :sup:`25` gives the true value whenever that value lies in the 25-bit range, whatever the intermediate C'. Depths are compared as signed numbers. A pixel record in the partition holds covered, layer, the 25-bit depth and the ID, 36 bits in all.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - level
     - unit
     - function
   * - top
     - ``hsr_loader``
     - link interface, header decode, rebase, byte parity, store writes, link error handling
   * - top
     - ``hsr_store``
     - four ``hsr_sram_256x32`` wrappers (``u_sram0`` to ``u_sram3``), bank select, write and read ports
   * - top
     - ``hsr_sequencer``
     - bank swap, two store reads per primitive, parity check, tile strobes, the broadcast registers ``part_bcast[p]``
   * - top
     - ``hsr_watchdog``
     - counts the tile period and ends an overrunning tile
   * - top
     - ``hsr_merger``
     - drain pulls and capture registers ``part_drain[p]``, merge in partition order, FIFO and output register at the east edge, ``res_first``, ``res_last``, ``res_tile``
   * - top
     - ``hsr_regs``
     - core-domain registers, counters and fault status
   * - top
     - ``hsr_cfg_bridge``
     - four-phase bridge from the register port clock, and the ID register
   * - top
     - ``hsr_pt_stage``
     - pass-through stages ``u_pt_west`` and ``u_pt_east``
   * - top
     - ``hsr_top``
     - instances, tie-offs, the reset registers ``part_reset[p]``
   * - partition
     - ``hsr_part_setup``
     - broadcast input register and the partition's row offset
   * - partition
     - ``hsr_lane`` (LANES instances)
     - edge and depth evaluation, inside test, compare and update of its pixels
   * - partition
     - ``hsr_pixel_state``
     - 32 pixel records
   * - partition
     - ``hsr_drain``
     - 32 x 12 bit drain buffer and the drain port
   * - partition
     - ``hsr_pt_stage``
     - the pass-through stage ``u_pt_stage``
   * - both
     - ``hsr_clock_gate``, ``hsr_sync``, ``hsr_reset_sync``, ``hsr_sram_256x32``
     - wrappers for the kit's clock gate, the synchronizers and the SRAM macro

``LANES`` is a localparam of ``hsr_pkg``, so the top instantiates the partition with no parameter override. It is planned at 8 and may be set from 4 to 8.

============================== ==================================================
item                           value
============================== ==================================================
LANES, planned                 8
LANES, as built                8, kept after the first synthesis (run synth-1)
============================== ==================================================

The first synthesis gave 6,347 cells for a partition at eight lanes, against the 16,000 planned, so the largest allowed value stays. Nothing was added to reach the planned size. The record First synthesis and lane count gives the figures.

Lane schedule
-------------

A primitive takes ``PASSES = ceil(32 / LANES)`` cycles in a partition. In pass ``k`` lane ``l`` handles pixel ``q = k LANES + l`` of the partition, which is tile row 2p + (q div 16) and column q mod 16. A lane slot with q of 32 or more is idle.

===================================== ==== ==== ==== ==== ====
LANES                                 4    5    6    7    8
===================================== ==== ==== ==== ==== ====
PASSES                                8    7    6    5    4
MAX_PRIMS = (208 - 8) div PASSES      25   28   33   40   50
idle lane slots in the last pass      0    3    4    3    0
===================================== ==== ==== ==== ==== ====

The partition setup stage registers the broadcast at the pins and adds the partition's row offset to each C'. Each lane then evaluates its three edges and the depth in two pipeline stages, and reads, compares and writes back its pixel record in one cycle. A pixel comes round again only after PASSES cycles, at least 4, so a pixel is never in flight twice and the update needs no bypass.

Among the primitives that cover a pixel, the winner has the higher layer, then the smaller depth, then the lower ID.

Tile framing
------------

The sequencer frames each tile on the broadcast with a start strobe (``bc_start``) and an end strobe (``bc_end``), which carry no primitive, and sends the primitives between them with ``bc_valid``. A partition clears its pixel state on the start strobe. On the end strobe it moves its 32 results into the drain buffer, with the tag from ``bc_data[0]`` in bit 11 of each pixel. An empty tile is a start strobe followed by an end strobe, and gives 128 uncovered pixels. While the parity check is enabled (CTRL bit 0), a primitive that fails it keeps its slot with ``bc_valid`` low, and the strobes are not lost. The strobes travel down the same pipeline as the primitives, so consecutive tiles can overlap in the pipeline and keep their order.

Tile period and watchdog
------------------------

The tile period runs from a tile's start strobe to the cycle in which the sequencer could send the next start strobe. It is ``8 + PASSES N`` cycles for N primitives sent, a dropped primitive included. The sequencer spends one cycle on the start strobe, PASSES cycles on each primitive slot, one cycle on the end strobe and a gap of six cycles before the next start strobe, in which it reads the first record of the next tile.

========================================= ==========================================
tile, at 8 lanes                          period in cycles
========================================= ==========================================
empty                                     8
1 primitive                               12
50 primitives                             208
more than 50 announced                    208, first 50 resolved, tile tagged
========================================= ==========================================

The watchdog counts the tile period from the start strobe. When the next primitive would end past cycle 208, the sequencer sends no further primitive of the tile, ends it with the tag set, and the overrun is recorded in FAULT, OVERRUNS and LAST_TAGGED. The remaining records of the bank are skipped. The cycles in which the end strobe waits for the drain buffers are not counted, and neither is the wait for a bank to be loaded, which comes before the start strobe.

Start rule
----------

The sequencer starts a tile as soon as its bank of the store is loaded. Only the tile's end strobe waits until every drain buffer has been emptied, because the end strobe overwrites the drain buffer. Draining therefore overlaps resolving the next tile. Draining a tile takes the wait of 8 edges given below, the pull round trip and 32 beats, well within the 208 cycles of a full tile, so tiles of 50 primitives follow one another every 208 cycles. Short tiles are limited by the drain instead, and Interface gives the floor on their spacing in section Tile period and throughput.

A ``dr_pull`` that a partition's pin register takes ``DRAIN_READY_EDGES`` (8) edges or more after the partition's broadcast pin register took ``bc_end`` finds the results of the tile in the drain buffer. The broadcast and the pulls pass through one top register each (``part_bcast[p]`` and ``part_drain[p]``), so the merger counts the same 8 edges from the cycle in which the sequencer sends ``bc_end``.

Parameter store
---------------

The store holds two banks of 64 primitives in four ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Bank 0 is at addresses 0 to 127 and bank 1 at 128 to 255. Primitive k of bank b takes the two addresses 128b + 2k and 128b + 2k + 1 across the four macros, which gives eight 32-bit words. Port 0 of each macro is used only for loader writes and port 1 only for sequencer reads, both on ``clk``. The loader writes one address in all four macros at once, and the sequencer reads one address a cycle.

=========== ======================= =========================
macro       address 128b + 2k       address 128b + 2k + 1
=========== ======================= =========================
``u_sram0`` record bits 23:0        record bits 119:96
``u_sram1`` record bits 47:24       record bits 143:120
``u_sram2`` record bits 71:48       record bits 167:144
``u_sram3`` record bits 95:72       record bits 191:168
=========== ======================= =========================

Each word holds 24 record bits in bits 23:0 and the even parity of byte i of them (the exclusive OR of its eight bits) in bit 24 + i. Bits 31:27 are written as zero. The first address is written once the second beat of the record has been rebased, and the second once the third has.

The loader frees a bank to the sequencer when the records of the tile are written, and the sequencer frees it to the loader when it ends the tile. Loader writes and sequencer reads therefore do not meet in one bank. A tile that announces more than 64 records starts only after its last announced record has been taken. Link errors and store overflow are handled as given in Interface, section Link errors.

Drain port and merger
---------------------

The drain port is a pull with a fixed latency. Each cycle in which the partition's pin register holds ``dr_pull`` high releases the next of its eight beats into the register that drives ``dr_valid`` and ``dr_data``. Beat j of partition p carries tile row 2p + (j div 4) and columns 4 (j mod 4) to 4 (j mod 4) + 3. The pull leaves a top register in ``part_drain[p]`` next to the partition, and the beat returns to a capture register in ``part_drain[p]`` as well. The capture register takes the beat on the third edge after the pull register took the pull (the partition's pin register, its beat register, the capture register), in each of the four partitions.

The merger pulls the partitions in order, ``u_part0`` to ``u_part3``, and starts pulling one partition while the previous one's beats are still in flight. A FIFO of six beats ahead of the output register at the east edge holds the beats still in flight when ``res_ready`` goes low, so a low ``res_ready`` stops the pulls and loses no beat. With ``res_ready`` high a tile drains in 32 cycles. The sequencer passes the position of each tile to the merger in tile order, and the output register adds ``res_first``, ``res_last`` and ``res_tile`` to each beat.

Register file and bridge
------------------------

The register map and the outcome of requests that meet are in Interface, section Register port. ID is on the register port side and answers whatever the state of the core. The other registers are in ``hsr_regs`` in the core domain.

The bridge is a four-phase handshake of levels, request and acknowledge, each through a two-flop ``hsr_sync`` into the other domain. Only the request, acknowledge and synchronizer flops are reset, all of them by the register port reset, which reaches the core side through a synchronizer of its own (``u_port_reset_sync``). The held address, write flag, write data and read data have no reset, and ``cfg_rdata`` comes from a register on the register port side. A reset of one domain therefore does not clear data that the other domain is still using.

The core carries an access out while its synchronized request is high, its acknowledge low and the core out of reset. In that cycle it loads ``core_rdata``, raises the acknowledge and clears ``core_void``, a flop that every core reset sets. The port takes the synchronized acknowledge in one cycle: it loads ``cfg_rdata`` and raises ``cfg_ack`` only where ``core_void`` is clear. In the next cycle it drops the request, and waits for the acknowledge to fall before it is idle again. Where ``core_void`` was set, a core reset came after the access was carried out and undid it, so the port raises the request again once the acknowledge has fallen, and the core carries the access out after the reset. An access to a core register is therefore not acknowledged while the core is in reset, an access that a core reset interrupts is carried out once after it, and ``core_rdata`` never changes while the port may load it.

``core_void`` crosses into ``cfg_ack`` alone, without a synchronizer, because the port must see a reset that reaches the core before the edge at which it takes the acknowledge. ``cfg_ack`` has a whole ``cfg_clk`` period to settle before the port's state and the requester read it.

FAULT clear against a fault of the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The own testbench ``tests/fault_clear_tb.sv`` checks the first row of Interface, section Where requests meet, with every access placed by ``cfg_clk`` edge instead of by time. The bench raises ``cfg_req`` at the falling ``cfg_clk`` edge before a chosen rising edge, so that the idle port takes it there, and counts the third rising ``clk`` edge after it as the access's landing edge. The fault is a link error, made by one beat with ``prim_sot`` low where a header is due, whose transfer edge the bench places by ``clk`` cycle. A header of no records after each case ends the run of discarded beats, and FAULT is cleared and read back as zero before the next case.

At each setting the bench first finds the link error's landing edge from the ports. It sends the beat again for FAULT reads that land 0 to 12 edges after its transfer edge, and since a read returns the value from just before its edge, the first read that shows bit 2 lies one edge after the landing edge. The reads must switch once, from clear to set, or the run fails. Each case then lands a W1C write of bit 2 at an edge from 6 before the link error's landing edge to 6 after it. The read that follows must show bit 2 set exactly when the link error lands at or after the clear's edge. The bench also follows the FAULT flop inside the RTL (``u_regs.fault``), which must rise at the found landing edge and fall at the clear's edge where the clear lands later than the fault. A run prints a PASS line with its case count, and it fails with the first mismatch named, on a calibration that does not switch once, on zero cases, or where the port acknowledges requests at different distances from their planned edges.

=========== ======================================= ====== =======
``cfg_clk`` rising edge after a rising ``clk`` edge rounds cases
=========== ======================================= ====== =======
40.0 ns     1/8, 3/8, 5/8 and 7/8 of the period     1 each 13 each
37.0 ns     1/8 of the period at the first edge     3      39
=========== ======================================= ====== =======

A run therefore has 91 cases. At a 10.0 ns ``clk`` the four 40.0 ns settings hold the edge at 1.25, 3.75, 6.25 and 8.75 ns, and the 37.0 ns setting moves it by 7.0 ns from one edge to the next. ``make own-fault-clear`` runs the bench on the 1.1 copy at 10.0 and 12.0 ns and on the grade copy at 10.0 ns. ``make own-bad-fault-clear`` runs it on a copy of the grade's RTL in which a clear wins over a fault of the same cycle, and passes only when the bench fails there on a mismatch. Runs fault-clear-1 and fault-clear-bad-1 give the results.

No ``cfg_clk`` edge meets a ``clk`` edge in these settings, and the bench fails if one would, since the rule leaves the count open there. The clear is swept against the link error alone, so the other three FAULT bits are cleared and read but not placed against a clear. The port-level part of the check is relative, because the landing edge is found with reads that follow the same rule as the write. A design that moved reads and writes to another edge by the same amount would pass at the ports, and only the probe of the FAULT flop holds the third edge itself, in RTL simulation. The bench runs in the simulator of the own checks and not in Verilator.

Clocks, resets and modes
------------------------

=============== =========== ======================== =========================================
clock           port        period                   domain
=============== =========== ======================== =========================================
core            ``clk``     12.0 ns                  all but the register port side
register port   ``cfg_clk`` 40.0 ns, asynchronous    register port side of ``hsr_cfg_bridge``
scan shift      both        50.0 ns                  shift mode
=============== =========== ======================== =========================================

Each reset is synchronized on assertion as well as on release by ``hsr_reset_sync``, so no flop of its domain changes between clock edges. The handshake outputs ``res_valid`` and ``cfg_ack`` take the reset as data, and ``prim_ready`` is cleared with the loader's flops at the edge at which the reset reaches them.

The core reset reaches the flops of both levels in the same cycle:

============ ==================================================================================
``clk`` edge stage that the reset has reached
============ ==================================================================================
1 and 2      ``hsr_reset_sync`` in the top
3            ``part_reset[p]`` next to each partition, and the top's first stage for its own flops
4            the partition's ``rst_n`` pin register, and the top's second stage
============ ==================================================================================

The minimum lengths of both resets, and what each does alone, are in Interface, section Resets. The pass-through stages have no reset and keep moving while the core is in reset.

============ ============== =========== ======================== ==========================================
mode         ``scan_mode``  ``scan_en`` resets                   clocks
============ ============== =========== ======================== ==========================================
``func``     0              0           as required              ``clk`` 12.0 ns, ``cfg_clk`` 40.0 ns
``shift``    1              1           both held inactive       both 50.0 ns
============ ============== =========== ======================== ==========================================

At both levels ``scan_mode`` forces every reset that a flop generates inactive. It is ORed into the reset after ``hsr_reset_sync``, after the top's second stage and after the partition's reset pin register, and shifting a pattern does not reset a partition or a synchronizer. Leaving shift mode requires a reset of both domains before functional operation, because the shifted state of the control flops and of the bridge handshake is arbitrary. The units' assertions are disarmed while ``scan_en`` is high and armed again only by a core reset held for four cycles, so they hold in shift mode and check functional operation after the reset.

Scan and clock gating
---------------------

Scan is mux-D with the kit's scan flops. The flops are replaced and the chains stitched after synthesis, the chains in placement order.

.. list-table::
   :header-rows: 1
   :widths: 15 10 40 35

   * - level
     - chains
     - top ports
     - flops a chain
   * - ``hsr_top``
     - 8
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chains 0 to 6 of 376 or 377 flops on ``clk``, chain 7 of 63 flops on ``cfg_clk``, 2,699 in all
   * - ``u_part<p>``, p = 0 to 3
     - 8
     - ``scan_in[8p+15:8p+8]``, ``scan_out[8p+15:8p+8]``
     - 309 or 310, 2,474 in all

The chain lengths are those stitched by the placement stage in runs part-layout-2 and top-route-1. The scan shift simulation (``make own-scan``) traced the same lengths on an earlier placement in run own-1 and flushed all 40 chains and their 12,595 flops without a miss. Top chain 7 holds the register port domain alone, so each chain has one clock. Partition chains reach the top ports directly. No chain is longer than 500 flops, and no chain ends on a synchronizer's first stage, so that such a stage drives only its second stage and a scan multiplexer.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ``hsr_clock_gate``, with the test enable on ``scan_en``. Every register bank with an enable is gated, the SRAM read capture registers included. Only the pass-through stages run ungated.

Floorplan
---------

The die is about twice as wide as it is tall. The four partitions sit in a row along the south edge in orientation R0, separated by plain channels. The SRAMs sit in a row to the north in orientation MX, so that their write pins face the loader at the north edge and their read data faces the sequencer to the south. The loader occupies a strip between the north edge and the SRAMs. The sequencer, the broadcast registers, the watchdog, the merger, the register file and the bridge occupy a strip between the SRAMs and the partitions, with ``part_bcast[p]``, ``part_drain[p]`` and ``part_reset[p]`` over partition p. The merger's FIFO is placed in that strip above ``u_part3``. ``u_pt_west`` lies between the west edge and ``u_part0``, and ``u_pt_east`` and the merger's output register between ``u_part3`` and the east edge. The top routes its signals and clocks on met1 to met4 and keeps met5 for the grid, for the reason given in `Power grid`_.

Partition size
~~~~~~~~~~~~~~

The registers of a partition come to about 2,700 flops.

=================================== ========
register group                      flops
=================================== ========
pixel state, 32 x 36                1,152
drain buffer, 32 x 12               384
lanes, about                        750
broadcast input                     195
pass-through stage                  144
drain port                          49
total, about                        2,700
=================================== ========

Its area follows from the flop count. A scan flop without reset (``sdfxtp_1``) is 26 um2 in the kit's Liberty, and about 8 um2 is taken for each other cell.

=========================================================== ==================
item                                                        area (um2)
=========================================================== ==================
2,700 scan flops at 26 um2                                  70,200
13,300 other cells at 8 um2                                 106,400
16,000 cells                                                176,600
with 15% for the clock tree, hold buffers and repair        about 203,000
at 50% utilization                                          about 406,000
outline                                                     640 x 640 um
=========================================================== ==================

The pass-through bus runs on met3 in a band along the south side of the partition. Its 144 wires at the met3 pitch of 0.68 um take 98 um, so the band is about 100 um tall. The lane logic takes the 540 um above it.

Die size
~~~~~~~~

================================================== ===================================
item                                               size (um)
================================================== ===================================
partitions, 4 x 640                                2,560
channels, 3 x at most 30                           90
strips for the edge stages, west and east          about 60
die width                                          about 2,710
partition row                                      640
strip south of the SRAMs                           about 170
SRAM row, macro height                             397.5
strip north of the SRAMs                           about 110
die height                                         about 1,320
SRAM row, 4 x 479.78 + 3 gaps of 60                2,099, which leaves about 610 for the row's ends
================================================== ===================================

A gap between two macros carries the read address of the western macro and the write address of the eastern one (see `Memories`_), besides the top's grid, and is at least 60 um wide. The ends of the row need room for one address bus each. The channels between partitions hold no cells, and the pass-through bus crosses them at the same height on both sides.

These figures are estimates from the planned cell counts. They are replaced by the first synthesis:

=================== ======================= ===========================================================
level               planned cells           first synthesis (cells, flops, area)
=================== ======================= ===========================================================
``hsr_part``        16,000                  6,347 cells, 2,474 flops, 80,515 um2
``hsr_top``, own    10,000                  5,267 cells, 2,699 flops, 74,595 um2, besides the 4 SRAMs and 4 partitions
block, total        about 74,000            30,655 cells and 4 SRAMs
=================== ======================= ===========================================================

The first synthesis (run synth-1) came to about two fifths of the plan, so the outline was sized from its figures and not from the estimates above. A partition with its flops replaced by scan flops and its tap cells holds about 99,000 um2 of cells, which fill a core of 480.24 x 399.84 um to 51.6% at the floorplan, the starting utilization of about 50% that the partitions are planned for. The top keeps the planned arrangement with the measured partition.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item, as built
     - size or position (um)
   * - partition outline (core)
     - 491.28 x 410.72 (480.24 x 399.84)
   * - partition utilization, floorplan and routed
     - 51.6% and 57.1%
   * - die
     - 2,267.34 x 1,150.56, which is 2.609 mm2
   * - partitions, R0, lower left x
     - 105.80, 617.32, 1,128.84, 1,640.36 at y = 5.44
   * - channels between partitions
     - 20.24
   * - west strip, east strip (core edge to partition)
     - 100.28, 130.18
   * - SRAMs, MX, lower left x
     - 47.84, 611.80, 1,175.76, 1,739.72 at y = 617.60
   * - gaps between SRAMs, row ends
     - 84.18, 42.32 at each end
   * - strip between partitions and SRAMs, strip north of the SRAMs
     - 201.44, 130.02
   * - top utilization, routed, macros included
     - 66.9%

The outlines were read back from the final DEFs of runs part-layout-2 and top-route-1, and the utilization figures come from the floorplan check and the sign-off runs part-signoff-2 and top-signoff-1.

Power grid
----------

================= ==================== ========================================================
level             routing layers       supply
================= ==================== ========================================================
``hsr_part``      met1 to met4         met1 rails, met4 straps, met2 straps inside the pass-through band
``hsr_top``       met1 to met5         grid on met4 and met5, joining each partition and SRAM from met5, signals and clocks on met1 to met4
================= ==================== ========================================================

The top's signals and clocks are routed on met1 to met4, and met5 carries the grid alone. met5 is thick, so a long met5 run into a small gate breaks the side-area antenna ratio, which a diode lifts too little to help. The sign-off antenna check found 12 such broadcast and merger nets in the first routed top, and up to 14 in a later route. In the strips north and south of the SRAM row, and in the pass-through band of the west and east strips, the grid's via stacks stop at met2, so that the met3 tracks there stay free for signals.

Inside the pass-through band the rails are joined by met2 straps that reach the met4 straps only outside the band, because the via stacks under met4 straps would block half of the met3 tracks in the band. The SRAMs are supplied on ``vccd1`` and ``vssd1``.

The static IR drop limit of 3% a rail is shared between the levels, because their drops add. Each SRAM is taken as 8 mW, so the drop figure of the top is an estimate.

=========================== =================== ======================================================
level                       IR drop share       static drop, VGND and VPWR
=========================== =================== ======================================================
``hsr_part``                1.0%                0.034% and 0.034% (run part-signoff-6)
``hsr_top``, own grid       2.0%                0.102% and 0.086%, an estimate (run top-signoff-5)
=========================== =================== ======================================================

Clock plan
----------

The core clock tree is planned flat across both levels.

==================================================== ======================================
quantity                                             target
==================================================== ======================================
insertion delay, flat                                at most 6.0 ns
core-domain skew, flat                               at most 0.8 ns
boundary register pairs, at ss and ff                clocked within 0.1 ns of each other
partition ``clk`` pin, ahead of the top's registers   the partition's mean insertion delay, about 2.0 ns at ss and 0.7 ns at ff
==================================================== ======================================

The partition's timing views of release 1.0 (run release-1) give an insertion of 1.90 to 2.04 ns at ss and 0.69 to 0.74 ns at ff for a sharp clock edge, rising to 2.41 to 2.55 ns at ss at the slowest input slew of the table. The flat run flat-2 measures 2.08 to 2.21 ns at ss and 0.68 to 0.70 ns at ff from each instance's ``clk`` pin to the mean of its registers.

The flat run of release 1.0 (run release-1, on the layouts of b2bf531) measures the targets as follows.

================================= ================ ======================
quantity                          target           run release-1
================================= ================ ======================
insertion delay at ss             at most 6.0 ns   4.101 ns
core-domain skew, ss and ff       at most 0.8 ns   0.407 and 0.146 ns
boundary register pairs at ss     within 0.1 ns    0.097 ns
boundary register pairs at ff     within 0.1 ns    0.051 ns
================================= ================ ======================

Driving each ``clk`` pin early by the mean insertion alone does not hold every pair within 0.1 ns, because the top's boundary registers of one partition sit on different branches of the tree (behind the ``part_bcast[p]`` gate, behind the ``part_drain[p]`` gate, and ungated). Each such group therefore has a clock buffer of its own, and the flow tunes the buffers pair by pair against a table of the partition's port register clocks that its views carry, at the clock stage on each corner's estimates and once more, by sizing alone, on the routed design's extraction. The partition's own tree is held to 50 ps of skew, so that its port registers lie within 0.05 ns of each other and leave the rest of the 0.1 ns to the top. The record Boundary clock offsets gives the history, including a tree with one branch for each partition that was tried and not adopted.

Each partition port other than the pass-through is registered next to its pin, and the top register at the other end sits next to the partition, 20 to 60 um away. At ff such a pair has about 0.2 ns of data delay (a clock-to-output of about 0.17 ns in the kit's ff Liberty and a short wire), which would not cover a capture clock that lags by the insertion delay inside the partition. The top's tree therefore drives each partition's ``clk`` pin early by the partition's mean insertion delay, taken from its timing view, so that both registers of a pair are clocked together. The four instances share one layout and one figure.

Timing budgets
--------------

====================================== ==========================================
item                                   value
====================================== ==========================================
setup and hold                         ss, 1.60 V, 100 C, with 5% OCV derates
hold, also                             ff, 1.95 V, -40 C
clock uncertainty                      0.36 ns setup, 0.05 ns hold
top port drivers                       ``sky130_fd_sc_hd__buf_4``
top port loads                         10 fF
====================================== ==========================================

Top port budgets, against the mean clock arrival at the port registers:

=================================================== ============== ================================
ports                                               clock          budget
=================================================== ============== ================================
``prim_*``, both directions                         ``clk``        4.8 ns
``res_*``, both directions                          ``clk``        6.0 ns
``pt_in``                                           ``clk``        6.6 ns
``pt_out``                                          ``clk``        5.4 ns
register port, ``cfg_*``, both directions           ``cfg_clk``    16 ns
other ports in ``func``                             ``clk``        50% of 12.0 ns
all ports in ``shift``                              both           40% of 50 ns
=================================================== ============== ================================

The two clocks are asynchronous. Each signal that crosses between them passes through a two-flop synchronizer, is held stable by the bridge for longer than the synchronizer delay, or is ``core_void``, which only ``cfg_ack`` samples (section Register file and bridge), so the crossings are bounded by a maximum delay of one core period (12.0 ns) instead of being timed as synchronous paths, and their hold checks are removed.

One partition constraint set serves all four instances. Its port budgets were first set to half the period of their clock on each side, 6.0 ns in ``func``, with ``-min`` input delays of 0.1 ns and ``-min`` output delays of -0.1 ns taken from the ``u_part0`` context. They were then revised once, from flat timing with extracted parasitics across both levels (run flat-5, on the layouts of commit 19e159d), and are not revised again. The budget record keeps each port's budget before and after the revision, with its flat setup slack at ss and hold slack at ff in each of the four instances, before and after. Its location is given in Integration.

The revision reads, for each port bit and instance, the top-side figure as the partition's budgets count it, from the mean clock arrival at the instance's registers. For an input it is the latest arrival at the pin at ss and the earliest at ff. For an output it is the delay that the outside takes up to its capture register, as an output delay gives it, with the clock uncertainty taken off because the partition's constraints add it again. The revised ``-max`` is the latest figure of the four instances plus a setup margin of 0.5 ns, rounded up to 0.05 ns. The revised ``-min`` is the earliest figure less a hold margin of 0.1 ns, rounded down to 0.05 ns.

The setup margin covers the top's later layouts, which move the top-side path by up to the boundary clock offset (0.1 ns), the difference between the mean clock arrival and the late arrival of the reference register (5% of the partition's 2.0 ns insertion, 0.1 ns), and a change of the top-side wire and buffers of about 13% of the largest figure (0.3 ns). The hold margin is the limit on the boundary clock offset, 0.1 ns, which the top's clock tree holds.

``pt_out`` of one instance drives ``pt_in`` of the next, so its maximum is set by the neighbour's input budget rather than by the measured figure. The data must reach the neighbour's pin within its ``pt_in`` budget of 2.8 ns, and the wire between the instances, less their clock offset, took at most 0.12 ns in run flat-5. With 0.2 ns for that term, the output delay is 12.0 - 0.36 - 2.8 + 0.2 = 9.04 ns, set to 9.2 ns. On the hold side, ``pt_out`` changes no earlier than 0.2 ns after the mean arrival under its ``-min`` of -0.15 ns, and reaches the next ``pt_in`` at least 0.15 ns after that instance's mean arrival, which meets its ``-min`` of 0.0 ns.

========================================== === ========== ======================== ============ ========== ======================== ============
port group                                 dir first -max flat at ss, u_part0 to 3 revised -max first -min flat at ff, u_part0 to 3 revised -min
========================================== === ========== ======================== ============ ========== ======================== ============
``bc_data``                                in  6.0        1.50 1.67 1.40 1.17      2.2          0.1        0.11 0.13 0.09 0.14      -0.05
``bc_valid``, ``bc_start``, ``bc_end``     in  6.0        0.97 1.03 1.01 1.14      1.65         0.1        0.12 0.15 0.12 0.17      0.0
``dr_pull``                                in  6.0        1.01 1.08 1.05 1.03      1.6          0.1        0.14 0.16 0.19 0.18      0.0
``dr_valid``                               out 6.0        1.27 1.27 1.34 1.39      1.9          -0.1       0.06 0.10 0.09 0.08      -0.05
``dr_data``                                out 6.0        0.91 0.76 1.39 0.92      1.9          -0.1       0.03 0.03 0.02 0.01      -0.1
``pt_in``                                  in  6.0        1.47 2.11 2.29 2.04      2.8          0.1        0.15 0.29 0.34 0.26      0.0
``pt_out``                                 out 6.0        1.08 1.20 0.98 0.85      9.2          -0.1       0.11 0.18 0.09 -0.02     -0.15
``rst_n``                                  in  6.0        0.99 1.13 0.97 0.93      1.65         0.1        0.12 0.15 0.15 0.14      0.0
``scan_in``                                in  6.0        7.40 7.63 7.52 7.37      8.15         0.1        0.13 0.15 0.17 0.12      0.0
``scan_out``                               out 6.0        7.37 8.33 8.58 7.61      9.1          -0.1       0.26 0.29 0.25 0.30      0.1
``part_index``, ``scan_mode``, ``scan_en`` in  6.0        constant                 6.0          0.1        constant                 0.1
========================================== === ========== ======================== ============ ========== ======================== ============

All figures are in ns. The first ``-min`` of 0.1 ns on inputs rested on a clock-to-output of 0.2 ns at ff less the 0.1 ns offset, and ``bc_data`` of ``u_part2`` arrived 0.093 ns after the mean in run flat-5, below it. The flat slack through every port stayed nonnegative, since the partition's own paths held more hold margin than the budget asked. The scan ports carry the top's chain links, which the shift mode's hold repair lengthens, so they arrive late in ``func``. ``part_index`` is tied in each instance, and ``scan_mode`` and ``scan_en`` are held by case analysis, so these keep their first budgets.

The partition's outputs drive top nets, which the top holds to a slew of 0.5 ns. The revised set therefore also gives each output the load that the heaviest of the four instances presented in run flat-5 with a quarter more (30 fF on ``dr_*`` and ``pt_out``, 15 fF on ``scan_out``), and holds the outputs to a slew of 0.4 ns. Under the first set's 10 fF, the output buffers were sized down to ``clkbuf_1``, and ``dr_data[15]`` of ``u_part2`` reached 0.47 ns at the top's extraction.

The shift constraint set takes the revised ``-min`` delays of the functional set, because the top registers at the pins and their clocks are the same in both modes. Its ``-max`` delays keep their first value, 40% of the 50 ns shift period, which leaves more than 11 ns over the latest top-side figure of run flat-5 (8.58 ns, ``scan_out``). The flat run times the functional mode only.

Memories
--------

======================================== =============================================
item                                     value
======================================== =============================================
macro                                    ``sky130_sram_1kbyte_1rw1r_32x256_8``
size                                     479.78 x 397.5 um
Liberty                                  typical only (1.8 V, 25 C)
read data (``dout1``)                    0.34 to 0.48 ns after the falling edge of ``clk1``
``dout1`` load limit                     27.6 fF
address and mask slew limit              0.04 ns (``addr0``, ``addr1``, ``wmask0``)
======================================== =============================================

The macro has a typical Liberty only, and the figures that rest on it (SRAM path slack, SRAM power, the top's IR drop) are estimates. The read data arrives about 0.5 ns after the falling edge, which leaves about half a period for the wire to the capture flop and its setup. Each ``dout1`` pin may drive only 27.6 fF, so the capture flops sit at the pins. No cell meets the 0.04 ns slew limit of the address and mask pins, so these pins are listed with that reason in the sign-off configuration and held to the constraint set's limit instead.

Pin sides in orientation MX, from the macro's LEF:

============================================================== ==============================================
pins                                                           place
============================================================== ==============================================
``din0``, ``wmask0``, ``clk0``, ``addr0[0]``, ``addr1[7:4]``   north face
``csb0``, ``web0``                                             west side, 28 to 37 um below the north edge
``addr0[7:1]``                                                 west side, 128 to 171 um below the north edge
``addr1[3:1]``                                                 east side, 68 to 83 um below the north edge
``csb1``                                                       east side, 15 um above the south edge
``dout1``, ``clk1``, ``addr1[0]``                              south face
============================================================== ==============================================

The read address from the sequencer therefore climbs the gap east of each macro to its north face, and the write address from the loader descends the gap west of it.

Release 1.1: tile signature
---------------------------

Release 1.1 adds the tile signature of Interface, section Tile signature, to the top. It is made as a functional ECO on the routed top of release 1.0, so the partition, its layout, views and sign-off, the pins and every placed cell of release 1.0 stay as they are, but for the few that the method below names. ``make`` builds the release 1.0 databases from ``rtl/`` as the ECO's start. The RTL, model and testbench changes are the one patch ``eco/eco1.patch``, which ``make eco1-source`` applies to a copy in ``build/eco1/src``, with its own design description ``build/eco1/design.json``.

Unit
~~~~

============================= =====================================================================================
item                          change
============================= =====================================================================================
``hsr_signature``             new unit ``u_signature``: SIG_TILE (14 flops), SIGNATURE, SIG_COUNT, the CRC accumulator (32 flops each), the signing flag and the read multiplexer of the three addresses, behind three clock gates
``hsr_merger``                three output ports only: the pop strobe, whether the popped beat is beat 0, and the FIFO head
``hsr_cfg_bridge``            holds ``cfg_wdata`` bits 31 and 12:0 (it held 3:0); bits 3:0 keep their registers
``hsr_top``                   instantiates the unit, and ORs its read data with that of ``hsr_regs`` ahead of the bridge
``hsr_pkg``                   the three addresses
============================= =====================================================================================

The CRC accumulator takes each beat as it leaves the merger's FIFO. The output register takes a beat only when it is empty or transferring, so beats leave the FIFO one for one and in transfer order, and beat 31 leaves before its own transfer. At the ``res_last`` transfer the accumulator therefore holds exactly the tile's 32 beats, also when the next tile's beat 0 leaves the FIFO in the same cycle. Each bit of the next CRC value is the parity of fixed bits of the beat and of the CRC, computed by a constant function, so the update is a tree of XOR gates. ``hsr_regs`` is unchanged.

ECO method
~~~~~~~~~~

The ECO is the layout stage ``4_eco`` of the block ``hsr_top_eco1``. It starts from the routed top of release 1.0 before fill (``build/pnr/hsr_top/4_eco.odb``), and its fill and extraction follow in ``5_final`` as for every block.

#. The patched RTL is synthesized with the script and constraints of release 1.0. Synthesis optimizes the whole design at once, so the unchanged units come out as other gates than in release 1.0, although their registers keep their names.
#. ``scripts/eco_cones.py`` compares the two syntheses at every input pin of a register, clock gate and macro, and at every output port. A unit whose source the patch leaves alone keeps its registers, as long as each of its inputs is unchanged. Every other end point is compared by the structure of its fan-in cone, and where that differs, by evaluating both cones over every assignment of their registers, ports and unit outputs (at most 22). An end point whose function differs, or that only the new synthesis has, is changed. The cone of each changed end point is copied from the new synthesis down to nets that the routed database already has: register outputs, ports, outputs of kept units, and gate outputs of equal function, such as the merger's FIFO head.
#. The stage creates the copied gates and the new registers (as their scan twins), joins the changed end points, and removes the gates that then drive nothing. It places the new cells with every start cell locked: the unit's cells are held in a box beside the merger's FIFO fence, west of it and above the boundary register columns of ``u_part3``, and no new cell goes into the east strip. The global placer spreads them from positions at the mean of their neighbours, and the legalizer keeps them off the grid's via stacks and off clock wires. Routed li1 and met1 wires of other nets that run over a new cell are taken up and laid again, and a net removed with its cone goes with its wires.
#. Each new clock gate takes its clock from a net of the tree that serves no boundary register group, stands within ``eco_branch_reach`` (400 um) of the gate and arrives about ``eco_gate_delay`` ahead of the registers' median arrival, and drives its flops through clock buffers beside it, twelve flops at most to a buffer. New flops behind the bridge's existing hold gate join its leaf. The new flops join the existing chains of their clock, ahead of the nearest chain flop, and no chain passes 500 flops.
#. Every clock net of the start design is held as routed unless the patch adds a pin to it. The patch is routed incrementally, and then repaired and routed in rounds on its own extraction, with antenna repair, until a round changes nothing. Start cells keep their size and place, so repair works with new cells and buffers alone, and a new gate that repair leaves above 80% of its slew limit takes the next drive of its kind.
#. The wires of the patch couple onto the clock trunk and make it slower at the slow corner, which pushes the boundary registers with the longest branches late against their partition. Where an offset passes 0.09 ns, the clock buffer of that register's group (or the register itself) joins a nearby net of the tree that brings the offset to about 0.06 ns. A partition whose pairs still pass 0.092 ns at ss is then tuned at its clock pin as in the routed top's ECO, by the sizes of its clock's cells and a buffer at the pin, and two more repair rounds take up the slews that these routes leave.
#. The last extraction must leave every pin that a cell of this level drives within 90% of its slew limit, as in release 1.0.

The sign-off configuration ``signoff/hsr_top_eco1.toml`` takes the limits of ``hsr_top`` and the goal ``bench_signature_checks``, the patched copy's design description, the resynthesized netlist as the reference of equivalence, and a frozen start at the routed top of release 1.0 before fill, which keeps ports, pins, pin order, outline and placement. The cells removed are buffers that the routed repair of release 1.0 had put on the read data paths of the register file and of the bridge, and two gates of the bridge's read data gate enable, which the new synthesis builds from other gates. The one start cell changed is the clock delay buffer ahead of ``u_part3``, which the pin tuning sizes up. The configuration excepts exactly these, and ``make eco1-frozen-check`` compares them with the ECO stage's lists.

100 MHz grade
-------------

The 100 MHz grade (release 2.0 when it is signed off) is a new implementation of both levels with the function of release 1.1 and a core clock of 10.0 ns. It serves the same 1024x768 display at 75 Hz, so a frame of 6,144 tiles must pass in 13.3 ms, an average of 217 core cycles a tile against the tile cap of 208. The tile formats, LANES = 8, the tile period of 8 + 4N cycles, the watchdog cap, the pass-through latency of 6 cycles, the port protocols, modes, scan plan, clock gating and floorplan rules stay as in release 1.1.

The grade's RTL is the 1.1 copy with the grade's own patch ``grade/grade100.patch``, which ``make grade100-source`` applies to a copy in ``build/grade100/src``. The patch touches the RTL and the design descriptions only. ``make grade100-bench-equal`` shows that the bench and model files of the grade copy equal those of the 1.1 copy (SHA-256), and the bench runs unchanged at 10.0 ns. The constraint sets and layout scripts of releases 1.0 and 1.1 are not changed by it.

================================ ===============================================================
item                             grade
================================ ===============================================================
core clock ``clk``               10.0 ns
register port clock ``cfg_clk``  40.0 ns, asynchronous
scan shift                       50.0 ns
crossings between the clocks     bounded by 10.0 ns
primitive link budget            4.0 ns in and out
resolved output budget           5.0 ns in and out
pass-through budget              5.5 ns in, 4.5 ns out
register port budget             16.0 ns on ``cfg_clk``
test pins on ``clk``             5.0 ns, half the period
SRAM power                       9.6 mW a macro
frame time, all tiles at cap     6,144 x 208 x 10.0 ns = 12.8 ms
================================ ===============================================================

Timing in the RTL
~~~~~~~~~~~~~~~~~

At 10.0 ns a register-to-register path has about 9.0 ns of data delay, after uncertainty, OCV, setup and clock skew. The patch moves the long paths of release 1.1 into more stages without moving a port-visible edge that the bench checks.

============================= ==========================================================================================================
unit                          change
============================= ==========================================================================================================
``hsr_loader``                ``prim_valid``, ``prim_sot`` and ``prim_data`` go straight into an input register, whose data flops are gated by ``prim_ready``. The loader reads the link register, which is followed by two skid entries, and the 2:1 select between the input register and the skid entries lies ahead of the link register. ``prim_ready`` is a flop that is set only while every beat in flight still fits.
``hsr_loader``                The rebase multiplies run in two stages. The first registers the partial products of the low four factor bits and of the rest at the beat, and the second adds them into the products on the edge of release 1.1, so a record still takes three beat cycles.
``hsr_part_setup``            The partition offsets take two stages. The setup stage registers the row part of the offset, and each pass steps from the one before.
``hsr_merger``                The FIFO and pull counts take the pop a cycle late, from registered copies of ``res_ready``, ``res_valid`` and the FIFO's not-empty flag. In its own cycle ``res_ready`` reaches only the output register's enable and the signature's store gate.
``hsr_regs``                  The read and write select is decoded from the held address into a register, which loads on every ``clk`` edge outside an access, so its last load is at the edge where the synchronized request rises. The read multiplexer is built from that register.
``hsr_signature``             The same select register as ``hsr_regs``. The CRC takes a registered copy of each popped beat, and SIGNATURE loads the accumulator's next value, so beat 31 is in it at the ``res_last`` transfer.
============================= ==========================================================================================================

Beats now spend one more cycle between the link and the store, and a streaming link sees ``prim_ready`` low for one cycle a tile. A header that finds no free bank is taken and waits in the loader, up to two more beats are taken behind it, and ``prim_ready`` then falls. It rises one cycle after the bank's loaded flag clears, one cycle later than in release 1.1. In reset ``prim_ready`` behaves as in release 1.1. The tile period and the output framing are unchanged.

Grade port budgets
~~~~~~~~~~~~~~~~~~

The grade partition has one constraint set for all four instances, as release 1.0 has. Its budgets were first set to half the 10.0 ns period on each side, 5.0 ns, with ``-min`` delays of 0.1 ns on inputs and -0.1 ns on outputs from the ``u_part0`` context. They were revised once, from flat timing with extracted parasitics across both levels on the first-pass layouts (run grade-flat-1), by the method of release 1.0 given in `Timing budgets`_: the revised ``-max`` is the latest top-side figure of the four instances at ss plus 0.5 ns, rounded up to 0.05 ns, and the revised ``-min`` is the earliest at ff less 0.1 ns, rounded down to 0.05 ns. ``scripts/budget_revision.tcl`` derives the figures below from the run's tables, which are kept in ``runs/flat-before-grade100``. They are not revised again.

========================================== === ========== ======================== ============ ========== ========================= ============
port group                                 dir first -max flat at ss, u_part0 to 3 revised -max first -min flat at ff, u_part0 to 3  revised -min
========================================== === ========== ======================== ============ ========== ========================= ============
``bc_data``                                in  5.0        1.24 1.65 1.41 1.41      2.2          0.1        0.13 0.10 0.12 0.11       -0.05
``bc_valid``, ``bc_start``, ``bc_end``     in  5.0        1.04 1.36 1.26 1.10      1.9          0.1        0.15 0.14 0.09 0.10       -0.05
``dr_pull``                                in  5.0        1.14 1.08 1.20 1.08      1.7          0.1        0.18 0.16 0.18 0.14       0.0
``dr_valid``                               out 5.0        1.24 1.39 1.20 1.18      1.9          -0.1       0.08 0.12 0.10 0.10       -0.05
``dr_data``                                out 5.0        0.98 1.15 0.67 0.71      1.65         -0.1       -0.00 -0.00 0.02 0.03     -0.15
``pt_in``                                  in  5.0        1.23 2.58 2.80 2.78      3.3          0.1        0.15 0.27 0.32 0.33       0.0
``pt_out``                                 out 5.0        1.56 1.81 1.70 0.61      6.55         -0.1       0.09 0.14 0.18 0.02       -0.1
``rst_n``                                  in  5.0        1.13 1.09 1.20 1.08      1.7          0.1        0.16 0.14 0.15 0.12       0.0
``scan_in``                                in  5.0        7.14 6.85 6.77 7.21      7.75         0.1        0.16 0.21 0.14 0.10       -0.05
``scan_out``                               out 5.0        6.51 6.98 7.39 6.92      7.9          -0.1       0.20 0.27 0.33 0.28       0.05
``part_index``, ``scan_mode``, ``scan_en`` in  5.0        constant                 5.0          0.1        constant                  0.1
========================================== === ========== ======================== ============ ========== ========================= ============

All figures are in ns. ``pt_out`` of one instance drives ``pt_in`` of the next, so its maximum follows from the neighbour's ``pt_in`` budget of 3.3 ns. The wire between neighbours, less their clock offset, took at most 0.026 ns in run grade-flat-1, and 0.2 ns is kept for it, so the output delay is 10.0 - 0.36 - 3.3 + 0.2 = 6.54 ns, set to 6.55 ns. The scan ports carry the top's chain links, which the shift mode's hold repair lengthens, so they arrive late in ``func``. ``dr_data`` reaches its top capture register within a few ps of the mean clock arrival at ff, so its hold budget of -0.15 ns is the lowest of the set.

The output loads are the heaviest top-side load of the four instances at the top's extraction in run grade-flat-1, taken by ``scripts/port_loads.tcl``, with a quarter more: 35 fF on ``dr_valid`` (26.6 fF measured), 25 fF on ``dr_data`` (18.9 fF), 30 fF on ``pt_out`` (21.1 fF, ``u_part3``, which drives the top's east stage) and 45 fF on ``scan_out`` (33.2 fF). The first set carried release 1.0's 30 fF and 15 fF, and the grade top's scan links are longer. Outputs are held to a slew of 0.4 ns, as in release 1.0.

The shift set takes the revised ``-min`` delays and keeps its first ``-max`` of 40% of the 50 ns period, which leaves more than 12 ns over the latest top-side figure of run grade-flat-1 (7.39 ns, ``scan_out``).

Spare cells
-----------

Release 2.1 is the 100 MHz grade laid out again at both levels with spare cells designed in, so that a fix after tape-out can be made in the metal and via layers alone, from the routed databases of release 2.1. Function, RTL, constraint sets, port budgets, outlines, pins and pin orders stay those of release 2.0. The spare stage (``flow/lib/spares.tcl``, with each level's ``spares.tcl``) runs in the placement stage, after global placement and before the chains are stitched.

Spare island
~~~~~~~~~~~~

An island is one group of 16 kit cells placed together, every input tied to the island's own tie cell and every output open. The gates are the kit's discrete cells, not its spare-cell macro, whose gates are wired inside the cell and cannot be reached by a change of routing.

============================ ===== ==================================================
cell                         count use in a fix
============================ ===== ==================================================
``inv_2``                    4     polarity, buffering
``nand2_2``                  2     gating, conditions
``nor2_2``                   2     gating, conditions
``a21oi_2``                  1     a condition added to an existing term
``o21ai_2``                  1     a condition added to an existing term
``mux2_2``                   1     a select
``xor2_2``                   1     a compare bit
``buf_4``                    1     a long new wire
``sdfrtp_1``                 2     a new state bit, or a two-flop synchronizer
``conb_1``                   1     the tie of the island's inputs
============================ ===== ==================================================

An island takes 158.9 um2 of cells in three rows, the middle one on the island's point, and about 22 x 8 um. Its cells are fixed where they are packed, clear of the well taps and of the grid's met2 straps, with a free site on each side of the tie cell. Gates, the tie cell and its two nets are held against repair, resizing and removal (``dont_touch``). Every gate input is on the tie's low output. A fix cuts the tie in metal.

Instances are named ``spare_<island>_<kind>_<n>`` (kinds ``inv``, ``nand2``, ``nor2``, ``a21oi``, ``o21ai``, ``mux2``, ``xor2``, ``buf``, ``ff``), the tie cell ``spare_<island>_tie`` and its nets ``spare_<island>_lo`` and ``spare_<island>_hi``. Partition islands are ``i<row><column>`` from the south-west; top islands are named by their place below.

Spare flops
~~~~~~~~~~~

Both flops of an island are working registers of their clock domain, so that a fix only reconnects D and Q:

- The clock is the domain's ungated root net (``clk``, or ``cfg_clk`` for the register-port island), on which the tree builder places them as sinks, so each hangs on a leaf of the ungated tree near its island. A gated clock, where a fix needs one, is made from a spare flop's enable logic in the fix.
- ``RESET_B`` is on the tie's high output (inactive). A fix that needs the reset connects it to the domain's synchronized reset net, so an island's two flops can form a synchronizer of the design's own kind.
- ``D`` is on the tie's low output, ``SCE`` on the scan enable. The flops are stitched with the others by location, so each sits in the chain of its column at the place nearest its island, and a spare flop never ends a chain: a fix that makes one the first stage of a synchronizer leaves the chain ends as the crossing check expects. Chains stay within 500 flops and the scan ports stay as they are.
- The flops are left free for the tree builder, which stops on a flop it may not touch, and are held once the tree is built.

Distance rule
~~~~~~~~~~~~~

Distance is wire length, along x plus along y, from a cell's centre to the centre of its nearest island's bounding box, as an ECO wire runs. It is counted for every placed kit cell except well taps, fill, decap, antenna diodes and the spares themselves.

- Partition: every cell above the pass-through band within 100 um. The band's cells, the pass-through stage and its buffers, are served from the lowest row of islands, at up to 205 um.
- Top: every cell within 200 um.

The partition's limits follow from the grid. The rows above the band number 113, whose centres span 112 row pitches (304.64 um), so four spans of 28 rows put each island row on a row centre with every cell centre within 38.08 um of it in y. The core is 490.36 um wide, so four columns put every cell within 61.29 um in x: 99.4 um at worst. A cell in the band's lowest row lies 138.72 um below the lowest island row, so 61.29 + 138.72 = 200.0 um at a column boundary; the limit of 205 um leaves the islands' centring (within a site) and the plan's "about 200 um".

Island points
~~~~~~~~~~~~~

Each level's points are found in the spare stage from the floorplan's own objects, never typed in: the core and its rows, the partitions and SRAMs (block instances), the fences (regions), the pass-through bands (partial placement blockages) and the channels (hard blockages). A point whose island would touch a fence, a band, a channel or a block is moved in steps of a row, along y first, to the nearest clear place. Partition points must stand clear as found.

Partition: a 4 x 4 grid over the rows above the band, pitch 122.59 x 76.16 um, points at x = 66.81, 189.41, 312.00, 434.58 um and y = 145.52, 221.68, 297.84, 374.00 um (16 islands, ``i00`` to ``i33``). No island lies in the band, whose met3 tracks carry the bus.

Top (45 islands):

======================= ======= ================================================================================
place                   islands point
======================= ======= ================================================================================
control strip, south    9       ``a0`` to ``a8``, 50 um above the partitions, at a pitch of 255.2 um; moved above the boundary register fences (y = 487.9 um), ``a7`` below them (436.2 um) since the merger FIFO fence lies above, ``a8`` east of the last column fence
control strip, north    9       ``b0`` to ``b8``, 50 um below the SRAMs (y = 574.5 um), ``b7`` and ``b8`` moved above the merger FIFO fence (582.7 um)
loader strip            9       ``l0`` to ``l8``, on the strip's middle (y = 1086.6 um)
SRAM gaps               10      ``g00`` to ``g41``, two in each of the three gaps between SRAMs and the two outer gaps to the core's edges, at a quarter and three quarters of the SRAMs' height; five rows in the outer gaps, which are 47.4 um wide
west edge stage         3       ``w0`` just above the pass-through band, ``w2`` 50 um below the partitions' top, ``w1`` between them, as the two stand over 200 um apart
east edge stage         3       ``e0``, ``e1``, ``e2`` as in the west, ``e2`` moved above the merger's output fence
register-port bridge    2       ``rp`` at the mean of ``u_cfg_bridge``'s ``cfg_clk`` flops in the strip of the ``cfg_clk`` pin (the loader strip), its flops on ``cfg_clk``; ``rc`` at the mean of its ``clk`` flops in the strip that holds most of them (the control strip)
======================= ======= ================================================================================

One island in the middle of each SRAM gap, as planned, left the cells at the gaps' ends over 200 um from every island, and a single island in the east stage left the merger's output cells over it; both were found by the spare-cell check on the placed top.

Counts
~~~~~~

========= ======= ====== ============ ================================= ==================================
level     islands cells  spare flops  cell area                         share
========= ======= ====== ============ ================================= ==================================
partition 16      256    32 on clk    2,542 um2                         1.3% of the core (200,067 um2)
top       45      720    88 on clk,   7,151 um2                         0.7% of the top's standard-cell area
                         2 on cfg_clk                                   outside the blocks and SRAMs
========= ======= ====== ============ ================================= ==================================

The outlines do not change. With the spare flops the partition's eight chains hold 297 or 298 flops (2,381 in all, 32 of them spares), and the top's chains 0 to 6 hold 464 or 465 flops on ``clk`` and chain 7 holds 75 on ``cfg_clk`` (3,327 in all, 90 spares), all within 500 (runs spare-part-1 and spare-top-3, whose placement release21-2 keeps; record Spare cells, release 2.1).

Checks
~~~~~~

``scripts/spare_check.tcl`` checks a placed or routed database of either level: the island count and each island's cells against the tables above, every spare input on its island's tie (the flops' ``D`` low, ``RESET_B`` high, ``SCE`` on the scan enable), every gate output open, each flop's ``Q`` into its chain alone, its clock from an ungated branch of its domain's port, its chain and position (never last), each island clear of the band and the fences, and the distance rule, naming the worst cell of each class. ``make spare-check-grade100`` runs it on the routed levels in ``make signoff``; CI runs it on the placed partition and on six bad inputs (an island removed, a spare input untied, an island moved into the band, a spare flop clocked from a clock gate, a spare flop's ``Q`` driving another load, a spare flop moved to a chain's end), each of which must fail with its own miss.

After a metal-only fix the check reads the fix's list of used spares (``SPARE_USED``). A listed pin must be on its listed net, a connected spare that the list does not name fails, and a used flop keeps its clock, chain and place against the spare table of the release it was made from (``SPARE_REFERENCE``). The spare table then marks each cell used or free. ``make spare-check-eco2`` runs it on the ECO'd top of release 2.2, and ``make spare-bad-inputs-eco2`` on four bad lists: a used spare left out, a listed input still tied, a missing list and a short line.

Release 2.2: CTRL lock
----------------------

Release 2.2 adds a LOCK bit to CTRL, so that an errant write can no longer turn the store's parity check off. Its rules are in Interface, section Register port. The fix is made in the metal and via layers alone, on the routed grade top of release 2.1, as it would be made on wafers held before contact. Only ``hsr_top_100mhz`` changes: the grade partition, its layout, views and sign-off stay those of release 2.1, and so do ``rtl/``, ``tb/``, ``model/``, both earlier patches and every stage of releases 1.0, 1.1 and 2.1. The RTL, model and testbench changes are the one patch ``eco/eco2.patch``, which ``make eco2-source`` applies after the grade's patch to a copy in ``build/eco2/src``, with its own design description ``build/eco2/design.json``. The ECO'd top is the layout block ``hsr_top_eco2`` and its sign-off configuration ``signoff/hsr_top_100mhz_eco2.toml``.

Function in the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~

All of the change is in the ``clk`` domain, ahead of the bridge's core-side read data register ``u_cfg_bridge`` ``core_rdata[2]``, which loads at the third edge of an access. Nothing joins the register-port side (``cfg_rdata``), which would be a crossing without a synchronizer.

=========================== ============================================================================
item                        change
=========================== ============================================================================
LOCK                        a spare flop on an ungated ``clk`` leaf, its ``RESET_B`` on ``check_enable``'s core reset net (after the scan-mode hold), kept in its chain at its place
LOCK's next state           LOCK, or a CTRL write with ``access_wdata[2]``
``check_enable``            takes ``access_wdata[0]`` on a CTRL write while LOCK is low, and holds its Q otherwise
read data bit 2             ``select[0] & LOCK`` ORed in ahead of ``core_rdata[2]``
=========================== ============================================================================

The CTRL write term is taken where synthesis kept it: the inverted term (a ``nand3`` of ``access``, the held write flag and ``select[0]``). Where no such gate exists, the stage rebuilds it from register outputs (``access``, the bridge's ``access_write`` and ``select[0]``) in two ``nand2`` and an inverter. ``access`` is the gate that takes exactly the bridge's synchronized request and its acknowledge.

ECO method
~~~~~~~~~~

``make eco2`` runs the stages of ``scripts/eco2.mk`` and finishes the block as any other:

#. The start check compares the release 2.1 top's database, DEF, netlist and both SPEF files with the SHA-256 sums that the record Spare cells, release 2.1 commits (run release21-2), and stops on a difference.
#. ``6_edit`` (``flow/stages/metal_eco.tcl`` with ``flow/hsr_top_eco2/eco.tcl``) reads the start and finds every join point by query from named registers and their pins, never by a net name of synthesis. A new pin joins the copy of a net (the net itself or one behind its repair buffers) whose driver has the least wire to the island per unit of drive, among the copies within 50 um of the nearest. The lock's island is the one near ``check_enable`` with a free flop on a ``clk`` leaf and the least estimated new wire. Each used spare input is cut from its island's tie, and unused inputs stay tied. The stage writes the used spares, the touched nets with their layers in release 2.1, and the new pins.
#. The edited netlist is proved equivalent to the resynthesized patched top (``make eco2-equiv``) before any wire is drawn.
#. ``6_route`` routes only the changed nets, in a session from the edited DEF in which every other net is made special, its wires and vias turned into fixed shapes. New nets and the nets that lost a pin are routed on met1 to met3. A net that gains a load keeps its wires.
#. The splice (``scripts/def_splice.py``) takes the new and rerouted nets whole. A net that kept its wires gets only the shortest run of new shapes from each new pin to its old wiring, since the router draws again on met3 those parts of such a net that lie above it. Every added shape must lie on mcon, met1, via, met2, via2 or met3.
#. ``5_final`` reads the spliced DEF, extracts both corners and fails on any slew, load or fanout miss. The GDS and the timing views follow as for every block.

No cell is added, removed, resized or moved. A hold or slew fix may use only spare cells, and an antenna miss is mended by a jumper, never by a diode.

The plan holds ``check_enable`` by a spare ``mux2`` at its D with LOCK selecting its Q, and keeps the next-state gate of synthesis at the mux's other input. That gate is an ``o22a_1`` 122 um from the nearest island, and its new wire to the mux broke the 0.5 ns slew limit at ss by 0.03 to 0.12 ns wherever the mux stood (record Metal-only ECO: CTRL lock). The mux at D therefore takes the whole next state: ``access_wdata[0]`` at A1 and Q at A0, selected by the write term gated by LOCK (a spare ``nor2`` of the inverted write term and LOCK). While LOCK is set the mux selects Q. The ``o22a_1`` stays in place without a load.

Layers
~~~~~~

The change may draw on mcon, met1, via, met2, via2 and met3. li1, via3, met4, via4 and met5 keep their masks, so the grid and the long routes stay, and every cell, fill included, stays in its place. Sign-off's ``[frozen]`` table holds unchanged the layers that it names, so it names via3, met4, via4 and met5, with ``base_layers``, placement, clock tree, ports, pins, pin order and outline. li1 is left out of the table because it counts the li1 enclosure of every new contact as an li1 change. The layer-by-layer comparison of the two GDS streams (``scripts/gds_layers.py``) holds every mask but the six, li1 included, and names the masks that changed.


Release 3.0: power recovery
---------------------------

Release 3.0 is the 100 MHz grade laid out again at both levels to cut its logic power, with the CTRL lock of release 2.2 in the RTL. The source is ``rtl/`` with the three patches ``eco/eco1.patch``, ``grade/grade100.patch`` and ``eco/eco2.patch`` applied in that order, copied by ``make lp-source`` to ``build/lp/src`` with its own design descriptions (``build/lp/design.json`` and ``build/lp/hsr_part.json``). LOCK is an ordinary register of ``hsr_regs``. The bench and model are the locked ones with the same patches. No further RTL patch is made. The layout blocks are ``hsr_part_100mhz_lp`` and ``hsr_top_100mhz_lp`` (designs ``hsr_part`` and ``hsr_top``, instances ``u_part0`` to ``u_part3``), and the sign-off configurations ``signoff/hsr_part_100mhz_lp.toml`` and ``signoff/hsr_top_100mhz_lp.toml``.

What stays
~~~~~~~~~~

- The function of release 2.2, full scan with its 40 chains, the clock gates, the 6-cycle pass-through and the tile period of 208 cycles.
- The grade's constraint sets and budgets after their single revision, the synthesis script with its 0.3 ns mapping margin, and the netlists. Both levels synthesize from the patched copy to the same netlists as the grade partition and the patched top of release 2.2 (equal by SHA-256, run lp-synth-1).
- The outlines, pins, pin orders, grids, fences and partition placement of release 2.2, whose floorplan scripts the new blocks source.
- The spare cells as Spare cells plans them, with the spare flops on ungated leaves.
- The clock arrival at the block's ``clk`` pin within 0.05 ns of release 2.2's 4.237, 2.326 and 1.548 ns at ss, tt and ff (Integration, section Port budgets).
- Every stage and configuration of releases 1.0 to 2.2. The new settings are files of the new blocks. The tree stage sources a block's ``recover.tcl`` after hold repair where the block has one, and no earlier block has one.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The flow's power report (``make power-report``) runs the workload test on a stage's netlist, sets each net's activity on its pins and reports power at tt by class and unit. On release 2.2's layouts it reads 9.670 mW for the partition against sign-off's 9.547 mW (+1.3%) and 20.915 mW for the top's own logic against 21.049 mW (-0.6%). The record Power recovery gives every stage of release 2.1 and each trial.

============== ============== ============
class          partition (mW) top (mW)
============== ============== ============
clock tree     2.191          7.548
clock gates    0.184          0.272
flops          3.280          5.956
port buffers   0.720          0.369
hold cells     0.000          0.082
repair buffers 0.973          4.887
spares         0.151          0.418
other logic    2.171          1.383
total          9.670          20.915
============== ============== ============

In the partition, 94% of the other logic (4,245 of 4,523 cells) is at drive 1 already, so sizing has little to take. Of the 2,381 clock sinks, 2,174 sit behind the 47 clock gates, and the banks of the pixel-state records spread over 300 to 470 um of the 500 um core, so the gated branches hang on leaves of about nine flops. At the top, 3,344 of the 4,455 repair buffers have drive 4 or more, and more than a third of the repair power (1.77 of 4.76 mW on the layout of run lp-top-try-1) is on the repeaters of the broadcast's 192 stage bits, whose four partition copies span 1,565 um between the outer partitions' pins wherever the source stands.

Targets
~~~~~~~

=============================================== ============== ================
figure                                          release 2.2    release 3.0
=============================================== ============== ================
partition ``power_mw`` at the workload, tt      9.547 mW       at most 8.59 mW
top's own logic, ``power_mw - macro_power_mw``  21.05 mW       at most 18.94 mW
``workload_ns``                                 81,400 ns      at least 81,000
=============================================== ============== ================

The workload, mode, corner (tt_025C_1v80), window start and SRAM figure are set in the locked limits, and the configurations have no ``[power]`` table of their own. Every other limit of the grade applies.

Method
~~~~~~

The partition is laid out with the grade's block files, and its layout and views equal those of release 2.2. The top keeps the grade's floorplan, fences, placement and repair margins, and changes three things.

- Clock tree. Leaves take at most 16 flops (``-sink_clustering_size 16``) and aim at 0.2 ns of slew at ss, under the flow's 0.21 ns bound for sign-off's 150 ps at tt. The router's own aim held the leaves to about nine flops.
- Sizing stage. After timing and hold repair on the tree, ``flow/stages/power_sizing.tcl`` takes every buffer, inverter and logic cell of drive 2 or more one size down within its family, largest first, and keeps the change only where the worst setup slack through the cell stays at 0.3 ns or more at ss and every load on its output stays at 0.35 ns of slew or less (the 0.5 ns limit less the placement's 30% repair margin). Clock cells, clock gates, flops, spares, port buffers and cells under ``dont_touch`` keep their size. It runs until a pass changes nothing, at most three passes, and hold is repaired again at ff. The routed repair and the ECO rounds follow as before.
- ECO rounds. From the third round on, every partition whose boundary pairs miss 0.09 ns has its boundary clock cells sized again, not only those retuned in the second round. Routing the second round's changes had moved the pairs of partitions that met 0.09 ns by up to 0.1 ns.

The synthesis margin of 0.3 ns, the slew margins of the repairs (30% at placement, 20% in the first ECO round), the tree's slew bound, the partition's 0.05 ns bound on its port registers and the hold margins stay. Hold fixes are those of the grade's flow.

The levers that were tried and not kept are given with their figures in the record Power recovery: larger leaves, a relaxed skew limit and an untimed tree in the partition, dropped placement repairs, the router's own power recovery, placement that lines registers up by clock, and a larger skew limit at the top. The partition's gains were at most 0.21 mW and each broke the 0.05 ns bound on the port registers, or raised the partition's insertion and with it the top's clock arrival by 0.2 to 0.28 ns.

Clock arrival
~~~~~~~~~~~~~

The arrival of ``clk`` at the top's registers is an outcome of the tree, not a setting. On the patched netlist the trees of the trials came out with latencies between 3.9 and 4.5 ns in the tree stage, and mean arrivals between 4.29 and 4.72 ns once routed, against release 2.2's 4.237 ns. A delay at the tree's root, which the plan foresees for an early tree, moves only a tree that comes out early. The settings above give the arrival nearest to release 2.2's.

Results
~~~~~~~

Figures of release 2.2 are those of run release22-1, and those of release 3.0 come from the release run release30-1. Flat figures are from ``make flat-lp`` and ``make worst-paths-lp``, the arrivals from ``make handoff-arrival-lp`` (late, with the 5% derate).

=============================================================== ================= =================
figure                                                          release 2.2       release 3.0
=============================================================== ================= =================
partition ``power_mw``                                          9.547 mW          9.547 mW
top's own logic, ``power_mw - macro_power_mw``                  21.049 mW         20.588 mW
whole block ``power_mw``                                        113.05 mW         112.60 mW
top setup at ss (sign-off)                                      +0.182 ns         +0.316 ns
top hold at ff (sign-off)                                       +0.041 ns         +0.056 ns
flat setup at ss / hold at ff                                   +0.203 / +0.044   +0.133 / +0.067
``res_ready`` to the output register's enable / store strobe    +0.517 / +0.484   +1.688 / +1.219
flat insertion of ``clk`` at ss                                 4.517 ns          4.542 ns
core-domain skew at ss / ff                                     0.461 / 0.140 ns  0.408 / 0.123 ns
boundary pairs at ss / ff                                       0.071 / 0.039 ns  0.030 / 0.037 ns
``clk`` arrival at ss, tt, ff                                   4.237, 2.326,     4.288, 2.354,
                                                                1.548 ns          1.566 ns
``cfg_clk`` arrival at ss, tt, ff                               1.741, 0.947,     1.961, 1.058,
                                                                0.626 ns          0.705 ns
top clock slew at tt (sign-off)                                 111.4 ps          110.7 ps
top IR drop (sign-off)                                          0.118 %           0.121 %
=============================================================== ================= =================

The top's setup at sign-off is back above release 2.0's +0.277 ns. Its loss in release 2.1 came from the loader's beat gate on a leaf that drove 232 fF at 0.363 ns of slew, and the leaves now aim at 0.2 ns (the largest slew at a register came to 184 ps in the tree stage). The ``res_ready`` paths gained 1.17 and 0.74 ns against release 2.2, where a hold delay cell (``hold45086``, a ``dlygate4sd1_1``) stood on the ``res_ready`` net beside the signature's store gate. No hold cell stands on that net in release 3.0, but no rule of the flow keeps one off it: the hold repair of this layout did not put one there. Flat setup lost 0.070 ns: its worst path runs from ``u_loader/product_y[0]`` through three full adders to ``u_loader/rec_d_c[24]``, whose gated leaf now reaches the capture register 0.63 ns before the launch register's (clock network 3.858 against 4.486 ns at ss).

The top's own logic falls by 0.46 mW (2.2%), against the 2.11 mW of the goal, and the partition not at all, against 0.96 mW. By the flow's report the top's repair buffers gave 0.26 mW to the sizing stage, its other logic 0.09 mW and its clock tree 0.09 mW. The arrival of ``clk`` at ss is 0.0504 ns later than release 2.2's, just over the 0.05 ns held for the chip's tree, and within it at tt and ff. The leaf aim applies to both trees, and ``cfg_clk``'s came out 0.22 ns later at ss, 0.11 at tt and 0.08 at ff. Both goals are pending in ``signoff/pending``.

Release 4.0: compact top
------------------------

Release 4.0 is the 100 MHz grade with the function and netlists of release 3.0 on a top outline about a tenth smaller, for the chip's next floorplan. The layout blocks are ``hsr_part_100mhz_compact`` and ``hsr_top_100mhz_compact`` (designs ``hsr_part`` and ``hsr_top``, instances ``u_part0`` to ``u_part3``), and the sign-off configurations ``signoff/hsr_part_100mhz_compact.toml`` and ``signoff/hsr_top_100mhz_compact.toml``. ``make compact-source`` copies release 3.0's sources to ``build/compact/src`` with design descriptions that name the new blocks. Both blocks read release 3.0's netlists (``build/synth/hsr_part_100mhz_lp`` and ``build/synth/hsr_top_100mhz_lp``), so the netlists are release 3.0's own files.

What stays
~~~~~~~~~~

- Function, source, bench, model and netlists of release 3.0, the grade's constraint sets and port budgets, and the ports with their edges, layers and order along each edge.
- Full scan and its 40 chains, the clock gates, the spare cells and distances of release 2.1, the partition's tree as the grade's, and at the top release 3.0's leaves of at most 16 flops, its sizing stage and its ECO rounds.
- The floorplan's structure: partitions in R0 along the south edge with plain channels, SRAMs in MX along the north edge, the loader north of them, the boundary register columns over each partition, the merger's fences and the capture rows, the edge stages west and east of the partition row.
- Every stage and configuration of releases 1.0 to 3.0. The grade partition's floorplan takes its core size from the block's setup, and the top's floorplan its strips, least SRAM gap and merger fences, each with the earlier value where a block gives none. The tree and route stages apply the hold rule below only in blocks that set ``hold_fork_slack``.

Outline
~~~~~~~

The SRAM row sets the die's width: four macros of 479.78 um with gaps of 60.5 um, half of that at the row's ends. The gap is asked 0.5 um over the 60 um minimum because the macros stand on the 0.46 um site grid, which took a 60.0 um gap to 59.8 um. The partition keeps release 3.0's area at its 50% start and is reshaped to fit four instances with channels of at most 30 um under the SRAM row between the west and east strips. Its band keeps its 37 rows. Pins, band, grid, taps and spare islands follow the outline by query.

============================== ====================== ======================
figure                         release 3.0            release 4.0
============================== ====================== ======================
partition core                 1066 sites x 150 rows  991 sites x 161 rows
partition die                  501.40 x 418.88 um     466.90 x 448.80 um
partition die area, start      210,026 um2, 49.3%     209,545 um2, 49.5%
partition pitch, channel       521.64, 20.24 um       487.60, 20.70 um
west and east strips           101.2, 129.3 um        101.2, 130.6 um
SRAM gaps (ends)               94.4 (47.2) um         60.5 (30.3) um
partitions to SRAMs            200.18 um              170.26 um
loader strip                   131.28 um              98.64 um
top die                        2,307.82 x 1,158.72 um 2,172.58 x 1,126.08 um
top die area, aspect ratio     2,674,117 um2, 1.992   2,446,499 um2, 1.929
============================== ====================== ======================

The heights are worked through the floorplan script's grids. The SRAMs' top edges lie 0.8 um above a multiple of 6.9 um, so the 164 um asked between partitions and SRAMs come to 170.26 um, and the 98 um asked for the loader strip come to 98.64 um on the 2.72 um rows. The strip between partitions and SRAMs holds, from the bottom, the boundary register columns from 18 to 58 um, the merger's FIFO fence from 64 to 144 um (440 x 80 um, release 3.0's 390 x 90 um laid flatter over ``u_part3`` and the east strip), and the capture rows 14 um under the macros. On release 3.0's layout this strip's logic fills 22.3% of it and the loader strip's 17.5%. The compact strips hold the same at 28% and 24%. The record Compact top gives the area by strip and unit and every try.

The plan's aim of 2,400,000 um2 (150 um between partitions and SRAMs, 98 um for the loader) was laid out first. Its global routes at placement ran 1,812 to 2,328 gcell edges over in the middle strip's horizontal layers at every placement density, against 232 in release 3.0, and the loader strip overflowed below 100 um. The outline therefore gives the middle strip 170 um and keeps the loader's 98 um, within the goal of 2,450,000 um2 by 3,501 um2.

Placement runs at a density of 0.45, where release 3.0 used 0.35. At 0.35 the loader no longer fitted its strip, and a part of its rebase datapath went through the SRAM gaps into the strip below, -2.19 ns at placement.

Hold fixes after the fork
~~~~~~~~~~~~~~~~~~~~~~~~~

A hold fix stands at the end point or after the fork. After each hold repair of the tree, route and ECO stages, a hold cell (a cell named ``hold<N>`` by the repair, or a delay cell off the clock network) whose output net forks to two or more loads, one of them with less than 1.0 ns of setup slack at ss, has those loads moved ahead of it, and hold is repaired again with the fork's net kept as it is. On the trunk of ``res_ready``, up to its first fork into logic, no hold cell stands at all. ``make hold-rule-compact`` checks both final layouts on their extracted wires and fails on either case. Its bad inputs are a delay cell ahead of all loads of a net that forks to a load under 1.0 ns (``make hold-rule-bad-fork-compact``, on the placed partition) and a delay cell behind the ``res_ready`` port (``make hold-rule-bad-trunk-compact``, on the routed top).

Clock and closure
~~~~~~~~~~~~~~~~~

The partition's repair after the tree and on global routes aims at 0.25 ns of setup at ss. Without it the taller core's longest lane paths came out at +0.083 ns against the grade's +0.276 ns, and flat setup could not come above the partition's.

The top's repair in every ECO round aims at 0.25 ns of setup at ss, the flat target of +0.203 ns with room for the last round's new routes, and keeps each load 10% under its capacitance limit. At the grade's margin of 0.05 ns the register file's parity error counter, a 32-bit increment, kept +0.084 ns flat. At 0.25 ns alone, sign-off's extraction read 28.63 fF on an SRAM's read data pin that may drive 27.56 fF, where the flow's extraction kept it under the limit.

Flat setup lost 0.070 ns in release 3.0 on the loader's record registers. The product registers' gate is delayed in the ECO's first round for the paths into them (release 2.1), and that delay made the paths out of them into ``rec_e0_c``, ``rec_e1_c``, ``rec_d_c`` and ``rec_e2_c_lo`` the worst, their capture leaves 0.78 ns earlier than the launch's. In the first round each of these four gates, and the z product gate, gets a ``clkbuf_1`` or ``clkbuf_2`` ahead of it, the size that leaves the most setup slack into and out of its registers at ss. Larger delay buffers made the record registers the latest of the clock domain, 0.854 ns of core-domain skew.

The flatter FIFO fence leaves a FIFO gate driving its leaf buffers over about 400 um. From the second round on, a clock gate whose gated net reads over 0.40 ns of slew at ss is sized up, or where it has its largest size gets a ``clkbuf_16`` behind it among its loads. A tree buffer that drives boundary clock drivers beside leaf buffers on a slow net has its leaf buffers moved to a ``clkbuf_16`` beside it, driven from its input, and a partition whose pairs still miss 0.09 ns in the third or fourth round is tuned again with insertions.

Results
~~~~~~~

Figures of release 3.0 are those of run release30-1, and those of release 4.0 come from the release run release40-1. Flat figures are from ``make flat-compact`` and ``make worst-paths-compact``, the arrivals from ``make handoff-arrival-compact``.

=============================================================== ================= =================
figure                                                          release 3.0       release 4.0
=============================================================== ================= =================
top die area                                                    2,674,117 um2     2,446,499 um2
partition ``power_mw``                                          9.547 mW          9.544 mW
top's own logic, ``power_mw - macro_power_mw``                  20.588 mW         20.651 mW
partition setup at ss / hold at ff (sign-off)                   +0.278 / +0.097   +0.120 / +0.068
top setup at ss / hold at ff (sign-off)                         +0.316 / +0.056   +0.236 / +0.006
flat setup at ss / hold at ff                                   +0.133 / +0.067   +0.196 / +0.041
``res_ready`` to the output register's enable / store strobe    +1.688 / +1.219   +1.590 / +1.383
flat insertion of ``clk`` at ss                                 4.542 ns          4.731 ns
core-domain skew at ss / ff                                     0.408 / 0.123 ns  0.691 / 0.213 ns
boundary pairs at ss / ff                                       0.030 / 0.037 ns  0.064 / 0.037 ns
partition port registers at ss                                  0.043 ns          0.065 ns
global-route overflow, partition / top                          3 / 5 edges       4 / 1,738 edges
top clock slew at tt (sign-off)                                 110.7 ps          131.4 ps
top IR drop (sign-off)                                          0.121 %           0.122 %
=============================================================== ================= =================

Both levels sign off, and ``--release`` passes at both. Flat setup gains 0.063 ns but stays 7 ps under release 2.2's +0.203 ns, now on the z product registers (``partial_z_low[4]`` into ``product_z[17]``). Three figures miss their targets and are open (README, section Status): the global-route overflow, whose edges lie in the horizontal layers of the two shortened strips and which detailed routing resolves without a violation; the partition's port-register spread; and the pin order along the edges. The clock skew, pairs and slew grow against release 3.0 with the ECO's clock changes in the crowded strips and stay within their limits.
