Power grid and control decap of the 1.1 GHz grade
=================================================

.. image:: pi-1-physical.png
   :width: 400
   :alt: Layout of pi-1 with the logic in grey, the decap cells and the spare clusters

The picture shows pi-1's layout with the logic in grey and the decap cells standing out, drawn by ``scripts/unit_picture.py --physical``; its DEF is byte for byte that of ``grade-2``.

The 1.1 GHz grade draws 106 mW on the sustained workload at the typical corner, about 10% more than release 1.1, and the integration notes leave the block 1.43% of the supply on each rail.
The grade's first layout, ``grade-1``, read 1.49% on VDD and 1.57% on VSS (sign-off folder ``build/signoff/ir-1``), both at the source buffer ``u_source_ram.u_ram``, which draws 6.4 mW in 16.7 by 21.6 um.

Cause
-----

The supply came down from M9 at one point a net in every 16.2 um square, where an M9 strap crossed an M8 strap of its net above one of the M7 straps, and M6 and the M5 straps over the SRAM then spread it sideways.
Over the source buffer that left one M7 strap a net for the whole macro.
The drop map's currents, times each segment's resistance estimated from the sign-off's sheet values and the strap widths, put the largest metal drops along that path:

==========================================================  ==========  ==========
Segment (VDD, source buffer)                                Current     Drop
==========================================================  ==========  ==========
M7 at x = 74.3 um, from the M8 crossings to the M6 straps   1.0-1.4 mA  3.7-4.1 mV
M6, 2 um from the M7 strap to an M5 strap                   1.0 mA      2.7 mV
M4 pins, 2.1 um from an M5 strap to the macro's centre      0.27 mA     2.9 mV
M5 straps over the macro                                    0.37 mA     1.1 mV
==========================================================  ==========  ==========

VSS was worse because its nearest M7 strap lay 6.7 um from the macro's centre, so its M6 straps carried the current further.
The V6 arrays at the one M7 strap took 2.2 mA each through six cuts.

Fix
---

M7 and M8 now stand at the M6 pitch of 5.4 um for each net, so every crossing of an M6, M7 and M8 strap of one net is a via stack, and M8 lies over every M6 strap, as it did over every third before.
M9 keeps its 16.2 um pitch and its pins, and the top's grid lands on them as before.
The M5 straps over the SRAMs stand at 1.35 um instead of 2.7.
The new M8 straps keep 1.1 um apart, over the 1.0 um that the deck asks of wide M8, and the cut pitches of V6 and V7 are those of the old stacks.
M7 loses about a fifth of its tracks to the straps, and global routing used 11.9% of what remained, against 12.2% before.

The control units (``u_issue``, ``u_cand_gen``, ``u_history``, ``u_desc_queue``, ``u_result_queue``, ``u_counters``, ``u_source_ctrl`` and ``u_datapath.u_accumulate``) now form a second group beside the column alignment and the source array, and a tile where either group holds at least half the cells takes decap.
The flow's power at the default activity put control's workload-hot tiles without decap at 0.47 to 0.99 of the mean, no higher than its cooler tiles, so a power threshold could not pick them out.
The reserve of 4 free sites at the end of each gap stays.

Results
-------

``pi-1`` is ``make finish THREADS=4`` from synthesis with both changes, and its drop is from ``signoff run signoff/umve_1100.toml --only power,ir`` (``build/signoff/ir-2``).

::

    drop/VDD  0.97114 % (at most 3), 6.8 mV at clkbuf_2_3__f_clk (126.036, 54.27)
    drop/VSS  0.78029 % (at most 3), 5.46 mV at clkbuf_sram_u_bank4_u_ram (125.82, 84.24)
    decap: 23 more tiles where the control units hold most cells
    route: 0 router violations and 616 between pins and the die's notch

====================================  ======================  ======================
Figure                                grade-1                 pi-1
====================================  ======================  ======================
Drop on VDD, worst                    1.49% (10.4 mV)         0.97% (6.8 mV)
Drop on VSS, worst                    1.57% (11.0 mV)         0.78% (5.5 mV)
Source buffer, VDD and VSS            10.4 and 11.0 mV        4.0 and 4.5 mV
Power on the workload (TT)            106.0 mW                106.2 mW
Setup at SS, hold at SS and FF        +27.3, +14.0, +5.3 ps   +15.2, +21.5, +5.1 ps
Cells (without taps, decap, fillers)  44,006                  43,494
Decap cells                           14,638                  17,742
Leakage at TT (``check-leakage``)     1.216 mW                1.221 mW
====================================  ======================  ======================

The decap cover is counted by ``scripts/decap_cover.py`` against each layout's own workload power, over the tiles at or above the mean, by the unit that draws the most in each:

====================  ===========  ===========
Unit leading a tile   grade-1      pi-1
====================  ===========  ===========
lanes                 61 of 70     62 of 70
column alignment      8 of 8       8 of 8
clock tree            8 of 10      8 of 10
control               5 of 11      9 of 10
gather buffer         0 of 2       0 of 2
other                 4 of 19      4 of 19
all                   86 of 120    91 of 119
====================  ===========  ===========

The worst points are now standard cells beside the clock tree's upper levels and the bank channels, and the SRAMs lie between 0.2% and 0.6%.
The remaining control tile without decap, 95 to 104 um by 43 to 52 um at the L's inner corner, holds 18% control cells and is led by power alone.
Leakage is 95% in the SRAMs, and of the cells' 60 uW the SLVT cells (8,157) take 51 uW.

The sign-off's DRC, grid and routing checks passed on the pi-1 layout (``build/signoff/deck-1``): the deck ran 258 rules with no marker judged, no supply pin or shape is cut off, and 0 of 48,679 signal nets are open.
The deck drew 97 of the die's 484 windows at its default seed, and no other seed was run.
The timing, clock, electrical and equivalence checks of the whole sign-off were not run on this layout, so its setup and hold are the flow's own.
