Release 1.6, closing run
========================

.. image:: stall-1-grade-block.png
   :width: 360
   :alt: The grade's metal level with the touched nets of the change

.. image:: stall-1-w256-block.png
   :width: 360
   :alt: The derivative's metal level with the touched nets of the change

The pictures are of ``stall-1``'s metal levels, whose final DEFs this run rebuilt byte for byte (table below).

``stall-2`` is ``make signoff THREADS=8`` from a clean checkout of commit 551d1f9 with an empty build folder, 69 minutes on this machine, with CI running beside it for its first 14.
It builds and signs off the four configurations in turn, each parent in its own folder and each metal level on its parent's final database, and runs the project's checks on each final layout, the mask check on the metal levels besides; it is release 1.6's closing run.

Each final DEF is byte for byte that of an earlier run:

====================  ========================================  ====================================  ===========
Configuration         Final DEF                                 MD5                                   Same as
====================  ========================================  ====================================  ===========
``umve_1100``         ``build/flow/final/umve.def``             ``5e13b9c43408c04e7d605b1b6ecf8be8``  ``gates-4``
``umve_1100_metal``   ``build/flow/metal/final/umve.def``       ``47167e56d25490e6f0045eb10d94eb5b``  ``stall-1``
``umve_w256``         ``build/w256/flow/final/umve.def``        ``d522ab5cbfc562fb653e4725fc9f3323``  ``w256-4``
``umve_w256_metal``   ``build/w256/flow/metal/final/umve.def``  ``831531dd2d821a995130dd066123ec9e``  ``stall-1``
====================  ========================================  ====================================  ===========

The parents' lines, as in ``w256-5``:

::

    PASS  faults       10 of 10 items passed, 132 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_1100, the sign-off command ended with exit 0, and 0 of the project's own checks failed

    PASS  faults       10 of 10 items passed, 144 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_w256, the sign-off command ended with exit 0, and 0 of the project's own checks failed

The metal levels, whose record rows ``stall-1`` wrote:

::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       13 of 13 items passed, 172 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=85.831 period_ns=0.909 setup_slack_ns=0.02397 hold_slack_ns=0.006392 ...
    SIGNOFF PASS umve_1100_metal: 31 passed; not applicable: antenna, rebuilt, levels
    mask_diff: changed layers: M1 M2 M3 M4 V1 V2 V3
    mask_diff: PASS
    signoff: umve_1100_metal, the sign-off command ended with exit 0, and 0 of the project's own checks failed

::

    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       13 of 13 items passed, 131 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=79.443 period_ns=0.909 setup_slack_ns=0.020726 hold_slack_ns=0.006541 ...
    SIGNOFF PASS umve_w256_metal: 31 passed; not applicable: antenna, rebuilt, levels
    mask_diff: changed layers: M1 M2 M3 M4 V1 V2 V3
    mask_diff: PASS
    signoff: umve_w256_metal, the sign-off command ended with exit 0, and 0 of the project's own checks failed
    signoff: every level passed, umve_1100 umve_1100_metal umve_w256 umve_w256_metal

The metal levels' 31 passing checks are the parents' 30 and ``frozen``, which found no cell added, removed, moved or resized and 36 nets rerouted on each.
Their faults are the project checks' faults planted in the changed layout, a cell moved in the changed GDS (the mask check fails on it), a ``pclk`` spare flop taken in the parent's DEF (the picker fails on it), an input of the read term's AO22 tied low (equivalence fails), and STALLED read as 0 and release 1.5's RTL under the patched bench (the bench fails on both).

Release bars and a second DRC draw
----------------------------------

``signoff run signoff/LEVEL_metal.toml --release`` on each metal level's layout, one after the other, in the clean checkout's build folder:

::

    PASS  faults       13 of 13 items passed, 134 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve_1100_metal: 31 passed; not applicable: antenna, rebuilt, levels      (11 min)

    PASS  faults       13 of 13 items passed, 128 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve_w256_metal: 31 passed; not applicable: antenna, rebuilt, levels      (10.5 min)

A second draw of the DRC deck on each, ``signoff run signoff/LEVEL_metal.toml --only drc --seed 2``, passed as well:

::

    PASS  drc          3 of 3 items passed, 227 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
    SIGNOFF PARTIAL umve_1100_metal (not signed off): 1 passed; ...

    PASS  drc          3 of 3 items passed, 229 s
    SIGNOFF PARTIAL umve_w256_metal (not signed off): 1 passed; ...

Share of the change's wiring in the DRC windows
-----------------------------------------------

Two more draws on each metal level (``--seed 3`` and ``--seed 4``) passed too.
``eco/drc_cover.py`` counts the points of the touched nets' wiring (kept and new) that lie in a window of a draw:

=====================  ==================  ==================
Draws                  Grade metal         Derivative metal
=====================  ==================  ==================
Default                241 of 271          233 of 444
Default and seed 2     244 of 271          300 of 444
Seeds 1 to 4           252 of 271          325 of 444
=====================  ==================  ==================

::

    drc_cover: 252 of 271 wiring points of the touched nets lie in a checked window
    drc_cover: outside, by 10 um cell: (0, 30), (20, 0)
    drc_cover: 325 of 444 wiring points of the touched nets lie in a checked window
    drc_cover: outside, by 10 um cell: (20, 0), (30, 0)

What no draw held lies on the die's edges: by the result pins on the west edge (the core register's cells and their nets) and by the APB inputs on the south edge (the address nets and the read term's first gates).
The deck was not run there; the router's own check found no marker on either level.

Views
-----

``make views`` then found the views of all four up to date, in ``build/flow/final/views/``, ``build/flow/metal/final/views/``, ``build/w256/flow/final/views/`` and ``build/w256/flow/metal/final/views/``, the metal levels' being release 1.6's hand-off.
Each metal level's ``spares.txt`` marks its 17 used cells ``used`` and the other 383 ``free``.
The synthesis of the patched RTL, the reference of the metal levels' equivalence, has 36,211 cells on the grade and 36,158 on the derivative, 70 and 73 fewer than the parents' synthesis; where synthesis took them out was not traced, and the layouts keep every cell of their parents.

What failed or went unchecked
-----------------------------

- Nothing failed in this run.
- The change's wiring on the die's west and south edges lay in no window of four DRC draws (7% of its points on the grade, 27% on the derivative).
- The figures that involve the SRAMs rest on their typical views and the locked budgets, and are estimates.
- The weak points of ``stall-1`` stand: the bench catches a core register of ``res_valid`` alone only by chance, one net of the grade has a loop below its M5 jogs, and ``res_ready``'s and the grade's ``res_valid`` paths lost setup to the change.
