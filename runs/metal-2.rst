Release 1.2 from a clean checkout
=================================

``make signoff`` from a clean checkout of commit b2c26c7, with ``build/`` empty and 8 threads, rebuilt the release 1.1 database, made the metal change on it and signed off the changed layout with ``signoff/umve_eco.toml`` and the project's checks, in 40 minutes.
The release 1.1 database came out byte for byte as ``route-6``'s, and the changed DEF as the candidate's of ``metal-1.rst``, so that record's picture, masks, wire lengths, slack table and second DRC draw hold for this layout too; every figure of the record check matched.
The kit has no antenna rules, so the sign-off's antenna check is not applicable, and the router found no antenna violation on the changed layout.

A first clean run, of commit c713d59, failed one fault: with release 1.1's RTL under the patched bench the sign-off prints each run's first miss, which is ``REVISION`` and not ``INVALID_COUNT`` as the fault expected.
``make signoff`` still ended with exit 0 there, because the sign-off's output went through ``tee``; commit e895808 expects the ``REVISION`` miss, and b2c26c7 makes the target fail with the sign-off command.

Sign-off
--------

::

    PASS  bench        16 of 16 items passed
    PASS  slack        33 of 33 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
    figures: synth_cells=36222 cell_area_um2=7584.5 power_mw=96.15 setup_slack_ns=0.076996 hold_slack_ns=0.005188
    SIGNOFF PASS umve_eco: 31 passed; not applicable: antenna, rebuilt, levels

The [frozen] table starts from release 1.1's final DEF and keeps its base layers, pins, pin order, outline and clock tree; the goals hold the counts of added, removed, moved and resized cells at 0.
The faults plant release 1.1's RTL under the patched bench (every run fails on ``REVISION``), the old counting line alone (``frames``, ``reset_core`` and ``reset_apb`` fail on ``INVALID_COUNT``), and an unwired AO22 input in the changed DEF (the project's equivalence check fails).

Project checks
--------------

On the changed layout, with the patched RTL where a check reads RTL:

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

Release run
-----------

``signoff run signoff/umve_eco.toml --release -D flow=build/flow`` on this layout, with the release bars, in 25 minutes:

::

    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS umve_eco: 31 passed; not applicable: antenna, rebuilt, levels

Figures
-------

=========================================  ====================================
Figure                                     Release 1.2 (this run)
=========================================  ====================================
Setup at SS, TT, FF, ps                    +77.0, +189.3, +245.8
Hold at SS, TT, FF, ps                     +14.6, +10.1, +5.2
Shift mode setup and hold at SS, ps        +749.9, +25.7
Cells placed, area                         42,025, 7,584.5 um2 (2 of 400 spares used)
Cells added, removed, moved, resized       0, 0, 0, 0
Nets rerouted                              7
Masks that differ from release 1.1         M1, M2, M3, M4, V1, V2, V3
IR drop, VDD and VSS                       1.35%, 1.43% (10.0 mV)
Power on the sustained workload at TT      96.15 mW
Coverage of lines and branches             99.8%, 99.7%
Mutants caught                             30 of 30, 20 of 20
Synthesized cells of the patched RTL       36,222
=========================================  ====================================

The figures are those of release 1.1 (``route-6``) but for the synthesized cells, which come from the patched RTL, and the touched paths of ``metal-1.rst``.
