Power of release 1.3, measured
==============================

.. image:: grade-3.png
   :width: 400
   :alt: Layout of release 1.3, the layout that power-1 measured

``power-1`` rebuilt release 1.3 from a clean checkout of its build commit ef9d2bd with ``make signoff`` (8 threads, an empty build folder), to measure the workload power before any change for release 1.4.
The final DEF was byte for byte that of ``grade-3``, whose picture is shown, and the run gave the same verdict:

::

    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  power        4 of 4 items passed, 429 s
    figures: ... power_mw=106.15 period_ns=0.909 setup_slack_ns=0.011298 hold_slack_ns=0.00388
    signoff: the sign-off command ended with exit 0, and 0 of the project's own checks failed

The tables below are ``python3 scripts/power_units.py build/signoff/umve_1100 --name power-1`` on that sign-off folder.
The sign-off's power check runs the bench's ``workload`` run on the final netlist at 909 ps and times the power at the typical corner with the extracted wires.
Its configuration (``[power]`` and the workload) is release 1.3's, and every later run of release 1.4 is measured the same way.

Workload 11218.7 ns (12342 cycles at 0.909 ns), 1190.9 nJ.

=========================  ========
Figure                     mW
=========================  ========
power                        106.15
clock_power                    4.48
sequential_power               9.44
combinational_power            8.10
macro_power                   84.14
internal_power                39.66
switching_power                9.17
leakage_power                  1.23
=========================  ========

Instances add up to 50.05 mW; the rest of power_mw is the SRAMs' fixed budget. Seq. counts flops, latches and clock gates.

===============================================  ======  ======  ========  =========  =========  ========
Unit                                             Cells   Seq.    Internal  Switching  Leakage    Total
                                                                 mW        mW         mW         mW
===============================================  ======  ======  ========  =========  =========  ========
SRAM macros                                           9       0    26.676      0.204     1.1601    28.040
u_datapath.lane_block.u_satd_lane                 11614    2804     5.637      2.263     0.0330     7.934
clock tree                                         1023       0     1.752      2.503     0.0004     4.255
repair buffers                                     5115       0     0.425      2.388     0.0162     2.829
u_datapath.pair.u_align                            2776     856     1.296      0.212     0.0007     1.509
u_datapath.u_accumulate                            1106     761     1.056      0.089     0.0013     1.147
u_plane_gather                                      120    1977     0.906      0.083     0.0008     0.989
u_datapath (own cells)                             4163      51     0.424      0.366     0.0025     0.793
clock tree dummy loads                              254       0     0.103      0.399     0.0015     0.504
u_datapath.u_source_array                            62    2795     0.373      0.021     0.0009     0.394
SRAM wrappers                                      1096       0     0.059      0.212     0.0002     0.271
port buffers                                        597       0     0.059      0.177     0.0022     0.238
SRAM clock buffers                                    9       0     0.069      0.123     0.0000     0.192
u_source_ctrl                                       136     121     0.157      0.003     0.0002     0.160
hold buffers                                        699       0     0.103      0.056     0.0001     0.159
u_issue                                             189     118     0.108      0.025     0.0000     0.133
u_counters                                          245      99     0.130      0.000     0.0008     0.131
u_datapath.lane_block.u_row_rotate                    0      96     0.123      0.002     0.0000     0.125
u_cand_gen                                         1048     348     0.064      0.010     0.0009     0.075
spare cells                                         360      40     0.051      0.000     0.0000     0.051
u_desc_queue                                        200     403     0.034      0.000     0.0006     0.035
other top-level cells                               366       1     0.004      0.030     0.0006     0.035
u_apb                                               276     260     0.033      0.001     0.0001     0.034
u_history                                           366     199     0.008      0.000     0.0019     0.011
u_result_queue                                      136     134     0.007      0.000     0.0001     0.008
u_reset_sync                                          4       2     0.003      0.000     0.0000     0.003
u_apb_reset_sync                                      4       2     0.000      0.000     0.0000     0.000
scan trees                                          463       0     0.000      0.000     0.0001     0.000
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

Where the power goes
--------------------

Of the 106.15 mW, 56.1 mW is the locked SRAM budget (8 x 6.6 + 3.3 mW), which the sign-off adds to each instance whatever it does.
The SRAM macros' own 28.0 mW is almost all internal power on their clock pins, 2.965 mW each: the view charges 1.345 pJ on each clock edge, and every SRAM clock toggled in every cycle.
Yet the plane banks were enabled in 46.5% of the workload's cycles and the source buffer in 14.6%.
A gate that clocks each macro only in its enabled cycles would save about 0.535 x 8 x 2.965 + 0.854 x 2.965 = 15.2 mW, before the gates' own power.
The review's estimate of 8.2 mW took the steady state of 388 enabled cycles in 513; the workload also holds the first loads and the last search, when the banks idle.

Of the standard cells, the SATD lanes take 7.9 mW, 5.6 mW of it internal, and their 2,804 flops load in every cycle while a row group is issued in only 44.3% of the cycles.
The clock tree takes 4.3 mW and its dummy loads 0.5 mW, the column alignment 1.5 mW and the accumulator and compare 1.1 mW, all on the free clock.
Repair buffers take 2.8 mW, mostly switching.
Leakage is 1.23 mW, 95% of it in the SRAMs, so a change of threshold voltage cannot recover more than the cells' 0.06 mW.
