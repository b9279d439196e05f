Wide-bank derivative, corner density
====================================

``w256-2`` repeated ``w256-1`` with the cells within 12 um of the L's inner corner held to 35% during global placement (two placement blockages with a maximum density, removed again before legalization, since the taps under them fail the placement check).

Placement read -77.0 ps worst setup before the tree, against -67.2 ps.
The tightest spot of the global route moved south rather than easing:

::

    w256-1  [INFO GRT-9011] Tightest area (104.9, 100.3) (107.2, 102.6) um: 121% of what detailed routing can fill; 1.9% of the die is above 100%.
    w256-2  [INFO GRT-9011] Tightest area (106.0, 85.5) (108.3, 87.8) um: 121% of what detailed routing can fill; 2.0% of the die is above 100%.

The spot at (106.0, 85.5) um is the west end of the strip above bank 2, so the wires that pass the bank still had nowhere else to go.
The repair on the global routes reached only +14.7 ps setup at SS, against +48.3 ps in ``w256-1``.
The ECO stage did end with no marker, at +26.0 ps setup and +8.1 ps hold at FF in the flow's timing.

The change was not kept, because it moved the congestion instead of removing its cause and cost placed setup.
Its placement, clock tree and congestion map were overwritten when the congestion map target rebuilt that folder with ``w256-3``'s floorplan, so only its logs remain and no picture is kept.
