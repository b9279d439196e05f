Stages: repair of the lane stages against a larger uncertainty
==============================================================

With the spare cells and the revision register in, the first routed trial at placement seed 1 missed the stage-arrival rule by 18.6 ps: the compare stage s11 arrived at 1078.6 ps and the lane stage s5 at 1247.2 ps.
Route-4 had met it at 139.4 ps with the same 50 ps setup margin, so the margin had held the rule for one draw only.
Each trial below ran the flow from synthesis to the finished database at 8 threads and ran ``scripts/stage_arrival.tcl`` on it with the flow's own extracted wires.

Cause
-----

The s5 path in the first trial launched at 386 ps of clock and spent 860 ps in the lane's adder tree, and its setup slack was 79.4 ps, of which 46.1 ps was clock reconvergence pessimism.
A setup margin in the repair therefore bounds a lane stage's arrival only loosely, since the credit for the shared clock path and the capture clock's lateness count in its slack but not in its arrival.
The compare stage s11 and the accumulation stage s7 keep 100 to 200 ps of slack whatever the margin, so they set the early end of the window.

Raising the margin for every path did not serve.
The spread went from 168.6 ps at 50 ps to 177.6 ps at 75, 130.4 ps at 100 and 152.6 ps at 125, and at 125 ps s7 became the earliest stage.
The same 100 ps margin gave 152.1 ps when the revision register's high ties moved after legalization instead of before it, which changes nothing but a few cells' places.

The lane stages' registers (s2 to s6 of the four lanes, 2,804 registers) are now repaired against 70 ps of setup uncertainty in place of the SDC's 30 ps, while every other path keeps the 50 ps margin.
The sign-off and the stage check time them with the SDC alone.

Results
-------

==============================  ============  ====  ======  ===============================  ===========  ========
Repair                          Lane uncert.  Seed  Spread  Earliest and latest stage, ps    Setup WNS    Cells
==============================  ============  ====  ======  ===============================  ===========  ========
margin 50                       30            1     168.6   s11 1078.6, s5 1247.2            +56.5        42,378
margin 75                       30            1     177.6   s11 1057.5, s5 1235.1            +37.0        42,667
margin 100                      30            1     130.4   s11 1047.6, s3 1178.0            +78.0        42,794
margin 100, ties moved later    30            1     152.1   s11 1057.8, s4 1209.9            +89.3        42,762
margin 125                      30            1     152.6   s7 1072.8, s4 1225.4             +69.5        43,026
margin 100                      30            2     100.8   s11 1096.6, s5 1197.3            +87.4        43,049
margin 50                       70            1     91.0    s11 1093.8, s4 1184.8            +73.3        41,921
margin 50                       90            1     77.9    s11 1098.9, s3 1176.8            +60.5        42,298
margin 50                       70            2     116.2   s11 1082.9, s5 1199.1            +64.1        42,623
margin 50, enables re-hung      70            1     79.0    s11 1115.4, s4 1194.4            +84.9        42,025
==============================  ============  ====  ======  ===============================  ===========  ========

Setup WNS is the flow's own final figure at SS, and cells leave out taps, decap and fillers.
The first five trials placed decap by power alone, the others also at the clock tree's first levels; decap is placed after the last repair before detailed routing, so it does not move the repair.

The last row also hangs each clock gate's test enable on the nearest scan_en buffer after the tree, which the sign-off's slew limit asked for (``runs/spares-1.rst``); its layout is release 1.1's.
The check's lines for the chosen setting at seed 1, before and after that change:

::

    stage_arrival: PASS, spread 91.0 ps from s11 (1093.8) to s4 (1184.8), window 150 ps (15% of 1000 ps)
    stage_arrival: PASS, spread 79.0 ps from s11 (1115.4) to s4 (1194.4), window 150 ps (15% of 1000 ps)

With 70 ps on the lanes the rule held in all three trials, with 34 to 71 ps to spare, and the block came out 353 to 457 cells smaller than with the margin alone at seed 1.
Not checked here: more seeds, and the sign-off's own extraction, which the closing run gives.

.. image:: stages-2.png
   :width: 400
   :alt: Routed layout of the seed-1 trial with 70 ps on the lane stages, each unit in its own colour
