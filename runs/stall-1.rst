stall-1: STALLED in metal on both levels
========================================

Release 1.6 adds STALLED, bit 2 of ``STATUS``, to both levels of release 1.5 as a change in the metal layers alone.
This record covers the change's development on the final databases of ``gates-4`` (the grade) and ``w256-4`` (the derivative), which ``make finish`` rebuilds byte for byte, and the first whole sign-off of each metal level, ``signoff/umve_1100_metal.toml`` and ``signoff/umve_w256_metal.toml``.
The sign-offs with ``--record`` wrote each metal level's rows into ``signoff.csv``; ``stall-2.rst`` repeats them from a clean checkout.

The logic
---------

``eco/rewire.tcl`` reads the parent's final DEF, finds the free spare cells (inputs on their cluster's tie net, outputs open) and picks from them by place.
On the grade it printed:

::

    rewire: 40 spare clusters, 0 cells already used
    rewire: res_valid is net5956 and res_ready net5776 inside their port buffers
    rewire: clk spare cluster 00 lies 16.1 um from the result pins
    rewire: rst from net5166, driven 8.2 um from the NOR2, of 40 reset nets
    rewire: apb_ready D is u_apb._0243_, apb_rdata[2] D is u_apb._0260_
    rewire: pclk clusters 22, 23 have 16 free gates and 2 free flops; the read term takes 9: NOR2x1 2 of 2,
            AOI22x1 2 of 2, NAND2x1 2 of 2, OAI22x1 1 of 2, INVx2 1 of 4, AO22x1 1 of 2
    rewire: read term and synchronizer placed with 341.6 um of estimated wire
    rewire: synchronizer spare_22_9_sdfh then spare_23_9_sdfh, level on spare_23_9_sdfh_scan
    rewire: revision bit 0 load u_apb._0493_/A moves from u_apb._0239_ to u_apb.u_revision._01_
    rewire: revision bit 1 load u_apb._0506_/A3 moves from u_apb._0251_ to u_apb.u_revision._02_
    rewire: 36 nets touched, 17 spare cells used

The derivative took cluster 02 (13.6 um from the result pins), and its synchronizer runs from ``spare_23_9_sdfh`` to ``spare_22_9_sdfh``, since its read term lies in cluster 22.
On neither level does a ``pclk`` spare flop end scan chain 15, so the picker was free to order them by wire.

======================  ===============================  ===============================
Role                    Grade                            Derivative
======================  ===============================  ===============================
res_ready delay         ``spare_00_1_inv``, ``_2_inv``,  ``spare_02_1_inv``, ``_2_inv``,
                        ``_8_xor2``                      ``_8_xor2``
NOR2 with rst, NAND2    ``spare_00_4_nor2``,             ``spare_02_4_nor2``,
with res_valid          ``spare_00_3_nand2``             ``spare_02_3_nand2``
Core register           ``spare_00_9_sdfh``              ``spare_02_9_sdfh``
First, second stage     ``spare_22_9_sdfh``,             ``spare_23_9_sdfh``,
                        ``spare_23_9_sdfh``              ``spare_22_9_sdfh``
Read term               three gates of cluster 22 and    six gates of cluster 22 and
                        six of cluster 23                three of cluster 23
======================  ===============================  ===============================

The 36 touched nets of each level, with an asterisk where the net keeps wiring above M4 (above M3 for revision bit 0's):

==========================  ===============================================  ===============================================
Group                       Grade                                            Derivative
==========================  ===============================================  ===============================================
res_ready and its delay     ``net5776``, ``eco_ready_inverted``,             ``net4685*``, ``eco_ready_inverted``,
                            ``eco_ready_restored``, ``eco_ready_delayed``    ``eco_ready_restored``, ``eco_ready_delayed``
rst, res_valid, core gates  ``net5166``, ``net5956``, ``eco_stall_ready``,   ``net3244*``, ``net4865``, ``eco_stall_ready``,
                            ``eco_stall_next``                               ``eco_stall_next``
Synchronizer (the spare     ``spare_00_9_sdfh_scan*``,                       ``spare_02_9_sdfh_scan``,
flops' QN nets)             ``spare_22_9_sdfh_scan*``,                       ``spare_23_9_sdfh_scan*``,
                            ``spare_23_9_sdfh_scan*``                        ``spare_22_9_sdfh_scan``
Address and write inputs    ``net5373`` to ``net5378``, ``net5384``          ``net4275`` to ``net4280``, ``net4286``
Read term                   ``eco_read_n1`` to ``n3``, ``m1`` to ``m3``,     ``eco_read_n1`` to ``n3``, ``m1`` to ``m3``,
                            ``t1``, ``t2``, ``u_apb._0243_*`` (apb_ready's   ``t1``, ``t2``, ``u_apb._0245_*`` (apb_ready's
                            D), ``u_apb._0260_`` (old D), ``eco_rdata_2``    D), ``u_apb._0261_`` (old D), ``eco_rdata_2``
Tie nets of used clusters   ``spare_00_tie``, ``spare_22_tie``,              ``spare_02_tie``, ``spare_22_tie``,
                            ``spare_23_tie``                                 ``spare_23_tie``
Revision ties               ``u_apb.u_revision._01_*``, ``u_apb._0239_``,    ``u_apb.u_revision._01_*``, ``u_apb._0241_``,
                            ``u_apb.u_revision._02_``, ``u_apb._0251_``      ``u_apb.u_revision._02_``, ``u_apb._0252_``
==========================  ===============================================  ===============================================

Hold at the core register
-------------------------

The first layout fed ``res_ready`` straight into the NOR2.
The flow's own timing then read the core register's hold at FF at 2.3 ps, against 8.0 ps for the whole grade before, because ``res_ready``'s budget starts at the mean clock arrival with no delay and the spare flop's leaf clock arrives 18 ps after that mean:

::

    Startpoint: res_ready (input port clocked by clk)
    Endpoint: spare_00_9_sdfh (rising edge-triggered flip-flop clocked by clk)
       0.8  142.3 v res_ready (in)
      14.3  156.6 v input5776/Y (BUFx2_ASAP7_75t_L)
       9.1  165.7 ^ spare_00_4_nor2/Y (NOR2x1_ASAP7_75t_R)
       6.6  172.2 v spare_00_3_nand2/Y (NAND2x1_ASAP7_75t_R)
                      2.3   slack (MET)

The cluster's two inverters in front of the NOR2 gave 10.1 ps in the flow, but the sign-off read 4.227 ps at FF, 0.3 ps over the goal of +3.9 ps.
With the cluster's XOR2 behind them, its other input left on the tie, the path reads 22.7 ps on the grade and 37.0 ps on the derivative with the sign-off's parasitics (table below), and setup keeps 153 ps and 128 ps.

Routing only the touched nets
-----------------------------

Release 1.2's scripts route the touched nets alone in a session that holds every other net as special wiring, each net keeping its wiring from M5 up and landing at its VIA45s.
Three faults came up on these layouts and were mended:

- ``u_apb._0243_`` (apb_ready's D) climbs to M5 only in two short jogs, four landings in two pieces. Joining each pin to its nearest landing left a landing with no pin, and one net per landing would have left the pieces apart. A net whose upper wiring is in pieces, or whose landings are not all nearest to a pin, is now routed as one net with every landing as a port.
- The long wire of revision bit 0 (``u_apb._0239_``, 150 um from the tie pair at (146.7, 91.4) to the read mux in the APB) was in eight pieces above M4, tied together by M4 hops. As one net it took 203 um of new wire below M5, so such a net now keeps its M4 too and lands at its VIA34s, which left it in one piece with two landings.
- The router stopped 11 nm short of a landing on its own track, or put a VIA23 9 nm off a VIA34, which overlaps in metal but which the routing check counts as dead ends (76 markers on the first try) and an open. The splice now bridges each such end to its landing along the track, patches the joined pads to M3's minimum area (one Min Area marker before the patch), and counts a via on both its layers when it looks for stubs.

Both levels then routed with no marker besides the 616 notch-edge markers of their parents:

::

    metal: 0 router violations and 616 between pins and the die's notch, see build/flow/metal/final/drc.rpt
    metal: 0 antenna violations

Masks
-----

``make check-masks`` on each level, against its parent's GDS:

===================  ==========================  ==========================
Layer                Grade, shapes that differ   Derivative
===================  ==========================  ==========================
M1                   133, 0.053 um2              106, 0.042 um2
V1                   133                         106
M2                   121, 1.650 um2              130, 2.155 um2
V2                   161                         168
M3                   135, 2.197 um2              132, 2.495 um2
V3                   119                         106
M4                   62, 7.244 um2               52, 6.177 um2
===================  ==========================  ==========================

::

    mask_diff: 347573 placed cells are the same
    mask_diff: changed layers: M1 M2 M3 M4 V1 V2 V3
    mask_diff: PASS

No front-end layer, no V0 and nothing from V4 up differs, as in release 1.2.
M1 and V1 change where a new VIA12 lands on a cell pin.
Wire of the 36 touched nets by layer (``eco/wire_length.py``), before and after:

=======  ======================  ======================
Layer    Grade, um               Derivative, um
=======  ======================  ======================
M2       58.9 to 75.8            49.0 to 105.4
M3       24.4 to 121.4           27.4 to 127.9
M4       93.5 to 254.2           60.6 to 244.1
M5       98.8, kept              96.6, kept
M6       142.4, kept             156.2, kept
M7       1.0, kept               none
=======  ======================  ======================

.. image:: stall-1-grade-block.png
   :width: 400
   :alt: The grade with the touched nets of the change

.. image:: stall-1-grade-change.png
   :width: 430
   :alt: The grade's used spares and the touched nets' new wires

.. image:: stall-1-w256-block.png
   :width: 400
   :alt: The derivative with the touched nets of the change

.. image:: stall-1-w256-change.png
   :width: 430
   :alt: The derivative's used spares and the touched nets' new wires

The pictures (``eco/change_picture.py``) show each whole block with the touched nets, and the used spares (white) with the new wires in colour by layer (M2 blue, M3 green, M4 yellow) and the kept wiring in teal.
The long teal wire on both levels is revision bit 0's, kept from M4 up, which now ends at the low tie beside the high one.

Slack of STALLED's paths
------------------------

``eco/stall_slack.tcl`` on the final DEF with the sign-off's parasitics and the functional constraints, one corner at a time; on the parents the paths do not exist.

================================  ======================  ======================
Class                             Setup at SS, ps         Hold at FF, ps
                                  grade / derivative      grade / derivative
================================  ======================  ======================
res_ready to the core register    +152.8 / +128.3         +22.7 / +37.0
res_valid to the core register    +521.2 / +567.3         +80.6 / +69.6
Core reset to the core register   +567.1 / +396.2         +73.5 / +139.6
Crossing to the first stage       +683.7 / +687.8         not timed (false path)
First to second stage             +9790.1 / +9765.2       +41.9 / +49.1
Read term, level to apb_rdata[2]  +9680.6 / +9712.8       +78.7 / +66.9
APB inputs to apb_rdata[2]        +4350.6 / +4370.9       +47.4 / +48.5
================================  ======================  ======================

The crossing's data arrive 159.1 ps (grade) and 156.8 ps (derivative) after the launch, against its 909 ps bound without clock latency.

``scripts/class_slack.tcl`` in the same way, against the parents' tables of ``w256-4.rst``:

==================================  ======================  ======================
Class                               Setup at SS, ps         Hold at FF, ps
                                    gates-4 / grade metal   gates-4 / grade metal
                                    w256-4 / deriv. metal   w256-4 / deriv. metal
==================================  ======================  ======================
Result ready input                  +36.1 / +29.1           +22.3 / +22.7
                                    +29.2 / +20.9           +25.4 / +29.0
Core outputs                        +63.1 / +38.3           +40.8 / +40.9
                                    +67.6 / +67.6           +23.0 / +23.0
Descriptor and decision inputs      +23.1 / +23.0           +9.0 / +9.0
                                    +27.3 / +27.5           +10.5 / +10.5
Plane and source inputs             +32.8 / +32.7           +6.1 / +6.1
                                    +23.9 / +23.9           +9.8 / +9.8
==================================  ======================  ======================

The other classes (lanes, accumulation, SRAM reads and inputs, alignment) read as their parents' to 0.1 ps.
``res_ready`` now also drives the first delay inverter, 11.6 um (grade) and 9.7 um (derivative) from its input buffer, so its path into the result queue's entry gate lost 7.0 ps on the grade and 8.3 ps on the derivative, where it is now the worst setup end (+20.7 ps in the sign-off, from +23.7 ps).
On the grade, ``res_valid``'s net between its AND gate and its output buffer now also reaches the NAND2 10.5 um away, and the output lost 24.8 ps; the block's worst setup stays the descriptor's path at +24.0 ps.

Sign-off
--------

``make signoff-level LEVEL=umve_1100_metal`` rebuilt the change from an empty metal folder (the same DEF, MD5 47167e56…, as before it) and ran the whole sign-off and the project's checks.
Every check passed but two: a fault and the record.

::

    FAIL  faults       12 of 13 items passed, 144 s
            fail read_term_unwired: the command exited with 2 and did not print 'equiv: FAIL, the checker ended with exit 1'
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for umve_1100_metal: run once with --record, and commit it

The fault had left the AO22's input open, and the equivalence checker refused the netlist for an undriven pin (exit 3).
Tied low instead, the term leaves the synchronizer unobserved and the checker gives no answer (exit 2), so the fault now ties one input of the AO22's old-data pair low, which the checker proves unequal (exit 1).
Then ``signoff run signoff/LEVEL_metal.toml --record`` on each level:

::

    SIGNOFF PASS umve_w256_metal: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS umve_1100_metal: 30 passed; not applicable: antenna, rebuilt, levels, record

=============================  ====================  ====================  ====================  ====================
Figure                         gates-4               grade metal           w256-4                derivative metal
=============================  ====================  ====================  ====================  ====================
Workload power at TT           85.830 mW             85.831 mW             79.442 mW             79.443 mW
Setup at SS                    +24.1 ps              +24.0 ps              +23.7 ps              +20.7 ps
Hold at FF                     +6.4 ps               +6.4 ps               +6.5 ps               +6.5 ps
Static drop, VDD               1.342%                1.342%                0.719%                0.719%
Leakage at TT                  1.2331 mW             1.2331 mW             0.7125 mW             0.7125 mW
Cells added, removed, moved,   -                     0, 0, 0, 0            -                     0, 0, 0, 0
resized
Nets rerouted                  -                     36                    -                     36
=============================  ====================  ====================  ====================  ====================

The equivalence check proved 11,010 of 11,010 registers' next states on each level against the synthesis of the patched RTL, the spare flops among them although two of them hold the complement of their RTL register.
Coverage is 99.771% of lines and 99.685% of branches on both levels (release 1.5: 99.771% and 99.683%), and the mutants 30 of 30 and 20 of 20.
The project's checks all passed on both metal levels, with the scan shift through 16 chains of 11,010 flops, the used spare flops among them, and stage spreads of 108.5 ps (grade) and 115.7 ps (derivative).

What failed or went unchecked
-----------------------------

- The first layout's core register had 4.2 ps of hold at FF in the sign-off; the XOR2 was added before any layout was kept.
- ``res_ready``'s path into the result queue lost 7 to 8 ps of setup, and the grade's ``res_valid`` output 24.8 ps; both stay above the goal.
- The bench catches a core register that takes ``res_valid`` alone only by chance, since that differs from the right one by a single cycle at each transfer; no mutant of the default draw lands in STALLED's logic.
- One net, the grade's ``u_apb._0243_``, is routed as one with all four landings, which leaves a loop below each of its two M5 jogs; the routing check does not count loops, and no other check looks at them.
- The DRC deck drew 97 of the 484 windows; which of the change's wires they held was not measured here.
