Views: hand-off views against the block's own timing and layout
================================================================

``make views`` builds the hand-off views from the final database, and ``make check-views`` compares them with the block.
This record is from the route-2 database, run again with the new views step at 4 threads; the closing run's figures are in its own record.

The comparison times the hand-off netlist and SPEF with the models' constraints at each corner, with only that corner loaded, and reads every arc of the Liberty models against it: setup and hold of each input, and the late and early clock-to-output of each output.
It also compares the LEF's outline, obstructions and pins with the GDS.
It fails on any arc or shape it cannot match, and on a difference over 2 ps.

What was wrong
--------------

- The LEF abstract obstructed every layer over the whole 211.68 um square, notch included (11,202 um2 a layer).
  Its obstructions are now two slabs a layer that cover exactly the L, with an OVERLAP polygon of the outline.
  Note that the kit's technology LEF has no OVERLAP layer, so a reader warns once and keeps the rest.
- The models were written from the functional constraints, and the model writer drops exceptions with ``-to`` or ``-through``, turns a maximum delay from a port into a plain setup check, and removes the hold checks that a false path from a port cuts.
  The models had no hold arc on ``rst_n``, ``preset_n`` or ``scan_in`` (36 arcs a corner), so a top could not check hold into the scan chains.
  They are now written from ``views/umve_model.sdc``, the functional constraints without driving cells and without any exception that names a port, which gains those hold arcs and changes no other arc.

Figures
-------

All eight port groups agreed within 1.01 ps at SS and 0.52 ps at FF.
The residue comes from interpolating the tables between load points and their rounding to 0.01 ps.

=======  =========================  =========================  ============================  =============================
Corner   Setup, model / block        Hold, model / block         Clock-to-output late          Clock-to-output early
=======  =========================  =========================  ============================  =============================
SS       446.8 / 446.8 ps (reset)   308.8 / 308.8 ps (scan)     758.2 / 757.3 ps (scan)       264.5 / 264.7 ps (APB)
FF       215.9 / 215.9 ps (reset)   175.8 / 175.8 ps (scan)     414.7 / 414.2 ps (source)     131.0 / 131.0 ps (APB)
=======  =========================  =========================  ============================  =============================

Each figure is the worst of its kind over the groups, with the group that gave it.
The comparison leaves the clock uncertainty to the top, as the models do, and derates the models' delay arcs by the block's 5%, since the models' checks carry the block's derates and their delay arcs do not.

The check failed, as it must, on a copy with one setup value moved by 10 ps, on the old square LEF, on a missing model or netlist, and on a pin moved into the notch.

Not compared: the models' clock-tree latency, minimum-period and pulse-width arcs, and a shift-mode model, which is not written.
The reset arcs of route-2's models came from the old reset bypass and will differ in a layout with the instantiated bypass.

The layout compared is that of route-2:

.. image:: route-2.png
   :width: 400
   :alt: Routed layout of route-2
