Release 1.8, the resets mended
==============================

.. image:: reset-1-grade-units.png
   :width: 360
   :alt: The grade's layout of release 1.8 with each unit in its own colour

.. image:: reset-1-w256-units.png
   :width: 360
   :alt: The derivative's layout of release 1.8 with each unit in its own colour

``reset-1`` lays out both levels anew from the RTL of commit d055ab9, ``make finish THREADS=8`` for each level in its own folder, the two side by side, and signs each off with ``signoff run signoff/LEVEL.toml --record`` and the project's checks.
Release 1.7 departed from the interface description at four points around the resets, the same at both levels, and the mends are in ``rtl/umve_apb.sv``, ``rtl/umve_handshake.sv`` and two assertions.
An earlier layout of the same mends without the write qualification below was built and its derivative signed off (SIGNOFF FAIL only at ``record``, whose figures had moved), and it was dropped when that fault was found.

Causes and mends
----------------

- IDLE's synchronizer was cleared by the APB reset, so the first two reads after it returned IDLE 0. It now runs without reset, as STALLED's and CORE_RESET's do.
- ``apb_ready``, ``apb_rdata`` and ``apb_slverr`` were registers cleared by the synchronized APB reset, which rises just after the edge at which the reset takes effect, so an access whose setup phase ended at that edge still completed. They are now gated with the synchronized reset, as the core ports are with theirs. The unit test then showed a write held across an APB reset taking effect afterwards without completing, so a write now needs the port's own access phase (``write_end`` takes ``ready_register``).
- The core side of the error handshake was reset by ``rst`` at once and the APB side by ``core_reset_seen`` two to three ``pclk`` cycles later, or never for a core reset shorter than a ``pclk`` cycle. An acknowledge of the withdrawn request could then meet a new request and drop it before any ``pclk`` edge saw it. CORE_RESET's flag is now held until its synchronized copy has come back into the core domain, and the core side of both handshakes stays in reset until that copy has fallen again, so both sides see every core reset and the core side raises no request before the APB side has left it. ``error_word`` loads only as the request rises, and the counter handshake no longer drops the first request after a reset.
- ``first_candidate_after_three_cycles`` looked back three cycles to a ``start`` that a reset in between had cleared. It and ``array_copy_outside_search`` now require the sampled reset low over the cycles that they look back to.

Both levels still scan 11,015 flops in 16 chains.

Tests
-----

Each case fails on release 1.7's RTL (commit 1c508fb, copied into ``build/reset_top/rtl17``) and passes on d055ab9:

=========================================  ====================================================  ========================
Case                                       Release 1.7                                           d055ab9
=========================================  ====================================================  ========================
IDLE after APB resets of 3 to 6 cycles     16 checks failed, STATUS.IDLE read 0                  passed
APB resets rising in an access phase       77 checks failed, ``apb_ready`` 1 as the reset rises  passed
Writes held through APB resets (16)        119 checks failed, CTRL or ERROR read 0 after each    passed
Error trials around 400 core resets        2,575 failed, ``error_word`` taken 2.3 ns after it    ERROR 0x4 72, 0x5 328
                                           changed                                               times
Counter reads around 22 core resets        400 failed, no read refused after a 1-cycle reset     22 of 352 refused
Top level, 240 passed counts               12 of 240 read ERROR 0x1                              0x4 51, 0x5 189 times
Top level, CU start cut by core resets     ``first_candidate_after_three_cycles`` failed 18      passed
                                           times, the first at 100,735,834 ps
=========================================  ====================================================  ========================

::

    apb_unit: 3504 counter copies and 780 error takes judged, data held at least 27192 ps and 19951 ps before them
    apb_unit: PASS, 12443 checks
    apb_unit_broken: PASS, the test failed on all 14 broken copies
    reset_top: PASS, 1869 checks

On release 1.7 the counter monitor also saw the handshake take and copy every two ``pclk`` cycles after a 9-cycle core reset, each take 7.6 ns before the copy, which the held flag removes.
``array_copy_outside_search`` never fired on release 1.7, since the reset clears the array copy and a new one needs a whole source load.
The reset test runs the grade's RTL only, and no test holds a write across ``preset_n`` through the real synchronizer.

The sign-off's mutants drew ``'!target_rst && request_seen' stuck at 1`` in the handshake's take (survivor 8 at both levels), which the locked testbench misses because the snapshot it retakes in reset is cleared before it can be read.
The unit test's stability monitor catches it as the broken copy ``take_in_reset`` (``counter snapshot copied ... 7067 ps after it changed``).

Layout
------

Placement, tree and routing ran as in release 1.7, with the same floorplan, pins and 400 spares.

::

    place: 40974 cells and 2344 taps, RVT 29884 LVT 7242 SLVT 3848 (9.4%), 56.8% of the L used
    eco: power recovery resized 2211 cells, and left 11 setup ends under its 25 ps margin
    eco: 35 resizes undone on those ends' worst paths, and 0 more in the fan-in cones of 0 ends
    final: ss, setup worst 26.5 ps, TNS 0.0 ps (0 ends), hold worst 25.5 ps, TNS 0.0 ps (0 ends)
    final: ff, setup worst 180.7 ps, TNS 0.0 ps (0 ends), hold worst 8.1 ps, TNS 0.0 ps (0 ends)

Those are the grade's lines; the derivative placed 40,653 cells with 8.1% SLVT, its recovery left 16 ends under the margin and undid 31 resizes, and its final report read +24.4 ps and +8.1 ps.
Both routes had 0 router violations and the 616 notch markers of every earlier layout.

Sign-off
--------

Both levels gave SIGNOFF PASS at 0.909 ns, with 29 checks passed and frozen, antenna, rebuilt, levels and record not applicable (record because ``--record`` wrote the figures to ``runs/signoff.csv``).

::

    SIGNOFF PASS umve_1100: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS umve_w256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

================================  ===================  ===============  ===============  ===============  ===============
Figure                            Goal                 1.7 grade        ``umve_1100``    1.7 derivative   ``umve_w256``
================================  ===================  ===============  ===============  ===============  ===============
Workload power at TT              86.2 mW; 79.8 mW     85.844 mW        86.041 mW        79.645 mW        79.122 mW
Setup at SS                       at least +11.3 ps    +25.07 ps        +26.74 ps        +19.82 ps        +25.80 ps
Hold at FF                        at least +3.9 ps     +6.81 ps         +7.70 ps         +7.97 ps         +8.36 ps
Static drop on VDD                at most 1.43%        0.80%            0.78%            0.82%            0.71%
SLVT share of cells               at most 32%          17.9% of 42,859  17.3% of 42,906  16.3% of 42,947  15.4% of 42,026
Stage arrival spread              at most 136 ps       80.2 ps          71.8 ps          92.0 ps          59.5 ps
Mutants caught                    26 of 30, 14 of 20   30, 20           29, 20           30, 20           29, 20
RTL compare points on random      none set             97 of 34,247     88 of 34,252     105 of 34,203    67 of 34,203
cycles
================================  ===================  ===============  ===============  ===============  ===============

The grade's worst setup end runs from ``cu_data[9]`` to ``u_desc_queue.read_pending`` and its worst hold, at FF, from a descriptor slot into ``u_cand_gen.lambda_held[8]``'s scan input.
The derivative's worst setup runs from ``dec_data[25]`` into the history list, and its worst hold from one source array word into the next one's scan input.
The grade's power rose by 0.197 mW and stays 0.159 mW under its goal; the derivative's fell by 0.523 mW.
Coverage was 99.771% of lines and 99.685% of branches at both levels, and each bench run and gate simulation passed.

Project checks
--------------

Every project check passed on each final layout once the views' comparison had been corrected:

::

    stage_arrival: PASS, spread 71.8 ps from s2 (951.8) to s11 (1023.6), window 136 ps (15% of 909 ps)
    scan_shift: PASS, 16 chains shift 11015 flops, every scan flop of the netlist
    equiv: PASS, the placed netlist equals the RTL with scan_en and scan_mode low
    compare_views: PASS, models within 2.0 ps of the block, or at most 7.0 ps tighter, shift input setup 12.0 ps, at func ss, func ff, shift ss, shift ff, LEF outline and pins equal to the GDS's

At first ``check-views`` failed on the grade: its shift-mode model asked 8.30 ps more setup of a falling ``cu_data[9]`` than the block needs, over the 7 ps allowed for a tighter model.
The functional model of the same arc equals the block's 87.98 ps.
A scan flop's D has setup arcs for SE low with SI low or high and a worst arc without a condition, and SDFHx1's fall arcs differ by 8.2 ps at the smallest slews (25.38 against 17.14 ps at SS).
With ``scan_en`` held high, the model writer takes the larger arc while the router's timer times D as in functional mode.
A shift-mode D setup is never used in shift, and a tighter model is safe for the top, so shift mode's input setup arcs may now be up to 12 ps tighter, over the largest such gap of the scan flops at SS (11.2 ps, SDFHx4 RVT), and every other arc keeps its bounds (commit 389592b).
The check was seen to fail with the shift arc made 12.40 ps tighter and with the functional arc 7.52 ps tighter.

Chain 15 now ends on STALLED's second stage on the grade and on ``u_apb.rdata_register[31]`` on the derivative, neither a first stage nor a spare.
The final DEFs have sha256 87f5fdcf... (grade) and 5b577987... (derivative).
