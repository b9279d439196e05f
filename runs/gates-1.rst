Clock gates, first layout
=========================

.. image:: gates-1-units.png
   :width: 400
   :alt: Units of gates-1's layout

``gates-1`` is the first layout with both clock gate levers of release 1.4: a gate in each SRAM wrapper, and 49 stage gates on an ungated valid pipeline in the datapath (the specification's clocking section lists them).
It ran ``make finish THREADS=8`` from synthesis, with the tree step that hangs each SRAM's gate at its clock pin and the synthesis derate of release 1.3 (1.05).
Power and slack are from ``signoff run signoff/umve_1100.toml --only power,slack`` (sign-off folder ``build/signoff/gates-1``), the picture from ``scripts/unit_picture.py`` on that run's DEF.

::

    synth: 125 clock gates kept
    synth: cells 36705 area 6304.9 um2, RVT 28542 LVT 5402 SLVT 2761 (7.5%), macro area 11351.5 um2
    cts: u_bank0.u_ram clocked through u_bank0.u_clock_gate.u_icg from clknet_2_1__f_clk, near clkbuf_leaf_44_clk, with 16.3 ps of hold at its inputs
    final: ss, setup worst 45.0 ps, TNS 0.0 ps (0 ends), hold worst 20.6 ps, TNS 0.0 ps (0 ends)
    final: ff, setup worst 191.5 ps, TNS 0.0 ps (0 ends), hold worst 7.9 ps, TNS 0.0 ps (0 ends)
    check_floorplan: utilization  FAIL floorplan start 54.2% of the L core (limit 54%), placed 57.8%
    figures: power_mw=86.15 period_ns=0.909 setup_slack_ns=0.050436 hold_slack_ns=0.00554

The gates took the workload power from 106.15 mW (``power-1``) to 86.15 mW, under the 96.1 mW goal by 10 mW.
The SRAM macros fell from 28.0 to 13.0 mW, since each is now clocked only in its enabled cycles; the lanes from 7.9 to 6.2 mW, the clock tree from 4.3 to 2.7 mW, the column alignment from 1.5 to 0.9 mW and the accumulator and compare from 1.1 to 0.5 mW.
The SRAM wrappers, which now hold the nine SRAM gates, went from 0.27 to 0.28 mW, and the SRAM clock buffers after the gates fell from 0.19 to 0.08 mW.

The floorplan check failed.
The netlist grew by 78 um2 to 6,304.9 um2, which starts the fixed outline at 54.2% of the L against the specification's 54%.
The 58 gates and the valid pipeline account for about 23 um2.
The rest came from the lanes (11 um2 each), which synthesis mapped for more speed: release 1.3's netlist missed its estimate of the clock by 137 ps, so synthesis aimed only at what was in reach, while this one missed by 90 ps and was pushed harder.
Synthesis at derates of 1.00 and 1.02 gave 6,232.8 and 6,225.6 um2, so the flow now synthesizes at 1.02, and the layout finds the speed by cell choice and sizing as before (``recover-1``).

Workload 11218.7 ns (12342 cycles at 0.909 ns), 966.5 nJ.

=========================  ========
Figure                     mW
=========================  ========
power                         86.15
clock_power                    2.88
sequential_power               6.35
combinational_power            7.82
macro_power                   69.10
internal_power                20.71
switching_power                8.09
leakage_power                  1.25
=========================  ========

Instances add up to 30.05 mW; the rest of power_mw is the SRAMs' fixed budget. Seq. counts flops, latches and clock gates.

===============================================  ======  ======  ========  =========  =========  ========
Unit                                             Cells   Seq.    Internal  Switching  Leakage    Total
                                                                 mW        mW         mW         mW
===============================================  ======  ======  ========  =========  =========  ========
SRAM macros                                           9       0    11.634      0.204     1.1601    12.998
u_datapath.lane_block.u_satd_lane                 11798    2824     3.922      2.239     0.0346     6.195
clock tree                                          864       0     1.023      1.643     0.0268     2.692
repair buffers                                     4811       0     0.396      2.239     0.0138     2.650
u_plane_gather                                      120    1977     0.905      0.085     0.0010     0.991
u_datapath.pair.u_align                            2775     864     0.732      0.213     0.0007     0.945
u_datapath (own cells)                             3986      61     0.424      0.417     0.0018     0.843
u_datapath.u_accumulate                            1165     773     0.484      0.056     0.0010     0.540
clock tree dummy loads                              274       0     0.106      0.415     0.0010     0.522
SRAM wrappers                                      1096       9     0.068      0.215     0.0002     0.283
u_datapath.u_source_array                            63    2799     0.243      0.025     0.0009     0.269
port buffers                                        596       0     0.061      0.201     0.0023     0.265
u_source_ctrl                                       138     121     0.157      0.004     0.0003     0.161
u_counters                                          248      99     0.130      0.000     0.0007     0.131
u_issue                                             194     118     0.108      0.022     0.0001     0.130
SRAM clock buffers                                    9       0     0.030      0.053     0.0000     0.084
u_cand_gen                                         1076     348     0.064      0.010     0.0007     0.075
u_datapath.lane_block.u_row_rotate                    0     100     0.061      0.003     0.0000     0.064
spare cells                                         360      40     0.051      0.000     0.0000     0.051
other top-level cells                               425       1     0.006      0.038     0.0004     0.044
u_desc_queue                                        195     403     0.034      0.000     0.0005     0.035
u_apb                                               276     260     0.033      0.000     0.0001     0.034
hold buffers                                        302       0     0.017      0.008     0.0000     0.025
u_history                                           440     199     0.008      0.000     0.0019     0.011
u_result_queue                                      137     134     0.007      0.000     0.0001     0.007
u_reset_sync                                          4       2     0.003      0.000     0.0000     0.003
u_datapath.u_s0_gate                                  0       1     0.001      0.000     0.0000     0.001
u_apb_reset_sync                                      4       2     0.000      0.000     0.0000     0.000
scan trees                                          517       0     0.000      0.000     0.0001     0.000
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

===============================  ============  ============
Figure                           power-1       gates-1
===============================  ============  ============
Workload power                   106.15 mW     86.15 mW
SRAM macros                      28.04 mW      13.00 mW
Clock tree and its dummy loads   4.76 mW       3.21 mW
SATD lanes                       7.93 mW       6.20 mW
Setup at SS (sign-off)           +11.3 ps      +50.4 ps
Hold at FF (sign-off)            +3.9 ps       +5.5 ps
Synthesized area                 6,226.9 um2   6,304.9 um2
Floorplan start                  54.0%         54.2% (fails)
===============================  ============  ============

Only power and slack were run; the rest of the sign-off and the project's checks were not run on this layout.
