Integration notes
=================

The encoder instantiates four copies of ``umve``, one per pipe.
Each copy is a hard macro with an L-shaped outline, and the interpolation engine of the same pipe sits in its north-east notch.
These notes are for release 1.4, the 1.1 GHz speed grade at the power of release 1.2, which runs the function of release 1.2 at 909 ps in the same outline, with the same pins in the same places.
Release 1.4 adds clock gates to release 1.3 and is cycle for cycle the same at its ports.
Every figure below comes from release 1.4's closing run ``gates-4`` (``runs/gates-4.rst``) unless another run is named.
Release 1.5 keeps that layout byte for byte and adds the derivative ``umve_w256`` with four wide plane banks, which the last section but one describes.
Release 1.6 adds the STALLED bit of ``STATUS`` to both levels as a change in the metal layers alone, which the section on spare cells describes.
Release 1.7 carries STALLED in the RTL of both levels and lays them out on new base layers, with the ports, pins, outline and macro places of release 1.5, and the section on power gives its figures.
Release 1.8 mends the APB registers' handling of the two resets (interface description, APB registers and Resets) and lays both levels out anew in the same way, and the section on power gives its figures too.
Figures that involve the SRAMs are estimates, because the SRAMs have typical timing and power views only.

Outline and pins
----------------

The die is a square of side 211.68 um less its north-east quadrant, 33,606 um2 in all.
The plane write pins lie on the notch edge above the south-east quadrant, near the inner corner, and the source write pins on the notch edge beside the north-west quadrant, so that the interpolation engine reaches both without crossing the block.
The ``cu_``, ``res_`` and ``dec_`` pins lie on the west edge, toward mode decision, and the APB, ``pclk`` and scan pins on the south edge.
Signal pins are 200 nm long, end flush on their edge, and alternate between two layers: M4 and M6 on upright edges, M5 and M7 on level ones.
The supply pins ``VDD`` and ``VSS`` are 13 straps each on M9, 1.6 um wide at a pitch of 16.2 um.

The table below gives each group of pins with its edge, layers and span, measured along the edge from the die's south-west corner (x for level edges, y for upright ones).
It was generated from the final layout of ``gates-4`` and holds for every level since release 1.5.
In release 1.7 the PINS section of both levels' final DEFs is byte for byte that of release 1.6 (``runs/base-2.rst``), and in release 1.8 the table comes out identical from both levels' final DEFs (``runs/reset-1.rst``), so your top keeps the pins of release 1.5 unchanged.

.. include:: pin_table.rst

Clocks
------

``clk`` runs at 1.1 GHz (909 ps) and ``pclk`` at 100 MHz, unrelated to each other.
The block's port budgets count from the mean arrival of its own registers, so your tree should deliver ``clk`` to the block's pin early by the block's insertion delay.
The timing models carry it as the clock-tree path of each clock pin, for a rising edge at the pin's input slew from 0 to 320 ps:

=========  ================  ===================  ===================
Clock      Corner            Shortest path, ps    Longest path, ps
=========  ================  ===================  ===================
``clk``    SS                159 to 179           256 to 276
``clk``    FF                102 to 111           169 to 179
``pclk``   SS                80 to 113            88 to 121
``pclk``   FF                50 to 62             57 to 75
=========  ================  ===================  ===================

The shortest ``clk`` paths end at the SRAMs, whose clock gates are fed early for the SRAMs' hold.
The tree of release 1.4 is built of SLVT buffers, where release 1.3's was RVT, and its longest path at SS is 120 to 170 ps shorter.
In release 1.7 both levels build their trees from the same written list of SLVT buffers.
The table is release 1.4's, and the timing models of release 1.7 carry the clock paths of its own trees, so take your insertion figures from them.
Leave at least 8 ps of hold uncertainty on both clocks at the top, as the block does, because the models' checks leave the uncertainty to you.
The block's own worst hold slack is +6.4 ps at FF and +27.0 ps at SS, and its worst setup slack +24.1 ps at SS.

Timing views and the exceptions at the ports
--------------------------------------------

``make views`` writes the grade's views into ``build/flow/final/views/``: the LEF abstract, Liberty models of the functional and the scan shift mode at SS (0.63 V, 100 C) and FF, each written with only its own corner loaded, the netlist, SPEF at both corners, the SDC of each mode and the stage-arrival table.
The functional models ``umve_ss.lib`` and ``umve_ff.lib`` are written from ``umve_model.sdc``, the functional constraints without driving cells and without the exceptions that name ports, since the model writer would drop some of them and half-keep others.
You must therefore set these exceptions at the top yourself:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Exception in the block
     - What the model gives
     - What the top must set
   * - ``rst_n`` and ``preset_n``: maximum delay 909 ps, no hold check
     - setup and hold arcs against the clock at the pin, and no through arcs
     - a maximum delay from the reset source to each pin, and a false hold path, as the resets assert asynchronously
   * - ``scan_in``: maximum delay 5 ns, no hold check
     - setup and hold arcs against ``clk`` (chains 0 to 14) or ``pclk`` (chain 15)
     - in functional mode, cut ``scan_in``; in shift, use the shift models
   * - ``scan_out``: maximum delay 5 ns, no hold check
     - clock-to-output arcs
     - the same, with the next element of the chain
   * - ``clk`` to ``pclk`` and back: maximum delay 909 ps
     - nothing, as every crossing is inside the block
     - nothing for the block; declare the clocks unrelated
   * - ``scan_mode`` and ``scan_en``: held at 0
     - no arcs
     - hold them at 0 in functional mode and at 1 in shift

The models' delay arcs carry no derate while their checks carry the block's own, so derate the block's delay arcs like any cell (5%).

Shift-mode models
~~~~~~~~~~~~~~~~~

``umve_shift_ss.lib`` and ``umve_shift_ff.lib`` model the block in scan shift, with both clocks at 100 MHz and ``scan_mode`` and ``scan_en`` held at 1.
They are written from ``umve_shift_model.sdc``, which is derived from the shift constraints in the same way, and each corner again in a session of its own.
Their cell is ``umve``, as in the functional models, so that your instance links to the library of whichever mode you time.
Read the models of one mode in a session, because with both loaded a timer can take the cell's pins from one library and its delays from the other.

The shift models give the following arcs for the scan and reset pins, as worst values over the pins and edges at the smallest slew and load of their tables:

==============================  ================================  ======================  ======================
Pins                            Arcs                              SS, ps                  FF, ps
==============================  ================================  ======================  ======================
``scan_in[0]`` to ``[14]``      setup and hold against ``clk``    -37.4 and 320.7         -34.8 and 172.8
``scan_in[15]``                 setup and hold against ``pclk``   -69.1 and 132.8         -41.2 and 74.8
``scan_out[0]`` to ``[14]``     clock-to-output from ``clk``      536.7 to 693.8          267.6 to 354.6
``scan_out[15]``                clock-to-output from ``pclk``     378.3 to 402.2          184.5 to 192.2
``rst_n``                       setup and hold against ``clk``    468.5 and 179.5         238.9 and 104.0
``preset_n``                    setup and hold against ``pclk``   366.4 and 135.9         177.9 and 72.3
``rst_n`` to 69 outputs         combinational                     291.0 to 415.8          152.9 to 223.3
``scan_en`` and ``scan_mode``   none, as both are held at 1       -                       -
==============================  ================================  ======================  ======================

The delays include the 5% derate that you give the block's delay arcs.
In shift, ``rst_n`` passes the reset bypass to every core register, and through gates alone to ``res_valid``, ``res_data``, ``plane_ready``, ``src_ready``, ``cu_ready`` and ``dec_ready``.
The functional ports keep setup and hold arcs in the shift models, since the scan flops check their data pins in shift too, and the outputs have clock-to-output arcs from the shifting flops.
The shift constraints bound every port by half the shift period and drop its hold check, for the tester holds the inputs and samples the outputs against its own strobes.
The shift models leave these exceptions out, as the functional models do, so set them at the top: a maximum delay of 5 ns with no hold check from ``scan_in``, ``rst_n``, ``preset_n`` and the functional and APB inputs, and to ``scan_out`` and the functional and APB outputs.
Where your top chains the block's ``scan_out`` to another block's ``scan_in``, time that hold with the two blocks' shift models instead.

Comparison with the block
~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` compares every arc of the models of both modes with the block's own timing of its netlist and SPEF at both corners, each mode under its model constraints, and the LEF with the GDS.
At ``gates-4`` every arc of both modes was within 0.7 ps of the block's own timing at both corners, and none was tighter for the top by more than that.
Where the model writer times two inputs of a gate that carry one port's signal as switching together, as it did at ``route-4`` and ``route-6`` for a few hold arcs of ``dec_data[34]``, the model asks more of the top than the block needs, which is safe, and the check allows up to 7 ps of it.

Resets
------

Each reset is synchronized in its own domain by two flops and acts synchronously, from the second rising edge of its clock after the reset input falls to the second after it rises.
At power-up, hold ``rst_n`` low for at least five ``pclk`` cycles with both clocks running, and release ``preset_n`` with it or later.
A core reset alone (``rst_n``) empties the engine's buffers, queues and history list and sets its decision count to zero.
Mode decision and the interpolation engine must restart their streams with it: the first plane load, source load, descriptor and decision after the reset are those of a new stream.
An APB reset alone leaves the engine running.
The interface description gives the outcome of each reset in full.

Test
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 13 hold 724 flops, chain 14 holds 715, all on ``clk``, and chain 15 holds 149 on ``pclk``, 11,000 in all with the 40 spare flops.
Shift with ``scan_mode`` and ``scan_en`` high and both clocks at up to 100 MHz, and hold ``rst_n`` and ``preset_n`` steady.
The chains invert, because the scan flops have an inverted output only, so a pattern comes out of a chain of odd length inverted.
No chain ends on a synchronizer's first stage, and from release 1.7 none ends on a spare flop either.
Release 1.7 adds STALLED's three flops and two ``pclk`` spare flops to each level, so the chain lengths above are release 1.4's, and its chain 15 ends on a synchronizer's second stage at both levels.
In release 1.8 every level shifts 11,015 flops, chains 0 to 13 hold 725, chain 14 holds 713 and chain 15 holds 152, and chain 15 ends on STALLED's second stage on the grade and on an ``apb_rdata`` register on the derivative.
The clock gates open while ``scan_en`` is high.

Spare cells and the metal revision
----------------------------------

A fix in the metal layers alone can use the block's spare cells, 400 on each level, about 1% of its cells.
They stand in 40 clusters of ten, each with a low tie cell that ties every spare input, and their outputs are open.
The gates and ties carry a don't-touch mark through the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 10 35 15

   * - Cells near the clusters
     - Clusters
     - Cells of a cluster besides the tie
     - Spare flops
   * - issue, candidate generator, history list, winner select, queues, counters, source control (west edge of the south-west quadrant)
     - 22
     - two ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1``, ``XOR2x1``, one ``SDFHx1``
     - 22 on ``clk``
   * - APB registers (south edge), clusters ``spare_22`` and ``spare_23``
     - 2
     - the same without the ``AOI22x1``, and two ``SDFHx1``
     - 4 on ``pclk``
   * - lanes, column alignment, source array, gather buffer
     - 16
     - as near the control logic
     - 16 on ``clk``

Each level therefore has 38 spare flops on ``clk`` and 4 on ``pclk``, enough for a two-flop synchronizer and one register behind it in the APB domain.
The ``AO22x1`` makes a 2:1 mux with one of the inverters.
Each group's clusters sit at the centres of its cells, so they are densest along the west edge, where the control logic lies.
The spare flops are in the scan chains on the ungated branch of their clock's tree, so a fix that uses one as a register keeps it testable.
Take its output from ``QN`` and leave its scan connections as they are.
No spare flop ends a scan chain, so any of them can become a synchronizer's first stage.
To use a spare input, cut it from the cluster's tie net and connect it to the new net.

``make views`` lists every spare cell in ``spares.txt`` beside the other views, ``build/flow/final/views/`` for the grade and ``build/w256/flow/final/views/`` for the derivative.
Each line gives the instance, its cell, its place in um, its orientation, its clock (``-`` for a gate or tie) and its cluster.
The ``pclk`` flops are ``spare_22_8_sdfh``, ``spare_22_9_sdfh``, ``spare_23_8_sdfh`` and ``spare_23_9_sdfh``, and ``grep pclk spares.txt`` lists them with their places.
The log of ``make views`` counts the spare flops on each clock, 38 on ``clk`` and 4 on ``pclk`` at both levels.

``REVISION`` at APB offset 0x18 reads 0x0000_0100 in release 1.1 and 0x0000_0101 in the 1.0 GHz block of release 1.2, in the 1.1 GHz grade of releases 1.3 and 1.4 and in both levels of release 1.5.
The two metal levels of release 1.6 and both levels of releases 1.7 and 1.8 read 0x0000_0102.
The 1.0 GHz block of release 1.2 is built only from its own commit and does not get the change of release 1.6.
Tell blocks that read the same value apart by the name of the hand-off, never by ``REVISION``.
Release 1.6's metal levels lack the CORE_RESET term in STALLED that releases 1.7 and 1.8 have, and releases 1.6 and 1.7 depart from the interface description around the resets, where release 1.8 keeps to it (interface description, APB registers).
Each bit of the metal revision (bits 7:0) is driven by ``u_apb.u_revision.u_bitN_low`` or ``u_apb.u_revision.u_bitN_high``, and the unconnected tie of each pair stands beside the driving one.
Release 1.2 moved bit 0 to its high tie, and release 1.6 moved bit 0 back to its low tie and bit 1 to its high tie, which releases 1.7 and 1.8 wire in their RTL.
A metal fix sets its new revision by moving each changed bit's net from one tie's output to the other's.

Release 1.2 used two spare cells of its own layout for its change in metal.
Both levels of release 1.5 carry that change in their RTL, so all 400 spare cells of each are free.

Release 1.6 used 17 spare cells on each metal level, and 383 stay free there.
On them, the core register of STALLED is the spare flop of the control cluster nearest the ``res_`` pins (cluster 00 on ``umve_1100_metal``, cluster 02 on ``umve_w256_metal``), with both of its inverters, its XOR2, its NOR2 and its NAND2.
The synchronizer takes both ``pclk`` spare flops of that layout, and the read term nine of the 16 gates of the two APB clusters, so no ``pclk`` spare flop is left on either metal level.
The ``spares.txt`` of each metal level's views marks every used cell, and run ``stall-1`` gives the logic and the cells (``runs/stall-1.rst``).
The metal levels are built from commit 551d1f9, where each keeps every cell, place, pin and clock-tree wire of its parent level and ``make views`` writes its views into ``build/flow/metal/final/views/`` or ``build/w256/flow/metal/final/views/``.
The grade's metal level draws 85.83 mW on the workload and the derivative's 79.44 mW, as their parents do, with a worst setup of +24.0 ps and +20.7 ps at SS, a worst hold of +6.4 ps and +6.5 ps at FF and a static drop of 1.34% and 0.72% (run ``stall-1``, ``runs/stall-1.rst``).
On the derivative's metal level the worst setup is ``res_ready`` into the result queue's entry gate, which lost 3 ps to the load of the first delay inverter.

Release 1.7 carries STALLED in the RTL of both levels and lays them out anew, so all 400 spare cells of each are free again, with four ``pclk`` flops in place of two, and release 1.8 keeps them so.

Power
-----

=====================================  ==============================================================
Figure                                 Value
=====================================  ==============================================================
Power on the sustained workload        85.8 mW at the typical corner, 69.1 mW of it in the SRAMs, an estimate
Supply current                         123 mA at 0.7 V on that workload
Leakage                                1.2 mW at the typical corner, 95% of it in the SRAMs
Static drop inside the block           1.34% of the supply (9.4 mV) on the worse rail, VDD
Share left to the top's grid           1.57% of the supply per rail
=====================================  ==============================================================

Release 1.4 draws 85.8 mW on the workload, within the 96.1 mW of release 1.2 at 1.0 GHz, against 106.2 mW for release 1.3 (``runs/gates-4.rst``).
The saving comes from clock gates: each SRAM is clocked only in a cycle that reads or writes it, and the datapath's stage registers load only behind a valid row group (the specification's clocking section).
The SRAM share rests on the SRAMs' typical views, which charge 1.345 pJ on each clock edge, and on the fixed budget of 6.6 mW for each plane bank and 3.3 mW for the source buffer, which the figure adds whatever the macro does. The SRAM clock saving, 15 mW of the 20, is therefore an estimate.
The power follows the workload: the banks were enabled in 46.5% of its cycles and the lanes busy in 44.3%, and a workload that keeps them busier draws more, up to release 1.3's figure when every SRAM is enabled in every cycle.

The limit is 3% of the supply per rail for the block and the chip's grid together, since their drops add, so your grid may take at most 1.57%.
The block keeps its drop within 1.43%: M7 and M8 straps stand at 5.4 um for each net and M5 straps at 1.35 um over the SRAMs (``runs/pi-1.rst``).
The worst point of release 1.4 lies at a BUFx24 of the clock tree by the L's inner corner and is local to that cell.
The block's drop was measured with each plane bank at 6.6 mW and the source buffer at 3.3 mW, scaled with the clock from the specification's 6 mW and 3 mW, and the block fed over its M9 pins.
The M9 straps and supply pins are those of release 1.2, so your grid joins the grade as it joins release 1.2.

Release 1.7
~~~~~~~~~~~

Release 1.7's figures come from run ``base-2`` (``runs/base-2.rst``), in which both levels gave SIGNOFF PASS at 0.909 ns and every project check passed.
Each level stands beside its release 1.6 metal level from run ``stall-2`` (``runs/stall-2.rst``):

=====================================  ================  ================  ================  ================
Figure                                 ``umve_1100``     1.6, grade        ``umve_w256``     1.6, derivative
=====================================  ================  ================  ================  ================
Power on the sustained workload, TT    85.844 mW         85.831 mW         79.645 mW         79.443 mW
Worst setup slack at SS                +25.07 ps         +23.97 ps         +19.82 ps         +20.73 ps
Worst hold slack at FF                 +6.81 ps          +6.39 ps          +7.97 ps          +6.54 ps
Static drop, share of the supply       0.80%             1.34%             0.82%             0.72%
=====================================  ================  ================  ================  ================

In ``base-2`` the grade has 42,859 placed cells, 17.9% of them SLVT, and its stages spread over 80.2 ps, from s2 to s11.
The derivative has 42,947 placed cells.

Each level's sign-off holds its power to a goal of 86.2 mW (grade) or 79.8 mW (derivative).
A new layout of one RTL moves the cells' own power by up to about 2%, so each goal is release 1.6's figure plus 2% of the power outside the SRAMs:

::

    grade       85.83 + 0.02 x (85.83 - 69.1) = 86.16, so 86.2 mW
    derivative  79.44 + 0.02 x (79.44 - 63.0) = 79.77, so 79.8 mW

The SRAM shares, 69.1 mW and 63.0 mW, come from ``gates-4`` and ``w256-4``.
The setup and hold goals stay at release 1.3's +11.3 ps at SS and +3.9 ps at FF, and the drop stays within the block's 1.43%.
Both levels draw within 0.21 mW of release 1.6.
The derivative's worst setup is 0.91 ps lower and its drop 0.10 points of the supply higher, and the grade is ahead of release 1.6 in every figure but power.

Release 1.8
~~~~~~~~~~~

Release 1.8's figures come from run ``reset-1`` (``runs/reset-1.rst``), whose final DEFs the closing run ``reset-4`` rebuilt from a clean checkout of commit 7faeda1 with SIGNOFF PASS at both levels (``runs/reset-4.rst``).
Each level stands beside its release 1.7 figure from ``base-2``, and the goals are release 1.7's:

=====================================  ================  ================  ================  ================
Figure                                 ``umve_1100``     1.7, grade        ``umve_w256``     1.7, derivative
=====================================  ================  ================  ================  ================
Power on the sustained workload, TT    86.041 mW         85.844 mW         79.122 mW         79.645 mW
Worst setup slack at SS                +26.74 ps         +25.07 ps         +25.80 ps         +19.82 ps
Worst hold slack at FF                 +7.70 ps          +6.81 ps          +8.36 ps          +7.97 ps
Static drop, share of the supply       0.78%             0.80%             0.71%             0.82%
=====================================  ================  ================  ================  ================

In ``reset-1`` the grade has 42,906 placed cells, 17.3% of them SLVT, and its stages spread over 71.8 ps, and the derivative has 42,026, 15.4% SLVT, over 59.5 ps.
The grade's power is 0.159 mW under its goal of 86.2 mW.

The wide-bank derivative
------------------------

``umve_w256`` is a derivative of release 1.4 whose plane memory is four ``fakeram7_256x256`` macros in place of eight ``fakeram_256x128``.
It has the same ports, function and cycle timing, the same outline, pins and supply pins (the pin table above comes out identical from its layout), the same port budgets and scan chains, and ``REVISION`` reads the same in both (0x0000_0101 in release 1.5, 0x0000_0102 on the metal levels of release 1.6 and in releases 1.7 and 1.8), so tell them apart by the name of the hand-off.
The only change at your top is the memory list: the derivative's hand-off holds four wide plane banks and the source buffer, five macros, where the grade holds nine.
``make views`` writes its views into ``build/w256/flow/final/views/`` beside the grade's, with the same file names.
Every figure below comes from its run ``w256-4`` (``runs/w256-4.rst``), and those that rest on the SRAMs' views are estimates.

=====================================  ==============================================================
Figure                                 Value
=====================================  ==============================================================
Power on the sustained workload        79.4 mW at the typical corner, 63.0 mW of it in the SRAMs, an estimate
Supply current                         113 mA at 0.7 V on that workload
Leakage                                0.7 mW at the typical corner
Static drop inside the block           0.72% of the supply (5.0 mV) on VDD, 0.56% on VSS
Worst setup and hold slack             +23.7 ps at SS, +6.5 ps at FF
=====================================  ==============================================================

The derivative saves 6.4 mW against release 1.4, because four macros take half the SRAM clock edges and leakage of eight, while the fixed budget of the plane banks stays 52.8 mW (13.2 mW a wide bank).
Its worst drop point on VDD lies by the plane write pins' input buffers on the notch edge, and on VSS at a clock buffer by bank 2's pin edge.

Its clock tree is its own, so its insertion differs from the grade's:

=========  ================  ===================  ===================
Clock      Corner            Shortest path, ps    Longest path, ps
=========  ================  ===================  ===================
``clk``    SS                164 to 184           253 to 274
``clk``    FF                102 to 112           165 to 175
``pclk``   SS                67 to 99             74 to 107
``pclk``   FF                41 to 53             47 to 64
=========  ================  ===================  ===================

The exceptions at the ports that the top must set are the grade's.

The notch
---------

Nothing of the block lies in the notch: the GDS has no shape there on any layer, and the LEF's obstructions cover exactly the L, so you may use every layer in the notch.
The block's M8 and M9 mesh ends at the notch edges, and your grid must join it on M9.
Keep your own metal 72 nm from the notch edges on M4 to M7, except where it meets a pin end-on: that is the wide-metal spacing that the block keeps to its outline.
Note that the router of the block marks the ends of the notch pins against the outline (616 markers, ``runs/notch-1.rst``); the pins are legal and match those on the straight edges.
