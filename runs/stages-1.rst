Stages: rate add in the compare stage, setup margin in repair
==============================================================

The routed design of route-2 missed the stage-arrival rule by 30 ps: its compare stage s11 arrived at 1091.9 ps and the slowest lane stage s5 at 1271.7 ps, a spread of 179.8 ps against 150.
These trials took the design from synthesis to the finished database and ran ``make -f Makefile.checks check-stages`` on it with the slow corner's extracted wires from the flow's own views.
The sign-off's extraction was not used here.

Cause
-----

The s11 path is one 29-bit (cost, index) compare and a choice, with 120 to 180 ps of setup slack, so synthesis mapped it as a ripple compare of minimum area.
The lane stages s3 to s5 hold far more logic, but their arrivals did not follow it: with no setup margin the repair sized every path for area down to zero slack, and they ended at the clock's limit whatever their depth.
Their worst slack in route-2 was 26 ps.
The accumulation stage s7 carries the four lanes' halves across the south-west quadrant, and its arrival moved by up to 95 ps between placements, so a single draw decides little.

Two changes were judged.
Carrying the s7 total in carry-save form and adding it in s11 was rejected without a trial: s7 would keep only a compressor tree, about 300 ps shorter than now, and fall out of the window at the other end.
Moving the rate term's add from the accumulator's preload to the compare stage gives s11 an add in front of its compare and leaves s7 with the same five operands, the preload now being zero at a candidate's first row group.
The change was reviewed against the specification before the RTL was written (see the design review), and the testbench passes it bit-exact.

Results
-------

Each row is one run from synthesis with the placement seed shown.
The trials at 4 and 2 threads are not comparable run for run with those at 8, since a run repeats exactly only at its thread count.

=====================  ==================  ============  =======  ======  =======  ======  ======  ===========  ========
RTL                    Setup margin, ps    Seed          Threads  s7 ps   s11 ps   Max ps  Spread  Setup WNS    Cells
=====================  ==================  ============  =======  ======  =======  ======  ======  ===========  ========
frozen                 0                   1             2        1170.2  1096.6   1278.3  181.7   ..           45,419
frozen                 0                   2             2        ..      ..       ..      219.0   ..           ..
frozen                 0                   3             2        ..      ..       ..      122.9   +16.0        ..
rate add in s11        0                   1             2        1095.9  1109.7   1258.3  162.4   ..           ..
rate add in s11        0                   2             2        ..      ..       ..      113.7   ..           ..
rate add in s11        0                   3             2        ..      ..       ..      136.3   ..           ..
rate add in s11        0                   1             8        1191.2  1140.5   1268.6  128.1   +15.9        46,399
frozen                 50                  1             8        1158.0  1086.3   1275.7  189.4   +60.8        45,658
frozen                 50                  2             4        1184.8  1010.9   1217.0  206.1   +58.2        45,563
rate add in s11        50                  1             8        1076.9  1105.7   1189.4  112.4   +85.0        46,574
rate add in s11        50                  2             4        1113.1  1146.1   1232.6  119.5   +62.9        46,422
rate add in s11        50                  3             4        1118.0  1122.5   1209.9  91.9    +76.3        46,786
=====================  ==================  ============  =======  ======  =======  ======  ======  ===========  ========

The check's last lines, rate add in s11 with the 50 ps margin (seeds 1 to 3), then the frozen RTL with the margin (seeds 1 and 2):

::

    stage_arrival: PASS, spread 112.4 ps from s7 (1076.9) to s5 (1189.4), window 150 ps (15% of 1000 ps)
    stage_arrival: PASS, spread 119.5 ps from s7 (1113.1) to s3 (1232.6), window 150 ps (15% of 1000 ps)
    stage_arrival: PASS, spread 91.9 ps from s7 (1118.0) to s4 (1209.9), window 150 ps (15% of 1000 ps)
    stage_arrival: FAIL, spread 189.4 ps from s11 (1086.3) to s4 (1275.7), window 150 ps (15% of 1000 ps)
    stage_arrival: FAIL, spread 206.1 ps from s11 (1010.9) to s5 (1217.0), window 150 ps (15% of 1000 ps)

Setup WNS is the flow's own final figure at SS, and ".." marks a figure that the trial did not record.

The margin alone leaves the compare stage 190 to 210 ps behind, and the RTL change alone leaves the lane stages at the limit, so that the spread still follows the draw.
Together they met the rule at all three seeds, with 30 to 58 ps to spare, for about 200 more cells (0.4%) and 60 more flops, which carry the rate term from cycle 7 to cycle 10.
SLVT rose from 3.5% to 6.0 to 7.8% of the cells, against 32% allowed.

With every low-Vt cell of a placement swapped to RVT, the sign-off's planted fault, the check on that placement (rate add in s11, no margin, seed 1 at 8 threads, estimated wires) failed with a spread of 309.4 ps, and passed at 125.0 ps without the fault.

Not checked here: the sign-off's own extraction, which gave a spread 1.9 ps lower than the flow's views on route-2, and a whole sign-off, which the closing run records.

.. image:: stages-1.png
   :width: 400
   :alt: Routed layout of the seed-1 trial with the rate add in s11 and the 50 ps margin
