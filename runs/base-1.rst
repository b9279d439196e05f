Release 1.7, new base layers
============================

.. image:: base-1-grade-units.png
   :width: 360
   :alt: The grade's new layout with each unit in its own colour

.. image:: base-1-w256-units.png
   :width: 360
   :alt: The derivative's new layout with each unit in its own colour

``base-1`` lays out both levels anew from the sources with STALLED in the RTL (commits 80cb639 to 66a40d5), ``make finish THREADS=8`` for each level in its own folder, the two side by side.
The white rings in the pictures are the spare clusters; the APB's two, each with two ``pclk`` flops, sit at the south edge between the source buffer and the west corner.
Pins, macro places and orientations, and the floorplan's start of 54.0% of the L are those of release 1.5 (the PINS sections of both final DEFs equal release 1.6's, and ``check-floorplan`` passed).

Placement
---------

Both levels place 400 spare cells, 38 flops on ``clk`` and 4 on ``pclk``, and no chain ends on a spare or on a first stage; chain 15 ends on a second stage at both levels.
The revision ties were moved by their open outputs, bit 1 now being driven by its high tie:

::

    place: revision bit 0 driven by low, open tie 0.16 um away, load 0.32 um away
    place: revision bit 1 driven by high, open tie 0.16 um away, load 0.32 um away
    place: revision bit 5 driven by low, open tie 0.54 um away, load 0.16 um away
    place: 41057 cells and 2344 taps, RVT 29859 LVT 7302 SLVT 3896 (9.5%), 56.8% of the L used

The last line is the grade's; the derivative's gaps were 0.16 to 0.43 um and its loads 0.27 to 0.97 um away.
Both trees are now built from the SLVT list.

The ECO's margins
-----------------

The derivative's first ECO left two setup ends open and its final report read -7.3 ps at SS.
The worst end ran from ``cu_data[11]`` to ``u_desc_queue.read_pending``, through ``hold9225``, a buffer on the input's shared stem that the route stage had sized to BUFx3 and the ECO's hold repair sized back into a 60.6 ps delay cell (``resized hold9225 BUFx3_ASAP7_75t_SL HB2xp67_ASAP7_75t_R`` in ``eco/changes.txt``).
Two causes lay in the ECO script.
Its setup repair ran with a margin of 5 ps, not the limit plus the margin (19.3 ps) that its settings describe, so in round 2 it found ``No setup violations`` at 6.4 ps.
Its hold repair had no setup margin, so it could spend setup down to zero.
Both now aim at 19.3 ps.
The final report had also read the constraints only before extraction, which put that port's budget 13.7 ps under the ECO's reading; it now reads them again after extraction, as the ECO does.

================================  ===========  ================  ==================
Derivative, ECO                   As written   Setup aim fixed   Hold repair too
================================  ===========  ================  ==================
Setup at SS after round 1         6.4 ps       6.4 ps            17.0 ps
Setup at SS after round 2         6.4 ps       10.1 ps           (no round 2)
Setup ends open at the end        2            1                 0
Final report, setup at SS         -7.3 ps      10.1 ps           17.0 ps
================================  ===========  ================  ==================

The grade's ECO needed no setup repair and gave the same DEF under each version (sha256 7874ef78...).

Power recovery
--------------

The recovery now runs 2 ps under its 25 ps margin and puts back the resizes behind each end left under 25 ps:

::

    eco: power recovery resized 2265 cells, and left 8 setup ends under its 25 ps margin
    eco: 25 resizes undone on those ends' worst paths, and 0 more in the fan-in cones of 0 ends
    eco: 0 ends still under the margin

    eco: power recovery resized 2552 cells, and left 14 setup ends under its 25 ps margin
    eco: 50 resizes undone on those ends' worst paths, and 71 more in the fan-in cones of 1 ends
    eco: 0 ends still under the margin

The first block is the grade's, the second the derivative's.

Sign-off
--------

The derivative's sign-off ran with ``--record`` and passed: ``SIGNOFF PASS umve_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record``, with power 79.645 mW, setup +19.82 ps at SS, hold +7.97 ps at FF and a static drop of 0.82%.
The grade's first sign-off passed every check and goal but the record, whose row was still release 1.5's (``fail excepted_endpoints: 7242, recorded as 7234``), and a second run recorded its figures: power 85.844 mW, setup +25.07 ps, hold +6.81 ps, drop 0.80%.
Every project check passed on both final layouts, among them the stage spread (80.2 and 92.0 ps), scan shift through all 16 chains (11,015 flops), equivalence and the views' comparison.

The locked bench passed on both levels' RTL with 99.771% of lines and 99.685% of branches, and 30 of 30 and 20 of 20 mutants.
The unit test of the APB registers passed and failed on all eight broken copies.

The lock check at the commits of earlier releases, now that the locked bench is release 1.6's patched bench, named these files:

===========  ======================================  ==========================================================
Commit       Configurations                          Files named
===========  ======================================  ==========================================================
17d09b0      ``umve_1100``                           ``signoff/umve_w256.limits.toml``, ``tb/umve_tb.sv``
224f7a2      ``umve_1100``, ``umve_w256``            ``tb/umve_tb.sv``
551d1f9      all four                                ``tb/umve_tb.sv``
===========  ======================================  ==========================================================

No DRC draw other than each sign-off's own was run here.
