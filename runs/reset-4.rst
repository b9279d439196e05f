Release 1.8, closing run
========================

.. image:: reset-1-grade-units.png
   :width: 360
   :alt: The grade's final layout of release 1.8, the same file in reset-1 and reset-4

.. image:: reset-1-w256-units.png
   :width: 360
   :alt: The derivative's final layout of release 1.8, the same file in reset-1 and reset-4

``reset-4`` ran ``make signoff THREADS=8`` in a fresh clone of commit 7faeda1 with an empty build folder, 48 minutes for both levels.
Against ``reset-3`` it carries only the equivalence check's hints from the synthesis stages; the synthesized netlists and both final DEFs are byte for byte those of ``reset-1`` to ``reset-3`` (sha256 87f5fdcf... and 5b577987...).

::

    PASS  faults       10 of 10 items passed, 164 s
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_1100, the sign-off command ended with exit 0, and 0 of the project's own checks failed
    PASS  faults       10 of 10 items passed, 149 s
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_w256, the sign-off command ended with exit 0, and 0 of the project's own checks failed
    signoff: every level passed, umve_1100 umve_w256

Both levels are signed off at 0.909 ns with every goal met, and ``record`` found the figures within 2% of those that ``reset-1`` wrote to ``runs/signoff.csv`` (they are equal):

::

    figures: ... power_mw=86.041 period_ns=0.909 setup_slack_ns=0.026737 hold_slack_ns=0.007702 ...
    figures: ... power_mw=79.122 period_ns=0.909 setup_slack_ns=0.025801 hold_slack_ns=0.008364 ...

Every project check passed on each final layout, among them:

::

    stage_arrival: PASS, spread 71.8 ps from s2 (951.8) to s11 (1023.6), window 136 ps (15% of 909 ps)
    scan_shift: PASS, 16 chains shift 11015 flops, every scan flop of the netlist
    equiv: search 1: Verdict: EQUIVALENT, exit 0
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, shift input setup 12.0 ps, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's

The lines are the grade's; the derivative's spread is 59.5 ps.
Every equivalence search of the run, in the planted faults' clean runs and in the project's checks, gave a proof at the first search.
The figures and the layout pictures are ``reset-1``'s (``runs/reset-1.rst``).

Release bars
------------

``signoff run signoff/LEVEL.toml --release`` ran on both levels' layouts of this run afterwards, one after the other, each with its own ``--out``, and passed:

::

    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels

CI
--

``ci25`` ran ``.ci/run`` in a fresh clone of 7faeda1 with an empty ``HOME``, beside this run: 21 of 21 steps passed in 452 s (7 min 32 s), each level's equivalence in 13 s at the first search.

DRC draws
---------

Each draw ran as ``signoff run signoff/LEVEL.toml --only drc --seed N -j 1`` on ``reset-1``'s layouts, which are this run's files, each with its own ``--out``, in about an hour each.
Seeds 2, 3 and 4 passed at both levels (``PASS  drc  3 of 3 items passed``, 3,116 to 3,761 s), and seed 5 was stopped unfinished on both.
``scripts/drc_windows.py`` with the folders of the default draw (``reset-1``'s sign-off) and of the seeds gave the windows inside the L held so far, after each draw:

- ``umve_1100``: 95, 143, 170, 183, so **183 of 363**.
- ``umve_w256``: 95, 141, 164, 181, so **181 of 363**.

The maps are ``runs/reset-4-drc-grade.txt`` and ``runs/reset-4-drc-w256.txt``, written by that script, which reads them again with ``--earlier``.
126 of the grade's 180 windows never drawn and 119 of the derivative's 182 lie at least half over a macro, and no draw held a window wholly over one.
54 windows of logic on the grade and 63 on the derivative were reached by none of the four draws and are unchecked on release 1.8, among them (0,11), (19,9) and (21,10), which release 1.7's 41 seeds never reached either.
Release 1.7's draws do not count for these layouts, so release 1.8's coverage by the deck stands at these four draws a level.
