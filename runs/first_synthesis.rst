First synthesis and lane count
==============================

Run synth-1 synthesized both levels with ``make synth`` from the RTL of 145cc63, at the planned eight lanes, against the ss Liberty and the functional constraints. The partition was synthesized alone and the top with the partitions and SRAMs as black boxes. Its summaries read as follows.

.. code-block:: text

   hsr_part   cells 6347   flops 2474   clock_gates 47   worst_slack -0.677   total_slack -16.602
   hsr_top    cells 5275   flops 2699   clock_gates 52   macros 8   worst_slack -2.850   total_slack -82.865

The slack figures are taken with ideal clocks and wires by fanout alone, before any repair. Synthesis also estimates the layout, wires, clock tree and port buffers included, and by that estimate both levels meet the 12.0 ns clock, the partition with 0.03 ns and the top with 0.008 ns to spare. The placed and routed runs later met the clock at both levels (runs top-route-1, part-signoff-2).

The top's 5,275 cells include the four SRAM macros and the four partition instances, which leaves 5,267 standard cells and 74,595 um2 of them. The block therefore comes to 4 x 6,347 + 5,267 = 30,655 standard cells, against the plan's 74,000.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - run synth-1
   * - partition cells
     - 16,000
     - 6,347
   * - partition flops
     - about 2,700
     - 2,474
   * - top cells, own
     - 10,000
     - 5,267
   * - top flops, own
     - not planned
     - 2,699
   * - partition outline
     - 640 x 640 um
     - 491.28 x 410.72 um, sized from this run

The lane count is the only size parameter, and it is allowed from 4 to 8. Even at 8 the partition is far under the planned 16,000 cells, so LANES stays at 8 and the cell count stands as it is. No logic was added to reach the planned size, and the outline was sized from these counts at a starting utilization of about 50% (51.6% at the floorplan).

The synthesis script was committed only later, in 2e74ecd, and gave the same counts there. The counts were unchanged by c0efad6, whose added registers feed assertions alone and leave no cells.
