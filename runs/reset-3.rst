Release 1.8, second closing run
===============================

``reset-3`` ran ``make signoff THREADS=8`` in a fresh clone of commit 8664cb8, whose equivalence check searches up to six times, with an empty build folder: 59 minutes for both levels, with two DRC draws beside it.
Both final DEFs are again byte for byte those of ``reset-1``.

::

    SIGNOFF FAIL umve_1100 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The grade failed at ``faults`` as in ``reset-2``, and this time all six searches of the clean run of ``res_valid_inverted``'s command ended without an answer:

::

    ERROR faults       9 of 10 items passed, 574 s
            error res_valid_inverted: the command fails without the fault: make[2]: *** [tools/equiv.mk:29: equiv] Error 1
    equiv: search 6: Verdict: INCONCLUSIVE, exit 2

Six failures in a row are not chance at a rate of one in five, so the clean run meets conditions that the runs alone did not.
The check runs the planted faults' commands side by side, and six copies of the same job run side by side on the placed netlist gave no answer four times, after about 120 s each, where alone they gave one twice in ten.
The search's answer depends on how its threads meet, and slowed threads lose it.

The synthesis can write its stages as hints for the checker, which guide the search and are not believed.
With them, the same job proved the netlist in 12 of 12 runs alone (12 to 14 s) and in 6 of 6 side by side (18 s), the synthesized netlist came out byte for byte the same, and the copy with one NAND2 made an AND2 still ended NOT-EQUIVALENT at once.
The check now takes the hints from the level's synthesis folder and fails without them (commit 7faeda1), and the closing run is repeated as ``reset-4``.

The grade's other checks passed with ``reset-1``'s figures, and the project's own equivalence check of both final netlists gave a proof at the first search.
