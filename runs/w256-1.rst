Wide-bank derivative, first layout
==================================

.. image:: w256-1-place.png
   :width: 360
   :alt: Placement of the derivative's first floorplan

.. image:: w256-1-congestion.png
   :width: 360
   :alt: Global route congestion of the first floorplan

``w256-1`` is the derivative ``umve_w256``'s first run to the final database: ``make finish LEVEL=umve_w256 THREADS=8`` at commit 0a40336.
Each quadrant held its two wide banks as one facing pair, MY then R0, around a 38.2 um channel, the grade's arrangement with one pair in place of two.
The clock tree took the builder's own choice of buffers, which came out SLVT as in release 1.4.

Synthesis gave 36,165 cells and 6,224.7 um2, and the floorplan started at 53.7% of the L (macros 11,533.2 um2).
Placement read -67.2 ps worst setup before the tree, against -105.5 ps for release 1.4, and the tree step's repair reached +50.8 ps setup at SS and +5.2 ps hold at FF.

Global route
------------

The global route ended with no overflow after five extra rounds, but its tightest spot lay at the L's inner corner:

::

    [INFO GRT-9038] Overflow of the first routes: 14586 tracks on 6775 gcell edges, 6775 edges short of tracks.
    [INFO GRT-9011] Tightest area (104.9, 100.3) (107.2, 102.6) um: 121% of what detailed routing can fill; 1.9% of the die is above 100%.

Release 1.4's route read its tightest spot at 119%, beside a south-east bank, with 1.2% of the die above 100%.
The congestion map (``make congestion-map``, route guides against the layers' tracks, blockages left out) shows the busiest gcells along the inner corner and the strip above bank 2, where the wires from the south-east channel to the lanes pass the 33 um width of bank 2.
Over a wide bank only M6 runs across, so they crowd into the 19 um strip between the bank and the notch edge, which the plane write bus to the north-west channel crosses as well.

Detailed route and ECO
----------------------

The detailed route itself ended with no marker.
The ECO stage's power recovery then resized 2,307 cells and rerouted 2,041 nets, and its router stalled around 25 to 38 markers from its sixth iteration on, all at the inner corner:

::

    eco: round 1, 0 setup and 0 hold ends open, 0 slew and 0 capacitance violations, 34 markers, 0 nets unrouted
    eco: round 2, 0 setup and 0 hold ends open, 0 slew and 0 capacitance violations, 47 markers, 0 nets unrouted

The 47 markers (shorts and end-of-line spacing on M3 to M6) lie between x = 104.9 and 108.7 um and y = 99.6 and 105.8 um.

A partial sign-off (``--only power,ir,slack,clocks,electrical``) on this layout read 79.48 mW on the workload, +25.6 ps setup at SS, +6.4 ps hold at FF and 0.84% of static drop, so only the routing stood in the way.

Cause and next step
-------------------

The derivative's new congestion comes from the floorplan: the wide bank 2 stands between the south-east channel and the lanes.
``w256-2`` tried holding the corner's cells down, and ``w256-3`` gives each south-east bank a channel of its own on its west side.
