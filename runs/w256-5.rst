Release 1.5, closing run
========================

.. image:: gates-4.png
   :width: 360
   :alt: Routed layout of the grade, byte for byte that of gates-4

.. image:: w256-4.png
   :width: 360
   :alt: Routed layout of the derivative, byte for byte that of w256-4

The pictures are of ``gates-4`` and ``w256-4``, whose final DEFs this run rebuilt byte for byte (table below).

``w256-5`` is ``make signoff THREADS=8`` from a clean checkout of commit 224f7a2 with an empty build folder, 35 minutes on this machine.
It builds and signs off both levels, each in its own folder, and runs the project's checks on each final layout; it is release 1.5's closing run.

Each level's final DEF is byte for byte that of an earlier run:

=============  ==================================  ====================================  ===========
Level          Final DEF                           MD5                                   Same as
=============  ==================================  ====================================  ===========
``umve_1100``  ``build/flow/final/umve.def``       ``5e13b9c43408c04e7d605b1b6ecf8be8``  ``gates-4``
``umve_w256``  ``build/w256/flow/final/umve.def``  ``d522ab5cbfc562fb653e4725fc9f3323``  ``w256-4``
=============  ==================================  ====================================  ===========

The grade's synthesized netlist is release 1.4's too (MD5 ``59af294bd29268b02a705a083c353c7a``), so the define of the derivative, the level plumbing, the SDC's derate by macro and the floorplan's own channels change nothing at the grade.

::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 141 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cu_cycles=513 bench_search_cycles=275 synth_cells=36281 die_area_um2=44808 core_area_um2=44352 cell_area_um2=7602.1 wire_length_um=4.5353e+05 power_mw=85.83 period_ns=0.909 setup_slack_ns=0.02414 hold_slack_ns=0.006392 timed_endpoints=46677 exceptions=32 excepted_endpoints=7234 max_delays_ns=5.909
    SIGNOFF PASS umve_1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_1100, the sign-off command ended with exit 0, and 0 of the project's own checks failed

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 180 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cu_cycles=513 bench_search_cycles=275 synth_cells=36231 die_area_um2=44808 core_area_um2=44352 cell_area_um2=7606.1 wire_length_um=4.1368e+05 power_mw=79.442 period_ns=0.909 setup_slack_ns=0.02372 hold_slack_ns=0.006543 timed_endpoints=46589 exceptions=32 excepted_endpoints=7226 max_delays_ns=5.909
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: umve_w256, the sign-off command ended with exit 0, and 0 of the project's own checks failed
    signoff: every level passed, umve_1100 umve_w256

The grade's project checks printed ``gates-4``'s lines word for word (``runs/gates-4.rst``), and the derivative's:

::

    check_floorplan: PASS, utilization, halos, pin sides, macros, scan chains and layers
    slvt_share: PASS, SLVT 15.6% of 42410 cells (limit 32%)
    sram_clock_gates: PASS, each of the 5 SRAMs is clocked through its own gate
    fanout: PASS, every cost pipeline register drives at most 32 loads
    stage_arrival: PASS, spread 115.7 ps from s2 (917.3) to s11 (1033.0), window 136 ps (15% of 909 ps)
    scan_shift: PASS, 16 chains shift 11010 flops, every scan flop of the netlist
    xprop: PASS, no control output unknown after reset, RTL and netlist
    idle_gap: PASS, shapes 6 times (406 to 442 idle cycles), window 3 times (315 to 325 idle cycles), every run passing the testbench
    gates: PASS, every SRAM, stage and best gate opened by its rule, with no error, in shapes, workload, reset_core
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's
    leakage_split: total 0.705 mW of 42415 cells and macros, at TT

Both levels caught 30 of 30 mutants and 20 of 20 in control, and reached 99.8% of lines and 99.7% of branches.
The derivative's models check the gating rules over its five macros and 121 gates, here its ``workload`` run on the RTL:

::

    gating: macros clocked together in reset, 5 macros, 62 cycles with ce_in low, 0 of them split, PASS
    gating: stage gate openings by valid, 48 gates in groups of 6 13 5 5 5 5 5 1 1 1 1, medians 5522 5522 5522 5522 5522 5522 5522 5522 5522 5522 5522, PASS
    gating: stage gate openings along the pipeline, PASS
    gating: gate cycles with SE high, 121 gates, median 0, spread 0, PASS

``make views`` then found the views of both levels up to date, in ``build/flow/final/views/`` and ``build/w256/flow/final/views/``.
The pin table written from the derivative's layout equals release 1.4's but for its source line.

Release run and a second DRC draw
---------------------------------

``signoff run signoff/umve_w256.toml --release`` on the derivative's layout passed, in 13 minutes, with power at 79.442 mW:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS umve_w256: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A second draw of the DRC deck on it, ``signoff run signoff/umve_w256.toml --only drc --seed 2``, passed as well:

::

    PASS  drc          3 of 3 items passed, 411 s
            note: the deck ran on 97 of the die's 484 windows; --seed draws others
            note: 63536 markers lie in 13 rules that stock blocks break too, and are not judged

The grade's layout is ``gates-4``'s, whose release run and second draw passed (``runs/gates-4.rst``), so they were not run again.

Release 1.4's commit
--------------------

``signoff run signoff/umve_1100.toml --only lock`` on a clean checkout of 17d09b0, release 1.4's build commit, fails on the derivative's limits file alone, which that commit predates:

::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 1 of 4 locked files are missing or changed: signoff/umve_w256.limits.toml

CI
--

``.ci/run`` in a fresh clone of commit 7f59bbb, whose build inputs are 224f7a2's, with an empty ``HOME``, passed 18 of 18 steps in 680 s, while this run shared the machine:

::

    ci: umve_1100:early passed in 208 s
    ci: umve_w256:bench passed in 72 s
    ci: umve_w256:place passed in 11 s
    ci: umve_w256:gate passed in 3 s
    ci: umve_w256:equiv passed in 20 s
    ci: umve_w256:early passed in 170 s
    ci: umve_w256:check-floorplan passed in 3 s
    ci: umve_w256:check-slvt passed in 1 s
    ci: umve_w256:check-xprop passed in 5 s
    18 passed, 0 failed

The figures rest on the SRAMs' typical views and the locked budgets where they involve the SRAMs, and are estimates.
The windows of the DRC deck that neither draw held were not checked.

After this run the SRAM clock gate check's count of macros per level, new in release 1.5, was seen to fail on a copy of the derivative's final DEF with bank 3's macro taken out (``sram_clock_gates: FAIL, 4 SRAMs where level umve_w256 has 5``), and its last line now names a wrong count apart from the gates; it passes on both final layouts as before.
The floorplan check's bank count failed on the same cut in the placed DEF (``banks [0, 1, 2] of fakeram7_256x256 and 1 source buffer, 4 banks expected at level umve_w256``).
