Integration notes
=================

The encoder instantiates four copies of ``umve``, one per pipe.
Each copy is a hard macro with an L-shaped outline, and the interpolation engine of the same pipe sits in its north-east notch.

Outline and pins
----------------

The die is a square of side 211.68 um less its north-east quadrant, 33,606 um2 in all.
The plane write pins lie on the notch edge above the south-east quadrant, near the inner corner, and the source write pins on the notch edge beside the north-west quadrant, so that the interpolation engine reaches both without crossing the block.
The ``cu_``, ``res_`` and ``dec_`` pins lie on the west edge, toward mode decision, and the APB, ``pclk`` and scan pins on the south edge.
Signal pins are on M4 to M7, and the supply pins ``VDD`` and ``VSS`` are straps on M9.
Nothing of the block lies in the notch, so the neighbour can use every layer there, but the block's M8 and M9 mesh ends at the notch edges and the top grid must join it on M9.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz, unrelated to each other.
The block's port budgets count from the mean arrival of its own clock tree, so the top should balance its tree to the latency that the timing views give.
A core reset alone (``rst_n``) empties the engine's buffers, queues and history list and sets its decision count to zero.
Mode decision and the interpolation engine must restart their streams with it: the first plane load, source load, descriptor and decision after the reset are those of a new stream.
Hold ``rst_n`` low for at least five ``pclk`` cycles at power-up.
An APB reset alone leaves the engine running.

Views
-----

``make finish`` writes the hand-off views into ``build/flow/final/``: the GDS, the LEF abstract, Liberty timing models at the slow (SS, 0.63 V, 100 C) and fast corners, the netlist, SPEF at both corners and the SDC of each mode.
Each timing model is written in a session with only its own corner loaded.
The SRAMs have typical views only, and every figure that depends on them is an estimate.

Power
-----

The static drop limit is 3% of the supply per rail inside the block, measured with each plane bank at 6 mW and the source buffer at 3 mW and the grid fed at its M9 pins.
The drops of the block and of the chip's grid add, so the chip's share must leave room for the block's.

Test
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``.
Shift with ``scan_mode`` and ``scan_en`` high, both clocks at up to 100 MHz.
The chains invert, because the scan flops have an inverted output only.
