Second pass: source buffer out of the corner, M7 straps, net names
==================================================================

This run carried the three fixes that the first pass called for (``route-1.rst``) and the gap between back-to-back banks, and went from the floorplan to GDS again.

.. image:: route-2.png
   :width: 320

==========================================  ===============  ===============
Figure                                      route-1          route-2
==========================================  ===============  ===============
Placed worst setup slack (ideal clocks)     -41.2 ps         -53.8 ps
Global route overflow                       0                0
Router markers between nets or cells        661              0
Markers of notch-edge pins on the outline   not counted      616
Routed setup slack, SS                      +21.7 ps         +15.5 ps
Routed hold slack, SS and FF                +18.0, +6.6 ps   +20.8, +6.7 ps
Cells after routing                         45,485           45,419
Cell area (no macros, taps or fillers)      7,731 um2        7,743 um2
SLVT share of cells                         5.4%             4.8%
==========================================  ===============  ===============

With the source buffer on the south edge, the router cleared every marker between nets.
What it still reports are the ends of the pins on the two notch edges against the outline of the die, which it draws as an obstruction beyond the L; the sign-off's routing check does not count them, and its routing item passed.
The tightest spot at global route moved to the south edge beside bank 6 (119% of what detailed routing can fill, 1.1% of the die above 100%).
Placed slack fell by 12 ps, since the source array's copy path is longer, and the clock tree step's repair took it back to +4.9 ps.

The project's own checks on this layout:

::

    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    slvt_share: PASS, SLVT 4.8% of 45419 cells (limit 32%)
    fanout: PASS, every cost pipeline register drives at most 32 loads
    fanout: worst slack through a copy 67.4 ps on u_datapath.u_source_array.lane_select[3].s1_select_copy0[7]
    scan_shift: PASS, 16 chains shift 10899 flops, every scan flop of the netlist
    xprop: PASS, no control output unknown after reset, RTL and netlist
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    stage_arrival: FAIL, spread 179.8 ps from s11 (1091.9) to s5 (1271.7), window 150 ps

The stage table, with the extracted parasitics of the sign-off's SS corner:

======  ==========  ==========
Stage   Kind        Arrival ps
======  ==========  ==========
s2      arithmetic  1177.3
s3      arithmetic  1238.5
s4      arithmetic  1255.3
s5      arithmetic  1271.7
s6      arithmetic  1205.9
s7      arithmetic  1174.3
s8      delay       674.4
s9      delay       572.6
s10     delay       469.6
s11     arithmetic  1091.9
======  ==========  ==========

The lane stages s2 to s7 lie within 97 ps of each other.
The compare stage s11 is one 29-bit (cost, index) compare and the choice of the total, and arrives 180 ps before the slowest lane stage.
Closing the gap needs the lanes' stages shortened by about 30 ps, or the compare stage moved or merged with the last accumulation, which changes the frozen RTL; it stays open in ``signoff/pending``.
