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
