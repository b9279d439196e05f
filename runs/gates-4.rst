Release 1.4, closing run
========================

.. image:: gates-4.png
   :width: 400
   :alt: Routed layout of release 1.4

.. image:: gates-4-units.png
   :width: 400
   :alt: Units of release 1.4's layout

``gates-4`` is ``make signoff THREADS=8`` from a clean checkout of commit 17d09b0 with an empty build folder, 18 minutes on this machine.
It is release 1.4's closing run, and its final DEF is byte for byte that of ``gates-3``.

::

    PASS  mutants      2 of 2 items passed, 480 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 144 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: bench_cu_cycles=513 bench_search_cycles=275 synth_cells=36281 die_area_um2=44808 core_area_um2=44352 cell_area_um2=7602.1 wire_length_um=4.5353e+05 power_mw=85.83 period_ns=0.909 setup_slack_ns=0.02414 hold_slack_ns=0.006392 timed_endpoints=46677 exceptions=32 excepted_endpoints=7234 max_delays_ns=5.909
    signoff: the sign-off command ended with exit 0, and 0 of the project's own checks failed

The project's checks printed:

::

    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    slvt_share: PASS, SLVT 16.5% of 42655 cells (limit 32%)
    sram_clock_gates: PASS, each of the 9 SRAMs is clocked through its own gate
    fanout: PASS, every cost pipeline register drives at most 32 loads
    stage_arrival: PASS, spread 108.3 ps from s2 (938.2) to s11 (1046.4), window 136 ps (15% of 909 ps)
    scan_shift: PASS, 16 chains shift 11010 flops, every scan flop of the netlist
    xprop: PASS, no control output unknown after reset, RTL and netlist
    idle_gap: PASS, shapes 6 times (406 to 442 idle cycles), window 3 times (315 to 325 idle cycles), every run passing the testbench
    gates: PASS, every SRAM, stage and best gate opened by its rule, with no error, in shapes, workload, reset_core
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's
    leakage_split: total 1.225 mW of 42664 cells and macros, at TT

The simulation models' gating rules now catch the three power-only mutants that survived in ``gates-2`` and ``gates-3``, and the draw caught 30 of 30 over all modules and 20 of 20 in control.
Every bench run prints them, here the ``workload`` run on the RTL:

::

    gating: macros clocked together in reset, 9 macros, 562 cycles with ce_in low, 0 of them split, PASS
    gating: stage gate openings by valid, 48 gates in groups of 6 13 5 5 5 5 5 1 1 1 1, medians 3812 3812 3812 3812 3812 3812 3812 3812 3812 3812 3812, PASS
    gating: stage gate openings along the pipeline, PASS
    gating: gate cycles with SE high, 125 gates, median 0, spread 0, PASS

``signoff run signoff/umve_1100.toml --release`` on that layout passed too, in 14 minutes, with mutants at 30 of 30 and 20 of 20 and power at 85.83 mW:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A second draw of the DRC deck, ``signoff run signoff/umve_1100.toml --only drc --seed 2``, passed as well:

::

    PASS  drc          3 of 3 items passed, 418 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
            note: 63065 markers lie in 13 rules that stock blocks break too, and are not judged

CI (``.ci/run`` in a fresh clone with an empty ``HOME``, on commit bbe6ce1, whose build inputs are 17d09b0's) passed 10 of 10 steps in 394 s.

Slack by class
--------------

``scripts/class_slack.tcl`` on the final DEF with the sign-off's parasitics, functional constraints, one corner at a time, against release 1.3's table (``runs/grade-2.rst``, whose layout ``grade-3`` rebuilt byte for byte).
The script now reads the constraints again after the parasitics, as the ECO stage does (``runs/recover-1.rst``), which moved the port classes of this table by 2 to 4 ps against a first reading; release 1.3's table was taken the old way.

==================================  ======================  ======================
Class                               Setup at SS, ps         Hold at FF, ps
                                    1.3 / 1.4               1.3 / 1.4
==================================  ======================  ======================
Lane stages s2 to s6                +99.6 / +103.0          +20.8 / +25.2
Accumulation and compare s7 to s11  +90.2 / +47.1           +10.3 / +15.9
Descriptor and decision inputs      +10.3 / +23.1           +8.2 / +9.0
Result ready input                  +68.1 / +36.1           +12.0 / +22.3
Plane and source inputs             +80.0 / +32.8           +9.4 / +6.1
SRAM reads                          +336.7 / +251.9         +135.9 / +147.1
Column alignment and row rotation   +285.8 / +266.2         +33.7 / +61.3
SRAM inputs                         +156.8 / +171.4         +4.5 / +10.3
Core outputs                        +86.9 / +63.1           +22.5 / +40.8
==================================  ======================  ======================

The power recovery gave up setup outside the lane stages' cones: the accumulation and compare, the result ready input and the plane and source inputs lost 35 to 50 ps and stand near its 25 ps margin plus the wires.
The SRAM inputs gained hold, since each SRAM's clock now climbs to 14 ps of hold through its gate, and no delay cell was added on their data.
The sign-off's worst setup, +24.1 ps, is a crossing bound that no class above holds (the APB's ENABLE register to its core-side synchronizer), and its worst hold, +6.4 ps, lies at ``plane_data[184]``, where this table reads +6.1 ps.

Power by unit
-------------

Workload 11218.7 ns (12342 cycles at 0.909 ns), 962.9 nJ.

=========================  ========
Figure                     mW
=========================  ========
power                         85.83
clock_power                    2.89
sequential_power               6.30
combinational_power            7.54
macro_power                   69.10
internal_power                20.52
switching_power                7.98
leakage_power                  1.23
=========================  ========

Instances add up to 29.73 mW; the rest of power_mw is the SRAMs' fixed budget. Seq. counts flops, latches and clock gates.

===============================================  ======  ======  ========  =========  =========  ========
Unit                                             Cells   Seq.    Internal  Switching  Leakage    Total
                                                                 mW        mW         mW         mW
===============================================  ======  ======  ========  =========  =========  ========
SRAM macros                                           9       0    11.634      0.208     1.1601    13.002
u_datapath.lane_block.u_satd_lane                 11471    2824     3.777      2.181     0.0296     5.988
clock tree                                          898       0     1.091      1.586     0.0272     2.704
repair buffers                                     4844       0     0.331      2.258     0.0094     2.598
u_plane_gather                                      128    1977     0.905      0.085     0.0006     0.991
u_datapath.pair.u_align                            2775     864     0.730      0.195     0.0007     0.925
u_datapath (own cells)                             4008      61     0.423      0.427     0.0014     0.852
u_datapath.u_accumulate                            1142     773     0.481      0.054     0.0006     0.535
clock tree dummy loads                              322       0     0.073      0.428     0.0002     0.501
SRAM wrappers                                      1096       9     0.067      0.213     0.0001     0.281
u_datapath.u_source_array                            62    2799     0.243      0.022     0.0009     0.266
port buffers                                        601       0     0.060      0.189     0.0005     0.249
u_source_ctrl                                       143     121     0.158      0.005     0.0001     0.163
u_issue                                             191     118     0.108      0.028     0.0000     0.137
u_counters                                          247      99     0.130      0.000     0.0003     0.131
SRAM clock buffers                                    9       0     0.030      0.054     0.0000     0.084
u_cand_gen                                         1037     348     0.063      0.009     0.0003     0.073
u_datapath.lane_block.u_row_rotate                    0     100     0.061      0.003     0.0000     0.064
spare cells                                         360      40     0.051      0.000     0.0000     0.051
u_desc_queue                                        199     403     0.034      0.000     0.0002     0.034
u_apb                                               280     260     0.033      0.000     0.0001     0.034
other top-level cells                               375       1     0.005      0.027     0.0001     0.032
hold buffers                                        261       0     0.009      0.006     0.0000     0.014
u_history                                           423     199     0.008      0.000     0.0005     0.009
u_result_queue                                      143     134     0.007      0.000     0.0001     0.007
u_reset_sync                                          4       2     0.003      0.000     0.0000     0.003
u_datapath.u_s0_gate                                  0       1     0.001      0.000     0.0000     0.001
u_apb_reset_sync                                      4       2     0.000      0.000     0.0000     0.000
scan trees                                          497       0     0.000      0.000     0.0001     0.000
===============================================  ======  ======  ========  =========  =========  ========

===============================  ============  ======
Busy on the workload             Cycles        Share
===============================  ============  ======
plane bank 0 (ce_in)                     5738   46.5%
plane bank 1 (ce_in)                     5738   46.5%
plane bank 2 (ce_in)                     5738   46.5%
plane bank 3 (ce_in)                     5738   46.5%
plane bank 4 (ce_in)                     5738   46.5%
plane bank 5 (ce_in)                     5738   46.5%
plane bank 6 (ce_in)                     5738   46.5%
plane bank 7 (ce_in)                     5738   46.5%
source buffer (ce_in)                    1808   14.6%
lanes (issue_valid)                      5466   44.3%
===============================  ============  ======

Against release 1.3
-------------------

============================  ===================  ===================
Figure                        power-1              gates-4
============================  ===================  ===================
Workload power at TT          106.15 mW            85.83 mW
SRAM macros' own power        28.04 mW             13.00 mW
SATD lanes                    7.93 mW              5.99 mW
Clock tree and dummy loads    4.76 mW              3.21 mW
Column alignment              1.51 mW              0.93 mW
Accumulator and compare       1.15 mW              0.54 mW
Repair buffers                2.83 mW              2.60 mW
Leakage                       1.23 mW              1.23 mW
Setup at SS                   +11.3 ps             +24.1 ps
Hold at FF                    +3.9 ps              +6.4 ps
Hold at SS                    +21.8 ps             +27.0 ps
Static drop, VDD and VSS      0.97%, 0.78%         1.34%, 1.26%
SLVT share                    18.8%                16.5%
Stage spread                  60.7 ps              108.3 ps
Synthesized cells and area    36,166, 6,226.9 um2  36,281, 6,225.6 um2
Placed and routed cells       43,494               42,655
Cells' area                   7,723.3 um2          7,602.1 um2
Decap cells                   17,742               19,337
Mutants                       30 of 30, 20 of 20   30 of 30, 20 of 20
Coverage, lines and branches  99.8%, 99.7%         99.8%, 99.7%
============================  ===================  ===================

The outline, the pin sides, order and places, the 16 scan chains, the 400 spares with their list and the ``REVISION`` ties are those of release 1.3 (floorplan check, scan shift, spare list).
The power and drop rest on the SRAMs' typical views and the locked budgets, and are estimates.
The windows of the DRC deck that neither draw held were not checked.
