Integration notes
=================

The encoder instantiates four copies of ``umve``, one per pipe.
Each copy is a hard macro with an L-shaped outline, and the interpolation engine of the same pipe sits in its north-east notch.
Every figure below comes from the closing run ``route-4`` (``runs/route-4.rst``) unless another run is named.
Figures that involve the SRAMs are estimates, because the SRAMs have typical timing and power views only.

Outline and pins
----------------

The die is a square of side 211.68 um less its north-east quadrant, 33,606 um2 in all.
The plane write pins lie on the notch edge above the south-east quadrant, near the inner corner, and the source write pins on the notch edge beside the north-west quadrant, so that the interpolation engine reaches both without crossing the block.
The ``cu_``, ``res_`` and ``dec_`` pins lie on the west edge, toward mode decision, and the APB, ``pclk`` and scan pins on the south edge.
Signal pins are 200 nm long, end flush on their edge, and alternate between two layers: M4 and M6 on upright edges, M5 and M7 on level ones.
The supply pins ``VDD`` and ``VSS`` are 13 straps each on M9, 1.6 um wide at a pitch of 16.2 um.

The table below gives each group of pins with its edge, layers and span, measured along the edge from the die's south-west corner (x for level edges, y for upright ones).

.. include:: pin_table.rst

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, unrelated to each other.
The block's port budgets count from the mean arrival of its own registers, so your tree should deliver ``clk`` to the block's pin early by the block's insertion delay.
The timing models carry it as the clock-tree path of each clock pin, at the pin's input slew from 0 to 318 ps:

=========  ================  ===================  ===================
Clock      Corner            Shortest path, ps    Longest path, ps
=========  ================  ===================  ===================
``clk``    SS                219 to 278           357 to 415
``clk``    FF                123 to 150           186 to 214
``pclk``   SS                122 to 179           138 to 211
``pclk``   FF                64 to 90             72 to 111
=========  ================  ===================  ===================

The shortest ``clk`` paths end at the SRAMs' clock buffers, which are fed early for the SRAMs' hold.
Leave at least 8 ps of hold uncertainty on both clocks at the top, as the block does, because the models' checks leave the uncertainty to you.
The block's own worst hold slack is +4.0 ps at FF and +13.4 ps at SS.
Flat timing of a top with such blocks has read hold 4 to 6 ps worse inside a block than the block alone, so do not spend the block's margin on a skewed tree at its pin.

Timing views and the exceptions at the ports
--------------------------------------------

``make views`` writes the views into ``build/flow/final/views/``: the LEF abstract, Liberty models at SS (0.63 V, 100 C) and FF, each written with only its own corner loaded, the netlist, SPEF at both corners, the SDC of each mode and the stage-arrival table.
The models are written from ``umve_model.sdc``, the functional constraints without driving cells and without the exceptions that name ports, since the model writer would drop some of them and half-keep others.
You must therefore set these exceptions at the top yourself:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Exception in the block
     - What the model gives
     - What the top must set
   * - ``rst_n`` and ``preset_n``: maximum delay 1 ns, no hold check
     - setup and hold arcs against the clock at the pin, and no through arcs
     - a maximum delay from the reset source to each pin, and a false hold path, as the resets assert asynchronously
   * - ``scan_in``: maximum delay 5 ns, no hold check
     - setup and hold arcs against ``clk`` (chains 0 to 14) or ``pclk`` (chain 15)
     - in functional mode, cut ``scan_in``; in shift, time the chains with these arcs at 100 MHz
   * - ``scan_out``: maximum delay 5 ns, no hold check
     - clock-to-output arcs
     - the same, with the next element of the chain
   * - ``clk`` to ``pclk`` and back: maximum delay 1 ns
     - nothing, as every crossing is inside the block
     - nothing for the block; declare the clocks unrelated
   * - ``scan_mode`` and ``scan_en``: held at 0
     - no arcs
     - hold them at 0 in functional mode and at 1 in shift

The models' delay arcs carry no derate while their checks carry the block's own, so derate the block's delay arcs like any cell (5%).
``make check-views`` compares every arc of the models with the block's own timing of its netlist and SPEF at both corners, and the LEF with the GDS.
At ``route-4`` every arc was within 2 ps of the block or tighter for the top, and eight hold arcs of ``plane_valid``, ``dec_data[34]`` and ``dec_valid`` asked 3.5 to 6.4 ps more of the top than the block needs.
There is no model of the shift mode, in which ``rst_n`` reaches every core register through the reset bypass: hold ``rst_n`` steady while you shift.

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

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 13 hold 721 flops, chain 14 holds 719, all on ``clk``, and chain 15 holds 147 on ``pclk``.
Shift with ``scan_mode`` and ``scan_en`` high and both clocks at up to 100 MHz, and hold ``rst_n`` and ``preset_n`` steady.
The chains invert, because the scan flops have an inverted output only, so a pattern comes out of a chain of odd length inverted.
Chain 15 ends before the APB domain's synchronizer first stages.
The clock gates open while ``scan_en`` is high.

Power
-----

=====================================  ==============================================================
Figure                                 Value
=====================================  ==============================================================
Power on the sustained workload        95.8 mW at the typical corner, 76.6 mW of it in the SRAMs, an estimate
Leakage                                1.2 mW at the typical corner
Static drop inside the block           1.42% of the supply (9.9 mV) on the worse rail
Share left to the top's grid           1.58% of the supply per rail
=====================================  ==============================================================

The limit is 3% of the supply per rail for the block and the chip's grid together, since their drops add, so your grid may take at most 1.58%.
The block's drop was measured with each plane bank at 6 mW and the source buffer at 3 mW and the block fed over its M9 pins.

The notch
---------

Nothing of the block lies in the notch: the GDS has no shape there on any layer, and the LEF's obstructions cover exactly the L, so you may use every layer in the notch.
The block's M8 and M9 mesh ends at the notch edges, and your grid must join it on M9.
Keep your own metal 72 nm from the notch edges on M4 to M7, except where it meets a pin end-on: that is the wide-metal spacing that the block keeps to its outline.
Note that the router of the block marks the ends of the notch pins against the outline (616 markers, ``runs/notch-1.rst``); the pins are legal and match those on the straight edges.
