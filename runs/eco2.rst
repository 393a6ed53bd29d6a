Metal-only ECO: CTRL lock, release 2.2
======================================

Release 2.2 adds LOCK, CTRL bit 2, to the routed grade top of release 2.1 in the metal and via layers alone (Specification, section Release 2.2: CTRL lock; Interface, section Register port). The grade partition is that of release 2.1. This record gives the plan as built, the runs that shaped the ECO stage, the results against release 2.1 (run release21-2) and release 2.2 itself. Every run has a row in ``runs/runs.rst``.

Plan as built
-------------

- ``eco/eco2.patch`` adds the ``lock`` register to ``hsr_regs``, LOCK to the model and a lock run to the bench. The lock cases run at the end of the bench's ``registers`` run, since the sign-off allows a bench twelve runs and the bench has twelve; ``+test=lock`` runs them alone. One write of the existing registers test changes from 0xFFFFFFFC to 0xFFFFFFF8, which would otherwise lock the check off and break that test's later expected values.
- ``make eco2`` starts from the release 2.1 top after its sums match those of record Spare cells, release 2.1, edits the netlist by query, proves it before routing, routes the changed nets with every other net held, splices the new shapes into the start's DEF and finishes to GDS and views. The stage scripts are ``flow/stages/metal_eco.tcl``, ``metal_eco_route.tcl`` and ``metal_eco_final.tcl`` with ``flow/hsr_top_eco2/eco.tcl``, and the splice is ``scripts/def_splice.py``.
- The change uses eight spares of island ``b4`` (the control strip's north row, 140 um from ``check_enable``): the flop ``spare_b4_ff_0`` as LOCK, ``inv_0``, ``inv_2``, ``o21ai_0`` for LOCK's next state, ``nor2_0`` and ``mux2_0`` for ``check_enable``, and ``a21oi_0`` and ``inv_3`` for read data bit 2. Island ``b4`` holds the read data gates too, because the wire to ``core_rdata[2]``'s driver comes out shorter from it (1,055 um estimated in all, against 1,562 um with the read gates on ``b3``).
- Synthesis kept the inverted CTRL write term as ``u_regs/_607_`` (a ``nand3_1`` of ``access``, ``select[0]`` and the held write flag), which the stage finds by the registers behind its inputs, and the LOCK gates take it from its repair buffer's net ``net42335``.

The change list, written by the stage (``build/pnr/hsr_top_eco2/eco/used_spares.tsv`` and ``nets.tsv``):

========================= ========= ======================================== =================================================
net                       change    layers in release 2.1                    new pins
========================= ========= ======================================== =================================================
``eco_lock_next``         new       --                                       ``o21ai_0/Y``, ``ff_0/D``
``eco_lock_n``            new       --                                       ``inv_2/Y``, ``o21ai_0/B1``
``eco_write_bit_n``       new       --                                       ``inv_0/Y``, ``o21ai_0/A2``
``eco_write_unlocked``    new       --                                       ``nor2_0/Y``, ``mux2_0/S``
``eco_check_enable_next`` new       --                                       ``mux2_0/X``, ``check_enable``'s D
``eco_read_bit_n``        new       --                                       ``a21oi_0/Y``, ``inv_3/A``
``eco_read_bit_next``     new       --                                       ``inv_3/Y``, ``core_rdata[2]``'s D
``spare_b4_ff_0__scan_q`` branch    mcon, met1, met2, via                    LOCK: ``inv_2/A``, ``nor2_0/B``, ``a21oi_0/A2``
``net42335``              branch    mcon to met3                             write term: ``o21ai_0/A1``, ``nor2_0/A``
``net40252``              branch    mcon to met3                             ``access_wdata[2]``: ``inv_0/A``
``net40247``              branch    mcon to met4                             ``access_wdata[0]``: ``mux2_0/A1``
``_1187_``                branch    mcon, met1, met2, via                    ``check_enable``'s Q: ``mux2_0/A0``
``net41102``              branch    mcon to met4                             ``select[0]``: ``a21oi_0/A1``
``net43765``              branch    mcon, met1, met2, via                    core reset: ``ff_0/RESET_B``
``net43040``              rerouted  mcon to met3                             old read data bit 2: ``a21oi_0/B1``
``spare_b4_lo``           rerouted  mcon, met1, met2, via                    seven inputs cut
``spare_b4_hi``           rerouted  mcon, met1, met2, via                    ``ff_0/RESET_B`` cut
``u_regs/_284_``          unloaded  mcon, met1, met2, via                    none; the ``o22a_1`` stays without a load
========================= ========= ======================================== =================================================

"mcon to met3" stands for mcon, met1, via, met2, via2 and met3, and "mcon to met4" adds via3 and met4, which those two nets keep as they were.

Runs
----

The trial runs are ``make eco2`` in the work tree, each from the same start (``make eco2-start-check`` passed every time), followed where named by a sign-off run of ``hsr_top_100mhz_eco2``.

=================== ============================================================================================================
run                 outcome
=================== ============================================================================================================
eco2-synth-1        ``make synth-eco2``: 6,846 cells (6,899 in release 2.1, whose netlist came from the same script), estimate -1.395 ns against -1.165 ns, as both releases' layouts meet the period
eco2-bench-1        ``signoff run --only design,bench,coverage,mutants``: bench passes, ``bench_lock_checks`` 46, lines 99.719%, branches 99.163%, mutants 28 of 30 and 20 of 20 in control logic, the same survivors as the grade top
eco2-try-1          first ECO: lock on ``b4``, read data on ``b3``, every join at the nearest copy; routed clean, flow setup +0.204 ns
eco2-so-1           sign-off on eco2-try-1: the frozen check could not read the start database (the sign-off's reader takes an older schema), and ``select[0]``'s flop drove a 260 um branch to ``b3`` at 1.121 ns and LOCK's flop one at 1.030 ns, over the 0.5 ns limit
eco2-try-2          read data island chosen with the lock island among the candidates, costed from ``core_rdata[2]``'s driver: both groups on ``b4``
eco2-so-2           the frozen check with the six layers that may change failed on each of them: the table holds unchanged what it names. The ``nand3_1`` of the write term drove its branch at 0.625 ns
eco2-frozen-1       ``[frozen]`` layers li1, via3, met4, via4, met5: li1 failed on the enclosure of every new contact
eco2-frozen-2       layers via3, met4, via4, met5: passed, no cell added, removed, resized or moved
eco2-try-3          copy of the strongest driver within 50 um: the write term from its repair buffer; ``check_enable``'s ``o22a_1`` then drove the 140 um wire to the hold mux at 0.53 ns
eco2-try-4          hold mux on the island nearest ``check_enable`` (``a4``): the ``o22a_1`` at 0.62 ns on a 173 um route, LOCK to ``a4`` at 0.55 ns
eco2-try-5          ``check_enable``'s whole next state in the mux at D, selected by the write term gated by LOCK: the flow's slew report clean
eco2-so-3           sign-off on eco2-try-5: ``mux2_0/A1`` at 0.553 ns, on the far end of ``access_wdata[0]``'s 600 um ``clkbuf_16`` net
eco2-try-6          copy with the least wire from its driver per unit of drive: ``access_wdata[0]`` from its last buffer; its branch net gained 452 um for an expected 108 um, because the router drew the net's met4 parts again on met3
eco2-try-7          met4 a routing layer without capacity in the scratch session: the router drew a branch on met4, which the splice refused
eco2-try-8          branch nets' wires as their own fixed shapes: the router found no access to 14 of their old pins (DRT-0073)
eco2-try-9          the splice keeps only the shortest run of added shapes from each new pin to the old wiring; flow clean
eco2-so-4           sign-off on eco2-try-9: six branch nets had partial parasitics, since each branch began at the via above its new contact; stopped once the splice was fixed, since its layout was then replaced
eco2-try-10         each branch starts at the new pin's contact; flow clean, setup +0.203 ns and hold +0.052 ns
eco2-so-5           every check but lvs passed; lvs stopped since the grade partition had not been signed off in this build folder
part-grade-so-22    ``signoff run signoff/hsr_part_100mhz.toml`` in the work tree: SIGNOFF PASS, 29 checks, equal to release 2.1's
eco2-so-6           sign-off of eco2-try-10 after part-grade-so-22: see Results
=================== ============================================================================================================

Results against release 2.1
---------------------------

Figures of release 2.1 are those of run release21-2; figures of release 2.2 those of eco2-so-6 and of the ECO'd top's own checks on the layout of eco2-try-10 (runs eco2-own-1, eco2-flat-1, eco2-worst-1, eco2-spare-1, eco2-masks-1), and the release run repeats them (section Release 2.2).

================================== ================= =================
figure                             2.1               2.2
================================== ================= =================
top setup / hold (sign-off)        +0.185 / +0.041   +0.182 / +0.041
flat setup at ss / hold at ff      +0.205 / +0.044   +0.203 / +0.044
flat hold at ss                    +0.288            +0.288
clock insertion at ss              4.512             4.517
skew at ss / ff                    0.460 / 0.140     0.461 / 0.140
boundary pairs at ss / ff          0.070 / 0.039     0.071 / 0.039
top power                          113.05 mW         113.05 mW
port bits below zero (budgets)     0                 0
LOCK's D setup at ss / hold at ff  --                +6.952 / +0.323
``check_enable``'s D               --                +5.753 / +0.479
``core_rdata[2]``'s D              --                +4.052 / +0.335
================================== ================= =================

No figure moved by more than 5 ps (the top's setup at sign-off by 3 ps, on the loader's product adder of release 2.1). The slacks of the three changed end points are from the flow's final timing on the extracted layout.

Masks
~~~~~

The layer comparison of the two GDS streams (``make eco2-masks``, run eco2-masks-1, 86 s) found changes on exactly the six layers, and none elsewhere:

========= ================ ==================
mask      shape count      XOR area
========= ================ ==================
mcon      +6               0.52 um2
met1      +27              21.04 um2
via       +19              0.97 um2
met2      +115             58.63 um2
via2      +46              2.00 um2
met3      +80              254.12 um2
========= ================ ==================

li1 holds six more shapes, the enclosures of the new contacts, which lie inside the spare pins' li1, so its mask is unchanged (XOR 0). Via3, met4, via4, met5 and every front-end layer are unchanged.

Checks
~~~~~~

- ``make eco2-equiv``: the edited netlist equals the resynthesized patched top, 8,878 points proved, none open, before routing; the final netlist likewise. ``make eco2-bad-equiv`` finds the moved select.
- ``make spare-check-eco2``: 8 used and 712 free spares at the top, every listed pin on its net, the used flop in its chain at its place; the four bad lists fail with their own messages (run eco2-checks-1).
- ``make eco2-bad-start`` stops on a changed DEF, ``make eco2-bad-lock`` fails the bench on a copy whose CTRL write ignores the lock, and ``make gds-layers-bad-input`` fails on met4, li1 and a met4 label and passes on met2.
- The own checks of the ECO'd top passed (run eco2-own-1: scan shift through every chain, four-state check, pass-through latency 6 cycles), and the FAULT clear bench passes on the patched copy (91 cases).

Release 2.2
-----------

Run release22-1 is ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of b795092 with an empty build folder: 57 min 40 s, exit 0, no check failed.

- SIGNOFF PASS for ``hsr_part`` (27 checks), ``hsr_top`` (29), ``hsr_top_eco1`` (30), ``hsr_part_100mhz`` (27), ``hsr_top_100mhz`` (29) and ``hsr_top_100mhz_eco2`` (30), the grade levels in ``func`` and ``shift``. The lock check is not applicable in a clone without the lock beside it; from the work tree it passed (run lock22-1).
- The own checks of all four tops, the spare-cell checks, flat timing, the budget and worst-path records, the floorplan checks, the masks that changed and the ECO checks' bad inputs passed.
- The DEF, netlists and SPEF of releases 1.0, 1.1 and 2.1 (20 files) equal by SHA-256 those of release21-2, and the grade top matches the sums that the ECO stage checks. The regenerated records of the earlier releases differ from those of release21-2 in their dates alone. The ECO'd top's DEF and netlist equal those of the trial run eco2-try-10, so every figure above holds for the release, and ``runs/signoff.csv`` gains the rows of ``hsr_top_100mhz_eco2``.
- ``make release20-layouts`` built release 2.0 from 0f6b09e in the same clone (run release20-rebuild-4, 11 min 46 s), equal by SHA-256 to its build in release21-2.
- CI passed on a clean clone of b795092 with an empty HOME (run ci-18: 18 passed, 0 failed, 12 min 47 s on 4 threads), with the patched copy's bench, coverage and mutants and ``make eco2-bad-lock``. Run ci-19 on 17fec79, the commit that names release 2.2, passed the same 18 checks in 11 min 17 s on 8 threads; the commits after it change records and README text alone.
The sign-off of the ECO'd top in release22-1, in short (the frozen check with ``-v`` from run eco2-frozen-2 on the same layout):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 44 s
   PASS  crossings    6 of 6 items passed, 49 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  frozen       11 of 11 items passed, 65 s
   PASS  electrical   19 of 19 items passed, 80 s
   PASS  slack        42 of 42 items passed, 81 s
   PASS  lvs          11 of 11 items passed, 290 s
   PASS  drc          3 of 3 items passed, 511 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS hsr_top_100mhz_eco2: 30 passed; not applicable: lock, rebuilt, faults, record

   pass ports, pins, pin_order, outline, placement, clock_tree, base_layers: 0 changes
   pass layer/via3, layer/met4, layer/via4, layer/met5: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=18

- ``signoff run signoff/hsr_top_100mhz_eco2.toml --release`` passed on the layouts of release22-1 (run top-eco2-release22-1, 31 checks, the record among them).
- ``make handoff-eco2`` (run handoff-release22-1) wrote 47 files: the 44 of release 2.1's package and the ECO's change list, touched nets and masks. The pins, straps, partition placement and pin orders of both levels show no difference against release 2.1, ``make handoff-arrival-eco2`` gave the arrivals in Integration, section Release 2.2, and ``make handoff-bad-inputs-eco2`` failed each of its 12 bad inputs with its own message.

Not done or not checked
-----------------------

- The plan's hold mux with LOCK at its select and the old next-state gate at its other input could not meet the slew limit; the mux takes the whole next state instead, and the ``o22a_1`` of synthesis stays without a load (Specification, section Release 2.2: CTRL lock).
- Sign-off's ``[frozen]`` table names the layers that it holds, so it names via3 to met5 and not the six that may change as the plan says. li1 is held by the GDS comparison, not by the table.
- The scratch routing draws again on met3 the met4 parts of a net that gains a branch; the splice leaves those copies out and keeps the shortest run from each new pin. Where a branch meets the redrawn copy rather than the old wires, part of the copy stays as a second path of the same net (eco2-try-10: 11 elements on ``net40247`` for a 108 um branch).
- The equivalence proof before routing runs without the checker's pulse rule (two clocks and unpaired spare flops stop it undecided), so glitches on clocks and resets are not looked for, and the antenna diodes are left out as cells that only load a net.
- No drawn mutant lands in the lock logic. Fifteen hand-made mutants of it were all caught by the lock and registers runs, outside the repository.
- The lock run uses seed 1 and whole accesses, so the edge at which LOCK takes effect is checked across accesses, not within one.
