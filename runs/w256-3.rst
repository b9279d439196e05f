Wide-bank derivative, own south-east channels
=============================================

.. image:: w256-3-place.png
   :width: 360
   :alt: Placement with a channel for each south-east bank

.. image:: w256-3-congestion.png
   :width: 360
   :alt: Global route congestion with own south-east channels

``w256-3`` places the south-east banks upright, each with a 19.1 um channel of its own on its west side (commit f451f24).
Bank 2's channel now opens onto the south-west quadrant, so its column alignment reaches the lanes without passing a macro, and only bank 3's wires pass bank 2.
The north-west quadrant keeps its facing pair around the 38.2 um channel, which opens south onto the lanes.

======================================  ==========================  ==========================
Figure                                  ``w256-1``                  ``w256-3``
======================================  ==========================  ==========================
Worst setup before the tree             -67.2 ps                    -63.1 ps
Tightest spot of the global route       121% at (104.9, 100.3) um   118% at (125.4, 59.3) um
Die above 100% in the global route      1.9%                        1.1%
Gcells above 80% in the map             0.67%                       0.40%
Setup at SS after the global route      +48.3 ps                    +44.1 ps
Router markers after the ECO            47                          0
======================================  ==========================  ==========================

The tightest spot is now at bank 2's pin edge, where its 523 pins meet its channel, and the busiest gcells of the map run along the notch edge west of the plane write pins.

The ECO stage's power recovery was taken back whole by the timer, because its last pass left one end 0.005 ps under the 25 ps margin; so the layout kept +49.2 ps of setup and no cell was resized for power.

Sign-off
--------

The whole sign-off ``signoff run signoff/umve_w256.toml`` on this layout:

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 140 s
    FAIL  sdc          17 of 21 items passed, 499 s
            fail read/func: constraints/umve_func.sdc:26, constraints/umve_func.sdc:27: cell 'fakeram_256x128' not found
            fail derate/func: u_bank0.u_ram, u_bank1.u_ram, u_bank2.u_ram and 1 more: derated 5%, with a typical view only (at least 10% each way)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for umve_w256: run once with --record, and commit it
    figures: ... power_mw=79.645 period_ns=0.909 setup_slack_ns=0.051768 hold_slack_ns=0.007028 ...
    SIGNOFF FAIL umve_w256 (not signed off): 28 passed; failed: sdc, record; not applicable: frozen, antenna, rebuilt, levels

The constraints gave the SRAMs' 10% derate to the 256x128 macro by name, so the wide banks took only the 5% of every cell, in the flow as in the sign-off.
Commit 2673790 derates whichever plane bank macro the level has, and ``w256-4`` lays the derivative out again with it.
Every project check passed on this layout: start 53.7%, SLVT 18.8%, five SRAMs behind their own gates, at most 28 loads with 612 copies, stage spread 51.6 ps, 16 chains, the four-state run, the idle gap and gate simulations, equivalence, the views of both modes and the leakage report (0.716 mW at TT).
Drop read 0.75% and DRC and LVS passed.
