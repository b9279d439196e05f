First full pass to GDS
======================

The placed design of the third placement went through the clock tree, routing, finishing and the GDS merge, and the whole sign-off ran on it once, in both modes at every corner (``signoff run signoff/umve.toml``, 47 minutes).

.. image:: route-1.png
   :width: 320

Timing closed at every corner.
After the tree and repair, the flow's own report gave +21.7 ps of setup and +18.0 ps of hold at SS, and +225 ps of setup and +6.6 ps of hold at FF, with extracted parasitics.
The sign-off agreed: slack passed all 33 items, and clocks, corners, sdc, constrained and exceptions passed too.
The routed design had 45,485 cells (7,731 um2 without macros, taps and fillers), with about 2,000 hold buffers from the repair at global route.

What failed, and why:

::

    FAIL  routing      4 of 14 items passed
          fail rules/Lef58EolKeepOut/M6: _3946_ and u_source_ram._025_ at 105.420 87.168 um ...
          fail rules/Short/M4: net4498 and net4533 at 105.759 105.756 um
    FAIL  lvs          shorts: 33 shorts: net289 to net4306, ...
    FAIL  drc          rule/V6.S.1-2-3: 13660 of 'Min. spacing between V6 : 45nm'
                       rule/M7.W.2: 26 of 'Max. horizontal width of M7 : 640nm'
    FAIL  parasitics   541 of 50922 loaded nets have no or partial parasitics: clkbuf_sram_u_bank0_u_ram, ...
    ERROR rtl, structure, crossings, equiv, power, ir, gatesim:
          Cannot add cell `\clkbuf_sram_u_bank0_u_ram' because a signal with the same name was already created
    FAIL  electrical   slew: 5 pins over; worst u_source_ctrl._289_/A3 0.3366 ns (at most 0.32)

- Routing. The router left 661 markers, nearly all along the source buffer's east edge at x = 105.3 to 105.8 um, the inner corner of the L.
  The source buffer stood there, blocking M1 to M4 and carrying dense M5 supply straps, exactly where the plane write bus from the notch and every path between the quadrants cross.
  The LVS shorts are the same markers.
  The fix moves the source buffer to the south edge of the south-west quadrant, 24 um clear of the seam with the south-east quadrant; its own traffic is one 60-bit word a cycle.
- Power grid. M8 ran parallel to M6 and joined it by via stacks along the whole overlap, which put V6 cuts 34 nm apart and made M7 landing pads 1.6 um wide.
  The fix gives M7 straps of its own, 0.544 um wide under the M9 straps, joined to M6 and M8 at their crossings with cut pitches that keep 45 nm between cuts.
- Netlist names. Repair had given 542 nets the names of the buffers that drive them; a netlist reader refuses a wire and a cell of one name, so every check that reads the final netlist stopped, and the parasitics of those nets were not matched.
  The fix renames them at the end of the clock tree step.
- Slew. Five inputs in the source buffer control, beside the old corner, were 17 ps over the limit; the repair at global route now keeps a slew margin.

The run used commit e3c9b25 with the later flow scripts, before these fixes.
