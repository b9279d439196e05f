Release 1.3 signed off
======================

.. image:: grade-3.png
   :width: 400
   :alt: Routed layout of grade-3

Run ``grade-3`` is the closing run of release 1.3, the 1.1 GHz grade.
A clean checkout of commit ef9d2bd with an empty build folder of its own ran ``make signoff`` at 8 threads in 27 minutes (1649 s): the whole flow from synthesis to GDS and views, ``signoff run signoff/umve_1100.toml``, and the project's own checks.
Its final DEF came out byte for byte as that of ``grade-2``, whose whole sign-off had written ``runs/signoff.csv``, so every figure of the record check matched.
``signoff run signoff/umve_1100.toml --release`` then ran on the same layout.

Sign-off
--------

::

    PASS  slack        33 of 33 items passed, 194 s
    PASS  lvs          7 of 7 items passed, 287 s
    PASS  routing      6 of 6 items passed, 492 s
    PASS  gatesim      24 of 24 items passed, 494 s
    PASS  power        4 of 4 items passed, 522 s
    PASS  mutants      2 of 2 items passed, 662 s
    PASS  ir           2 of 2 items passed, 698 s
    PASS  drc          3 of 3 items passed, 747 s
    PASS  clocks       10 of 10 items passed, 1009 s
    PASS  sdc          21 of 21 items passed, 1010 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 175 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cu_cycles=513 bench_search_cycles=275 synth_cells=36166 die_area_um2=44808 core_area_um2=44352 cell_area_um2=7723.3 wire_length_um=4.646e+05 power_mw=106.15 period_ns=0.909 setup_slack_ns=0.011298 hold_slack_ns=0.00388 timed_endpoints=46522 exceptions=32 excepted_endpoints=7100 max_delays_ns=5.909
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals held the drop to the block's share (``ir_drop_pct 0.97114 (at most 1.43)``) besides the locked ones.
The project's checks on the final layout:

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
    leakage_split: SLVT   8157 cells     50.9 uW   4.2%
    signoff: the sign-off command ended with exit 0, and 0 of the project's own checks failed

Release run
-----------

``signoff run signoff/umve_1100.toml --release`` on the layout of ``make signoff``, in the same checkout, passed in 21 minutes (1269 s), with nothing listed in ``tb/pending``:

::

    PASS  faults       9 of 9 items passed, 192 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI (``.ci/run`` from a fresh clone with an empty ``HOME``) passed its 10 steps in 10 minutes while the release run went on beside it.

Figures
-------

The layout is that of ``grade-2``, so the class table, stage arrivals, drop and power of ``grade-2.rst`` are this run's.
Against release 1.2 at 1.0 GHz (``metal-2``, ``ports-1.rst``):

=====================================  ======================  ======================
Figure                                 Release 1.2, 1.0 GHz    Release 1.3, 1.1 GHz
=====================================  ======================  ======================
Setup at SS, worst path                +77.0 ps, ``cu_data``   +11.3 ps, ``dec_data``
Hold at FF                             +5.2 ps                 +3.9 ps
Worst setup of the lane stages         +114.3 ps               +99.6 ps
Worst setup of the port inputs         +82.2 ps                +10.3 ps
Stage spread (window)                  85.2 ps (150 ps)        60.7 ps (136 ps)
SLVT share of cells                    9.5%                    18.8%
Placed cells, cell area                42,025, 7,584.5 um2     43,494, 7,723.3 um2
Synthesized cells, area                36,222, 6,207.1 um2     36,166, 6,226.9 um2
Static drop, worse rail                1.43% (VSS)             0.97% (VDD)
Power on the workload at TT            96.1 mW                 106.2 mW
Leakage at TT (sign-off)               1.20 mW                 1.23 mW
Decap cells                            15,623                  17,742
=====================================  ======================  ======================

Power and drop rest on the SRAMs' typical views and the locked budgets, and are estimates.
The pin table of the integration notes, written again from this layout (``make pin-table PIN_TABLE_RUN=grade-3``), is unchanged but for its header: the grade keeps release 1.2's outline, pin sides, pin order and pin places.
The DRC deck draws 97 of the die's 484 windows at a time, and a second draw on the same layout, ``signoff run signoff/umve_1100.toml --only drc --seed 2``, passed as well:

::

    PASS  drc          3 of 3 items passed, 394 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others

Not run on the grade: any placement seed other than the flow's, and DRC on the windows that neither draw held.
