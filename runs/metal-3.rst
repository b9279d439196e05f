Releases 1.2 and 1.1 rebuilt on a new machine
=============================================

The build machine was replaced after ``metal-2``, and nothing of the earlier build folder was left.
Two clean checkouts of commit dac2a05, whose build inputs are those of b2c26c7 (only run records and docs came after it), each with an empty build folder of its own and 8 threads, rebuilt both releases one after the other:

- ``make signoff``: release 1.1's database, the metal change and release 1.2's whole sign-off with ``signoff/umve_eco.toml`` and the project's checks, in 24 minutes (1429 s; ``metal-2`` took 40 on the earlier machine);
- ``make signoff-base``: release 1.1's database and its own whole sign-off with ``signoff/umve.toml`` and the project's checks, in 21 minutes (1270 s).

Both exited 0. The two runs gave the same release 1.1 DEF, byte for byte; their GDS files differ only in the dates of the GDS records, and ``eco/mask_diff.py`` between them found no layer changed.
The close and whole-block pictures of the change came out byte for byte as those of ``metal-1.rst`` (``metal-1-change.png``, ``metal-1-block.png``), and every figure of the record check matched ``runs/signoff.csv`` in both runs, so the layouts are those of ``route-6`` and ``metal-2``.
Then ``signoff run signoff/umve_eco.toml --release -D flow=build/flow`` passed on the release 1.2 layout in 16 minutes (963 s).

Release 1.2: ``make signoff``
-----------------------------

::

    PASS  frozen       5 of 5 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 252 s
    PASS  routing      6 of 6 items passed, 317 s
    PASS  ir           2 of 2 items passed, 556 s
    PASS  drc          3 of 3 items passed, 578 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 120 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=36222 cell_area_um2=7584.5 power_mw=96.15 setup_slack_ns=0.076996 hold_slack_ns=0.005188
    SIGNOFF PASS umve_eco: 31 passed; not applicable: antenna, rebuilt, levels

The project's checks on the changed layout, with the patched RTL where a check reads RTL:

::

    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    slvt_share: PASS, SLVT 9.5% of 42025 cells (limit 32%)
    fanout: PASS, every cost pipeline register drives at most 32 loads
    stage_arrival: PASS, spread 85.2 ps from s11 (1107.9) to s4 (1193.0), window 150 ps (15% of 1000 ps)
    scan_shift: PASS, 16 chains shift 11000 flops, every scan flop of the netlist
    xprop: PASS, no control output unknown after reset, RTL and netlist
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's
    mask_diff: changed layers: M1 M2 M3 M4 V1 V2 V3
    mask_diff: PASS
    signoff: the sign-off command ended with exit 0, and 0 of the project's own checks failed

Release run on that layout:

::

    PASS  faults       3 of 3 items passed, 125 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve_eco: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.1: ``make signoff-base``
----------------------------------

This is the first run of the base target since ``make signoff`` moved to release 1.2.

::

    PASS  slack        33 of 33 items passed, 175 s
    PASS  lvs          7 of 7 items passed, 276 s
    PASS  ir           2 of 2 items passed, 644 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 130 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=36454 cell_area_um2=7584.5 power_mw=96.149 setup_slack_ns=0.076996 hold_slack_ns=0.005188
    SIGNOFF PASS umve: 30 passed; not applicable: frozen, antenna, rebuilt, levels

All eight project checks of the base layout passed with the frozen RTL (floorplan, SLVT 9.5%, fanout, stage spread 85.2 ps from s11 to s4, scan shift through 16 chains and 11,000 flops, four-state run, equivalence, the views of both modes).

Continuous integration
----------------------

``.ci/run`` in a third fresh clone of dac2a05, with an empty ``HOME``: 12 of 12 steps passed in 373 s, among them the patched model tests (6 s) and the patched bench's short runs (30 s).

.. image:: metal-3.png
   :width: 400
   :alt: Routed layout of release 1.2 from this run

The picture is the flow's whole-layout picture of release 1.2 from this run, reduced to 400 pixels with ImageMagick's ``convert``.
