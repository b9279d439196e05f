The grade with its strengthened grid
====================================

.. image:: grade-2.png
   :width: 400
   :alt: Routed layout of grade-2

Run ``grade-2`` is the flow of ``grade-1`` with the grid and the decap rule of ``pi-1``: M7 and M8 straps at the M6 pitch, M5 straps every 1.35 um over the SRAMs, and decap in the tiles where the control units hold most cells.
``make finish`` ran at 8 threads in the build folder of ``grade-1`` and redid every stage from synthesis, since the settings changed.
It gave the same layout as ``pi-1`` at 4 threads: the same cells, slacks and markers.
``signoff run signoff/umve_1100.toml --record`` then gave the grade's first SIGNOFF PASS and wrote the figures of ``runs/signoff.csv``.

Sign-off
--------

::

    PASS  slack        33 of 33 items passed, 192 s
    PASS  ir           2 of 2 items passed, 653 s
    PASS  clocks       10 of 10 items passed, 904 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 220 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cu_cycles=513 bench_search_cycles=275 synth_cells=36166 die_area_um2=44808 core_area_um2=44352 cell_area_um2=7723.3 wire_length_um=4.646e+05 power_mw=106.15 period_ns=0.909 setup_slack_ns=0.011298 hold_slack_ns=0.00388 ...
    SIGNOFF PASS umve_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    drop/VDD  0.97114 % (at most 3), 6.8 mV at clkbuf_2_3__f_clk (126.036, 54.27)
    drop/VSS  0.78029 % (at most 3), 5.46 mV at clkbuf_sram_u_bank4_u_ram (125.82, 84.24)
    ir_drop_pct 0.97114 (at most 1.43)

The project's checks all passed:

::

    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    slvt_share: PASS, SLVT 18.8% of 43494 cells (limit 32%)
    fanout: PASS, every cost pipeline register drives at most 32 loads
    stage_arrival: PASS, spread 60.7 ps from s2 (1042.5) to s4 (1103.2), window 136 ps (15% of 909 ps)
    scan_shift: PASS, 16 chains shift 11000 flops, every scan flop of the netlist
    xprop: PASS, no control output unknown after reset, RTL and netlist
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's
    leakage_split: total 1.221 mW of 43503 cells and macros, at TT

Against grade-1
---------------

=====================================  ======================  ======================
Figure                                 grade-1                 grade-2
=====================================  ======================  ======================
Setup at SS (sign-off)                 +24.4 ps                +11.3 ps
Hold at FF (sign-off)                  +2.3 ps                 +3.9 ps
Static drop, VDD and VSS               1.488% and 1.567%       0.971% and 0.780%
Power on the workload at TT            106.0 mW                106.2 mW
Leakage at TT (sign-off)               1.220 mW                1.225 mW
SLVT share of cells                    16.2%                   18.8%
Placed cells, cell area                44,006, 7,754.5 um2     43,494, 7,723.3 um2
Stage spread                           65.4 ps                 60.7 ps
=====================================  ======================  ======================

The straps take about a fifth of M7's tracks, and setup came out 13 ps lower on the same decision paths, ``dec_data`` to ``u_history.list``, where the repair spent more SLVT cells.
Every class of paths keeps time:

==================================  ============  ============
Class                               Setup at SS   Hold at FF
==================================  ============  ============
Lane stages s2 to s6                +99.6         +20.8
Accumulation and compare s7 to s11  +90.2         +10.3
Descriptor and decision inputs      +10.3         +8.2
Result ready input                  +68.1         +12.0
Plane and source inputs             +80.0         +9.4
SRAM reads                          +336.7        +135.9
Column alignment and row rotation   +285.8        +33.7
SRAM inputs                         +156.8        +4.5
Core outputs                        +86.9         +22.5
==================================  ============  ============

The table is ``scripts/class_slack.tcl`` on the sign-off's parasitics; the sign-off's own worst setup, +11.3 ps, is on the same path as the class table's +10.3 ps.
The stage arrivals, by the project's stage check on the same parasitics, were s2 1042.5, s3 1092.4, s4 1103.2, s5 1092.2, s6 1096.5, s7 1047.5 and s11 1099.1 ps.

Of the 106.2 mW on the workload, 84.1 mW is the SRAMs', an estimate from their typical views and the locked budgets.
The leakage at TT is 1.22 mW, 95% of it in the SRAMs; the SLVT cells hold 50.9 uW of the cells' 60.2 uW (``make check-leakage``).
Decap, taps and fillers have no Liberty view and are in no power figure.
