First whole sign-off of the clock gates
=======================================

.. image:: gates-2-units.png
   :width: 400
   :alt: Units of gates-2's layout

``gates-2`` is ``make signoff THREADS=8`` on commit a7b1767 in the working build folder: synthesis at 1.02, the SRAM and stage gates, the power recovery after routing, and the ECO timed against the extracted mean clock arrival.
It gave SIGNOFF FAIL with every project check passing:

::

    FAIL  electrical   12 of 13 items passed, 191 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: src_last
    PASS  power        4 of 4 items passed, 538 s
    PASS  mutants      2 of 2 items passed, 677 s
            note: survivor 12 (all): rtl/umve_clock_gate.sv:10: u_datapath.lane_block[0].u_satd_lane.stage_gate[2].u_gate.test_enable inverted at pin SE of u_datapath.lane_block[1].u_satd_lane.stage_gate[3].u_gate.u_icg
            note: survivor 17 (all): rtl/umve_source_ram.sv:24: u_datapath.lane_block[0].u_row_rotate.rst stuck at 0 in 'enable | rst', in the logic of u_source_ram.u_clock_gate.enable
            note: survivor 21 (all): rtl/umve_plane_bank.sv:24: u_bank0.u_clock_gate.enable stuck at 1
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... cell_area_um2=7603.1 power_mw=85.819 setup_slack_ns=0.026 hold_slack_ns=0.006244
    SIGNOFF FAIL umve_1100 (not signed off): 27 passed; failed: electrical, faults, record
    signoff: the sign-off command ended with exit 1, and 0 of the project's own checks failed

Port buffer
-----------

The tree step's setup repair had removed the buffer between the port ``src_last`` and its AND2 in ``u_source_ctrl``, which release 1.3's repair happened not to do.
The routing stage already repairs setup without removing buffers, for the same reason.
The tree step and the power recovery now hold every net at a port as it is while they repair, and the port buffers stay (run ``gates-3``).
Removing buffer removal from the tree step's setup repair altogether also kept them, but left 1,182 more cells and 92 um2 more after the tree, so it was not kept.

Faults and record
-----------------

The fault ``bank_clock_ungated`` built its layout with one multi-line match over the 80 MB DEF, which had not finished after 17 minutes and was stopped, so the faults check failed.
It now makes two line edits, and the check fails on that layout as it should (``sram_clock_gates: u_bank3.u_ram: its clock passes 0 gates (none), not its own one``).
The record differed, as it must for a changed layout, and is written by the release's sign-off.

Mutants
-------

Three of the 30 mutants drawn over all modules survived, all changes that cost power and change no output: a stage gate held open by its test enable, the source buffer's gate shut in reset, and bank 0's gate held open.
The bench cannot see them, and ``make check-gates`` fails on such changes.
The control draw caught 20 of 20, one being replaced as proved equivalent.

Drop
----

The static drop rose from 0.97% to 1.33% of the supply on VDD (goal 1.43%), at ``clkbuf_leaf_0_clk``, a BUFx24 of the clock tree at (126.0, 57.5) um by the L's inner corner.
The drop is local to that cell: 9.3 mV at it, 7.3 mV one site over and 5.8 mV two sites over.
It draws 45 uW on the workload, against 27 uW for release 1.3's BUFx24 at the same spot, which read 6.8 mV.
The tree above the SRAM gates is built anew, and this buffer is now an SLVT leaf driving 49 fF.

Other figures
-------------

Every project check passed: floorplan (start 54.0%), SLVT 16.4% of 42,678 cells, the SRAM clock gates, fanout (at most 28 loads, 612 copies), stage spread 78.6 ps from s2 (932.9 ps) to s11 (1,011.5 ps), scan shift of 16 chains and 11,010 flops, four-state, the idle gap and gate checks, equivalence, the views of both modes and the leakage report (1.23 mW).
By the workload's power, 89 of the 120 tiles at or above the mean hold decap (``scripts/decap_cover.py``), against 91 of 119 in release 1.3, with 8 of control's 9.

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
u_datapath.lane_block.u_satd_lane                 11466    2824     3.765      2.175     0.0283     5.969
clock tree                                          898       0     1.091      1.586     0.0272     2.704
repair buffers                                     4844       0     0.334      2.257     0.0102     2.601
u_plane_gather                                      129    1977     0.905      0.085     0.0006     0.991
u_datapath.pair.u_align                            2775     864     0.730      0.196     0.0007     0.926
u_datapath (own cells)                             4005      61     0.423      0.430     0.0013     0.853
u_datapath.u_accumulate                            1140     773     0.481      0.053     0.0006     0.535
clock tree dummy loads                              320       0     0.073      0.430     0.0004     0.503
SRAM wrappers                                      1096       9     0.067      0.214     0.0001     0.281
u_datapath.u_source_array                            62    2799     0.243      0.022     0.0009     0.266
port buffers                                        601       0     0.061      0.187     0.0008     0.248
u_source_ctrl                                       143     121     0.158      0.005     0.0001     0.163
u_issue                                             191     118     0.108      0.028     0.0000     0.136
u_counters                                          247      99     0.130      0.000     0.0004     0.131
SRAM clock buffers                                    9       0     0.030      0.053     0.0000     0.084
u_cand_gen                                         1052     348     0.064      0.009     0.0003     0.073
u_datapath.lane_block.u_row_rotate                    0     100     0.061      0.003     0.0000     0.064
spare cells                                         360      40     0.051      0.000     0.0000     0.051
u_desc_queue                                        199     403     0.034      0.000     0.0002     0.034
u_apb                                               280     260     0.033      0.000     0.0001     0.034
other top-level cells                               374       1     0.004      0.027     0.0001     0.032
hold buffers                                        278       0     0.009      0.006     0.0000     0.016
u_history                                           426     199     0.008      0.000     0.0007     0.009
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

Against release 1.3 (``power-1``), the workload power fell from 106.15 to 85.82 mW, setup at SS rose from +11.3 to +26.0 ps and hold at FF from +3.9 to +6.2 ps.
