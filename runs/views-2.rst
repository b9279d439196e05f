Views: shift-mode models and the tight hold arcs
================================================

``make views`` now also writes Liberty models of the scan shift mode at SS and FF, and ``make check-views`` compares them with the block as it does the functional ones.
This record is from route-4's final database, with the views step and the comparison run again at 4 threads in a build folder of their own.
It also gives the cause of the eight hold arcs that route-4's functional models read 3.5 to 6.4 ps tighter than the block's own timing.

Shift-mode models
-----------------

``umve_shift_ss.lib`` and ``umve_shift_ff.lib`` are written from ``views/umve_shift_model.sdc``, which is derived from the shift constraints as ``umve_model.sdc`` is from the functional ones: without driving cells and without the exceptions that name ports.
It keeps both clocks at 100 MHz, ``scan_mode`` and ``scan_en`` at 1, the derates, the output load and the exceptions between ``clk`` and ``pclk``.
Each corner is written in a session with only its own libraries loaded.
The cell keeps the name ``umve``, so that a top links the same instance to the library of the mode that it times, and the libraries are named ``umve_shift_ss`` and ``umve_shift_ff``.

A shift model has 2,740 arcs against the functional model's 2,464.
The difference is ``rst_n``, which passes the reset bypass in shift: its setup against ``clk`` grows from -58 ps to 350 ps at SS, and it gains combinational arcs to 69 outputs.
``scan_en`` and ``scan_mode`` have no arcs, as both are held.
The functional inputs keep the setup and hold arcs of the functional models, since the scan flops check their data pins in shift too.

Some of the arcs, model against block in ps, with the clock-to-output derated by 5% as in the comparison:

=============================================  ====================  ====================
Arc                                            SS                    FF
=============================================  ====================  ====================
``scan_in[0]`` rise setup, ``clk``             -194.85 / -194.85     -108.85 / -108.85
``scan_in[0]`` fall hold, ``clk``              294.26 / 294.26       155.67 / 155.67
``scan_in[15]`` fall hold, ``pclk``            127.88 / 127.88       69.17 / 69.17
``scan_out[0]`` rise, late                     600.03 / 599.17       311.00 / 310.48
``scan_out[0]`` fall, early                    513.58 / 513.61       270.13 / 270.16
``rst_n`` fall setup, ``clk``                  350.47 / 350.47       183.85 / 183.85
``rst_n`` fall hold, ``clk``                   169.88 / 169.88       104.34 / 104.34
``preset_n`` rise setup, ``pclk``              366.22 / 366.19       176.84 / 176.82
=============================================  ====================  ====================

The comparison times the block in each mode under that mode's model constraints.
In shift no input has a delay, so all 538 data inputs are launched on both clocks.
Setting those delays one port at a time, with a query of the port's clocks in between, timed the block again for every port and took 7 minutes a table, against 23 s for a functional one.
The ports are now gathered before any delay is set, and a shift table takes 28 s, with the same figures to the last digit.

The eight tight hold arcs
-------------------------

The gap is a matter of the data path, not the clock.
For ``dec_data[34]`` rising at SS, the block and the model end at the same register, ``u_history.snapshot_valid[1]``, with the same clock path through ``clkbuf_leaf_72_clk`` (326.687 ps late, 30.137 ps slew at the pin) and no reconvergence credit on either side.
Timed without derates the gap is 6.64 ps, and with the early derate of 0.95 alone 6.35 ps; the late derate leaves it unchanged.
Holding ``rst_n`` and ``preset_n`` at 1 in the block's own timing reproduces the model's figures for ``dec_data[34]`` and ``dec_valid`` to 0.01 ps at both corners.
The difference then sits in the last gate, an OAI22 whose inputs A1 and B1 both follow ``dec_data[34]`` (through ``u_history._1167_`` and ``u_history._0655_``).
With the resets at rest, the synchronized core reset that also reaches those two gates is steady, so the router's timer takes A1 and B1 as switching together.
Its delay calculation then takes 5.73 ps off the B1 arc, and the slew at the flop's D pin falls from 13.63 to 10.55 ps.
The faster data edge also asks 0.91 ps more hold of the flop: 0.95 × 5.73 + 0.91 = 6.35 ps.

The block's own timing, with the reset free to move::

    21.976    0.165  389.203 ^ u_history._1169_/B1 (OAI22x1_ASAP7_75t_R)
    13.626   13.513  402.716 v u_history._1169_/Y (OAI22x1_ASAP7_75t_R)
    13.626    0.025  402.741 v u_history.snapshot_valid[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    30.137    3.028  326.687 ^ u_history.snapshot_valid[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
              0.000  326.687   clock reconvergence pessimism
              7.888  334.575   library hold time

The same path with ``rst_n`` and ``preset_n`` held at 1::

    21.976    0.165  389.203 ^ u_history._1169_/B1 (OAI22x1_ASAP7_75t_R)
    10.554    8.070  397.273 v u_history._1169_/Y (OAI22x1_ASAP7_75t_R)
    10.554    0.025  397.298 v u_history.snapshot_valid[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    30.137    3.028  326.687 ^ u_history.snapshot_valid[1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
              0.000  326.687   clock reconvergence pessimism
              8.797  335.484   library hold time

The port launches at 282.703 ps in both, so the hold arcs are 334.575 - 120.038 = 214.54 ps and 335.484 - 114.595 = 220.89 ps, the model's figure.
This matches a model writer that times each input with the resets at rest.
With ``scan_mode`` left free in the model constraints, the reset bypass puts ``rst_n`` and ``scan_mode`` on the reset tree, and the model's ``dec_data[34]`` arc falls to the block's 214.54 ps.
That is no cure, since the functional models would then carry the bypass paths.

``plane_valid`` rising ends at ``u_plane_gather.row_count[0]``, behind an AO33 whose inputs the block's own timing already takes as switching together (7.65 ps off its falling B2 arc).
The model takes 5.00 ps more at SS and 3.50 ps more at FF.
Holding the resets does not reproduce this, and holding the other inputs at 0 or at 1 prunes paths and gives 187.09 and 196.83 ps, so the model writer's exact condition there was not found.
With inputs that switch together timed one by one in both sessions, model and block agree on all eight arcs:

================================  ======  ==========  =====================  ==========  ==========================
Hold arc                          Corner  Block       Block, resets held     Model       Both, inputs one by one
================================  ======  ==========  =====================  ==========  ==========================
``dec_data[34]`` rise             SS      214.54      220.89                 220.89      214.54
``dec_data[34]`` fall             SS      190.48      196.83                 196.83      190.48
``dec_valid`` rise                SS      248.16      254.51                 254.51      248.16
``plane_valid`` rise              SS      188.69      188.69                 193.69      187.09
``dec_data[34]`` rise             FF      128.00      131.51                 131.51      128.00
``dec_data[34]`` fall             FF      121.66      125.20                 125.20      121.66
``dec_valid`` rise                FF      140.99      144.49                 144.49      140.99
``plane_valid`` rise              FF      101.12      101.12                 104.62      101.12
================================  ======  ==========  =====================  ==========  ==========================

The models are kept as written.
Once out of reset the resets are steady, so the tighter arcs describe the block as it runs and are safe for the top.
Timing the inputs one by one in the models would remove the gap but make some arcs looser than the block's own timing (``dec_valid`` falling at FF by 0.43 ps, ``plane_valid`` rising at SS by 1.60 ps), so the comparison's bounds stay at 2 ps looser and 7 ps tighter.

Figures
-------

====================================  ===================================  ==============================================
Item                                  Route-4 as signed off                This run
====================================  ===================================  ==============================================
Models                                functional, SS and FF                functional and shift, SS and FF
Arcs compared at each corner          2,464                                2,464 functional and 2,740 shift
Largest looser difference             0.01 ps                              0.01 ps in either mode
Tighter by over 2 ps                  8 hold arcs, cause not found         the same 8 in each mode, cause above
Largest other tighter difference      0.99 ps                              0.99 ps
Time of a block table                 20 to 23 s                           23 s functional, 28 s shift
====================================  ===================================  ==============================================

The functional models, netlist, SPEF and LEF written in this run are equal byte for byte to route-4's, and the functional tables of the comparison hold the same figures.
The closing lines of the comparison::

    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's

The check failed, as it must, on a copy of ``umve_shift_ss.lib`` whose ``scan_in[0]`` rising setup at zero slews was moved from -194.85 to -204.85 ps::

    compare_views: FAIL, shift ss: input scan_in[0] clk rise setup is -204.85 ps in the model and -194.85 ps in the block, 10.00 ps looser

It also failed on a missing shift model, and with the functional model in the shift model's place (420 differences).

The netlist is now written without decap cells as well as fillers and taps, since none of them has a Liberty view.
Route-4 has no decap cells, so that part is untried on a layout that has them.
Not checked: the models' clock-tree latency, pulse-width and minimum-period arcs, a flat top with the models, and the exceptions of the shift constraints at the ports, which the models leave to the top.

The layout whose views these are is route-4's:

.. image:: route-4.png
   :width: 400
   :alt: Routed layout of route-4, whose final database the views were written from
