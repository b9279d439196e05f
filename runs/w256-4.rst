Wide-bank derivative, first sign-off pass
=========================================

.. image:: w256-4.png
   :width: 400
   :alt: Routed layout of the derivative

.. image:: w256-4-units.png
   :width: 400
   :alt: Units of the derivative's layout

``w256-4`` is ``make finish LEVEL=umve_w256 THREADS=8`` at commit 2673790, ``w256-3``'s floorplan with the wide banks' SRAM derate, and the whole sign-off ``signoff run signoff/umve_w256.toml --record`` on its layout.
With the 10% derate on the wide banks' own delays, the ECO stage's power recovery was kept this time (1,478 cells swapped and 917 resized) and the router left no marker.

::

    PASS  sdc          21 of 21 items passed, 511 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 141 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cu_cycles=513 bench_search_cycles=275 synth_cells=36231 die_area_um2=44808 core_area_um2=44352 cell_area_um2=7606.1 wire_length_um=4.1368e+05 power_mw=79.442 period_ns=0.909 setup_slack_ns=0.02372 hold_slack_ns=0.006543 timed_endpoints=46589 exceptions=32 excepted_endpoints=7226 max_delays_ns=5.909
    SIGNOFF PASS umve_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run wrote the derivative's rows of ``runs/signoff.csv``, which every later run compares with.
Every project check passed on the final layout (``make signoff``'s list, run by hand with ``LEVEL=umve_w256``):

::

    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    slvt_share: PASS, SLVT 15.6% of 42410 cells (limit 32%)
    sram_clock_gates: PASS, each of the 5 SRAMs is clocked through its own gate
    fanout: PASS, every cost pipeline register drives at most 32 loads
    stage_arrival: PASS, spread 115.7 ps from s2 (917.3) to s11 (1033.0), window 136 ps (15% of 909 ps)
    scan_shift: PASS, 16 chains shift 11010 flops, every scan flop of the netlist
    xprop: PASS, no control output unknown after reset, RTL and netlist
    idle_gap: PASS, shapes 6 times (406 to 442 idle cycles), window 3 times (315 to 325 idle cycles), every run passing the testbench
    gates: PASS, every SRAM, stage and best gate opened by its rule, with no error, in shapes, workload, reset_core
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's
    leakage_split: total 0.705 mW of 42415 cells and macros, at TT

The fanout check lists 612 register copies, the column alignment's selects copied per wide bank as they were per pair, with the worst slack through a copy at +82.9 ps.
The pin table written from this layout equals release 1.4's but for its source line.

Stage arrivals
--------------

======  ==========  =========  ==========  ==========
Stage   Kind        Registers  ``w256-4``  ``gates-4``
                               ps          ps
======  ==========  =========  ==========  ==========
s2      arithmetic  768        917.3       938.2
s3      arithmetic  896        991.0
s4      arithmetic  1024       984.0
s5      arithmetic  304        978.4
s6      arithmetic  129        986.4
s7      arithmetic  82         981.2
s11     arithmetic  63         1033.0      1046.4
======  ==========  =========  ==========  ==========

The delay stages s8 to s10 carry no arithmetic and are not judged.
The spread, 115.7 ps, is again set by the compare s11, which the power recovery leaves latest, within the 136 ps window; ``w256-3``, whose recovery was taken back, read 51.6 ps.
The ``gates-4`` column gives only the two ends of its spread, as its record does.

Slack by class
--------------

``scripts/class_slack.tcl`` on the final DEF with the sign-off's parasitics and the functional constraints, one corner at a time, against ``gates-4``'s table.

==================================  ======================  ======================
Class                               Setup at SS, ps         Hold at FF, ps
                                    gates-4 / w256-4        gates-4 / w256-4
==================================  ======================  ======================
Lane stages s2 to s6                +103.0 / +108.8         +25.2 / +22.7
Accumulation and compare s7 to s11  +47.1 / +57.9           +15.9 / +15.5
Descriptor and decision inputs      +23.1 / +27.3           +9.0 / +10.5
Result ready input                  +36.1 / +29.2           +22.3 / +25.4
Plane and source inputs             +32.8 / +23.9           +6.1 / +9.8
SRAM reads                          +251.9 / +297.2         +147.1 / +152.4
Column alignment and row rotation   +266.2 / +261.0         +61.3 / +59.0
SRAM inputs                         +171.4 / +175.6         +10.3 / +15.9
Core outputs                        +63.1 / +67.6           +40.8 / +23.0
==================================  ======================  ======================

The sign-off's worst setup, +23.7 ps, runs from ``plane_valid`` to the gate enable of gather row 7, which this table reads at +23.9 ps among the plane inputs; release 1.4's was a crossing bound in the APB. Its worst hold, +6.5 ps at FF, is the issue stage's ``issue_rotate[0]`` into ``s0_rotate[0]``, which the table counts in no class but all ends.

Power by unit
-------------

``python3 scripts/power_units.py build/signoff/umve_w256 --name w256-4``, against ``gates-4``:

============================  ====================  ==================================
Figure                        gates-4               w256-4
============================  ====================  ==================================
Workload power at TT          85.83 mW              79.44 mW
SRAM macros, with budget      69.10 mW              62.97 mW
SRAM macros' own power        13.00 mW              6.87 mW
SATD lanes                    5.99 mW               5.93 mW
Clock tree and dummy loads    3.21 mW               3.17 mW
Repair buffers                2.60 mW               2.47 mW
Gather buffer                 0.99 mW               0.99 mW
Column alignment              0.93 mW               0.94 mW
SRAM wrappers                 0.28 mW               0.31 mW
Leakage                       1.23 mW               0.71 mW
Plane banks enabled           46.5% of cycles       46.5% of cycles
Setup at SS                   +24.1 ps              +23.7 ps
Hold at FF                    +6.4 ps               +6.5 ps
Hold at SS                    +27.0 ps              +26.8 ps
Static drop, VDD and VSS      1.34%, 1.26%          0.72%, 0.56%
SLVT share                    16.5%                 15.6%
Clock tree buffers            898 SLVT, 9 RVT       776 SLVT, 5 RVT
Stage spread                  108.3 ps              115.7 ps
Synthesized cells and area    36,281, 6,225.6 um2   36,231, 6,226.5 um2
Start over the L              54.0%                 53.7%
Placed and routed cells       42,655                42,410
Cells' area                   7,602.1 um2           7,606.1 um2
Wire length                   453,530 um            413,678 um
Decap cells                   19,337                18,399, 3,785.1 um2, 60.4 pF at TT
Tiles at or above the mean    90 of 121 with decap  83 of 124 with decap
Mutants                       30 of 30, 20 of 20    30 of 30, 20 of 20
Coverage, lines and branches  99.8%, 99.7%          99.8%, 99.7%
============================  ====================  ==================================

The 6.4 mW saved is the SRAMs' own: four macros take half the clock edges and leakage of eight, and the fixed budget is unchanged at 56.1 mW.
The rest of the block moved by at most 0.2 mW a unit.
Of the 41 tiles at or above the mean without decap, 13 are led by the gather buffer, whose rows load with every plane transfer, and 19 by cells of no listed unit; the flow's own power estimate does not rank them among the hot tiles.
The worst drop point on VDD is at the plane write pins' input buffers on the notch edge, (117.4, 104.5) um, and on VSS at a clock buffer by bank 2's pin edge, (123.1, 58.9) um.
Power and drop rest on the SRAMs' typical views and the locked budgets, and are estimates.
