Release 1.7 rebuilt at the current commit, and more DRC draws
=============================================================

.. image:: base-1-grade-units.png
   :width: 360
   :alt: The grade's layout of release 1.7 with each unit in its own colour

.. image:: base-1-w256-units.png
   :width: 360
   :alt: The derivative's layout of release 1.7 with each unit in its own colour

The pictures are of ``base-1``'s layouts, whose final DEFs this run rebuilt byte for byte once more.

The machine that ran ``base-3`` was replaced in turn, with the same 15 cores and 47 GB, and its build folders and the DRC draws of ``base-3`` went with it.

Rebuild
-------

``base-4`` is ``make signoff THREADS=8`` in a fresh clone of commit a64c565 with an empty build folder.
Against release 1.7's build commit 1c508fb it carries the CI's new order of steps (commit ae0f713), the equivalence check that searches up to three times (c34ac66, 25ca9ac), ``scripts/drc_windows.py --earlier`` and documents; so it is the first whole sign-off run of the current equivalence check.
It took 97 minutes, the CI run ``ci23`` and DRC draws beside it.

=============  ==================================  ====================  ==================================
Level          Final DEF                           sha256                Same as
=============  ==================================  ====================  ==================================
``umve_1100``  ``build/flow/final/umve.def``       ``7874ef78424fd086``  ``base-1``, ``base-2``, ``base-3``
``umve_w256``  ``build/w256/flow/final/umve.def``  ``07ade45050d3c3b5``  ``base-1``, ``base-2``, ``base-3``
=============  ==================================  ====================  ==================================

::

    PASS  drc          3 of 3 items passed, 1139 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 362 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=85.844 period_ns=0.909 setup_slack_ns=0.025074 hold_slack_ns=0.006811 ...
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_1100, the sign-off command ended with exit 0, and 0 of the project's own checks failed

    PASS  drc          3 of 3 items passed, 1541 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 446 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... power_mw=79.645 period_ns=0.909 setup_slack_ns=0.019824 hold_slack_ns=0.007971 ...
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_w256, the sign-off command ended with exit 0, and 0 of the project's own checks failed
    signoff: every level passed, umve_1100 umve_w256

Every figure of ``base-2`` and ``base-3`` came out again, and the project's checks passed on both final layouts.
The equivalence check proved both levels' placed netlists at its first search (``equiv: search 1``, then ``equiv: PASS``).
Each level's placement again listed 400 spare cells, 38 flops on ``clk`` and 4 on ``pclk``.
``signoff run --release`` was not run again.

CI
--

``ci23`` ran ``.ci/run`` in a fresh clone of a64c565 with an empty ``HOME``, beside ``base-4``: 20 of 20 steps passed in 787 s (13 min 7 s), both levels' equivalence at the first search, each level's bench in 229 to 239 s and early sign-off in 405 to 418 s.

DRC draws
---------

Every draw below ran as ``signoff run signoff/LEVEL.toml --only drc --seed N`` on ``base-4``'s layouts, each with its own ``--out``, and passed (``PASS  drc  3 of 3 items passed``).
A draw took 5,300 to 6,700 s at one core (``-j 1``) and 3,200 to 3,300 s at two (seeds 32, 34, 35 and 40), with up to seventeen threads of draws side by side on the 15 cores.

=============  =============================================  ===================================================
Level          Drawn in this run                              Windows taken from ``base-3``'s passing draws
=============  =============================================  ===================================================
``umve_1100``  seeds 10, 11, 16 to 21, 25, 29, 31, 32         seeds 12 to 15
``umve_w256``  seeds 16 to 22, 29, 30, 31, 32, 34, 35, 40     seeds 10 to 15
=============  =============================================  ===================================================

The grade's seeds 10 and 11 held the same windows as in ``base-3`` (219 and 224 held so far).

Choosing the seeds
~~~~~~~~~~~~~~~~~~

A draw cuts its 97 window GDS files within about four minutes and then spends well over an hour on the deck.
To learn which seeds reach windows that no draw had held, a run of each seed from 22 to 41 on each level, and of the seeds that ``base-3`` had drawn, was stopped once its windows were cut and its deck had started, and its window files were kept; these stopped runs judged nothing.
Two tests show that a stopped run cuts the same windows as a whole draw of the same seed on the same layout:
the grade's seed 16, cut in a stopped run and drawn whole, gave window files of the same shapes, 97 of 97 by the stream compare ``strmcmp`` (which reported a difference between two different windows, as it should), and the derivative's seeds 10 to 15, cut in stopped runs, gave after each seed the counts of ``base-3``'s whole draws, 213, 216, 217, 218, 222 and 223.
Of seeds 22 to 41, only those that reached a window inside the L that no draw had held were then drawn whole: 25, 29, 31 and 32 on the grade, and 22, 29, 30, 31, 32, 34, 35 and 40 on the derivative.
The windows of the seeds 12 to 15 (grade) and 10 to 15 (derivative) come from stopped runs, and their deck verdicts from ``base-3``, whose layouts are the same files.

What the draws held
~~~~~~~~~~~~~~~~~~~

``scripts/drc_windows.py --earlier runs/base-2-drc-LEVEL.txt`` with the folders of the draws above gave these windows inside the L held so far, after each seed, in the order of the seeds:

- ``umve_1100``: 219, 224, 224, 224, 225, 227, 227, 228, 228, 228, 228, 228, 230, 231, 232, 233, so **233 of 363**.
- ``umve_w256``: 213, 216, 217, 218, 222, 223, 223, 224, 224, 227, 227, 228, 230, 231, 233, 234, 235, 237, 238, 239, so **239 of 363**.

The maps are ``runs/base-4-drc-grade.txt`` and ``runs/base-4-drc-w256.txt``, written by that script.
No draw of the default seed or seeds 2 to 41 held a window that lies wholly over an SRAM; 124 of the grade's 130 windows never drawn and 113 of the derivative's 124 lie at least half over a macro.
The windows of logic that none of these 41 seeds reached, with the share of each over a macro, are:

- ``umve_1100``: (0,11), (1,1), (19,9), (20,9) and (21,10) with none, and (14,3) 24%.
- ``umve_w256``: (0,11), (1,10), (4,1), (4,16), (4,21), (5,16), (17,9), (19,9) and (21,10) with none, (16,0) 47% and (16,1) 50%.

(0,11), (19,9) and (21,10) are unreached on both levels: the first at the west end of row 11, the lowest row of the L's northern arm, the others just under the notch at the die's east edge.
Those windows and the ones over macros stay unchecked by the deck; seeds beyond 41 may still reach some of them, as seeds 22 to 41 reached 5 more windows on the grade and 11 on the derivative.
