Release 1.8, first closing run
==============================

``reset-2`` ran ``make signoff THREADS=8`` in a fresh clone of commit 0aca3e8 with an empty build folder, 53 minutes for both levels, with the CI run ``ci24`` and two DRC draws beside it.
Both final DEFs are byte for byte those of ``reset-1`` (sha256 87f5fdcf... and 5b577987...).

::

    SIGNOFF FAIL umve_1100 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_1100, the sign-off command ended with exit 1, and 0 of the project's own checks failed
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_w256, the sign-off command ended with exit 0, and 0 of the project's own checks failed

The derivative is signed off, with ``record`` now comparing its figures with ``runs/signoff.csv`` and passing.
The grade failed at ``faults``, whose check first runs each planted fault's command on a clean copy, where it must pass:

::

    ERROR faults       9 of 10 items passed, 269 s
            error res_valid_inverted: the command fails without the fault: make[2]: *** [tools/equiv.mk:28: equiv] Error 1

The command is the project's equivalence check on the placed netlist, and in that clean copy all three of its searches ended without an answer, so it failed, as it must on anything but a proof.
The grade's other 29 checks passed with ``reset-1``'s figures (86.041 mW, +26.74 ps, +7.70 ps), and the project's own equivalence check of its final netlist gave a proof at the first search.

Ten runs of the checker's job on the same placed netlist (``reset-1``'s, byte for byte this run's), one after another beside this run, gave a proof eight times in 20 to 40 s and no answer twice, after about 90 s each.
With a failure rate near 20%, three searches fail together about once in a hundred, and a whole sign-off of both levels runs the check four times.
Its answer names the reset gates and registers of ``apb_rdata`` as suspects, which release 1.8 added, and asks for the reset to be named.
The check now searches up to six times (commit 8664cb8); only a proof passes, and a copy of the netlist with one NAND2 made an AND2 still failed at its first search with NOT-EQUIVALENT.
The closing run is repeated as ``reset-3`` at that commit.

CI
--

``ci24`` ran ``.ci/run`` in a fresh clone of 0aca3e8 with an empty ``HOME``: 21 of 21 steps passed in 459 s (7 min 39 s), the new ``reset-top`` among them (7 s), and both levels' equivalence proved at the first search.

::

    apb_unit_broken: PASS, the test failed on all 14 broken copies
    ci: reset-top passed in 7 s
    21 passed, 0 failed
