Open points
===========

Caserta-UMVE meets every target of its specification at each signed-off release, and ``tb/pending`` lists nothing.
The points below are its known limitations and weak margins, each with the release and, where one is recorded, the run that showed it.
Releases 1.7 and 1.8 each lay out both levels anew, so a figure below belongs to the run or release named and may differ on release 1.8's layouts.
The points that releases 1.7 and 1.8 close by design are listed at the end.

Timing
------

- On release 1.8, the grade's worst setup, +26.7 ps at SS, runs from ``cu_data[9]`` to ``u_desc_queue.read_pending``, and its worst hold, +7.7 ps at FF, from a descriptor slot into the scan input of ``u_cand_gen.lambda_held[8]``.
  The derivative's worst setup, +25.8 ps, runs from ``dec_data[25]`` into the history list, and its worst hold, +8.4 ps, from one source array word into the next one's scan input (``runs/reset-1.rst``).
- The grade's workload power on release 1.8, 86.041 mW, is 0.197 mW over release 1.7's and 0.159 mW under its goal of 86.2 mW (``runs/reset-1.rst``).
- The ECO's power recovery since release 1.7 runs 2 ps under its 25 ps margin and undoes the resizes behind the ends left under 25 ps.
  The 2 ps rest on release 1.5's derivative, whose final layout had one setup end between 23 and 28 ps, and a layout with many ends just over 23 ps would see more of its recovery undone.
- On release 1.4's grade, the worst setup slack, +24.1 ps, lies on the crossing bound from the APB's ENABLE register to its synchronizer in the core domain (909 ps, with no clock latency).
  The power recovery gave up setup down to 25 ps on paths outside the lane stages, so many paths now stand near that figure (``gates-4``).
- The grade's worst hold, +6.4 ps at FF, is at a plane write data input, whose budget counts from the mean clock arrival.
  The flow read such ends 5 ps too high until the ECO stage read its constraints again after extraction (``runs/recover-1.rst``).
- The grade's stage spread rose from 60.7 ps in release 1.3 to 108.3 ps in release 1.4, with the compare s11 now the latest stage after the power recovery.
  It stays inside the 136 ps window, and no placement seed other than the flow's was tried.
- On release 1.5's derivative, the worst setup, +23.7 ps, runs from ``plane_valid`` to a gather row's gate enable, and the worst hold, +6.5 ps at FF, from bit 0 of the row rotation at the datapath's input into ``s0_rotate[0]``.
  Its stage spread is 115.7 ps, with the compare s11 again latest after the power recovery, where ``w256-3``'s layout without recovery read 51.6 ps.
- On release 1.6's metal levels, STALLED's core register takes ``res_ready`` through two inverters and an XOR2 for its hold at FF (+22.7 ps on the grade, +37.0 ps on the derivative).
  The extra load cost ``res_ready``'s path into the result queue 7.0 ps and 8.3 ps of setup, and that path is the derivative metal level's worst end at +20.7 ps.
  On the grade, ``res_valid``'s output lost 24.8 ps to the NAND2's branch and keeps +38.3 ps (``runs/stall-1.rst``).

Power, drop and decap
---------------------

- On release 1.4's grade, the static drop rose from 0.97% to 1.34% on VDD, within the block's 1.43%.
  The worst point is one SLVT BUFx24 of the clock tree by the L's inner corner, and the drop there is local to the cell (``runs/gates-2.rst``).
- The grade's SRAM clock saving, about 15 mW, rests on the SRAMs' typical views.
  The power follows the workload, in which the banks were enabled in 46.5% of the cycles and the lanes were busy in 44.3%.
- By the grade's workload power, 90 of the 121 tiles at or above the mean hold decap, 8 of control's 9 among them.
- By the derivative's workload power (release 1.5), 83 of its 124 tiles at or above the mean hold decap.
  13 of the others belong to the gather buffer, which the flow's power estimate does not rank as hot.
- The decap cells have no Liberty view, so their leakage is in no power figure, and no dynamic drop is measured.

Routing
-------

- The derivative's busiest gcells of the global route run along the notch edge west of the plane write pins and at bank 2's pin edge, at 118% in the tightest spot (release 1.5).
  The congestion map counts route guides against tracks and leaves out blockages, macro obstructions and straps, so it shows where the route is crowded but not how full it is.
- The router marks the ends of the 308 notch-edge pins against the die outline (616 markers), from its model of a rectilinear die.
  The sign-off does not count them (``runs/notch-1.rst``).
- On release 1.6's grade metal level, the ``apb_ready`` D net climbs to M5 in two short jogs, and its new wiring joins all four landings, which leaves a loop below each jog.
  The routing check does not count loops.
- The kit has no antenna rules, so only the router checked antennas.

Verification
------------

- The power-only mutants of release 1.4's gates (a gate held open or shut in reset) change no output.
  The bench catches them only through the simulation models' gating rules, which allow each count to differ by 2 for a random start.
  The control gates of earlier releases and the winner's gate are checked by their test enable alone.
- The gate monitor of ``make check-gates`` checks the 58 gates of release 1.4 on the RTL alone, with ``scan_en`` low.
  A stage register moved back to the free clock would not be seen, and the older gates are checked only by the bench's counts.
- The bench reads ``INVALID_COUNT`` exactly only at drains, so back-to-back CUs of the frames run are checked by the total of each pair and not CU by CU (``runs/metal-1.rst``).
- An RTL assertion of the source control fires from a start of all ones before the reset has acted, which no sign-off run exercises.
- On release 1.6, no mutant of the default draw lands in STALLED's logic.
  The patched bench's checks were seen to fail on six broken copies of the patched RTL.
- The sign-off's comparison with the RTL rests 76 of the grade's 34,239 compare points and 106 of the derivative's 34,195, lane registers of ``s3_horizontal``, on 20,000 random cycles rather than a proof.
  On release 1.6's metal levels the figures are 87 of 34,245 and 103 of 34,201, on release 1.7 97 of 34,247 and 105 of 34,203 (``runs/base-1.rst``), and on release 1.8 88 of 34,252 and 67 of 34,203 (``runs/reset-1.rst``).
  The project's equivalence check proved every whole placed netlist, and the sign-off's equivalence with the synthesized netlist proved every register on the metal levels.

- The unit test of the APB registers catches a core register of STALLED that is not cleared in the core reset only through its own check of ``stalled_seen``, because the CORE_RESET term hides that register at the ports.
  Since release 1.8 the synchronized CORE_RESET and STALLED can both be high after a short core reset, and the AND NOT gate alone keeps them apart in ``STATUS``.
- The unit test drives the synchronized APB reset, so no test holds a write across ``preset_n`` through the real reset synchronizer.
  The reset test at the top level runs the grade's RTL only, whose APB registers the derivative shares.
- On release 1.8 the sign-off's mutants drew ``!target_rst && request_seen`` stuck at 1 in the handshake's take, which the locked testbench misses at both levels, since the snapshot it retakes in reset is cleared before any read.
  The unit test's stability monitor catches it (broken copy ``take_in_reset``), but the locked testbench cannot be changed, so the sign-off counts 29 of 30.
- ``array_copy_outside_search`` never fired on release 1.7's RTL, so no test shows its old form failing, and its new form is checked only in that it stays silent.
- A PLANE_FRAME event in the last few cycles before a short core reset was lost in 18% of the unit test's trials and 21% of the reset test's, which the interface allows for any event in the last 20 ``pclk`` cycles.
- After a core reset shorter than about four ``pclk`` cycles, CORE_RESET stays set up to seven ``pclk`` cycles from the reset's start, and accesses to the counters take ``apb_slverr`` meanwhile (interface description, APB registers).
- Release 1.6's metal levels and releases 1.7 and 1.8 all read ``REVISION`` 0x0000_0102, though they differ around the resets, so firmware tells them apart by the hand-off and its release (interface description, APB registers).

Models and sign-off coverage
----------------------------

- The SRAMs have typical timing and power views only, so every figure that involves them is an estimate.
  They have no layout, and the GDS carries them as black boxes.
- The timing models of both modes leave out the exceptions at the ports, which the top must set itself (integration notes).
- The sign-off's DRC deck draws 97 of the die's 484 windows at a time.
  On release 1.4 and on the derivative of release 1.5, the default draw and a second one (``--seed 2``) passed, and the windows that neither held were not checked (``runs/gates-4.rst``, ``runs/w256-5.rst``).
  On release 1.6's metal levels four draws passed, holding 252 of the 271 wiring points of the grade's touched nets and 325 of the derivative's 444.
  The rest lie on the die's west and south edges, by the result pins and the APB inputs, where no draw reached (``runs/stall-2.rst``).
- On release 1.7 the passing draws of the default seed and seeds 2 to 41 held 233 (grade) and 239 (derivative) of the 363 windows inside the L (``runs/base-2.rst``, ``runs/base-3.rst``, ``runs/base-4.rst``); seeds 22 to 41 were drawn whole only where a cut of their windows showed one that no draw had held.
  No seed held a window that lies wholly over an SRAM, and 6 windows of logic on the grade and 11 on the derivative, along the west edge, just under the notch at the die's east edge and beside the derivative's wide banks, were reached by none of the 41 seeds and are unchecked.
  Seeds 22 to 41 still reached 5 and 11 new windows, so further seeds may reach some of them.
- On release 1.8 the default draw and seeds 2 to 4 passed at both levels and held 183 (grade) and 181 (derivative) of the 363 windows inside the L.
  54 and 63 windows of logic, and every window wholly over an SRAM, were reached by none of them and are unchecked, since release 1.7's draws do not count for the new layouts (``runs/reset-4.rst``).
- Shift mode's timing models may ask up to 12 ps more input setup than the block needs, where the model writer takes a scan flop's worst D setup arc (``runs/reset-1.rst``).
- The project's outline check covers the top-cell wires of the GDS but not the metal of via cells.
- The project's equivalence check searches for a relation between free registers, and on the same inputs that search gave no answer in one of eight runs at four threads on the derivative's placed netlist of release 1.7, and in every run at one thread.
  The check searches up to three times and passes only on a proof, so an unlucky run fails rather than passes, and a netlist whose every search ends without an answer fails after about six minutes (``runs/base-3.rst``).
  On release 1.8's grade two of ten searches alone and four of six side by side gave no answer, and every search of one clean run failed the closing runs ``reset-2`` and ``reset-3``.
  The check now takes the synthesis stages as hints and searches up to six times, and with the hints every one of 18 runs gave a proof (``runs/reset-3.rst``), but a search can still end without an answer.

Closed in release 1.8
---------------------

- The first reads of IDLE after an APB reset returned 0, and IDLE's synchronizer now runs without reset.
- An access whose setup phase ended as an APB reset took effect completed, and a write held across an APB reset took effect afterwards. The port is now gated with the synchronized APB reset, and a write needs the port's own access phase.
- CORE_RESET could miss a core reset shorter than a ``pclk`` cycle, after which an error event could be lost and a counter could return a count from before the reset. The flag is now held until the APB side has seen it, and the core side of both handshakes waits for the APB side.
- ``first_candidate_after_three_cycles`` fired after a short core reset at a CU's start, and the assertions that look back more than a cycle now take the sampled reset into account.

Closed in release 1.7
---------------------

- Release 1.6 used 17 of each metal level's 400 spare cells, both ``pclk`` spare flops among them, and release 1.7 carries STALLED in its sources and gives each APB cluster two ``pclk`` scan flops, four in all (integration notes).
- A core register that takes ``res_valid`` alone differs from the right one by one cycle at each transfer, so the bench caught it only by chance, and the unit test of the APB registers (``make apb-unit``) now catches it.
- A read of STALLED and CORE_RESET both set was ruled out only by their equal synchronizers, and STATUS bit 2 now reads the synchronized STALLED AND NOT the synchronized CORE_RESET.
- The ECO stage's power recovery was kept or taken back whole (in ``w256-3`` one end 0.005 ps under its 25 ps margin undid every resize, and the derivative kept it in ``w256-4`` and in release 1.5), and it now undoes only the resizes on the paths of the ends under its margin.
- The grade kept the tree builder's choice of buffer flavour, which the setup uncertainty at the tree step turns by a rule that was not found, and its tree is now built from a written list of SLVT buffers as the derivative's is.
