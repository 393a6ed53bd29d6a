Core reset and shift-mode mend
==============================

Three defects of release 1.0's RTL stood in every release up to 4.0: the
register bridge lost or repeated accesses that a minimum core reset met,
the loader took a link beat in the cycle after the core reset had reached
it, and the units' assertions fired in shift mode. They are mended in
``rtl/``, ``eco/eco1.patch`` and ``grade/grade100.patch`` (Specification,
sections Register file and bridge, and Clocks, resets and modes), and the
current top of each line is laid out again: ``hsr_top_eco1`` of the
83.3 MHz design as release 1.2, on ``hsr_top`` laid out again from the
mended RTL, and ``hsr_top_100mhz_compact`` of the grade as release 4.1. The
partitions keep their layouts.

Defects and causes
------------------

Register bridge. The core half of the four-phase handshake (the request
synchronizer and the acknowledge) was cleared by the core reset. An
acknowledge raised in the cycles before a minimum core reset (4 ``clk``
cycles, 40 or 48 ns) reached the core became a pulse of one to four
cycles, which the port's two-flop synchronizer on ``cfg_clk`` (80 ns)
caught or not. A caught pulse completed the access although the reset had
undone it, and a missed one let the core, which still saw the request
after the reset, carry the access out again and reload ``core_rdata``
while the port loaded ``cfg_rdata`` from it. Writes acknowledged after the
reset were lost, reads returned the value from before it, and at 10.0 ns
``cfg_rdata`` was loaded 0.5 ns after ``core_rdata`` changed.

Loader. ``prim_ready`` took the core reset as data, while every other flop
of the loader was cleared by it, so ``prim_ready`` fell one edge later than
the loader's state and the beat offered in that cycle was transferred and
dropped. The grade's loader, whose ``prim_ready`` counts the beats in
flight, had the same lag.

Assertions. ``scan_mode`` holds every reset inactive and ``scan_en`` opens
every clock gate, so in RTL simulation every gated register loads in each
shift cycle, while the assertions were disabled only by the reset and
their arming counter.

Mend
----

The bridge's handshake is reset by the register port reset, which reaches
the core side through a synchronizer of its own on ``clk``
(``u_port_reset_sync``), and the core carries an access out only outside
its reset. ``core_void``, set by every core reset and cleared when an access
is carried out, goes into ``cfg_ack`` alone on the edge that takes the
synchronized acknowledge. Where it is set the port does not acknowledge,
drops its request and asks again once the acknowledge has fallen. The
stale-acknowledge wait after a request drop is gone, since the core side no
longer leaves reset with a request pending. ``prim_ready`` is cleared with
the loader's flops. The seven units with assertions disarm them while
``scan_en`` is high and arm them again after a core reset held for four
cycles. ``hsr_watchdog`` takes ``scan_en`` for this.

Synthesis of both partitions gives netlists equal by SHA-256 to those of
the commit before (``hsr_part.v`` db87ff072fc8, the grade's 58f18da1c6c2),
and their layouts came out equal to release 1.0's and release 4.0's
(``hsr_part`` 5_final.def 0417b207a2dd856f, as Pin orders names it;
``hsr_part_100mhz_compact`` 2148059d918e7944, as built from 90ad095 by
``make release40-layouts``). Sign-off's equivalence and RTL checks of both
partitions pass against the mended RTL, and ``make equiv-part`` and
``make equiv-part-compact`` prove the placed partitions against it.

Tests
-----

``make reset-tests`` runs three own benches on the 1.1 copy at 12.0 ns and
the grade's copy at 10.0 ns, and ``make reset-tests-bad`` runs them on the
copies with each defect put back and with five hand-made faults, where each
must fail.

============== ============================================ ========================== ==========
test           before the mend, 1.1 copy and grade copy     after the mend             bad inputs
============== ============================================ ========================== ==========
reset-access   679 of 1,450 and 630 of 1,210 accesses met   none of either fails       6 of 6
               by a reset fail (acknowledged in reset 480   (678 and 360 acknowledged  fail
               and 400, outcome 199 and 190, ``cfg_rdata``  before the reset, 772 and
               loaded as ``core_rdata`` changed 0 and 50)   850 after)
reset-link     a beat taken in reset after 27 of 72 and     none; 312 and 264 tiles    6 of 6
               23 of 60 resets                              checked                    fail
shift-assert   every seed fails, 12 to 24 failed            none; 29 to 30 tiles       22 of 22
               assertions (``u_drain``, ``u_merger``,       checked after the shift    fail
               ``u_setup``)
============== ============================================ ========================== ==========

The first shift-mode test caught the mend of ``hsr_drain`` and
``hsr_merger`` alone, since the other units' assertions did not fire in an
RTL shift without the scan chains. The test now breaks each assertion in
turn while ``scan_en`` is high, by forcing the signals that it reads for
four cycles (17 assertions on the 1.1 copy, 20 on the grade's), and the
shift-mode mend taken out of any one unit makes it fail on every seed on
both copies. The same breaks after the reset that ends shift mode must each
fire (bad input ``broken_after_shift``), so the assertions still check
functional operation. ``make reset-tests-bad`` runs 34 bad inputs. The test
cannot tell the ``scan_en`` term of ``disable iff`` from the ``scan_en``
clear of the arming flag, since either alone keeps the breaks quiet; the
clear matters only for the edges between ``scan_en`` falling and the core
reset reaching a unit, where no break is held.

Layout
------

83.3 MHz design. ``hsr_top`` is laid out again from the mended RTL, and
the functional ECO of the tile signature runs on it as before. The moved
placement left u_part1's boundary groups 0.117 ns early at ss (flat pairs
0.113 ns against 0.100), so the routed ECO of ``hsr_top`` now tunes with the
grade's clock and delay buffers and again where pairs miss 0.09 ns (flat
pairs 0.068 ns). The functional ECO stopped four times on the new start:

=============================================== ==================================================
stop                                            fix
=============================================== ==================================================
net33421 over a new cell not in the design      nets removed with their cone are skipped
signature gates on a branch 880 um away, leaf   a branch must stand within 400 um of the gate
at 0.46 ns of slew, loader setup -0.068 ns
new ``nor4_1`` at 0.51 ns after repair          new drivers over the slew margin take the next
                                                drive in each round
scan enable buffer at 0.467 ns after the pair   two more repair rounds after the pair tuning
tuning's routes
u_part2 and u_part3 pairs at -0.101 and         a partition whose pairs miss 0.092 ns is tuned at
-0.107 ns after the patch's routes              its clock pin in the first of those rounds
=============================================== ==================================================

Grade. ``hsr_top_100mhz_compact`` is laid out with release 4.0's settings
on the mended netlist, with no change of flow.

Results
-------

On a clean clone of 52ca01f, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
(run release41-1, 58 min 46 s) gave SIGNOFF PASS for ``hsr_part`` (27
checks), ``hsr_top`` (29), ``hsr_top_eco1`` (30, its frozen check among
them), ``hsr_part_100mhz_compact`` (27) and ``hsr_top_100mhz_compact`` (29).
Release 4.0, built and signed off from 90ad095 in the same run, gave SIGNOFF
PASS at both levels with its own recorded figures, and its DEFs equal those
of the earlier build. Every own check passed but the partition's
port-register spread (0.065 ns against 0.05, the listed miss of release 4.0
on the same partition), so ``make signoff`` ended with exit status 2.

============================== ==================== ====================
figure                         release 1.1          release 1.2
============================== ==================== ====================
top setup at ss, hold at ff    +0.156, +0.042 ns    +0.079, +0.013 ns
flat setup at ss, hold at ff   +0.063, +0.040 ns    +0.007, +0.009 ns
insertion, skew ss and ff      4.282; 0.566, 0.168  4.355; 0.443, 0.147
boundary pairs ss and ff       0.092, 0.051 ns      0.097, 0.062 ns
power, whole block             88.45 mW             88.55 mW
cells added, removed, changed  1,923, 4, 0          1,793, 8, 1
============================== ==================== ====================

``hsr_top`` itself signs off at +0.200 and +0.049 ns, flat +0.117 and
+0.035 ns, pairs within 0.068 ns.

============================== ==================== ====================
figure                         release 4.0          release 4.1
============================== ==================== ====================
top setup at ss, hold at ff    +0.236, +0.006 ns    +0.288, +0.019 ns
flat setup at ss, hold at ff   +0.196, +0.041 ns    +0.084, +0.036 ns
``res_ready`` paths, flat      +1.590, +1.383 ns    +0.924, +0.530 ns
insertion, skew ss and ff      4.731; 0.691, 0.213  4.895; 0.555, 0.211
boundary pairs ss and ff       0.064, 0.037 ns      0.074, 0.043 ns
top's own logic, whole block   20.651, 112.66 mW    20.624, 112.63 mW
clock slew, IR drop            131.4 ps, 0.122%     120.4 ps, 0.129%
spare distances at the top     176.9, 170.2 um      179.7, 170.2 um
============================== ==================== ====================

The grade's flat setup now ends on the register file's parity error counter
(``u_regs/parity_errors[2]`` to ``[31]``), 0.119 ns short of the target of
+0.203 ns that release 4.0 also missed. The 83.3 MHz ECO'd top keeps 7 ps of
flat setup on the loader's product path (``tile_x[3]`` to ``product_z[17]``),
whose launch clock arrives about 0.56 ns after its capture clock at ss.

Not run or not checked: the reset tests in the gate-level netlists, where
a core reset meeting the ``cfg_clk`` edge that takes the acknowledge would
show; the shift-mode test with the mend of each unit taken out alone beyond
the probe above; Verilator runs of the three new benches.
