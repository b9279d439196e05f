Release 1.7 rebuilt on a replaced machine, CI on it, and more DRC draws
=======================================================================

.. image:: base-1-grade-units.png
   :width: 360
   :alt: The grade's layout of release 1.7 with each unit in its own colour

.. image:: base-1-w256-units.png
   :width: 360
   :alt: The derivative's layout of release 1.7 with each unit in its own colour

The pictures are of ``base-1``'s layouts, whose final DEFs this run rebuilt byte for byte once more.

The machine that ran ``base-1`` and ``base-2`` was replaced, and every build folder went with it.
The new one has 15 cores and 47 GB, and its cores run the bench and the early sign-off about 2.2 to 2.6 times slower (``ci21`` against the step times in ``runs/w256-5.rst``).

Rebuild
-------

``base-3`` is ``make signoff THREADS=8`` in a checkout of commit 471e569 with an empty build folder, whose flow, constraints, RTL and bench are those of release 1.7's build commit 1c508fb (the commits between them change only ``scripts/drc_windows.py``, documents and run records).
It took 94 minutes, with CI runs and DRC draws beside it for most of that time.

=============  ==================================  ====================  ====================
Level          Final DEF                           sha256                Same as
=============  ==================================  ====================  ====================
``umve_1100``  ``build/flow/final/umve.def``       ``7874ef78424fd086``  ``base-1``, ``base-2``
``umve_w256``  ``build/w256/flow/final/umve.def``  ``07ade45050d3c3b5``  ``base-1``, ``base-2``
=============  ==================================  ====================  ====================

::

    PASS  drc          3 of 3 items passed, 1559 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 254 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=85.844 period_ns=0.909 setup_slack_ns=0.025074 hold_slack_ns=0.006811 ...
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_1100, the sign-off command ended with exit 0, and 0 of the project's own checks failed

    PASS  drc          3 of 3 items passed, 1490 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 295 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=79.645 period_ns=0.909 setup_slack_ns=0.019824 hold_slack_ns=0.007971 ...
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_w256, the sign-off command ended with exit 0, and 0 of the project's own checks failed
    signoff: every level passed, umve_1100 umve_w256

Every figure of ``base-2`` came out again: 85.844 and 79.645 mW, +25.07 and +19.82 ps of setup, +6.81 and +7.97 ps of hold, SLVT 17.9% of 42,859 and 16.3% of 42,947 cells, stage spreads of 80.2 and 92.0 ps, and 38 ``clk`` and 4 ``pclk`` spare flops a level.
The project's checks passed on both final layouts, among them:

::

    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    scan_shift: PASS, 16 chains shift 11015 flops, every scan flop of the netlist
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's
    leakage_split: total 1.229 mW of 42868 cells and macros, at TT
    leakage_split: total 0.710 mW of 42952 cells and macros, at TT

``signoff run --release`` was not run again on these layouts; it passed on ``base-2``'s, which are the same files.

CI
--

``.ci/run`` ran in fresh clones with an empty ``HOME``:

=========  =======  ===============================  ======================================================
Run        Commit   Result                           Note
=========  =======  ===============================  ======================================================
``ci20``   471e569  20 of 20 steps, 32 min 16 s      beside ``base-3`` and three DRC draws
``ci21``   471e569  19 of 20 steps, 24 min 42 s      machine quiet; ``umve_w256:equiv`` gave no answer
``ci22``   c34ac66  20 of 20 steps, 13 min 34 s      levels side by side, beside three DRC draws
=========  =======  ===============================  ======================================================

Two things came out of ``ci21``.
First, with the steps in turn the CI took 24.7 minutes on this machine, over its 20, because each step takes more than twice as long as on the old one (bench 156 s, early sign-off 441 s for the derivative).
The CI now runs the common steps and then each level's steps side by side, each level in its own build folder and log (commit ae0f713), and ``ci22`` passed in 13 min 34 s while three DRC draws of 3 cores each ran beside it.

Second, the equivalence check of the derivative's placed netlist ended with no answer (exit 2: neither a proof nor a difference), on the same inputs that ``ci20`` and ``base-3`` had proved: the placed DEF, the netlist and the reference were byte for byte those of ``ci20``.
Runs of the same job on ``ci21``'s files gave:

=======  ====  ==========  ===================================================
Threads  Runs  Proved      Note
=======  ====  ==========  ===================================================
4        8     7           ``ci20``, ``base-3``, five alone; not ``ci21``
8        4     3
1        5     0           two alone, three in a test of the check below
=======  ====  ==========  ===================================================

The grade's netlist was proved at one thread too.
The checker's search for a relation between free registers thus depends on how its threads meet.
The check now searches again after an answer of 2, up to three times, passes only on a proof, and fails at once on any other answer (commits c34ac66 and 25ca9ac, ``tools/README.rst``).
It was seen to fail on three inputs: the good netlist with the job at one thread (three searches, exit 2), a copy of the netlist with one NAND2 made an AND2 (three searches, exit 2), and a copy with the ``cu_ready`` output buffer made an inverter (one search, a difference, exit 1).
The whole sign-off run of the new check was not repeated; in ``ci22`` both levels' equivalence passed at the first search.

DRC draws
---------

Beside ``base-3`` and the CI runs, ``signoff run signoff/LEVEL.toml --only drc --seed N -j 2`` ran for N = 10 to 15 on both levels' release 1.7 layouts, which are ``base-3``'s, each draw with its own ``--out``, six at a time.
Each draw took 3,000 to 3,400 s on this machine, and every one of the twelve passed (``PASS  drc  3 of 3 items passed``).

``scripts/drc_windows.py`` now starts from an earlier map with ``--earlier`` (commit a64c565), and base-2's nine-draw maps are kept as ``runs/base-2-drc-grade.txt`` and ``runs/base-2-drc-w256.txt``.
It was seen to fail on three bad maps: one with a row missing, one with a line it cannot read, and one whose row does not follow the L.
Read together with base-2's maps, the windows inside the L held so far after each new draw were:

=============  ======  ===================================  ============  =======================
Level          Before  After seeds 10, 11, 12, 13, 14, 15   Of the L      Logic never drawn
=============  ======  ===================================  ============  =======================
``umve_1100``  218     219, 224, 224, 224, 225, 227         227 of 363    20 before, 11 after
``umve_w256``  209     213, 216, 217, 218, 222, 223         223 of 363    39 before, 26 after
=============  ======  ===================================  ============  =======================

So fifteen draws a level have now passed.
``runs/base-2.rst`` had judged that more draws were unlikely to reach the rest; these six reached 9 more windows of the grade and 14 more of the derivative, among them 9 and 13 windows of logic, so that judgement was wrong for part of the rest.
Still no draw held a window that lies wholly over an SRAM.
On the grade 125 of the 136 windows never drawn lie at least half over a macro, and on the derivative 114 of 140.
The windows of logic that no draw reached, as (column, row) from the south-west corner with the share of each over a macro:

- ``umve_1100``: (0,11), (1,1), (2,2), (2,16), (18,9), (19,9), (19,10), (20,9) and (21,10) with none, (3,16) 25% and (14,3) 24%.
- ``umve_w256``: (0,11), (1,10), (2,10), (3,6), (3,10), (3,12), (4,1), (4,16), (4,21), (5,2), (5,15), (5,16), (5,18), (5,19), (5,21), (17,8), (17,9), (18,9), (19,9), (19,10) and (21,10) with none, (8,0) 42%, (16,0) 47%, (16,1) 50%, (16,2) 50% and (18,8) 41%.

They lie along the west edge, under the notch at the east end of the south-east quadrant, and on the derivative also beside its wide banks.
The maps of the fifteen draws were printed by ``scripts/drc_windows.py`` into a folder of the machine's build cache and were lost with it when that machine was replaced in turn; the counts and lists above were copied from them before, and the draws' own folders went too.
