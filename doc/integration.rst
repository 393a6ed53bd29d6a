Integration
===========

``hsr_top`` is delivered to chip integration as a hardened block. It contains four placed copies of one partition layout, ``hsr_part``, four ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros from the kit and the top logic. It routes on met1 to met5, so the chip routes no signal over it. Its own signals and clocks keep to met1 to met4, and met5 carries only the grid, because long met5 runs into small gates broke the side-area antenna rule (see Specification, section Power grid). Everything that the block shows at its ports is given in Interface.

Placement and orientation
-------------------------

The block is placed in R0, with its north edge toward the geometry block, the register port host, the clock and reset source and the test controller, its west edge toward the shading array, and its east edge toward the compositor and the memory controller. No other orientation keeps the pins on the sides of their neighbours. The signal pins are on met2 along the north edge and on met3 along the west and east edges, at the die edge, and no pin lies on the south edge. The pass-through bus enters on the west edge and leaves on the east edge in a band near the south edge, and ``pt_out[i]`` is at the height of ``pt_in[i]``, so the shading array and the memory controller see the same bit order at the same heights. The outline, and the partitions in R0 in a row along the south edge with the SRAMs in MX above them, are given in Specification, section Floorplan. The pin positions are listed in `Pin orders`_.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - requirement
   * - ``clk``
     - 12.0 ns in ``func``, 50.0 ns in ``shift``
   * - ``cfg_clk``
     - 40.0 ns in ``func``, asynchronous to ``clk``, 50.0 ns in ``shift``, may stop while no register access is open and neither reset is asserted, and the port works again once it restarts
   * - ``rst_n``
     - active low, asserted and released at any time, synchronized inside the block, at least 4 ``clk`` cycles long
   * - ``cfg_rst_n``
     - active low, asserted and released at any time, synchronized inside the block, at least 6 ``cfg_clk`` cycles long
   * - clocks during a reset
     - both clocks running, whichever reset is asserted
   * - resets at power-up
     - both resets may be low before the clocks start, and each then stays low for its minimum length with both clocks running
   * - ``func`` mode
     - ``scan_mode`` and ``scan_en`` low
   * - ``shift`` mode
     - ``scan_mode`` and ``scan_en`` high, ``rst_n`` and ``cfg_rst_n`` held high
   * - after scan
     - a reset of both domains before functional operation
   * - drivers and loads assumed at the ports
     - ``sky130_fd_sc_hd__buf_4`` and 10 fF

The reset lengths and what each reset does alone are specified in Interface, section Resets. The block's clock tree starts at the ``clk`` and ``cfg_clk`` pins and reaches the registers of both levels. Its insertion is given in the Liberty views as the clock tree path of each clock pin, and the mean arrival at the port registers is given in `Figures`_.

Port budgets
------------

Every port budget of the constraint sets is an input or output delay counted from the mean clock arrival at the block's registers, not from the clock edge at the ``clk`` pin. In the source set the budgets name ``at_mean_arrival``, which returns the clock and the register whose arrival lies nearest the mean at every corner (``-reference_pin``), and the timer counts each budget from that register's clock. The data on ``prim_data``, for example, must be at its pin at most 4.8 ns after the clock edge reaches the block's registers, which is later than the edge at ``clk`` by the mean arrival given in `Figures`_. The budgets of each port group are given in Specification, section Timing budgets.

The chip meets these budgets when its registers on each link are clocked together with the block's registers. The chip's tree must therefore reach the block's ``clk`` pin earlier than its own registers on the link by the block's mean arrival, as the block's own tree does for its partitions. Any difference between the chip's register clocks and the block's mean arrival is taken from or added to the budget. The register port and top chain 7 count from the mean arrival of ``cfg_clk`` in the same way.

Constraints
-----------

Each level has a source set for each mode (``constraints/<block>.func.sdc`` and ``constraints/<block>.shift.sdc``). The source sets give a written reason for every timing exception. They source ``/opt/signoff/sdc.tcl`` of the sign-off installation and pick their reference registers when they are read, so they must be read after the extracted parasitics, with the Tcl variable ``clock_tree_built`` set to 1. They serve the sign-off and any rebuild of a layout.

The hand-off also carries an expanded copy of each set for each corner (``<block>.<mode>.<corner>.expanded.sdc``). It is written by the timer from the final database, with propagated clocks and the extracted parasitics of that corner read, and holds plain SDC in which every reference register is named, the one that the source set picks at that corner when it is read in the router on the final database. There the macros are left out of the mean arrival. A plain OpenSTA session that reads the source set cannot tell a macro, counts the clock pins of the partitions and SRAMs among the sinks, and can pick another register; at the top of release 1.1 at ss the two lie 7.9 ps apart in clock arrival (run handoff-eco1-2). The copy reads in a plain OpenSTA session, without the sign-off installation. The reasons of the exceptions are not in it. Its reference registers belong to this layout, so it is written again whenever the layout changes, which ``make handoff`` does.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - task
     - constraints
   * - chip timing with the block as a Liberty view
     - the chip's own constraints, with propagated clocks
   * - chip timing with the block's netlist and SPEF
     - the chip's own constraints, with the block's exceptions between ``clk`` and ``cfg_clk`` and on ``rst_n`` and ``cfg_rst_n`` carried over from the expanded copy of the top
   * - timing the block alone in a plain timer
     - the expanded copy of the mode and corner
   * - sign-off, or a rebuild of a layout
     - the source set, with the sign-off installation

Chip integration needs the top's constraints only. The partition's set is needed to rebuild or time a partition alone. One partition set serves all four instances. Its port budgets start at half the period and are revised once from flat timing with extracted parasitics, as given in Specification, section Timing budgets, and the set is not changed after that revision. The revision is made, and the set does not change again.

Timing the top's netlist with the kit's SRAM Liberty reports a 0.04 ns slew limit on the address and mask pins of every SRAM, which no cell meets. These pins are listed with that reason in the sign-off configuration and held to 0.5 ns by the constraints.

Hand-off package
----------------

``make handoff HANDOFF_RUN=<name>`` writes the package of both levels into ``build/handoff/`` from the final databases in ``build/pnr/``. It runs no layout stage, so the layouts and views of both levels are built first (``make layout-gds BLOCK=<block>`` and ``make layout-views BLOCK=<block>``, which ``make signoff`` runs for all but the top's views). It stops if a view is missing, if the views of a level were not made from its final database and GDS, or if a netlist, DEF or SPEF file is older than the final database. The recipe is in ``scripts/handoff.mk``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``<block>.gds``
     - layout, for ``hsr_top`` with the partitions and the SRAMs merged in
   * - ``<block>.lef``
     - abstract with pins, obstructions on every layer and antenna data
   * - ``<block>_<corner>.lib``
     - timing view at ss, tt and ff (see `Liberty corners`_)
   * - ``<block>.v``, ``<block>.def``
     - final netlist without fill and tap cells, and final DEF
   * - ``<block>.<corner>.spef``
     - parasitics at ss (maximum RC), tt (nominal) and ff (minimum RC)
   * - ``<block>.<mode>.sdc``
     - source set of the mode, as committed
   * - ``<block>.<mode>.<corner>.expanded.sdc``
     - expanded copy of the source set at ss, tt or ff
   * - ``<block>.pins.csv``
     - every signal pin with its edge, layer and centre, from the final DEF (``scripts/pin_table.py``)
   * - ``pin_orders.rst``
     - the pin order tables of `Pin orders`_, made from the same DEFs
   * - ``budgets.rst``
     - the budget record (see `Budget record`_)
   * - ``sdc_checks.txt``
     - the outcome of the check of each expanded copy
   * - ``manifest.tsv``
     - every file with its SHA-256, size and source, the run name, the commit and whether the work tree was clean

The final stage of the flow extracts ss and ff. The tt SPEF is extracted by the hand-off from the final database with the kit's nominal rules, in a session of its own (``scripts/extract_spef.tcl``). The expanded copies are written by ``scripts/expand_sdc.tcl``. The run name comes from ``HANDOFF_RUN`` and is ``unnamed`` without it. Logs are kept in ``build/handoff-logs/``.

For release 1.1, ``make handoff-eco1`` writes the same package in ``build/handoff-eco1/`` (logs in ``build/handoff-logs-eco1/``), with the ECO'd top's views in place of the top's and the partition's views of release 1.0, which the ECO did not touch. It needs the budget record of the ECO'd top (``make flat-record-eco1``) and the complete hand-off of release 1.0 in ``build/handoff/``, since the ECO'd top's pin table must equal that of release 1.0's hand-off, and its pin orders those of this document and of release 1.0's hand-off. ``make handoff-bad-inputs-eco1`` adds a bad input on which that comparison must fail: two pins of the top exchanged.

Each expanded copy is checked in OpenSTA (``sta``) at ss, tt and ff by ``scripts/check_sdc.tcl``, on the package's netlist and SPEF. One session reads the source set with the sign-off installation. A second reads the expanded copy with ``source`` disabled, and fails on any warning or error while it is read. The constraints that the timer writes back from both sessions must match line for line, apart from the name of the reference register. Where the two sessions name different reference registers for a clock, the check measures the difference of their clock arrivals, early and late, in the second session, and holds it to 10 ps. The worst setup and hold slack and the setup and hold slack at every port must agree within that difference plus 0.5 ps. ``make handoff-bad-inputs`` runs each check of the hand-off once more on a bad input, on which it must fail: the source set in place of the expanded copy, an expanded copy without its slew limit, with an unknown reference register or with the clock root buffer's output as the reference of ``clk``, a source set whose setup slack at ``prim_ready`` is moved by 0.1 ns, a source set that names a missing port, a partition view changed after its stamp, a pin that no neighbour takes, an expanded copy without the reference register of ``clk`` (read by ``make handoff-arrival``), and a file in the package that no step made.

``make handoff-arrival`` reads, on the package in OpenSTA, the clock arrival at the reference register of ``clk`` and ``cfg_clk`` that each expanded copy of the top's ``func`` set names, late and early with the derates of the set, at ss, tt and ff (``scripts/reference_arrival.tcl``). The source set picks as reference the register whose arrival lies nearest the mean at the block's registers, so this arrival stands for the lead that the chip's tree must give the block's clock pins (see `Port budgets`_).

Liberty corners
~~~~~~~~~~~~~~~

====== ================================================
corner Liberty of the kit's cells
====== ================================================
ss     ``sky130_fd_sc_hd__ss_100C_1v60``
tt     ``sky130_fd_sc_hd__tt_025C_1v80``
ff     ``sky130_fd_sc_hd__ff_n40C_1v95``
====== ================================================

The SRAM has a typical Liberty only, so the top's views time the paths through it with that view at every corner, and those paths are estimates. The layout reads run-time copies of three kit views, written into the build folder by the flow.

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

The GDS of the block takes the SRAM from the kit's GDS.

Budget record
~~~~~~~~~~~~~

The budget record lists each partition port with the following columns.

================================== ===============================================================
column                             content
================================== ===============================================================
port                               partition port or bus, with its direction
budget before                      ``-max`` or ``-min`` delay of the first constraint set, in ns
``u_part0`` to ``u_part3`` before  flat setup slack at ss or hold slack at ff in the run that the
                                   revision came from, extracted, in ns
budget after                       the same delay after the revision, in ns
``u_part0`` to ``u_part3`` after   flat slack on the layouts built with the revised set, in ns
================================== ===============================================================

The record is kept with the run records under the title Partition port budgets. It is generated by ``make flat-record`` from the tables of run flat-5, kept in ``runs/flat-before/``, and from the last flat run, and is copied into the package by ``make handoff``. Its form in release 1.0 comes from runs flat-5 and release-1. In both runs every timed port bit has nonnegative flat setup slack at ss and hold slack at ff in all four instances.

Power
-----

The supplies are ``VPWR`` and ``VGND``. The block's only supply pins are its horizontal met5 straps, given in `Supply pins`_. The chip's grid joins the block on met5 alone, with met5 straps that meet the block's straps at their west and east ends or overlap them, because the block uses met1 to met4 for its own wires and grid. Inside the block the met5 straps reach the top's vertical met4 straps (1.6 um wide, every 55.2 um for each net), the vertical met4 straps that are each partition's supply pins, and the met4 ring of each SRAM, through met4 to met5 vias where they cross. The SRAMs' ``vccd1`` and ``vssd1`` are connected to ``VPWR`` and ``VGND``.

The static IR drop limit of the specification, 3% a rail, is shared between the levels because their drops add. The partition's own grid takes 1.0% from its met4 straps and the top's grid 2.0% from the block's met5 straps, as given in Specification, section Power grid. Each SRAM is taken as 8 mW, so the top's drop is an estimate. The drop of the chip's grid up to the block's met5 straps comes on top of the 3%. The measured drops are in `Figures`_.

Test
----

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

Partition p's chain c is on ``scan_in[8 + 8p + c]`` and ``scan_out[8 + 8p + c]``, and the partition chains reach the top ports with no top logic between. The lengths are those given in Specification, section Scan and clock gating, and the scan shift simulation (``make own-scan``) traces every chain from ``scan_in`` to ``scan_out``. The modes are ``func`` and ``shift`` as given in `Clocks and resets`_, and ``scan_mode`` is static in both. Shift is the only test mode that is timed at sign-off, with 40% of the 50 ns period as the budget on each port. Capture, with ``scan_mode`` high and ``scan_en`` low, is not one of the specified modes and is not timed.

Figures
-------

The figures below are those of release 1.0, from run release-1: ``make signoff`` on a clean clone of commit b2bf531 with an empty build folder, with the sign-off runs part-signoff-6 and top-signoff-5 that it made (``signoff run signoff/NAME.toml --record``) and its flat timing of both levels' netlists with extracted parasitics. The runs are listed in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``hsr_part``
     - ``hsr_top``
     - flat
   * - setup slack at ss, ``func``
     - +0.807 ns
     - +0.422 ns (SRAM paths estimated)
     - +0.260 ns
   * - hold slack at ff
     - +0.119 ns
     - +0.051 ns (SRAM paths estimated)
     - +0.051 ns
   * - mean clock arrival at the port registers, from the clock pin, ss
     - 2.120 ns
     - 3.797 ns
     -
   * - clock insertion across both levels, ss
     -
     -
     - 4.101 ns
   * - core-domain skew, ss and ff
     -
     -
     - 0.407 and 0.146 ns
   * - boundary register pairs, ss and ff
     -
     -
     - within 0.097 and 0.051 ns
   * - static IR drop, worst rail
     - 0.034%
     - 0.102%, an estimate
     -
   * - power, bench workload at tt
     - 7.44 mW
     - 88.0 mW with the partitions and SRAMs, an estimate
     -

What was not checked
--------------------

- No metal fill has been inserted, and the sign-off DRC of both levels ran the kit's front-end, back-end and off-grid rules without the density rules, because density is judged over the whole die and fill is inserted once at chip level. Fill adds wire capacitance that none of the SPEF files holds, so the block must be timed again on the filled layout.
- No test patterns exist. No pattern generator is part of the flow, so only the shift through every chain has been simulated, and capture has been neither simulated nor timed.
- Every figure that rests on the SRAM's typical-only Liberty is an estimate: the timing of paths through the SRAMs at every corner, the SRAM power and the top's IR drop.
- The tt SPEF is extracted by the hand-off and is used by no sign-off figure. The sign-off extracts its own parasitics.
- The hand-off copies the GDS, LEF, Liberty views and netlists as the flow left them and checks only that the views were made from the final database. Their content is checked by the sign-off runs alone.
- The expanded constraints are checked in OpenSTA against the source set only, on the flow's extraction. They were not read into the router or into sign-off.
- No timing with crosstalk was run, because neither the specification nor the sign-off asks for it.
- The open items of the README apply to the package too, among them the boundary register pairs, which lie within 0.097 ns (release 1.0) and 0.092 ns (release 1.1) of the 0.1 ns limit at ss.

100 MHz grade
-------------

The 100 MHz grade is release 2.0 once it is signed off. It has the function, ports, modes, scan plan and pin sides of release 1.1 and a core clock of 10.0 ns (Specification, section 100 MHz grade). Its layout blocks are ``hsr_part_100mhz`` and ``hsr_top_100mhz``, with the designs ``hsr_part`` and ``hsr_top``. ``make handoff-grade100 HANDOFF_RUN=<name>`` writes its package into ``build/handoff-grade100/`` (logs in ``build/handoff-logs-grade100/``) with the rules and checks of release 1.0, from ``build/pnr/hsr_part_100mhz`` and ``build/pnr/hsr_top_100mhz``. The package names its files by design as in release 1.1, so ``hsr_top.func.sdc`` in it is a copy of ``constraints/hsr_top_100mhz.func.sdc``, and the manifest gives the source of every file. Release 2.0's package, made on commit 0f6b09e, adds ``pins_against_1.1.tsv`` (see `Pins of the grade`_); from release 2.1 on, the package lists the pins against release 2.0 instead and adds the spare tables (see `Release 2.1`_). ``make handoff-bad-inputs-grade100`` runs the bad inputs of release 1.0 on the grade's package, and adds a top pin renamed, which the pin listing must reject, and a listing with one difference, which release 2.1's check must reject.

The integrator changes the items below against release 1.1. Each figure names its run. Layout figures come from the release run release20-2 and its hand-off handoff-release20-1, both on the layouts of commit ebf4718. The hand-off trial handoff-grade-trial-1 ran on the first pass's layouts, before the budget revision and closure.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - release 1.1
     - 100 MHz grade
   * - ``clk`` in ``func``
     - 12.0 ns
     - 10.0 ns
   * - ``clk`` and ``cfg_clk`` in ``shift``
     - 50.0 ns
     - 50.0 ns
   * - ``cfg_clk`` in ``func``, asynchronous to ``clk``
     - 40.0 ns
     - 40.0 ns
   * - bound on paths between ``clk`` and ``cfg_clk``, both modes
     - 12.0 ns
     - 10.0 ns
   * - bound on paths from ``rst_n`` and ``cfg_rst_n``, ``func``
     - 12.0 ns
     - 10.0 ns
   * - clock uncertainty, setup and hold
     - 0.36 and 0.05 ns
     - 0.36 and 0.05 ns

The values are those of the grade's constraint sets (``constraints/hsr_top_100mhz.func.sdc`` and ``.shift.sdc``), and the sign-off of release 2.0 timed the top at 10.0 ns (run release20-2, ``period_ns=10``). The reset lengths stay at 4 ``clk`` and 6 ``cfg_clk`` cycles, so the core reset is at least 40 ns long. The chip's constraints must time the links to the block at the 10.0 ns period.

The block's clock tree is deeper, so the chip's tree must reach the block's ``clk`` pin earlier than in release 1.1. The figures below are the arrival at the reference register of each clock, late with the 5% derate of the constraint set, from ``make handoff-arrival-grade100`` on the package of run handoff-release20-1 and ``make handoff-arrival-eco1`` on that of run handoff-eco1-3. The flat insertion of ``clk`` across both levels is 5.068 ns at ss in release 2.0 (run release20-2), against 4.282 ns in release 1.1 (run release11-1).

=========== ====== ============= ============= ==============
clock       corner release 1.1   release 2.0   change
=========== ====== ============= ============= ==============
``clk``     ss     3.965 ns      4.586 ns      +0.621 ns
``clk``     tt     2.167 ns      2.505 ns      +0.338 ns
``clk``     ff     1.440 ns      1.656 ns      +0.216 ns
``cfg_clk`` ss     1.348 ns      1.751 ns      +0.403 ns
=========== ====== ============= ============= ==============

Port budgets at 10.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

Every ``-max`` budget on ``clk`` is scaled to the 10.0 ns period, and every ``-min`` budget stays at 0.0 ns. The budgets count from the mean clock arrival at the block's registers as in release 1.1. The budgets on ``cfg_clk`` and those of ``shift`` mode, 40% of 50.0 ns, do not change.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - ports
     - clock
     - release 1.1
     - grade
   * - ``prim_valid``, ``prim_sot``, ``prim_data`` in
     - ``clk``
     - 4.8 ns
     - 4.0 ns
   * - ``prim_ready`` out
     - ``clk``
     - 4.8 ns
     - 4.0 ns
   * - ``res_ready`` in
     - ``clk``
     - 6.0 ns
     - 5.0 ns
   * - ``res_valid``, ``res_first``, ``res_last``, ``res_tile``, ``res_data`` out
     - ``clk``
     - 6.0 ns
     - 5.0 ns
   * - ``pt_in`` in
     - ``clk``
     - 6.6 ns
     - 5.5 ns
   * - ``pt_out`` out
     - ``clk``
     - 5.4 ns
     - 4.5 ns
   * - ``scan_mode``, ``scan_en``, and ``scan_in`` and ``scan_out`` but bit 7
     - ``clk``
     - 6.0 ns
     - 5.0 ns
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     - 16.0 ns
     - 16.0 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 20.0 ns
     - 20.0 ns

Primitive link
~~~~~~~~~~~~~~

In the grade ``prim_ready`` is driven straight from a flop, and ``prim_valid``, ``prim_sot`` and ``prim_data`` go straight into an input register, so each link input has one load inside the block, a flop's D pin. The handshake is that of release 1.1, but ``prim_ready`` now answers a cycle later. A header that finds no free bank is taken, up to two more beats are taken behind it, and ``prim_ready`` falls at the second rising edge after the header's transfer while ``prim_valid`` stays high. It rises one cycle after the bank is free, one cycle later than in release 1.1. A streaming link therefore sees ``prim_ready`` low for one cycle a tile. A geometry block that follows the handshake needs no change, but one that times its beats from the stalls of release 1.1 must allow for the extra cycle. In reset ``prim_ready`` behaves as in release 1.1 (Interface, section Resets). The tile period of 8 + 4N cycles, the output framing and the pass-through latency of 6 cycles do not change, and the bench measured a tile of 208 cycles and a latency of 6 at 10.0 ns (run release20-2). The behaviour is given in Interface and in Specification, section 100 MHz grade, and the RTL change is in the grade's patch (``grade/grade100.patch``, ``rtl/hsr_loader.sv``).

In the hand-off's check of the top's source set at ss (run handoff-release20-1), ``prim_ready`` keeps 4.092 ns of setup slack beyond its 4.0 ns budget and the link inputs keep 3.353 ns, against 4.580 and 0.496 ns in release 1.1 (run handoff-eco1-3).

Outline
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.1
     - 100 MHz grade
   * - top die
     - 2,267.34 x 1,150.56 um
     - 2,307.82 x 1,158.72 um
   * - partition die
     - 491.28 x 410.72 um
     - 501.40 x 418.88 um
   * - partition row, x of ``u_part0`` to ``u_part3``
     - 105.80, 617.32, 1,128.84, 1,640.36 um
     - 105.80, 627.44, 1,149.08, 1,670.72 um
   * - partition row, y and channels
     - 5.44 um, 20.24 um
     - 5.44 um, 20.24 um

The grade's outlines and row are given in the record 100 MHz grade, section Floorplan, and the figures above are read from the final DEFs of release 2.0 (run release20-2) and of release 1.1 (run release11-layouts-1). The block stays in R0 with the same neighbours on each edge, and the chip must keep a site of 2,307.82 x 1,158.72 um free for it, 40.48 um wider and 8.16 um taller than in release 1.1.

Pins of the grade
~~~~~~~~~~~~~~~~~

``scripts/pin_compare.py`` lists every difference of the package's pins against those of release 1.1, read from the final DEFs of the ECO'd top ``hsr_top_eco1`` and of the partition ``hsr_part`` of release 1.0, with the pin orders of both made by ``scripts/pin_orders.py``. It fails where a pin is added, dropped or moved to another edge or layer. The listing is ``pins_against_1.1.tsv`` in the package.

========================= ============================================================================
column                    content
========================= ============================================================================
``level``                 ``hsr_top``, ``hsr_part`` or ``pin orders``
``item``                  ``die``, ``pin``, ``supply``, ``partition``, ``table row`` or ``text``
``name``                  pin, strap group (net, layer, direction), instance, or table and first cell
``field``                 the value that differs, for a pin ``along_um`` (position along its edge,
                          measured as in `Pin orders`_), ``inset_um`` (distance from its edge) or
                          ``rank on edge``
``release_1.1``, ``this`` the value in release 1.1 and in the package
``change``                the difference, or ``changed``, ``added`` or ``dropped``
========================= ============================================================================

In run handoff-release20-1 the listing holds 651 rows, as in the trial on the first pass (run handoff-grade-trial-1), against the DEFs of run release11-layouts-1. Every signal pin of release 1.1 is kept with its name, edge and layer, 589 at the top and 555 in the partition, and every pin stays at the die edge. The differences follow from the larger outlines.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - differences against release 1.1
   * - ``hsr_top``
     - The 144 ``pt_in`` pins on the west edge and the 144 ``pt_out`` pins on the east edge keep their heights, so the pass-through band is unchanged. The 65 ``res_*`` pins on the east edge are 8.16 um higher. The 236 north-edge pins are 2.76 to 37.72 um further east, and ``scan_in[1]`` and ``cfg_addr[4]`` change places in the order along the edge. The met5 straps reach x = 2,302.30 um instead of 2,261.82 um, and ``VPWR`` gains a 21st strap at y = 1,147.84 um on the same 54.40 um pitch.
   * - ``hsr_part``
     - The ``pt_in`` and ``pt_out`` pins keep their heights. The 260 north-edge pins move by -1.38 to +11.50 um along the edge, and ``scan_in[0]`` with ``bc_data[6]`` and ``dr_data[38]`` with ``scan_out[7]`` change places. The met4 straps keep their count and centres and reach y = 413.68 um instead of 405.52 um.
   * - pin orders
     - 71 rows differ, 67 in position alone and 4 in the supply table. No row changes its layer, edge or neighbour.

The pin orders of the grade are those of the package's ``pin_orders.rst``. The tables in `Pin orders`_ remain those of release 1.0 and 1.1.

Figures of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The figures come from run release20-2, the clean-clone rebuild and sign-off of commit ebf4718, whose layouts are those of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``hsr_part_100mhz``
     - ``hsr_top_100mhz``
     - run
   * - setup slack at ss, ``func``
     - +0.321 ns
     - +0.277 ns (SRAM paths estimated)
     - release20-2
   * - hold slack at ff
     - +0.083 ns
     - +0.019 ns (SRAM paths estimated)
     - release20-2
   * - flat setup at ss and hold at ff
     -
     - +0.218 and +0.021 ns
     - release20-2
   * - clock insertion, flat, at ss
     -
     - 5.068 ns
     - release20-2
   * - core-domain skew, ss and ff
     -
     - 0.731 and 0.221 ns
     - release20-2
   * - boundary register pairs, ss and ff
     -
     - within 0.081 and 0.047 ns
     - release20-2
   * - static IR drop, worst rail
     - 0.040%
     - 0.121%, an estimate
     - release20-2
   * - power, bench workload at tt
     - 9.16 mW
     - 110.4 mW with the SRAMs at 9.6 mW each, an estimate
     - release20-2

Not checked for the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

- The listing compares pins and straps, not the LEF obstructions or antenna data of the two releases.
- The arrival figures are those of one reference register, read in plain OpenSTA, and not the mean that the sign-off measures.
- The package holds no metal fill and no test patterns, and the figures that rest on the SRAM's typical-only Liberty are estimates.

Release 2.1
-----------

Release 2.1 is the 100 MHz grade laid out again with spare cells for a metal-only fix (Specification, section Spare cells). ``make handoff-grade100 HANDOFF_RUN=<name>`` writes its package into ``build/handoff-grade100/`` as for release 2.0, after ``make release20-layouts``, which builds release 2.0's grade layouts from commit 0f6b09e in ``build/release20/src``.

The boundary is unchanged. The package lists both levels' pins, supply straps, partition placement and pin orders against those of release 2.0 in ``pins_against_2.0.tsv``, and the hand-off fails unless that file holds no difference (run handoff-release21-2: no difference). The die areas, constraint sets, port budgets, modes and scan ports are those of release 2.0, so the chip's constraints and floorplan need no change. What moves is inside the block: the clock tree reaches 90 more flops at the top and 32 in each partition, and the arrival at the reference register of each clock, which the chip's tree must allow for, changes as below (``make handoff-arrival-grade100``, late with the 5% derate).

=========== ====== ============= ============= ==============
clock       corner release 2.0   release 2.1   change
=========== ====== ============= ============= ==============
``clk``     ss     4.586 ns      4.232 ns      -0.354 ns
``clk``     tt     2.505 ns      2.323 ns      -0.182 ns
``clk``     ff     1.656 ns      1.546 ns      -0.110 ns
``cfg_clk`` ss     1.751 ns      1.741 ns      -0.010 ns
=========== ====== ============= ============= ==============

The release 2.0 figures are those of run handoff-release20-1, the release 2.1 figures those of the package of run handoff-release21-2, made on the layouts of run release21-2. The flat insertion of ``clk`` is 4.512 ns at ss against 5.068 ns in release 2.0.

The spare tables are ``hsr_part.spares.tsv`` and ``hsr_top.spares.tsv`` in the package, written by ``scripts/spare_check.tcl`` on the final databases, which must pass its own check first. Each row is one spare instance: island, instance, cell, lower-left location in um, orientation, and for each flop its clock net, chain and position in the chain (first flop after ``scan_in`` is 1). The partition's table holds 256 rows, which apply to each of the four instances under their instance path; the top's holds 720.

A fix may use:

- any gate of an island, after cutting its inputs from the island's tie nets (``spare_<island>_lo`` and ``_hi``) in metal, with its output routed to the new loads; an unused input stays on the tie;
- a spare flop as a new state bit: connect ``D`` and ``Q``, keep ``CLK``, ``SCE`` and the chain link through ``SCD`` and ``Q`` as they are, so that the chain stays whole. A flop that needs the reset takes ``RESET_B`` off the high tie and onto the domain's synchronized reset net. The two flops of an island form a synchronizer of the design's kind; the register-port island ``rp`` is on ``cfg_clk`` and ``rc``, by the bridge's core side, on ``clk``. No spare flop ends a chain, so a synchronizer's first stage made from one does not end a chain either;
- at the top, signal routing on met1 to met4 as the block routes; met5 carries the grid. In a partition, met1 to met4, with met4 shared with the supply straps.

A fix must be timed and signed off again at its level, with the scan shift simulation of the changed chains. The spare gates and flops are held (``dont_touch``) in the database, so that the router's repair leaves them alone; a fix script lifts that on the cells that it uses.

Release 2.2
-----------

Release 2.2 is the grade top of release 2.1 with the CTRL lock (Interface, section Register port), made in the metal and via layers alone (Specification, section Release 2.2: CTRL lock). The partition is that of release 2.1. ``make handoff-eco2 HANDOFF_RUN=<name>`` writes the package into ``build/handoff-eco2/`` from the ECO'd top in ``build/pnr/hsr_top_eco2`` and the grade partition, with the grade's constraint sets, after ``make signoff`` or ``make eco2`` and the ECO'd top's flat record.

The boundary is unchanged. The package lists both levels' pins, supply straps, partition placement and pin orders against those of release 2.1 (its final DEFs), and the hand-off fails unless ``pins_against_2.1.tsv`` holds no difference. The die areas, constraint sets, port budgets, modes, scan ports and chains are those of release 2.1. Every cell, fill included, is where it was, and only mcon, met1, via, met2, via2 and met3 differ in the GDS. The arrival at each clock's reference register moves by the coupling of the new wires alone (``make handoff-arrival-eco2``, late with the 5% derate):

=========== ====== ============= ============= ==============
clock       corner release 2.1   release 2.2   change
=========== ====== ============= ============= ==============
``clk``     ss     4.232 ns      4.237 ns      +0.005 ns
``clk``     tt     2.323 ns      2.326 ns      +0.003 ns
``clk``     ff     1.546 ns      1.548 ns      +0.002 ns
``cfg_clk`` ss     1.741 ns      1.741 ns      0.000 ns
=========== ====== ============= ============= ==============

The release 2.1 figures are those of run handoff-release21-2, the release 2.2 figures those of run handoff-release22-1, made on the layouts of run release22-1.

The package adds to release 2.1's the ECO'd top's GDS, LEF, Liberty at three corners, DEF, netlist, SPEF and constraint sets (as ``hsr_top.*``), and three files of the change:

============================ ========================================================================================
file                         content
============================ ========================================================================================
``hsr_top.eco_spares.tsv``   each pin whose connection changed: instance, cell, pin, new net, and the net it left (the island's tie for a spare input)
``hsr_top.eco_nets.tsv``     each touched net: new, rerouted, with a branch, or left without a load, with the layers that its wires used in release 2.1
``hsr_top.eco_masks.tsv``    every layer of the two GDS streams with its shape counts, XOR area and whether it changed; only the six layers above may
============================ ========================================================================================

``hsr_top.spares.tsv`` gains a last column, ``state``, which marks the eight spares that the change used and the 712 that remain for a later fix. The partition's spare table is that of release 2.1. A later fix keeps the rules of release 2.1 and starts from the ECO'd top's final database.

Release 3.0
-----------

Release 3.0 is the 100 MHz grade laid out again for power, with the CTRL lock of release 2.2 in the RTL (Specification, section Release 3.0: power recovery). Its function, ports, modes, constraint sets, port budgets, scan ports and chains are those of release 2.2. ``make handoff-lp HANDOFF_RUN=<name>`` writes the package into ``build/handoff-lp/`` from the blocks ``hsr_part_100mhz_lp`` and ``hsr_top_100mhz_lp``, with the grade's constraint sets, after ``make signoff`` and the new top's flat record (``make flat-record-lp``).

The boundary is unchanged. The package lists both levels' pins, supply straps, partition placement and pin orders against those of release 2.2 (the final DEFs of ``hsr_top_eco2`` and ``hsr_part_100mhz``), and the hand-off fails unless ``pins_against_2.2.tsv`` holds no difference. The partition's layout, views and GDS equal those of release 2.2, since none of the partition's trials was kept.

The arrival at each clock's reference register, late with the 5% derate (``make handoff-arrival-lp``):

=========== ====== ============= ============= ==============
clock       corner release 2.2   release 3.0   change
=========== ====== ============= ============= ==============
``clk``     ss     4.237 ns      4.288 ns      +0.050 ns
``clk``     tt     2.326 ns      2.354 ns      +0.028 ns
``clk``     ff     1.548 ns      1.566 ns      +0.018 ns
``cfg_clk`` ss     1.741 ns      1.961 ns      +0.221 ns
``cfg_clk`` tt     0.947 ns      1.058 ns      +0.111 ns
``cfg_clk`` ff     0.626 ns      0.705 ns      +0.078 ns
=========== ====== ============= ============= ==============

The release 2.2 figures are those of run handoff-release22-1, the release 3.0 figures those of run handoff-release30-1, made on the layouts of run release30-1. The ``clk`` arrival at ss is 0.0504 ns later than release 2.2's, just over the 0.05 ns to which the chip's tree and the neighbours' hold budgets were balanced, and ``cfg_clk`` comes 0.08 to 0.22 ns later at every corner. The chip's tree must take these into account: a ``cfg_clk`` that reaches the block's registers 0.22 ns later takes that much from the hold budget of the register port's inputs at ss, and gives it to their setup.

The package carries both levels' GDS, LEF, Liberty at ss, tt and ff, DEF, netlist, SPEF and constraint sets, the partition constraint set, the spare tables of both levels, and ``power_against_2.2.tsv``, which gives sign-off's power of each level and the flow's report by class beside release 2.2's:

=============================== =========== =========== ========
figure                          release 2.2 release 3.0 change
=============================== =========== =========== ========
partition ``power_mw``          9.547 mW    9.547 mW    0.0%
top's own logic                 21.049 mW   20.588 mW   -2.2%
whole block ``power_mw``        113.05 mW   112.60 mW   -0.4%
=============================== =========== =========== ========

Both power goals of the specification are open (Specification, section Release 3.0: power recovery).

Release 4.0
-----------

Release 4.0 is the 100 MHz grade on a compact top, with the function, ports, modes, constraint sets, port budgets, scan ports and chains of release 3.0 (Specification, section Release 4.0: compact top). The block is 2,172.58 x 1,126.08 um, against 2,307.82 x 1,158.72 um, and each partition 466.90 x 448.80 um. ``make handoff-compact HANDOFF_RUN=<name>`` writes the package into ``build/handoff-compact/`` from the blocks ``hsr_part_100mhz_compact`` and ``hsr_top_100mhz_compact``, with the grade's constraint sets, after ``make signoff``.

Every pin keeps its edge and layer. Positions follow the new outlines and are listed in ``pins_against_3.0.tsv`` against release 3.0's final DEFs: the north pins of the top move by -125.58 to -9.66 um along the edge, the east pins by +29.92 um, and the partition's north pins by -34.96 to +0.46 um. Thirteen pins change their order along their edge, scan ports among the buses whose chain columns follow the outline (``cfg_addr[2:6]`` with ``scan_in[1]`` and ``scan_out[1]``, ``scan_in[2]`` with ``scan_in[16]`` at the top, and ``bc_data[6]``, ``scan_in[0]``, ``scan_out[7]`` and ``dr_data[38]`` in the partition), so the package of run handoff-release40-1 was written with ``COMPACT_PIN_ORDER=0`` and the order check fails (run handoff-order-40-1).

The arrival at each clock's reference register, late with the 5% derate (``make handoff-arrival-compact``), is reported for the chip's tree and not held:

=========== ====== ============= ============= ==============
clock       corner release 3.0   release 4.0   change
=========== ====== ============= ============= ==============
``clk``     ss     4.288 ns      4.259 ns      -0.029 ns
``clk``     tt     2.354 ns      2.333 ns      -0.021 ns
``clk``     ff     1.566 ns      1.546 ns      -0.020 ns
``cfg_clk`` ss     1.961 ns      2.450 ns      +0.489 ns
``cfg_clk`` tt     1.058 ns      1.348 ns      +0.290 ns
``cfg_clk`` ff     0.705 ns      0.901 ns      +0.196 ns
=========== ====== ============= ============= ==============

``cfg_clk`` now reaches the register port's flops 0.2 to 0.5 ns later, which the chip's tree must allow for in the register port's hold budget.

The package carries both levels' GDS, LEF, Liberty at ss, tt and ff, DEF, netlist, SPEF and constraint sets, the partition constraint set, the spare tables of both levels, ``power_against_3.0.tsv`` and ``area_against_3.0.tsv``:

=============================== =========== =========== ========
figure                          release 3.0 release 4.0 change
=============================== =========== =========== ========
partition ``power_mw``          9.547 mW    9.544 mW    -0.0%
top's own logic                 20.588 mW   20.651 mW   +0.3%
whole block ``power_mw``        112.60 mW   112.66 mW   +0.1%
top die area                    2,674,117   2,446,499   -8.5%
                                um2         um2
=============================== =========== =========== ========

Releases 1.2 and 4.1
--------------------

Releases 1.2 and 4.1 carry the register bridge, loader and assertion mend of Specification, sections Register file and bridge, and Clocks, resets and modes, into the current top of each line: ``hsr_top_eco1`` of the 83.3 MHz design, made by the functional ECO of release 1.1 on ``hsr_top`` laid out again from the mended RTL, and ``hsr_top_100mhz_compact`` of the grade. The partitions, their views and the pins of both levels are those of releases 1.1 and 4.0, and the constraint sets, port budgets, modes and scan ports do not change, so the chip's constraints and floorplan need no change.

Three things change at the ports, each as Interface, section Resets, states. ``prim_ready`` falls at the fourth rising ``clk`` edge after ``rst_n`` falls, with the loader's flops, one edge earlier than before. An access to a core register that a core reset meets after the core carried it out is not acknowledged at once but carried out again after the reset, and acknowledged within the port's bound of 16 ``cfg_clk`` cycles plus the reset's length. ``cfg_rst_n`` also clears the bridge's handshake in the core domain, through a synchronizer on ``clk``.

``make handoff-eco1 HANDOFF_RUN=<name>`` writes release 1.2's package after ``make handoff``, as for release 1.1, and ``make handoff-compact HANDOFF_RUN=<name>`` at commit 36a3fb6 writes release 4.1's, with its pins, ``power_against_4.0.tsv`` and ``area_against_4.0.tsv`` against release 4.0, whose layouts and sign-off ``make release40-signoff`` makes from commit 90ad095 in ``build/release40/src``. Release 1.2's pin table and pin orders equal those of ``make handoff`` (run handoff-release41-12), and release 4.1's pins keep edge, layer, order and position against release 4.0 (run handoff-release41-41, no difference in ``pins_against_4.0.tsv``).

The arrival at each clock's reference register, late with the 5% derate (``make handoff-arrival TOP_ECO=eco1`` and ``make handoff-arrival-compact`` on the packages of run release41-1), is reported for the chip's tree and not held. ``clk`` reaches the registers 0.05 to 0.14 ns later than in release 1.1 and 0.11 to 0.31 ns later than in release 4.0, which the chip's tree must allow for.

=========== ====== ============= ============= ============= =============
clock       corner release 1.1   release 1.2   release 4.0   release 4.1
=========== ====== ============= ============= ============= =============
``clk``     ss     3.965 ns      4.109 ns      4.259 ns      4.571 ns
``clk``     tt     2.167 ns      2.252 ns      2.333 ns      2.504 ns
``clk``     ff     1.440 ns      1.494 ns      1.546 ns      1.656 ns
``cfg_clk`` ss     1.348 ns      1.387 ns      2.450 ns      2.259 ns
``cfg_clk`` tt     not recorded  0.764 ns      1.348 ns      1.232 ns
``cfg_clk`` ff     not recorded  0.511 ns      0.901 ns      0.816 ns
=========== ====== ============= ============= ============= =============

Power and area of release 4.1 against release 4.0 (``power_against_4.0.tsv``, ``area_against_4.0.tsv``):

=============================== =========== =========== ========
figure                          release 4.0 release 4.1 change
=============================== =========== =========== ========
partition ``power_mw``          9.544 mW    9.544 mW    0.0%
top's own logic                 20.651 mW   20.624 mW   -0.1%
whole block ``power_mw``        112.66 mW   112.63 mW   -0.0%
top die area                    2,446,499   2,446,499   0.0%
                                um2         um2
=============================== =========== =========== ========


Release 4.2
-----------

Release 4.2 is ``hsr_top_100mhz_compact`` with its routed ECO's repair aimed at 0.25 ns of setup at ss and at loads 10% under their limits (Specification, section Release 4.0: compact top, Clock and closure). Function, netlists, route stage, partition, pins, pin orders, constraint sets, port budgets and spare islands are those of release 4.1, so the chip's constraints and floorplan need no change. ``make handoff-compact HANDOFF_RUN=<name>`` writes its package, with its pins, ``power_against_4.0.tsv`` and ``area_against_4.0.tsv`` against release 4.0. Its pins keep edge, layer, order and position against release 4.0 (run handoff-release42-41, no difference in ``pins_against_4.0.tsv``).

The arrival at each clock's reference register, late with the 5% derate (``make handoff-arrival-compact`` on the package of run release42-1), is reported for the chip's tree and not held.

=========== ====== ============= ============= =============
clock       corner release 4.0   release 4.1   release 4.2
=========== ====== ============= ============= =============
``clk``     ss     4.259 ns      4.571 ns      4.584 ns
``clk``     tt     2.333 ns      2.504 ns      2.511 ns
``clk``     ff     1.546 ns      1.656 ns      1.660 ns
``cfg_clk`` ss     2.450 ns      2.259 ns      2.259 ns
``cfg_clk`` tt     1.348 ns      1.232 ns      1.232 ns
``cfg_clk`` ff     0.901 ns      0.816 ns      0.816 ns
=========== ====== ============= ============= =============

Power and area of release 4.2 against release 4.0 (``power_against_4.0.tsv``, ``area_against_4.0.tsv``):

=============================== =========== =========== ========
figure                          release 4.0 release 4.2 change
=============================== =========== =========== ========
partition ``power_mw``          9.544 mW    9.544 mW    0.0%
top's own logic                 20.651 mW   20.630 mW   -0.1%
whole block ``power_mw``        112.66 mW   112.64 mW   -0.0%
top die area                    2,446,499   2,446,499   0.0%
                                um2         um2
=============================== =========== =========== ========


Pin orders
----------

Each bus is placed in ascending bit order, from west to east on the north edge and from south to north on the west and east edges. The pass-through bus enters on the west edge and leaves on the east edge on met3, and ``pt_out[i]`` is at the same height as ``pt_in[i]``, at the top and in each partition, so each bit runs straight across the block. The chains of each partition stand over it on the north edge, each ``scan_in`` beside its ``scan_out``, and the top chains are spread along the edge over the columns in which they are stitched. The tables below are generated by ``scripts/pin_orders.py`` from the final DEFs of both levels and are rewritten with ``make pin-orders``.

.. include:: pin_orders.rst
