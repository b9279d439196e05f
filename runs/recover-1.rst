Synthesis at 1.02 and power recovery after routing
==================================================

.. image:: recover-1-units.png
   :width: 400
   :alt: Units of recover-1's layout

``recover-1`` took ``gates-1``'s RTL and flow with two changes: synthesis at a late derate of 1.02, and a power recovery in the ECO stage's first round, which sizes down every cell outside the fan-in of the lane stages (s2 to s6) and the lane sum (s7) on paths with over 25 ps of setup slack.
It ran ``make finish THREADS=8`` in a build folder of its own, and power and slack are from ``signoff run signoff/umve_1100.toml -D flow=FOLDER --only power,slack`` (``build/signoff/recover-1``).

::

    synth: cells 36281 area 6225.6 um2, RVT 28150 LVT 5996 SLVT 2135 (5.9%), macro area 11351.5 um2
    check_floorplan: utilization  ok   floorplan start 54.0% of the L core (limit 54%), placed 57.6%
    eco: 24776 cells in the lane stages' cones kept from power recovery
    eco: 1441 cells swapped to another flavor or size in place, 1036 resized to another footprint, 0 removed
    eco: ss setup worst (ps)                46.4       23.9
    eco: ff hold worst (ps)                 -1.6        7.7
    stage_arrival: PASS, spread 115.5 ps from s2 (945.8) to s11 (1061.3), window 136 ps (15% of 909 ps)
    figures: power_mw=85.821 period_ns=0.909 setup_slack_ns=0.026645 hold_slack_ns=0.002175

The start came back to 54.0%, and the recovery changed 2,477 cells, cutting the cells' area from 7,622.7 to 7,603.3 um2 and the flow's worst setup at SS from +46.4 to +23.9 ps.
The lane cone holds most of the datapath (24,776 cells, with the column alignment and the source array that feed s2), so the recovery reached the accumulator, the compare, control and the repair buffers.
Power fell from 86.15 to 85.82 mW against ``gates-1``, but that run was synthesized at 1.05, so the share of the recovery alone was not measured.
The stage spread stayed inside its window, with the compare s11 now the latest stage.

Hold at FF
----------

The sign-off read +2.2 ps of hold at FF, under release 1.3's +3.9 ps, at an input port, where the flow had read +7.7 ps and repaired nothing:

::

    Startpoint: src_data[55] (input port clocked by clk)
    Endpoint: u_source_ctrl.in_data[55]$_DFF_P_
        0.1364 ^ u_datapath.u_source_array.word[32].data[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.0000    0.1364 v input external delay
                                        0.0022   slack (MET)

The port budgets count from the mean clock arrival, and the constraints name a reference register whose arrival stands at the mean.
The ECO stage read the constraints before it extracted the routed wires, so its reference register was chosen on estimated wires and sat about 5 ps off the extracted mean.
Timed again on this layout's extracted wires, the flow read +7.74 ps at that end with the constraints read before the parasitics, and +2.41 ps with them read after, against the sign-off's +2.18 ps.
The ECO stage now reads the constraints again after each extraction, so that it sees such an end as open and repairs it.

Workload 11218.7 ns (12342 cycles at 0.909 ns), 962.8 nJ.

=========================  ========
Figure                     mW
=========================  ========
power                         85.82
clock_power                    2.89
sequential_power               6.30
combinational_power            7.53
macro_power                   69.10
internal_power                20.51
switching_power                7.98
leakage_power                  1.23
=========================  ========

Instances add up to 29.72 mW; the rest of power_mw is the SRAMs' fixed budget. Seq. counts flops, latches and clock gates.

===============================================  ======  ======  ========  =========  =========  ========
Unit                                             Cells   Seq.    Internal  Switching  Leakage    Total
                                                                 mW        mW         mW         mW
===============================================  ======  ======  ========  =========  =========  ========
SRAM macros                                           9       0    11.634      0.208     1.1601    13.003
u_datapath.lane_block.u_satd_lane                 11466    2824     3.765      2.176     0.0283     5.969
clock tree                                          898       0     1.091      1.586     0.0272     2.704
repair buffers                                     4854       0     0.335      2.262     0.0096     2.607
u_plane_gather                                      129    1977     0.905      0.084     0.0006     0.989
u_datapath.pair.u_align                            2775     864     0.730      0.196     0.0007     0.926
u_datapath (own cells)                             4005      61     0.423      0.429     0.0013     0.853
u_datapath.u_accumulate                            1140     773     0.481      0.053     0.0006     0.535
clock tree dummy loads                              320       0     0.072      0.429     0.0004     0.501
SRAM wrappers                                      1096       9     0.067      0.214     0.0001     0.281
u_datapath.u_source_array                            62    2799     0.243      0.022     0.0009     0.266
port buffers                                        601       0     0.061      0.188     0.0005     0.250
u_source_ctrl                                       143     121     0.158      0.005     0.0001     0.163
u_issue                                             191     118     0.108      0.028     0.0000     0.136
u_counters                                          247      99     0.130      0.000     0.0003     0.131
SRAM clock buffers                                    9       0     0.030      0.053     0.0000     0.084
u_cand_gen                                         1052     348     0.064      0.009     0.0003     0.073
u_datapath.lane_block.u_row_rotate                    0     100     0.061      0.003     0.0000     0.064
spare cells                                         360      40     0.051      0.000     0.0000     0.051
u_desc_queue                                        199     403     0.034      0.000     0.0002     0.034
u_apb                                               280     260     0.033      0.000     0.0001     0.034
other top-level cells                               374       1     0.005      0.027     0.0001     0.032
hold buffers                                        250       0     0.008      0.005     0.0000     0.014
u_history                                           426     199     0.008      0.000     0.0006     0.009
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

=========================  ============  ============
Figure                     gates-1       recover-1
=========================  ============  ============
Workload power             86.15 mW      85.82 mW
Setup at SS (sign-off)     +50.4 ps      +26.6 ps
Hold at FF (sign-off)      +5.5 ps       +2.2 ps
Synthesized area           6,304.9 um2   6,225.6 um2
Floorplan start            54.2%         54.0%
Cells' area after routing  7,697.8 um2   7,603.3 um2
=========================  ============  ============

Only power, slack and the stage check were run on this layout.
