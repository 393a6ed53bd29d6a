Full sign-off of both levels
============================

Runs part-signoff-2 and top-signoff-1 are the first full sign-off of both levels on one set of databases, those that the layout flow built at 027e94b. They were started one after the other with ``signoff run signoff/hsr_part.toml -j 8 --record`` (2 min 37 s) and ``signoff run signoff/hsr_top.toml -j 8 --record`` (7 min 0 s). The work tree held the bench's eleventh run, ``+test=planes``, which the top's run listed and the partition's did not. The flat timing of the same databases is run flat-2. The project's own checks, which ``make signoff`` runs as well, were not run on these databases. Their last run, on 2026-12-22 at 23:24, predates them.

Both levels fail, and neither is signed off:

.. code-block:: text

   SIGNOFF FAIL hsr_part (not signed off): 26 passed; failed: gatesim
   SIGNOFF FAIL hsr_top (not signed off): 26 passed; failed: mutants, gatesim, lvs, levels

Every run of the bench passed on the RTL at both levels, and so did timing, electrical checks, routing, antenna, DRC, equivalence and IR drop. These failures remain:

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed
         fail synth/test=workload: fails from ones: BENCH FAIL, after: ERROR at 144.000 ns (workload):
         output beat with no tile expected (res_first 0, res_tile 1fff, res_data 800800800800)
   FAIL  mutants      2 of 3 items passed
         fail pending/*: nothing fails under the pending row hsr_top:mutants: remove the row
   FAIL  lvs          9 of 10 items passed
         fail gds/macros: 1 macros differ from their own GDS files: sky130_sram_1kbyte_1rw1r_32x256_8
   FAIL  levels       0 of 1 items passed
         fail hsr_part: build/signoff/hsr_part/report.json says FAIL

The gate-level runs fail only from the all-ones start state, in every run of the bench and on both netlists, while the seeded random starts pass. The partition's runs fail the same way at 156 ns. The committed bench arms its output checks at its sixth ``clk`` cycle, about 66 ns, but drives the first reset only after four ``cfg_clk`` periods, about 160 ns. Until that reset the design runs from its all-ones state, the merger raises ``res_valid``, and the bench sees a beat that no tile explains. The specification does not say what the outputs show before the first reset, so the check is outside the contract. The fix belongs in the bench, which should arm its output checks only once a reset has reached the core, and Interface should state that the outputs carry no information before the first reset. No run has shown such a fix yet.

The mutant check itself passes at the top, with 28 of 30 caught, so the pending row that listed the earlier miss has to go (record Mutant survivors). The LVS check finds that the SRAM cell in the merged GDS differs from the kit's GDS file of the macro, which has not been diagnosed. The levels check fails only because the partition fails.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hsr_part``
     - ``hsr_top``
   * - checks passed, failed
     - 26, 1
     - 26, 4
   * - setup at ss, func
     - +0.583 ns
     - +0.192 ns
   * - hold at ff, func and shift
     - +0.094 ns
     - +0.045 ns
   * - mean clock arrival at the port registers, ss
     - 2.210 ns
     - 4.158 ns
   * - port register skew at ss, limit
     - 0.054 ns, 0.3 ns
     - 0.158 ns, 0.5 ns
   * - router violations, DRC violations
     - 0, 0
     - 0, 0
   * - lines and branches covered
     - 100%, 100%
     - 99.7%, 99.0%
   * - mutants caught
     - 26 of 30
     - 28 of 30
   * - power, workload at tt
     - 7.10 mW
     - 86.5 mW, the SRAMs and partitions included, an estimate
   * - static IR drop, VGND and VPWR, share
     - 0.033% and 0.032%, 1%
     - 0.099% and 0.081%, 2%, an estimate
   * - die area, placed cells, utilization
     - 201,779 um2, 7,883, 57.1%
     - 2,608,711 um2, 10,782, 66.9%

Both runs wrote their figures into the sign-off record with ``--record``, 15 for the partition and 16 for the top. The DRC runs checked no density. The top was timed with the partition's Liberty views, and paths through the SRAMs rest on their typical-only Liberty. The boundary clock pairs, which the sign-off command does not check, miss their target at ss in run flat-2.

Runs part-signoff-4 and top-signoff-3, on the layouts of 19e159d, give SIGNOFF PASS at both levels. Between them and the failing runs, the GDS merge was made to take the SRAM's drawn layout (its LEF has no FOREIGN line, so the reader had drawn the macro from its LEF, which LVS found), the bench's clocks were made to start once both resets have fallen, the planes run was added, and the top's clock tuning was given per-group buffers and a slew bound.

.. code-block:: text

   SIGNOFF PASS hsr_part: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS hsr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=================== ================ ================
figure              top-signoff-1    top-signoff-3
=================== ================ ================
checks failed       4                0
setup at ss         +0.192 ns        +0.182 ns
hold at ff          +0.045 ns        +0.055 ns
clock pin slew, tt  not reached      134.16 ps
IR drop             0.099%           0.104%
=================== ================ ================
