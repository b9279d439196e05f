Releases
========

Caserta-UMVE is released as the flat hard block ``umve`` on ASAP7, in one L-shaped outline with one set of pins.
Releases 1.0 to 1.2 run at 1.0 GHz, and from release 1.3 on the block is a 1.1 GHz speed grade timed at 0.909 ns.
Release 1.5 adds the derivative ``umve_w256`` with four 256x256 plane banks, release 1.6 adds STALLED to both levels in the metal layers alone, release 1.7 carries STALLED in the sources, and release 1.8 mends the APB registers' handling of the resets.
A release is signed off by a whole sign-off run, ``make signoff`` from a clean checkout of its build commit with an empty build folder, and only SIGNOFF PASS from the ``signoff`` command counts.
The README tells you how to rebuild each release, and the open points of each are in ``doc/open_points.rst``.

Release 1.8
-----------

Release 1.8 mends four faults of release 1.7 around the two resets, at both levels, and lays both levels out anew from the mended RTL.
None of them changed a search result.

- The first reads of ``STATUS`` after an APB reset returned IDLE 0, because IDLE's synchronizer was cleared by the APB reset. It now runs without reset.
- An access whose setup phase ended at the edge at which an APB reset takes effect still completed, since the port's registers cleared one edge later. The port is now gated with the synchronized APB reset, and a write takes effect only in an access phase that the port answers, so a write held across an APB reset no longer takes effect afterwards.
- An error event just after a core reset shorter than a few ``pclk`` cycles could be lost, because the two sides of the error handshake left the reset at different times. CORE_RESET's flag is now held until the APB side has seen it, so CORE_RESET shows every core reset, and the core side of both handshakes leaves the reset only after the APB side has. A counter read after a short core reset no longer returns a count from before it.
- The assertion ``first_candidate_after_three_cycles`` fired after a short core reset at a CU's start and stopped the simulation. It and ``array_copy_outside_search`` now require the sampled reset low over the cycles that they look back to.

``REVISION`` still reads 0x0000_0102, since the function described in the interface description is unchanged, and the interface description lists where releases 1.6 and 1.7 depart from it.
The unit test of the APB registers covers each fault and the stability of the two handshakes' data, ``make apb-unit-broken`` runs it on 14 broken copies, and the reset test at the top level (``make reset-top``) runs in CI.
The views' comparison lets shift mode's input setup arcs be up to 12 ps tighter than the block, because with ``scan_en`` held high the model writer takes a scan flop's worst D setup arc (``runs/reset-1.rst``).
No ECO or metal change of release 1.7 is carried, so no such script stays in the tree.

Release 1.8 is built from commit 7faeda1, and its closing run ``reset-4`` (``runs/reset-4.rst``), ``make signoff`` from a clean checkout with an empty build folder, gave SIGNOFF PASS at both levels at 0.909 ns with every goal met and every project check passing.
Its final DEFs are byte for byte those of the development run ``reset-1`` (``runs/reset-1.rst``), and ``signoff run signoff/LEVEL.toml --release`` passed on both levels' layouts.
The closing runs ``reset-2`` (commit 0aca3e8) and ``reset-3`` (8664cb8) built the same DEFs and signed the derivative off, but failed at the grade's planted-fault check, because every equivalence search of its clean run ended without an answer, three and then six (``runs/reset-2.rst``, ``runs/reset-3.rst``).
The search loses its answer when its threads are slowed by runs beside it, and the check now takes the synthesis stages as hints, with which it proved the netlist in every run.

===============================  ==================  ================  ================
Figure                           Goal                ``umve_1100``     ``umve_w256``
===============================  ==================  ================  ================
Workload power at TT             86.2 mW; 79.8 mW    86.041 mW         79.122 mW
Setup at SS                      at least +11.3 ps   +26.7 ps          +25.8 ps
Hold at FF                       at least +3.9 ps    +7.7 ps           +8.4 ps
Static IR drop on VDD            at most 1.43%       0.78%             0.71%
Starting utilization over the L  54%                 54.0%             53.7%
SLVT share of cells              at most 32%         17.3% of 42,906   15.4% of 42,026
Stage arrival spread             at most 136 ps      71.8 ps           59.5 ps
Bench runs, coverage             12, at least 90%    12, 99.8%, 99.7%  12, 99.8%, 99.7%
Mutants caught                   26 of 30, 14 of 20  29, 20            29, 20
DRC, LVS, router markers         none                0, pass, 0        0, pass, 0
===============================  ==================  ================  ================

The goals are release 1.7's, and each of its figures is in the table below.
The mutant that the locked testbench misses at both levels is the handshake's take held in reset, which the unit test catches.

Release 1.7
-----------

Release 1.7 moves release 1.6's change in metal into the RTL sources of both levels.
STALLED is bit 2 of ``STATUS``, and ``REVISION`` reads 0x0000_0102.
The grade ``umve_1100`` (1.1 GHz, eight 256x128 plane banks) and the derivative ``umve_w256`` (four 256x256 plane banks) are laid out anew on new base layers.
The metal configurations ``umve_1100_metal`` and ``umve_w256_metal`` leave the tree with ``eco/`` and ``Makefile.eco``.
Release 1.6 is rebuilt from its own commit 551d1f9, as releases 1.0 to 1.5 are from theirs.

STATUS bit 2 reads the synchronized STALLED AND NOT the synchronized CORE_RESET.
A read that returns CORE_RESET = 1 therefore returns STALLED = 0 by logic, where release 1.6 relied on the two synchronizers being equal.

The spare cells stay 400, in 40 clusters of ten.
Each of the two APB clusters now carries two ``pclk`` scan flops in place of one and drops its AOI22 for the second, so four ``pclk`` spare flops are available to a later change in metal.

The grade's clock tree is built from a written list of SLVT buffers, as the derivative's is.
The ECO stage's power recovery undoes only the resizes on the paths of the ends that fall under its margin, where it used to undo every resize.

The locked bench is release 1.6's patched bench, which puts STALLED's cases into its twelve runs and reads ``REVISION`` 0x0000_0102.
A unit test of the APB registers, ``tests/apb_unit_tb.sv`` (``make apb-unit``), runs in CI.

Release 1.7 is built from commit 1c508fb, and its closing run ``base-2`` (``runs/base-2.rst``), ``make signoff`` from a clean checkout with an empty build folder, gave SIGNOFF PASS at both levels at 0.909 ns with every goal met and every project check passing.
Its final DEFs are byte for byte those of the development run ``base-1`` (``runs/base-1.rst``).

===============================  ==================  ================  ================
Figure                           Goal                ``umve_1100``     ``umve_w256``
===============================  ==================  ================  ================
Workload power at TT             86.2 mW; 79.8 mW    85.844 mW         79.645 mW
Setup at SS                      at least +11.3 ps   +25.1 ps          +19.8 ps
Hold at FF                       at least +3.9 ps    +6.8 ps           +8.0 ps
Static IR drop on VDD            at most 1.43%       0.80%             0.82%
Starting utilization over the L  54%                 54.0%             53.7%
SLVT share of cells              at most 32%         17.9% of 42,859   16.3% of 42,947
Stage arrival spread             at most 136 ps      80.2 ps           92.0 ps
Bench runs, coverage             12, at least 90%    12, 99.8%, 99.7%  12, 99.8%, 99.7%
Mutants caught                   26 of 30, 14 of 20  30, 20            30, 20
DRC, LVS, router markers         none                0, pass, 0        0, pass, 0
===============================  ==================  ================  ================

The period is 0.909 ns, and the setup and hold goals are release 1.3's slacks.

Release 1.6
-----------

Release 1.6 adds STALLED, bit 2 of ``STATUS``, to both levels of release 1.5 in the metal layers alone, with spare cells, because both parents' base masks were out.
STALLED tells firmware whether a result waits at the result port, as the core saw it at its last clock edge, and reaches the APB domain through a two-flop synchronizer (interface description, APB registers).
Its configurations are the metal levels ``umve_1100_metal`` and ``umve_w256_metal``, on which ``REVISION`` reads 0x0000_0102.

The change is a scripted stage on each parent's final database (``Makefile.eco`` and ``eco/`` at commit 551d1f9).
It uses 17 spare cells on each level: a control cluster's flop behind a NOR2 and a NAND2 for the core register, both ``pclk`` spare flops for the synchronizer, and nine gates of the two APB clusters for the read term.
The RTL, bench and revision changes are patches in ``eco/`` that the build applies to a copy, so the frozen sources still rebuild release 1.5 (the specification at commit 551d1f9, STALLED in metal, and ``runs/stall-1.rst``).

Release 1.6 is signed off at all four configurations by run ``stall-2``, ``make signoff`` from a clean checkout of commit 551d1f9 with an empty build folder.
It gave SIGNOFF PASS for ``signoff/umve_1100.toml``, ``signoff/umve_1100_metal.toml``, ``signoff/umve_w256.toml`` and ``signoff/umve_w256_metal.toml`` at 0.909 ns, and every project check passed on each final layout, with the mask check on the two metal levels besides.
The parents' final DEFs are byte for byte those of ``gates-4`` and ``w256-4``.
Each metal level keeps every cell, place, pin and clock-tree wire of its parent and changes only M1 to M4 and V1 to V3.
``signoff run signoff/LEVEL_metal.toml --release`` then passed on both metal levels' layouts, and a second draw of the DRC deck passed on each (``runs/stall-2.rst``).
The metal levels run the locked bench with the patch ``eco/bench.patch``, and ``tb/pending`` lists nothing.

The table gives the metal levels beside their parents, from run ``stall-2``, whose metal layouts are byte for byte those of ``stall-1``.
The parents' columns are those of release 1.5 (``w256-5``, rebuilt byte for byte by ``stall-2``).

======================================  ================  ================  ================  ================  ================
Figure                                  Goal              Grade             Grade metal       Derivative        Derivative metal
======================================  ================  ================  ================  ================  ================
Workload power at TT                    85.9 mW; 79.5 mW  85.83 mW          85.83 mW          79.44 mW          79.44 mW
Setup at SS                             at least +11.3    +24.1 ps          +24.0 ps          +23.7 ps          +20.7 ps
Hold at FF                              at least +3.9     +6.4 ps           +6.4 ps           +6.5 ps           +6.5 ps
Static IR drop on VDD                   at most 1.43%     1.34%             1.34%             0.72%             0.72%
Cells added, removed, moved, resized    0 each            -                 0, 0, 0, 0        -                 0, 0, 0, 0
Masks that differ from the parent       M1 to M4, V1-V3   -                 M1-M4, V1-V3      -                 M1-M4, V1-V3
Nets rerouted, spare cells used         -                 -, 0 of 400       36, 17 of 400     -, 0 of 400       36, 17 of 400
``REVISION``                            0x0000_0102       0x0000_0101       0x0000_0102       0x0000_0101       0x0000_0102
Bench runs, coverage of lines and       12 pass           12, 99.8%,        12, 99.8%,        12, 99.8%,        12, 99.8%,
branches                                                  99.7%             99.7%             99.7%             99.7%
Mutants caught                          30 of 30,         30, 20            30, 20            30, 20            30, 20
                                        20 of 20
======================================  ================  ================  ================  ================  ================

Build commit 551d1f9, sign-off run ``stall-2``.

Release 1.5
-----------

Release 1.5 holds two levels built from one RTL tree.
``umve_1100`` is release 1.4's grade, laid out byte for byte as before, at the power of the 1.0 GHz release 1.2 and cycle for cycle the same at its ports as releases 1.2 to 1.4.
``umve_w256`` is its derivative with four 256x256 plane banks in place of eight 256x128, five macros in all, in the same outline with the same pins and the same function, at 79.4 mW against 85.8 mW.

The derivative takes its plane memory from a list that offers a 256-word, 256-bit macro, ``fakeram7_256x256``.
Banks ``2c`` and ``2c + 1`` of the grade always take the same address and enables, so wide bank ``c`` holds both halves of a row of row class ``c``, and every other unit keeps its function and cycle (the specification's plane memory section).
The define ``UMVE_WIDE_BANKS`` of the derivative's design JSON (``designs/umve_w256.json``) chooses the banks, and ``make signoff`` builds each level in its own folder.
The derivative's north-west quadrant holds its two wide banks as a facing pair around one channel.
Its south-east banks each have a channel of their own on their west side, because with one channel for both the wires to the lanes crowded past wide bank 2 and the ECO's router left 47 markers at the L's inner corner (``runs/w256-1.rst``, ``runs/w256-3.rst``).
Its clock tree is built from a written list of SLVT buffers.
Without one, the tree builder chooses the flavour from the placed setup slack, which is what turned release 1.4's tree from RVT to SLVT (the specification's clocking section).

Release 1.5 is signed off at both levels by run ``w256-5``, ``make signoff`` from a clean checkout of commit 224f7a2 with an empty build folder.
It gave SIGNOFF PASS for ``signoff/umve_1100.toml`` and ``signoff/umve_w256.toml`` at 0.909 ns.
Every project check passed on each level's final layout (utilization over the L, SLVT, the SRAMs' clock gates, fanout with its copy table, stage arrivals, scan shift, four-state run, the idle gap and clock gate simulations, equivalence, the views' comparison of both modes, and the leakage report).
The grade's final DEF is byte for byte that of release 1.4's closing run ``gates-4``.
``signoff run signoff/umve_w256.toml --release`` then passed on the derivative's layout, and a second draw of the DRC deck passed too (``runs/w256-5.rst``).
The bench is the locked one, release 1.2's bench with its ``INVALID_COUNT`` rule and ``REVISION`` 0x0000_0101, which runs unchanged on both levels, and ``tb/pending`` lists nothing.

The figures below come from ``w256-5``, whose grade is byte for byte ``gates-4``'s layout.
The two rows marked bench are RTL assertions that every bench run exercises at both levels.

======================================================  ========================  ===============================  ===============================
Target (the specification's)                            Limit                     Grade, w256-5 (= gates-4)        Derivative, w256-5 (= w256-4)
======================================================  ========================  ===============================  ===============================
Setup at SS (0.63 V, 100 C), 5% OCV, 30 ps uncertainty  slack >= 0 at 1.1 GHz     +24.1 ps                         +23.7 ps
Hold at SS and FF, 8 ps uncertainty                     slack >= 0                +27.0 ps at SS, +6.4 ps at FF    +26.8 ps at SS, +6.5 ps at FF
Both modes, func and shift, at every corner             slack >= 0                33 of 33 slack items pass        33 of 33 slack items pass
Port budgets from the mean clock arrival                400 ps, 500 ps, 5 ns      21 of 21 sdc items pass          21 of 21 sdc items pass
Starting utilization over the L                         54%                       54.0% at the floorplan           53.7% at the floorplan
SLVT share of cells                                     at most 32%               16.5% of 42,655 cells            15.6% of 42,410 cells
Static IR drop per rail                                 at most 3%                1.34% (9.4 mV)                   0.72% (5.0 mV)
Static IR drop, the block's share (integration notes)   at most 1.43%             1.34% on VDD, 1.26% on VSS       0.72% on VDD, 0.56% on VSS
Cost-pipeline register loads                            at most 32                at most 28, 612 copies listed    at most 28, 612 copies listed
Stage arrivals within 15% of the period                 spread at most 136 ps     108.3 ps                         115.7 ps
Latency, first row group to winner                      fixed, at most 16 cycles  11 cycles (bench)                11 cycles (bench)
History update                                          one cycle                 one cycle (bench)                one cycle (bench)
Sustained interval, 16x16 CUs, full loads               at most 560 cycles        513 cycles                       513 cycles
Search time, one resident 16x16 CU                      at most 300 cycles        275 cycles                       275 cycles
Testbench bit-exact against the model                   12 runs pass              12 of 12, also on both netlists  12 of 12, also on both netlists
Coverage of lines and branches                          at least 90%              99.8% and 99.7%                  99.8% and 99.7%
Mutants caught                                          26 of 30, 14 of 20        30 of 30, 20 of 20               30 of 30, 20 of 20
DRC, LVS, router markers                                none                      0, clean, 0                      0, clean, 0
Workload power at TT (goal of each level)               96.1 mW; 85.8 mW          85.8 mW, an estimate             79.4 mW, an estimate
Setup and hold against release 1.3 (goal)               +11.3 ps, +3.9 ps         +24.1 ps, +6.4 ps                +23.7 ps, +6.5 ps
======================================================  ========================  ===============================  ===============================

The grade has 42,655 placed and routed cells, 400 of them spares, from 36,281 synthesized cells, with 19,337 decap cells besides, four SATD lanes and nine SRAM macros on a 211.68 um L (33,606 um2).
It draws 85.8 mW on the sustained workload at the typical corner, 69.1 mW of it in the SRAMs.
This is an estimate, since the SRAMs' power comes from their views and budgets alone.
Of it, 56.1 mW is the fixed budget that the sign-off adds to the nine macros, and the SRAM clock saving rests on their typical views.
Leakage at TT is 1.23 mW, 95% of it in the SRAMs, and the SLVT cells hold 55.1 uW of the cells' 64.0 uW (``make check-leakage``).

The derivative has 42,410 cells, 400 of them spares, with 18,399 decap cells, and five SRAM macros in the same L.
It draws 79.4 mW, 63.0 mW of it in the SRAMs with the same 56.1 mW of fixed budget, and leaks 0.71 mW.
Four wide banks take half the clock edges and half the leakage of eight narrow ones (``runs/w256-4.rst``).

Build commit 224f7a2, sign-off run ``w256-5``.

Release 1.4
-----------

Release 1.4 is release 1.3 with clock gates, which bring the workload power at the typical corner from 106.2 mW back under release 1.2's 96.1 mW.
Each SRAM wrapper gates its macro's clock, so that a macro sees an edge only in a cycle that reads or writes it.
49 stage gates on an ungated row-group valid pipeline clock the datapath's 4,708 stage registers only behind a valid row group (the specification's clocking section, ``runs/gates-1.rst``).
Power is not bought with timing margin, because the sign-off's worst setup at SS and hold at FF are goals at release 1.3's +11.3 ps and +3.9 ps.

The grade draws 85.8 mW in run ``gates-4``.
Release 1.5's grade is byte for byte this layout, so its figures are the grade's column of the table under release 1.5.

Build commit 17d09b0, sign-off run ``gates-4``.

Release 1.3
-----------

Release 1.3 is the 1.1 GHz speed grade, release 1.2's function laid out anew at 909 ps in the same outline with the same pins.
Its worst setup at SS is +11.3 ps and its worst hold at FF +3.9 ps, and it draws 106.2 mW on the workload at the typical corner (``grade-3``).

Build commit ef9d2bd, sign-off run ``grade-3``.

Release 1.2
-----------

Release 1.2 is a change in metal alone on release 1.1, at 1.0 GHz.
``INVALID_COUNT`` stops counting the candidates of a misframed CU, and ``REVISION`` reads 0x0000_0101.
It draws 96.1 mW on the workload at the typical corner (``metal-2``).

Build commit b2c26c7, sign-off run ``metal-2``.

Release 1.1
-----------

Release 1.1 is the 1.0 GHz block with spare cells, decap and the ``REVISION`` register, which prepare it for fixes in the metal layers alone.

Build commit 142d994, sign-off run ``route-6``.

Release 1.0
-----------

Release 1.0 is the first release of the block, at 1.0 GHz.

Build commit 71da27d, sign-off run ``route-4``.
