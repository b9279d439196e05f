Route-4: the closing run
========================

``make signoff`` from a clean checkout of commit 71da27d, with ``build/`` empty, at 8 threads.
The flow took about 4 minutes and the sign-off with the project's checks 28 more, 32 minutes in all.
It repeated the trial of commit 9850e63 exactly (41,150 cells, the same slacks and stage table), as runs at a fixed thread count do.

::

    PASS  electrical   13 of 13 items passed, 282 s
    PASS  slack        33 of 33 items passed, 290 s
    PASS  faults       9 of 9 items passed, 180 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    slvt_share: PASS, SLVT 8.7% of 41150 cells (limit 32%)
    fanout: PASS, every cost pipeline register drives at most 32 loads
    stage_arrival: PASS, spread 139.4 ps from s11 (1070.9) to s4 (1210.3), window 150 ps (15% of 1000 ps)
    scan_shift: PASS, 16 chains shift 10960 flops, every scan flop of the netlist
    xprop: PASS, no control output unknown after reset, RTL and netlist
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at ss and ff, LEF outline and pins equal to the GDS's
    signoff: 0 of the project's own checks failed

Against route-3, the scan trees' upper levels are BUFx12f, setup repair after global routing removes no buffer, the ECO stage repairs slews to 10% under the limit, the views' comparison allows models up to 7 ps tighter, and the record holds this layout's figures.
The ECO stage mended one hold end at SS and two slews: it added 15 delay cells, resized 5 cells and rerouted 38 nets.

Figures
-------

=========================================  ==================================  ==================================
Figure                                     route-2                             route-4
=========================================  ==================================  ==================================
Verdict                                    SIGNOFF OPEN (28 passed)            SIGNOFF PASS (30 passed)
Setup at SS, TT, FF                        +21.5 ps at SS                      +62.4, +179.3, +237.9 ps
Hold at SS, TT, FF                         +11.0 ps at SS, +6.3 ps at FF       +13.4, +12.4, +4.0 ps
Stage spread                               179.8 ps (open)                     139.4 ps
Cells without macros, taps, fillers        45,419 (7,743 um2)                  41,150 (7,515 um2)
Synthesized cells                          35,757                              36,279
SLVT share                                 4.8%                                8.7%
Static drop, worst rail                    1.46%                               1.42% (9.9 mV)
Power on the workload (typical)            95.8 mW                             95.8 mW, of it 76.6 mW in the SRAMs
Clock skew, latency at SS                  ..                                  45 ps, 327 ps
Coverage, lines and branches               99.8%, 99.4%                        99.8%, 99.7%
Mutants                                    29 of 30, 19 of 20                  30 of 30, 20 of 20
DRC, LVS, router markers                   0, clean, 0                         0, clean, 0 (and 616 at the notch)
=========================================  ==================================  ==================================

After it, ``signoff run signoff/umve.toml --release -D flow=build/flow`` on the same layout passed the release bars, in 27 minutes:

::

    PASS  faults       9 of 9 items passed, 174 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The stage-arrival table of this run, with the sign-off's extracted wires, is ``route-4-stage-arrival.txt``.

The views' comparison listed eight input arcs of ``plane_valid``, ``dec_data[34]`` and ``dec_valid`` at 3.5 to 6.4 ps tighter in the models than in the block's own timing, the side that is safe for the top; their cause was not found.
The DRC deck drew 97 of the die's 484 windows at its default seed.

.. image:: route-4.png
   :width: 400
   :alt: Routed layout of route-4
