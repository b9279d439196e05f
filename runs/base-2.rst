Release 1.7, closing run
========================

.. image:: base-1-grade-units.png
   :width: 360
   :alt: The grade's layout of release 1.7 with each unit in its own colour

.. image:: base-1-w256-units.png
   :width: 360
   :alt: The derivative's layout of release 1.7 with each unit in its own colour

The pictures are of ``base-1``'s layouts, whose final DEFs this run rebuilt byte for byte (table below).

``base-2`` is ``make signoff THREADS=8`` from a clean checkout of commit 1c508fb with an empty build folder, 36.5 minutes on this machine, while DRC draws of ``base-1``'s layouts ran beside it.
It builds and signs off both levels in turn, each in its own folder, and runs the project's checks on each final layout; it is release 1.7's closing run.

=============  ==================================  ====================  ==========
Level          Final DEF                           sha256                Same as
=============  ==================================  ====================  ==========
``umve_1100``  ``build/flow/final/umve.def``       ``7874ef78424fd086``  ``base-1``
``umve_w256``  ``build/w256/flow/final/umve.def``  ``07ade45050d3c3b5``  ``base-1``
=============  ==================================  ====================  ==========

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 159 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=85.844 period_ns=0.909 setup_slack_ns=0.025074 hold_slack_ns=0.006811 ...
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_1100, the sign-off command ended with exit 0, and 0 of the project's own checks failed

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 171 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=79.645 period_ns=0.909 setup_slack_ns=0.019824 hold_slack_ns=0.007971 ...
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_w256, the sign-off command ended with exit 0, and 0 of the project's own checks failed
    signoff: every level passed, umve_1100 umve_w256

The project's checks on the grade's final layout, the derivative's being alike:

::

    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    slvt_share: PASS, SLVT 17.9% of 42859 cells (limit 32%)
    sram_clock_gates: PASS, each of the 9 SRAMs is clocked through its own gate
    fanout: PASS, every cost pipeline register drives at most 32 loads
    stage_arrival: PASS, spread 80.2 ps from s2 (944.0) to s11 (1024.2), window 136 ps (15% of 909 ps)
    scan_shift: PASS, 16 chains shift 11015 flops, every scan flop of the netlist
    xprop: PASS, no control output unknown after reset, RTL and netlist
    idle_gap: PASS, shapes 6 times (406 to 442 idle cycles), window 3 times (315 to 325 idle cycles), every run passing the testbench
    gates: PASS, every SRAM, stage and best gate opened by its rule, with no error, in shapes, workload, reset_core
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's

The derivative's stage spread is 92.0 ps, and its SLVT share 16.3% of 42,947 cells.
Both logs count 38 spare flops on ``clk`` and 4 on ``pclk``, and the revision ties stood as in ``base-1``.
``make views`` afterwards found both levels' views up to date.

A first attempt at this run, from the same commit, failed at the derivative's faults.
The sign-off copies the project once for each fault, and with older build folders still on the disk the copies filled it (``ERROR faults 0 of 10 items passed``, ``No space left on device``).
The grade had passed and every project check of both levels had passed; the old folders were removed and the whole run was started again from a new clone, which is the run above.

=======================  ===============  ===============  ===============  ===============
Figure                   ``umve_1100``    1.6, grade       ``umve_w256``    1.6, derivative
=======================  ===============  ===============  ===============  ===============
Power at TT              85.844 mW        85.831 mW        79.645 mW        79.443 mW
Goal                     86.2 mW                           79.8 mW
Setup at SS              +25.07 ps        +23.97 ps        +19.82 ps        +20.73 ps
Hold at FF               +6.81 ps         +6.39 ps         +7.97 ps         +6.54 ps
Static drop              0.80%            1.34%            0.82%            0.72%
Placed cells             42,859           42,655           42,947           42,410
=======================  ===============  ===============  ===============  ===============

The release 1.6 columns are ``stall-2``'s metal levels, whose cells are those of ``gates-4`` and ``w256-4``.

DRC draws
---------

The sign-off's DRC deck draws 97 of the die's 484 windows, a grid of 22 by 22 squares of 9.6 um, and ``--seed`` draws others.
Beside this run, ``signoff run signoff/LEVEL.toml --only drc --seed N`` ran for N = 2 to 9 on ``base-1``'s layouts of both levels, whose DEFs this run rebuilt byte for byte, and every draw passed (``PASS  drc  3 of 3 items passed``).
With each sign-off's own draw that makes nine a level.
``scripts/drc_windows.py`` places each draw's windows on the grid from the window GDS files in each run's ``drc`` folder.

After each draw the windows inside the L held so far numbered 95, 145, 168, 180, 196, 201, 212, 216, 218 on the grade and 95, 142, 165, 179, 192, 198, 205, 208, 209 on the derivative, of 363.
The draws favour some windows, up to nine times in nine draws, and the last draws added few new ones, so further draws are unlikely to reach the rest.
No draw held any of the windows that lie wholly over an SRAM, 29 on the grade and 57 on the derivative.
On the grade, 125 of the 145 windows never drawn lie at least half over a macro, and on the derivative 115 of 154.
The windows of logic that no draw reached, with the share of each over a macro, are these:

- Grade: (0,0) 0%, (0,11) 0%, (1,1) 0%, (1,10) 0%, (2,1) 0%, (2,2) 0%, (2,16) 0%, (2,19) 0%, (2,20) 0%, (3,12) 0%, (3,16) 25%, (14,3) 24%, (16,9) 0%, (18,9) 0%, (19,8) 0%, (19,9) 0%, (19,10) 0%, (20,9) 0%, (21,9) 0%, (21,10) 0%.
- Derivative: (0,0) 0%, (0,11) 0%, (1,10) 0%, (2,1) 0%, (2,10) 0%, (3,6) 0%, (3,10) 0%, (3,12) 0%, (4,1) 0%, (4,6) 0%, (4,16) 0%, (4,20) 0%, (4,21) 0%, (5,2) 0%, (5,15) 0%, (5,16) 0%, (5,18) 0%, (5,19) 0%, (5,21) 0%, (7,21) 48%, (8,0) 42%, (8,1) 44%, (12,0) 0%, (16,0) 47%, (16,1) 50%, (16,2) 50%, (16,3) 50%, (16,5) 50%, (16,9) 0%, (17,4) 0%, (17,8) 0%, (17,9) 0%, (17,10) 0%, (18,8) 41%, (18,9) 0%, (19,9) 0%, (19,10) 0%, (21,9) 0%, (21,10) 0%.

They lie mostly along the west edge, in the strip under the notch at the east end of the south-east quadrant, and between the derivative's wide banks, and their rules are unchecked.
The grade's map, north up, with the number of draws that held each window (. never) and the notch left blank:

::

    9 draws held 218 of the 363 windows inside the L
    21 ..23...12..           
    20 ...2...22..           
    19 ...3...52..           
    18 ..51...64..           
    17 ..33...24..           
    16 .......14..           
    15 ..14...46..           
    14 ..23...76..           
    13 ..99...641.           
    12 111.2244564           
    11 .1112753147           
    10 5.26734585878834313.1.
     9 7323147587977732.1....
     8 473235578784343...1...
     7 32225461375..33...12..
     6 53246763632..24...25..
     5 53566734753..43...42..
     4 54542152576..23...12..
     3 14525456466..3....12..
     2 52.35454485..64...13..
     1 1..2542.343..64...56..
     0 .122744.231..32...85..
    9 macros; 125 of the windows never drawn are at least half over a macro
    20 others, with the share over macros: (0,0) 0%, (0,11) 0%, (1,1) 0%, (1,10) 0%, (2,1) 0%, (2,2) 0%, (2,16) 0%, (2,19) 0%, (2,20) 0%, (3,12) 0%, (3,16) 25%, (14,3) 24%, (16,9) 0%, (18,9) 0%, (19,8) 0%, (19,9) 0%, (19,10) 0%, (20,9) 0%, (21,9) 0%, (21,10) 0%

The derivative's map:

::

    9 draws held 209 of the 363 windows inside the L
    21 ...1..1....           
    20 ...2.15....           
    19 ...35.22...           
    18 ...12.42...           
    17 ...3315....           
    16 ......22...           
    15 ...45.54...           
    14 ...34384...           
    13 ...45564...           
    12 114.4555563           
    11 .1123773447           
    10 3...5367868865353.5.1.
     9 8313147687776211....1.
     8 5644455687863...2.....
     7 3223527547444...14....
     6 552..76475514...171...
     5 6342773475654....7....
     4 4445325257645...3.2...
     3 1552543656665....32...
     2 74141.1325458....83...
     1 31.1.23..2568....34...
     0 .121734..262.....12...
    5 macros; 115 of the windows never drawn are at least half over a macro
    39 others, with the share over macros: (0,0) 0%, (0,11) 0%, (1,10) 0%, (2,1) 0%, (2,10) 0%, (3,6) 0%, (3,10) 0%, (3,12) 0%, (4,1) 0%, (4,6) 0%, (4,16) 0%, (4,20) 0%, (4,21) 0%, (5,2) 0%, (5,15) 0%, (5,16) 0%, (5,18) 0%, (5,19) 0%, (5,21) 0%, (7,21) 48%, (8,0) 42%, (8,1) 44%, (12,0) 0%, (16,0) 47%, (16,1) 50%, (16,2) 50%, (16,3) 50%, (16,5) 50%, (16,9) 0%, (17,4) 0%, (17,8) 0%, (17,9) 0%, (17,10) 0%, (18,8) 41%, (18,9) 0%, (19,9) 0%, (19,10) 0%, (21,9) 0%, (21,10) 0%

The release runs, ``signoff run signoff/LEVEL.toml --release`` on this run's layouts:

::

    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels
