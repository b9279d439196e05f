Route-5: the closing run of release 1.1
=======================================

``make signoff`` from a clean checkout of commit cbddc95, with ``build/`` empty, at 8 threads.
Its decap was then extended to the column alignment (``decap-1.rst``), and ``route-6.rst`` is the closing run of the release.
The flow took about 4.5 minutes and the sign-off with the project's checks 28 more.
Its final DEF is byte for byte that of the candidate layout of ``spares-1.rst``, built from the same inputs, as runs at a fixed thread count repeat.

::

    stage_arrival: PASS, spread 79.0 ps from s11 (1115.4) to s4 (1194.4), window 150 ps (15% of 1000 ps)
    PASS  electrical   13 of 13 items passed, 291 s
    PASS  slack        33 of 33 items passed, 298 s
    PASS  lvs          7 of 7 items passed, 473 s
    PASS  drc          3 of 3 items passed, 987 s
    PASS  faults       9 of 9 items passed, 179 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    slvt_share: PASS, SLVT 9.5% of 42025 cells (limit 32%)
    fanout: PASS, every cost pipeline register drives at most 32 loads
    stage_arrival: PASS, spread 85.2 ps from s11 (1107.9) to s4 (1193.0), window 150 ps (15% of 1000 ps)
    scan_shift: PASS, 16 chains shift 11000 flops, every scan flop of the netlist
    xprop: PASS, no control output unknown from the end of reset through 200 cycles
    xprop: PASS, no control output unknown after reset, RTL and netlist
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's
    signoff: 0 of the project's own checks failed

The first stage line is the views step's table on the flow's own extracted wires, and the second the project's check on the sign-off's.

Figures
-------

=========================================  ==================================  ==================================
Figure                                     route-4 (release 1.0)               route-5 (release 1.1)
=========================================  ==================================  ==================================
Verdict                                    SIGNOFF PASS (30 passed)            SIGNOFF PASS (30 passed)
Setup at SS, TT, FF                        +62.4, +179.3, +237.9 ps            +77.0, +189.3, +245.8 ps
Hold at SS, TT, FF                         +13.4, +12.4, +4.0 ps               +14.6, +10.1, +5.2 ps
Stage spread                               139.4 ps                            85.2 ps
Cells without macros, taps, decap, fill    41,150 (7,515 um2)                  42,025 (7,584 um2)
Spare cells, decap cells                   none                                400, 12,333 (2,284.6 um2, 35.9 pF)
Scan flops in the chains                   10,960                              11,000
Synthesized cells                          36,279                              36,454
SLVT share                                 8.7%                                9.5%
Static drop, worst rail                    1.42% (9.9 mV)                      1.43% (10.0 mV)
Power on the workload (typical)            95.8 mW, of it 76.6 mW in SRAMs     96.1 mW, of it 76.6 mW in SRAMs
Clock skew, latency at SS                  45 ps, 327 ps                       39 ps, 343 ps
Coverage, lines and branches               99.8%, 99.7%                        99.8%, 99.7%
Mutants                                    30 of 30, 20 of 20                  30 of 30, 20 of 20
DRC, LVS, router markers                   0, clean, 0 (and 616 at the notch)  0, clean, 0 (and 616 at the notch)
=========================================  ==================================  ==================================

After it, ``signoff run signoff/umve.toml --release -D flow=build/flow`` on the same layout passed the release bars, in 25 minutes:

::

    PASS  faults       9 of 9 items passed, 217 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off refuses ``--record`` together with ``--release``, so ``runs/signoff.csv`` comes from the whole sign-off of the candidate layout with ``--record`` (``spares-1.rst``), whose final DEF this run repeated, and both this run and the release run found all 17 of its figures.

The stage-arrival table of this run, with the sign-off's extracted wires, is ``route-5-stage-arrival.txt``, and ``doc/pin_table.rst`` was written from its final DEF.
The views' comparison listed four hold arcs of ``dec_data[34]`` at 3.5 to 6.8 ps tighter in the models than in the block's own timing, whose cause ``views-2.rst`` gives, and passed both modes at both corners.
The DRC deck drew its default sample of windows, as in route-4.

.. image:: route-5.png
   :width: 400
   :alt: Routed layout of route-5
