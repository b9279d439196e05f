Clean build of the clock gates, with the port nets held
=======================================================

.. image:: gates-3-units.png
   :width: 400
   :alt: Units of gates-3's layout

``gates-3`` is ``make signoff THREADS=8`` from a clean checkout of commit 6768c15 with an empty build folder (26 minutes).
It carries ``gates-2``'s design with the port nets held through the tree step's repair and the power recovery, and the SRAM clock fault built by two line edits.

::

    PASS  electrical   13 of 13 items passed, 174 s
    PASS  faults       10 of 10 items passed, 183 s
    FAIL  record       14 of 17 items passed, 0 s
            fail excepted_endpoints: 7234, recorded as 7100 (within 0.02)
            fail power_mw: 85.83, recorded as 106.15 (within 2.12)
            fail wire_length_um: 4.5353e+05, recorded as 4.646e+05 (within 9.29e+03)
    figures: bench_cu_cycles=513 bench_search_cycles=275 synth_cells=36281 ... cell_area_um2=7602.1 wire_length_um=4.5353e+05 power_mw=85.83 period_ns=0.909 setup_slack_ns=0.02414 hold_slack_ns=0.006392 timed_endpoints=46677 exceptions=32 excepted_endpoints=7234
    signoff: the sign-off command ended with exit 1, and 0 of the project's own checks failed

Every check but the record passed, and so did every project check: floorplan (start 54.0%), SLVT 16.5% of 42,655 cells, the SRAM clock gates, fanout (at most 28 loads, 612 copies), stage spread 108.3 ps, scan shift, four-state, idle gap, clock gates, equivalence, views within 0.7 ps, leakage 1.225 mW.
The record held release 1.3's figures, and the new layout differs from them as it must: lower power, shorter wires, and 134 more endpoints under the exceptions. The reset port's bound now also reaches the 58 new gates' enables and the 10 valid registers through ``rst``, 68 endpoints, and twice that for the two modes comes near 134; that split was not traced.
A whole sign-off with ``--record`` on this layout wrote the new record (``runs/signoff.csv``).

The three power-only mutants of ``gates-2`` survived here too (27 of 30 over all modules, 20 of 20 in control).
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

=============================  ============  ============  ============
Figure                         power-1       gates-2       gates-3
=============================  ============  ============  ============
Workload power                 106.15 mW     85.82 mW      85.83 mW
Setup at SS                    +11.3 ps      +26.0 ps      +24.1 ps
Hold at FF                     +3.9 ps       +6.2 ps       +6.4 ps
Drop on VDD                    0.97%         1.33%         1.34%
SLVT share                     18.8%         16.4%         16.5%
Stage spread                   60.7 ps       78.6 ps       108.3 ps
Cells (placed and routed)      43,494        42,678        42,655
Cells' area                    7,723.3 um2   7,603.1 um2   7,602.1 um2
=============================  ============  ============  ============
