Decap for the column alignment and the source array
===================================================

The flow places decap in the tiles whose cells draw the most power at the default activity, and ``route-5`` put it mostly among the lanes.
Summed by ``scripts/decap_cover.py`` from route-5's sign-off power on the sustained workload, 3 of the 12 hottest tiles that the column alignment leads held decap, although the specification counts the alignment and the source array among the units that switch the most current.
Their registers and muxes move with the plane and source data every cycle, which the default activity of 0.1 understates, while the lanes' adder trees draw the most at either activity.

Tiles where the column alignment and the source array hold at least half the cells now take decap too.
The rule adds 33 tiles on the release layout.
Decap is placed after the last repair before detailed routing, so the repair and the routed timing stay as they were (the flow's final setup +84.9 ps at SS and hold +3.3 ps at FF, stage spread 79.0 ps, in both).

::

    decap: 79 of 329 tiles at 4.5 uW/um2 or more, the block's mean being 4.5
    decap: 31 more tiles for the clock tree's upper levels
    decap: 33 more tiles where the column alignment and the source array hold most cells
    decap: 15623 cells, 2998.8 um2 (DECAPx1 2379, DECAPx10 5603, DECAPx2 3297, DECAPx4 1926, DECAPx6 2418)

Both layouts are measured against route-5's workload power, since their cells other than decap are the same:

===========================================  ======================  ======================
Figure                                       route-5                 with the rule
===========================================  ======================  ======================
Decap cells, area                            12,333, 2,284.6 um2     15,623, 2,998.8 um2
Decap capacitance at TT, SS, FF, pF          35.9, 31.2, 42.6        47.3, 41.1, 56.2
Hottest tiles with decap                     81 of 121               88 of 121
Of them led by the lanes                     63 of 67                63 of 67
Of them led by the column alignment          3 of 12                 10 of 12
Of them led by the clock tree                5 of 8                  5 of 8
Of them led by control                       5 of 15                 5 of 15
Of them led by other cells                   4 of 17                 4 of 17
===========================================  ======================  ======================

No tile among the hottest is led by the source array, whose cells share their tiles with the lanes, the rotation muxes and repair buffers.
Still without decap are 10 control tiles along the west edge, which the specification does not name, and 13 led by other cells (port registers, repair and port buffers).

The sign-off of the layout with the rule is ``route-6`` (``route-6.rst``), and the picture is its layout, with the decap now also along the bank channels.

.. image:: decap-1.png
   :width: 400
   :alt: Routed layout of route-6 with the logic in grey, the decap cells in orange and the spare clusters ringed in white
