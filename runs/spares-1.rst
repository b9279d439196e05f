Spares, decap and the revision register
========================================

Release 1.1 adds what a change in the metal layers alone needs: 400 spare cells, decap cells in the free rows where the switching current is highest, and the ``REVISION`` register, whose metal revision bits come from tie cells.
This record is the candidate layout of release 1.1, built at 8 threads from the flow that release 1.1 commits, and its whole sign-off with ``--record``; ``route-5`` then repeated it from a clean checkout, to the same final DEF.

What was added
--------------

The spares stand in 40 clusters of a low tie cell, two ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1`` and an ``SDFHx1``, placed after global placement at the centres of bisected groups of cells: 22 among the control units, 2 among the APB registers with ``pclk`` flops, and 16 among the lanes, the alignment, the source array and the gather buffer.
Every spare cell came through the flow where it was put, the gates and ties with their don't-touch mark and the flops in the scan chains, which now shift 11,000 flops.
The revision register's high ties move beside their low ones once placement is legal, at most 0.59 um apart.

Decap fills the free sites of the 79 tiles of 8.64 um whose cells draw at least the block's mean power per um2 at the default activity, and of 31 more tiles under the clock tree's first four levels, before detailed routing.
Each gap keeps four sites free at its end.
The capacitance comes from the simulation of each cell in ``runs/decap-capacitance.txt``, summed over the layout by ``scripts/decap_total.py``:

::

    decap: 79 of 329 tiles at 4.5 uW/um2 or more, the block's mean being 4.5
    decap: 31 more tiles for the clock tree's upper levels
    decap: 12333 cells, 2284.6 um2 (DECAPx1 1954, DECAPx10 3994, DECAPx2 2726, DECAPx4 1643, DECAPx6 2016)
    decap_total: 12333 cells, 2284.6 um2, 35.9 pF at TT, 31.2 at SS, 42.6 at FF

The picture draws the logic in grey, the decap in orange and a white ring round each spare cluster: the decap covers the four lanes and the tiles of the clock trunks in the bank channels, and the control clusters crowd the west edge.

The flow ranks the tiles by its own power at the default activity.
Against the sign-off's power of each cell on the sustained workload, summed over the same tiles by ``scripts/decap_cover.py``, 121 of the 307 tiles with cells lie at or above their mean, and 81 of them hold decap: 63 of the 67 that the lanes lead, 5 of 8 of the clock tree's, 5 of 15 of control's and only 3 of the column alignment's 12.
``decap-1.rst`` follows this up.

The first sign-off of a candidate without the last change below (the 91.0 ps trial of ``stages-2.rst``) failed its slew limit on eight clock gates' test enables (342 ps against 320), all gather row gates.
The scan_en tree is built at placement, where these gates sat beside the gather control, and the clock tree builder then moved each to its row's registers along the bank channels, 150 um away, on the same net.
Each clock gate's test enable now hangs on the nearest first-level scan_en buffer after the tree (63 moved), and the electrical check passed.

Before and after
----------------

===========================================  ===================  ========================
Figure                                       route-4 (1.0)        this layout (1.1)
===========================================  ===================  ========================
Placed cells, without taps, decap, fillers   41,150               42,025 (400 spare)
Cell area, um2                               7,514.9              7,584.5 (51.9 spare)
Decap cells, area                            none                 12,333, 2,284.6 um2
Decap capacitance at TT                      none                 35.9 pF
Flops in the scan chains                     10,960               11,000
Setup at SS, TT, FF, ps                      +62.4, +179.3,       +77.0, +189.3, +245.8
                                             +237.9
Hold at SS, TT, FF, ps                       +13.4, +12.4, +4.0   +14.6, +10.1, +5.2
Stage spread, ps                             139.4                79.0 (flow's wires)
SLVT share                                   8.7%                 9.5%
Static drop                                  1.42% (9.9 mV)       1.43% (10.0 mV)
Power on the workload                        95.8 mW              96.1 mW
DRC, LVS, router markers                     0, clean, 0          0, clean, 0
===========================================  ===================  ========================

Figures are the sign-off's except the stage spread, which is the flow's own check on its own extracted wires, and the decap, which ``scripts/decap_total.py`` sums.
The first sign-off of this layout passed 28 checks and failed only the planted faults, whose copies of the project ran out of disk space; the faults were run again alone (below), and the run recorded ``runs/signoff.csv``.
All eight project checks passed on it: floorplan, SLVT, fanout, stages, scan shift (16 chains, 11,000 flops), four-state run, equivalence and the views' comparison of both modes.

::

    PASS  electrical   13 of 13 items passed, 318 s
    PASS  slack        33 of 33 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 498 s
    PASS  drc          3 of 3 items passed, 1106 s
    ERROR faults       0 of 9 items passed, 24 s
            error bank_mirrored_in_x: the project could not be copied: [Errno 28] No space left on device: ...
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL umve (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  faults       9 of 9 items passed, 207 s

The lane-stage repair of ``runs/stages-2.rst`` came with these changes, so the stage spread and the cell count move with both.

Not checked: the decap's effect on the supply, since no dynamic drop is measured, and whether the spares suffice for a given fix, which the next change will show.

.. image:: spares-1.png
   :width: 400
   :alt: Routed layout with the logic in grey, the decap cells in orange and the spare clusters ringed in white
