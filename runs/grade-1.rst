First layout of the 1.1 GHz grade
=================================

.. image:: grade-1.png
   :width: 400
   :alt: Routed layout of grade-1

Run ``grade-1`` built the grade from synthesis to GDS at 909 ps with release 1.2's floorplan, grid, placement, clock tree, repair margins and ECO stage, at 8 threads, and ran the whole sign-off of ``signoff/umve_1100.toml`` on it and the project's checks.
Two things changed against release 1.2: the SDC's core clock and the bounds that follow it, and the synthesis derate.

Synthesis
---------

The first synthesis at 909 ps, still at the 1.0 GHz grade's late derate of 1.15, gave 6,331.2 um2, 112 um2 more than release 1.2's netlist, 122 um2 of it in the four lanes.
It placed and built its clock tree with +11.0 ps of setup at SS, but the floorplan check failed:

::

    check_floorplan: utilization  FAIL floorplan start 54.3% of the L core (limit 54%), placed 57.9%

The outline is fixed, so the start allows at most 6,235.8 um2 of cells beside the taps and macros.
At the layout's own derate of 1.05 synthesis gave 6,226.9 um2 (36,166 cells, 6.8% SLVT), a start of 53.97%, and at 1.10 it gave 6,258.0 um2, which fails.
The budget of 1.05 at 909 ps (866 ps) is that of 1.15 at 1.0 GHz (870 ps) for paths between registers, so the netlist keeps release 1.2's size and the layout is left to find the speed by cell choice and sizing.

Layout
------

=========================  ==========  ==========  ==========  ==========  ======  ============
Stage                      Setup SS    Hold SS     Hold FF     SLVT        Cells   Area um2
=========================  ==========  ==========  ==========  ==========  ======  ============
Placement (ideal clocks)   -111.8      ..          ..          8.0%        41,411  ..
Clock tree, after repair   -3.5        +6.1        +4.7        ..          43,432  7,708.8
Global route, repaired     +22.1       +11.4       +5.4        ..          ..      ..
Routed and extracted       +27.3       +14.0       +5.3        16.2%       44,006  7,754.5
=========================  ==========  ==========  ==========  ==========  ======  ============

The clock-tree row times the lane stages against 70 ps of setup uncertainty, as their repair does, and the others against the SDC's 30 ps.
The router left no marker between nets or cells and no overflow, so the ECO stage had nothing to do.

Sign-off
--------

::

    PASS  slack        33 of 33 items passed, 219 s
    PASS  ir           2 of 2 items passed, 759 s
    PASS  clocks       10 of 10 items passed, 1040 s
    PASS  faults       9 of 9 items passed, 173 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for umve_1100: run once with --record, and commit it
    figures: bench_cu_cycles=513 bench_search_cycles=275 synth_cells=36166 die_area_um2=44808 core_area_um2=44352 cell_area_um2=7754.5 wire_length_um=4.646e+05 power_mw=106.03 period_ns=0.909 setup_slack_ns=0.024399 hold_slack_ns=0.002257 ...
    SIGNOFF FAIL umve_1100 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check but the record passed; the record has no row for the new configuration until a run with ``--record``.
The worst setup path is ``dec_data[13]`` to ``u_history.list[36]`` at +24.4 ps, and the worst hold +2.3 ps at FF.
The project's checks all passed: floorplan, SLVT 16.2% of 44,006 cells, fanout at most 32, stage spread 65.4 ps from s2 (1038.3) to s4 (1103.7) against 136 ps, scan shift of 16 chains, the four-state run, equivalence and the views of both modes.

The static drop is the miss.
It read 1.488% on VDD and 1.567% on VSS (11.0 mV), both at the source buffer, against the 1.43% that the integration notes leave to the block, where release 1.2 read 1.354% and 1.429%.
The power on the workload rose from 96.1 mW to 106.0 mW at TT, 84.1 mW of it in the SRAMs (an estimate, as their views are typical only), and leakage from 1.20 mW to 1.22 mW.
The grid is strengthened in the next run.

Worst slack by class
--------------------

``scripts/class_slack.tcl`` with the sign-off's parasitics of this layout, against release 1.2's layout under the same constraints (``ports-1.rst``):

==================================  ===============  ============  ============  ============
Class                               Release 1.2 at   Release 1.2   grade-1       grade-1
                                    1.0 GHz, setup   at 1.1 GHz    setup         hold at FF
==================================  ===============  ============  ============  ============
Lane stages s2 to s6                +114.3           +23.3         +97.2         +21.5
Accumulation and compare s7 to s11  +171.9           +80.9         +78.2         +10.6
Descriptor and decision inputs      +82.2            -8.8          +18.8         +11.4
Result ready input                  +136.9           +45.9         +64.6         +21.3
Plane and source inputs             +117.7           +26.7         +61.5         +12.3
SRAM reads                          +403.2           +312.2        +335.3        +136.3
Column alignment and row rotation   +349.4           +258.4        +293.4        +32.2
SRAM inputs                         +232.7           +141.7        +166.9        +2.9
Core outputs                        +110.3           +19.3         +103.0        +22.8
==================================  ===============  ============  ============  ============

The lanes keep their repair margin of 70 ps of uncertainty, so they end 97 ps clear of the clock, and the descriptor and decision inputs are the limit of the block, as in release 1.2.
Setup repair spent SLVT cells on them and on the lanes: the share went from 9.5% in release 1.2 to 16.2%.

Stage arrivals
--------------

======  ==============  ==============
Stage   Release 1.2 ps  grade-1 ps
======  ==============  ==============
s2      1119.7          1038.3
s3      1181.2          1102.9
s4      1193.0          1103.7
s5      1180.4          1085.8
s6      1157.8          1092.8
s7      1128.0          1077.4
s11     1107.9          1103.4
Spread  85.2            65.4
======  ==============  ==============

The grade-1 column is the project's stage check on the sign-off's parasitics; the views' table, from the flow's own extraction, read s2 1050.7 and s4 1111.3.
