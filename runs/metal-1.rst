Metal change of release 1.2
===========================

Release 1.2 changes what ``INVALID_COUNT`` counts: from metal revision 1 only the candidates outside the window of a correctly framed CU, and no longer the 65 candidates of a misframed CU (interface description, APB registers).
It is made as a change in the metal layers alone on the routed release 1.1 database, which ``make finish`` rebuilds from the frozen sources, and bit 0 of the metal revision moves to its high tie, so that ``REVISION`` reads 0x0000_0101.
This record covers the change's development and the candidate's whole sign-off with ``--record``, on the release 1.1 database of ``route-6``; ``metal-2.rst`` repeats it from a clean checkout.

The logic
---------

In the RTL the qualifier is the candidate generator's ``framed_held``, which is taken at a CU's start and holds until the next start.
A CU starts only once the previous one has released its plane half, which happens in the last cycle of its last candidate in the issue stage, so every candidate that the issue stage loads sees its own CU's framing.
No register is needed, and no spare flop was used.

``eco/rewire.tcl`` finds the logic in the netlist.
The event register ``u_counters.invalid_event`` takes its D from an ``AND2x2`` (``u_counters._555_``) of the costed flag register's inverted output and the load strobe.
The framing register's inverted output ``u_cand_gen._0273_`` is found in the costed flag's input cone, through an ``OR5``, which fixes its polarity: a candidate is costed only where it is low.
The new D is the old strobe ANDed with the framing: an inverter restores the framing's true polarity, and an AO22 with its second pair left tied low makes the AND.

::

    rewire: u_counters.invalid_event$_SDFF_PP0_ D is u_counters._279_, driven by u_counters._555_ (AND2x2_ASAP7_75t_R)
    rewire:   A from _2925_ from u_cand_gen.cand_costed$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R)
    rewire:   B from _4238_ from _4663_ (AND2x2_ASAP7_75t_R)
    rewire: u_cand_gen.framed_held$_DFF_P_ QN is u_cand_gen._0273_, read by the costed flag's cone
    rewire: spare cluster 20, spare_20_7_ao22 9.5 um from u_counters._555_, spare_20_1_inv 5.0 um from u_cand_gen.framed_held$_DFF_P_
    rewire: revision bit 0 load u_apb._0495_/A1 moves from u_apb._0223_ to u_apb.u_revision._02_

===================  ====================  =================  ==============================================  ============
Spare cell           Cell                  Place, um          Joins                                           Distance um
===================  ====================  =================  ==============================================  ============
``spare_20_1_inv``   ``INVx2_ASAP7_75t_R``  (18.630, 78.165)  framing register ``u_cand_gen.framed_held``     5.0
``spare_20_7_ao22``  ``AO22x1_ASAP7_75t_R`` (20.979, 78.165)  strobe gate ``u_counters._555_``                9.5
``spare_20_7_ao22``                                           event register ``u_counters.invalid_event``     77.9
===================  ====================  =================  ==============================================  ============

Distances are between cell centres, in x plus y.
The event register lies 65 um south of the strobe gate, as it did in release 1.1, so the AO22's output takes over the strobe's long wire.

Seven nets change:

=================================  ================================================================
Net                                Change
=================================  ================================================================
``u_counters._279_``               the strobe, now to the AO22's ``A1`` instead of the event register
``eco_invalid_event``              new: the AO22's output to the event register's D
``eco_framed``                     new: the inverter's output to the AO22's ``A2``
``u_cand_gen._0273_``              the framing register's ``QN`` gains the inverter's input
``spare_20_tie``                   cluster 20's tie loses the inverter's and AO22's ``A`` inputs
``u_apb._0223_``                   revision bit 0's low tie, now unloaded
``u_apb.u_revision._02_``          revision bit 0's high tie, now to the read mux ``u_apb._0495_/A1``
=================================  ================================================================

Routing only the touched nets
-----------------------------

A first version cleared every touched net's wires and routed them again on M2 to M7.
The router was given only those nets by holding every other routed net as special wiring in a session of its own, and its wires were spliced into the rewired DEF.
It left no marker and signed off (all 29 checks that could run passed; the record had no row yet), but the strobe's old route had climbed to M7 on its way to the event register, so removing it changed M5, M6 and M7 and the vias V4 to V6.
The mask check fails that layout:

::

    mask_diff: changed layers: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
    mask_diff: FAIL, layers changed beyond M1 M2 M3 M4 V1 V2 V3: M5 M6 M7 V4 V5 V6

The change now keeps each touched net's wiring on M5 and above, with the VIA45s where it lands on M4 (``eco/prepare.py``).
The strobe's climb goes to ``eco_invalid_event``, since the strobe now stops at the AO22, and ``u_cand_gen._0273_`` keeps its own short M5 hop.
Each landing becomes a port on M4 in the routing session, joined to the pins nearest it, and the rest is routed on M2 to M4 alone.
The splice drops the four stubs, 11 nm each, that the router left past a landing, which the routing check counts as dead ends:

::

    route: 47084 nets held with 880047 shapes, 9 nets to route
    splice: stub M4 ( 27516 73980 ) ( 27527 73980 ) past the landing dropped
    splice: eco_invalid_event: 21 new and 13 kept wiring statements
    metal: 0 router violations and 616 between pins and the die's notch, see build/flow/metal/final/drc.rpt
    metal: 0 antenna violations

The sign-off's frozen check counts 7 rerouted nets, the seven above; no other net's wiring changed.

Masks
-----

``make check-masks`` compares the two GDS files: the placed cells, and each layer of the top cell's own shapes and its vias.

::

    mask_diff: 372351 placed cells are the same
    mask_diff: M1 drawing (19/0) differs, 43 shapes, 0.017 um2
    mask_diff: M2 drawing (20/0) differs, 24 shapes, 0.220 um2
    mask_diff: V1 drawing (21/0) differs, 43 shapes, 0.014 um2
    mask_diff: V2 drawing (25/0) differs, 30 shapes, 0.010 um2
    mask_diff: M3 drawing (30/0) differs, 23 shapes, 0.503 um2
    mask_diff: V3 drawing (35/0) differs, 20 shapes, 0.009 um2
    mask_diff: M4 drawing (40/0) differs, 11 shapes, 0.469 um2
    mask_diff: changed layers: M1 M2 M3 M4 V1 V2 V3
    mask_diff: PASS

Seven masks change: M1 to M4 and V1 to V3; M1 and V1 change where a new VIA12 lands on a cell pin.
No front-end layer, no V0, and nothing from V4 up differs.

Wire length of the touched nets by layer (``make change-report``, ``eco/wire_length.py``); "removed" and "added" count the wiring statements that only the old or only the new layout has:

=======  ==========  =========  ===========  =========
Layer    Before um   After um   Removed um   Added um
=======  ==========  =========  ===========  =========
M2       3.35        9.42       3.35         9.42
M3       10.69       16.63      10.65        16.59
M4       9.63        20.65      6.66         17.68
M5       41.38       41.38      0            0
M6       2.44        2.44       0            0
M7       23.62       23.62      0            0
=======  ==========  =========  ===========  =========

Vias of the touched nets, before and after: VIA12 26 and 27, VIA23 15 and 19, VIA34 9 and 15, and VIA45 4, VIA56 2 and VIA67 2 in both.

.. image:: metal-1-change.png
   :width: 430
   :alt: Cluster 20 with the used inverter and AO22 and the touched nets' wires

.. image:: metal-1-block.png
   :width: 400
   :alt: The whole block with the touched nets

The close picture (``eco/change_picture.py``) shows cluster 20, 6 um round the two used spares (white): new wires in colour by layer (M2 blue, M3 green, M4 yellow), wiring kept from release 1.1 in teal, other wires in grey over the cells.
The whole-block picture shows where the change lies, the kept climb to the event register running south to the counters.

Timing of the touched paths
---------------------------

Slack of the touched paths in the flow's own extraction, functional mode, before and after (``make change-report``):

======================================  ===============  ===============  ==============  ==============
Paths                                   Setup SS before  Setup SS after   Hold FF before  Hold FF after
======================================  ===============  ===============  ==============  ==============
To the invalid event register           +395.5           +316.5           +49.8           +69.4
From the framing register, all          +558.3           +545.1           +26.6           +33.1
From the framing to the event register  none             +652.0           none            +69.4
From the framing to the costed flag     +558.3           +545.1           +86.1           +92.6
To the costed flag register             +167.4           +167.4           +52.2           +52.2
======================================  ===============  ===============  ==============  ==============

The block's worst slacks are those of release 1.1.

The testbench
-------------

The patched bench (``eco/bench.patch``, with cases from the patched model of ``eco/model.patch``) adds to the ``frames`` run a misframed 16x16 CU straight before a framed 16x16 CU with 45 candidates outside the window, and a framed 8x16 CU with 45 outside straight before a CU with a misframed source load.
It reads ``INVALID_COUNT`` exactly at the drains around them: 281 before the pairs, 326 after the first and 371 after the second.
Run on the RTL of release 1.1, every run fails on ``REVISION`` and three on ``INVALID_COUNT``; run on the patched RTL with the old counting line put back, ``frames``, ``reset_core`` and ``reset_apb`` fail on ``INVALID_COUNT`` alone, for example::

    [3498700] BENCH FAIL frames: INVALID_COUNT 171 after 4 results, expected exactly 41

With the bench's limit of 20 mismatches raised in a scratch copy, each pair adds 110 (65 + 45) instead of 45.
The sign-off plants that fault in every run (fault ``invalid_count_counts_misframed_cus``), and a second fault unwires the AO22's framing input in the changed DEF, which the project's equivalence check fails.

Two more qualifiers were tried later as probes, each in a scratch clone of commit cb75de1 with only ``eco/rtl.patch`` edited, by ``make change-bench``; neither is a planted fault of the sign-off.
Qualifying with the generator's framing input ``framed`` instead of the held copy failed 11 of the 16 bench items, ``frames`` among them (``INVALID_COUNT read 3, expected 41 to 41``).
Qualifying with the previous CU's held framing, a register one CU late, failed 11 as well, ``frames`` at its first drain (``INVALID_COUNT read 43, expected 3 to 3``).
Both fail runs that have no misframed CU, so they do not show what the back-to-back pairs add on their own.

Whole sign-off
--------------

``signoff run signoff/umve_eco.toml --record`` on this layout, with the database of ``route-6``: SIGNOFF PASS, 30 checks passed (antenna, rebuilt, levels and record not applicable), 25 minutes.
The equivalence check compares the changed layout with the synthesis of the patched RTL (36,222 cells, against 36,454 for release 1.1's), and the gate-level runs pass on both.

::

    PASS  frozen       5 of 5 items passed
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
    PASS  goals        7 of 7 items passed
    PASS  faults       2 of 2 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
    figures: setup_slack_ns=0.076996 hold_slack_ns=0.005188 power_mw=96.15 ir_drop_pct=1.4291
    SIGNOFF PASS umve_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The kit has no antenna rules, so the sign-off's antenna check is not applicable; the router's own check found no violation on the changed layout.
The project's checks, run on the changed layout with the patched RTL, all passed: floorplan, SLVT 9.5%, fanout at most 28, stage spread 85.2 ps, scan shift through 16 chains and 11,000 flops, four-state run, equivalence with the patched RTL, the views of both modes, and the masks.

DRC of the changed windows
--------------------------

The sign-off's DRC deck checks 97 of the die's 484 windows of 10 um, drawn by a seed.
Judged by the extent of each window's well shapes (``eco/drc_cover.py``), the default draw holds 12 of the 45 wiring points of the touched nets, and misses the windows at x 20 to 30 um and y 0 to 20, 30 to 40 and 70 to 80 um.
``signoff run signoff/umve_eco.toml --only drc --seed 2`` on the same layout drew the rest and passed (11 minutes):

::

    drc_cover: 97 windows in build/signoff/umve_eco/drc
    drc_cover: 97 windows in build/signoff/drc_seed2/drc
    drc_cover: 45 of 45 wiring points of the touched nets lie in a checked window

The router's own rule check covers the whole layout, and found nothing beyond the notch markers.
