Notch: the router's markers at the notch-edge pins
===================================================

Since route-2 the router has marked both ends of every pin on the two notch edges, 616 markers for 308 pins, and none on the straight edges.
These trials compared the pins, the obstruction beyond the L and the sign-off's checks, on the design of commit f779303 and on route-2.

What the markers are
--------------------

::

    violation type: Lef58SpacingEndOfLine
        srcs: net:clk obstruction:
        bbox = (105.8400, 106.9520) - (105.8400, 107.0560) on Layer M4
    violation type: Short
        srcs: net:clk obstruction:
        bbox = (105.8390, 106.9920) - (105.8410, 107.0160) on Layer M4

Each notch pin ends flush on the notch edge, like the pins on the straight edges, which end flush on the die's edge.
The floorplan's polygon die brings one obstruction over the notch on each of the 30 layers, 105.84 to 211.68 um in x and y, which the router treats as wide metal.
A pin that touches it is a short and breaks the end-of-line spacing (24 to 32 nm) and the wide-metal spacing (72 nm) at once.
Beyond the straight edges there is no obstruction, only the die's edge, so those pins carry no marker.
The flow's scripts draw no obstruction; the floorplan step creates them from the outline, and stock OpenROAD does the same for a six-point die.

Pins and layout
---------------

The notch pins have the widths (24 nm on M4 and M5, 32 nm on M6 and M7), length (200 nm) and layers of the straight-edge pins, and lie inside the L.
The GDS's outline is the L, and no shape of any layer lies in the notch.
The sign-off's DRC on the GDS passed, and its routing check, which rebuilds the same obstruction, marks wires that come within 72 nm of the notch edges but not pins that touch them.
Note that neither sign-off check saw a pin moved 0.2 um into the notch in a planted trial: the DRC deck has no outline rule, and the routing check's item for metal outside the die counts only nets wholly outside.

Trials
------

====================================================  ==============  ===============================================
Change                                                Router markers  Other result
====================================================  ==============  ===============================================
none                                                  616             sign-off DRC and routing pass
notch obstructions deleted at the floorplan           13              the grid ran into the notch, M9 pins left there
deleted after the grid                                3               an M4 jog 48 to 72 nm into the notch
M4 to M7 obstructions moved 72 nm off the edges       0               sign-off routing fails: 8 wires 31 to 68 nm from the notch edge
opened 72 nm around each pin's end only               0               sign-off routing fails: 7 wires 68 nm from the edge
====================================================  ==============  ===============================================

The rules conflict at the notch.
The router wants 72 nm between a pin and the wide obstruction, and the sign-off wants 72 nm between every other wire and the notch edge, so any opening around a pin's end lets the router bring neighbouring wires too close, and no obstruction lets wires into the notch.
The full obstruction stays, and the 616 markers are fixed pins against the fixed outline, which is the router's own model of a rectilinear die.

What changed
------------

The routing and ECO steps now count a marker as the notch's only when it names a net and the obstruction and its box lies on a notch edge, so a marker against any other obstruction is counted with the rest.
The LEF abstract had obstructed all layers over the whole square, notch included, which would have buried these pins at the chip level; its obstructions are now cut to the L (see the views record, ``views-1.rst``).

The project's own ``check-views``, which ``make signoff`` runs, closes the gap that the planted trial showed for the block's own wires: every M1 to M9 shape of the GDS's top cell must lie under the LEF's obstructions, and those must lie inside the L, and a pin moved into the notch failed it (``views-1.rst``).
Not checked: the metal of via cells, which are instances in the GDS and not shapes of its top cell.
The DRC deck draws 97 of 484 windows, which covered 141 of the 308 notch pins at its default seed.

The inner corner, 105.0 to 109.4 um by 105.1 to 108.3 um, before (left: the markers in red at every pin end against the hatched obstruction) and with the obstruction moved 72 nm off the edges (right, rejected), M4 blue, M5 green, M6 violet, M7 orange, the outline black:

The picture was drawn from the two routed DEFs with KLayout's Python module by a scratch script that is not kept.

.. image:: notch-1.png
   :alt: Inner corner of the L with the notch markers
