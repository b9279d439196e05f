Caserta-UMVE specification
==========================

Caserta-UMVE searches the UMVE and AMVR offsets of one coding unit (CU) at a time for one pipe of an 8K AVS3 broadcast encoder.
It holds the interpolated reference planes and the source samples of the next CU while it searches the current one, costs 65 candidates by 4x4 Hadamard SATD plus a rate term, and returns the winner to mode decision.
The encoder has four such engines, one per pipe, and each is one flat instance of the block ``umve``.
It is hardened on ASAP7 at 1.0 GHz, with about 50,000 placed cells and nine SRAM macros, and releases 1.3 and 1.4 are its 1.1 GHz speed grade, the same function at 909 ps in the same outline and pins, release 1.4 with the clock gates that bring its power back to that of release 1.2.

The ports, field layouts, register map and reset behaviour are in the interface description, Caserta-UMVE interface.
This document gives the function bit-exactly, then the architecture, the clocks and the floorplan, and derives their sizes.

Candidates and cost
-------------------

Skip list and bases
~~~~~~~~~~~~~~~~~~~

The skip list is the descriptor's spatial candidate, if ``spatial_valid`` is set, followed by the valid history entries from entry 0 (the most recent), with any entry equal to an earlier one left out.
Base 0 and base 1 are the first two entries of the skip list, and a missing entry is the zero vector.
The bases are read once, when the descriptor's decision count is reached, after the descriptor's own ``clear`` has emptied the list.

The list is specified with eight entries, and the reference model keeps eight.
An entry never moves towards entry 0: an insert puts the new vector at entry 0 and moves only the entries before the removed one back by one place, a clear empties the list, and a restore copies the snapshot, whose entries obey the same rule.
Since the bases read only entries 0 and 1, entries 2 to 7 never reach an output, and the engine stores entries 0 and 1 of the list and of the snapshot alone.
The testbench checks the ports against the eight-entry model.

Candidate order
~~~~~~~~~~~~~~~

Every CU has 65 candidates, indexed as follows.

==========  ==============================================================================================
Index       Candidate
==========  ==============================================================================================
0 to 39     UMVE: base ``b``, step ``s``, direction ``d`` at ``20b + 4s + d``
40 to 64    AMVR: resolution ``r`` at ``40 + 5r + k``
==========  ==============================================================================================

The UMVE step ``s`` (0 to 4) is ``1 << s`` quarter samples, and the directions ``d`` = 0 to 3 are +x, -x, +y and -y.
The UMVE candidate is the base plus the step in its direction.

The AMVR resolution ``r`` (0 to 4) is ``1 << r`` quarter samples, from quarter sample to four samples.
Candidate ``k = 0`` is the integer-search vector rounded to resolution ``r``, and ``k`` = 1 to 4 add ``1 << r`` in +x, -x, +y and -y to it.

Rounding and clamping
~~~~~~~~~~~~~~~~~~~~~

Rounding to resolution ``r > 0`` is symmetric, with halves away from zero, on each component:
``round(v) = sign(v) * (((|v| + (1 << (r-1))) >> r) << r)``.
At ``r = 0`` the vector is taken as it is.

Each component is clamped to -32768 to 32767 after a step is added and after rounding.
For example, 32764 rounded at ``r = 3`` or ``r = 4`` gives 32768, which is clamped to 32767, and a base of -32768 minus 16 gives -32768.
The AMVR neighbours add their step to the clamped rounded vector and are clamped again.
The window check, the phase and the result all use the clamped vector.

Window rule
~~~~~~~~~~~

A candidate ``(vx, vy)`` lies at integer position ``(vx >>> 2, vy >>> 2)`` (arithmetic shift) and phase plane ``p = 4 * (vy & 3) + (vx & 3)``.
Its offset in the window is ``ox = (vx >>> 2) - origin_x`` and ``oy = (vy >>> 2) - origin_y``.
The candidate is valid if ``0 <= ox <= 24 - W`` and ``0 <= oy <= 32 - H`` for a CU of ``W`` by ``H`` samples.

An invalid candidate cannot be costed, because the engine holds no samples for it.
Its cost is all ones (``0x3FFFFF``), and it never wins over a valid one.
Every candidate of a CU whose plane or source load was misframed is invalid.

SATD
~~~~

The predicted block of a valid candidate is columns ``ox`` to ``ox + W - 1`` and rows ``oy`` to ``oy + H - 1`` of plane ``p``.
For each 4x4 block of the CU, the difference ``D = source - predicted`` is transformed as ``H4 * D * H4``, with the 4-point Hadamard matrix

::

    H4 = [ 1  1  1  1 ]
         [ 1  1 -1 -1 ]
         [ 1 -1 -1  1 ]
         [ 1 -1  1 -1 ]

The sum ``s`` of the 16 absolute coefficients is halved with rounding, ``(s + 1) >> 1``.
The SATD of the candidate is the sum of the halved block sums over the CU.
A block sum fits 18 bits, and the SATD of a 16x16 CU fits 21 bits.

Rate and cost
~~~~~~~~~~~~~

The index code of a candidate has ``bits`` bits:

===========================  ===========================================================
Candidate                    ``bits``
===========================  ===========================================================
UMVE, step ``s``             ``1 + tu(s) + 2``
AMVR, resolution ``r``       ``tu(r) + 1`` for ``k = 0``, ``tu(r) + 3`` for a neighbour
===========================  ===========================================================

where ``tu`` is the truncated unary length 1, 2, 3, 4, 4 for 0 to 4.

The rate term is ``(lambda * bits) >> 4``, with ``lambda`` unsigned 16-bit with four fraction bits, so the product is truncated.
The cost is the SATD plus the rate term, 22 bits.
A valid cost never reaches all ones, since the SATD is below ``2**21`` and the rate below ``2**15``.

The winner is the candidate with the lowest cost, and of equal costs the one with the lower index: candidates are compared as the pair (cost, index).

Architecture
------------

============================  ==========================================================================================
Unit                          Contents
============================  ==========================================================================================
Candidate generator           bases, the 65 candidates in index order, clamping, window check, phase, offsets, rate term
Plane read and alignment      bank addressing, write slots, gather buffer, column alignment beside each bank pair
Source registers              source buffer control, the 256-sample register array and its row-group select
SATD lanes                    ``LANES = 4`` lanes, each one 4x4 block a cycle
Rate add and winner select    accumulation from zero, rate add, (cost, index) compare, winner register, result queue
History list                  eight entries and a snapshot, one-cycle compare and shift, decision count
APB registers                 control, status, sticky error flags, counters, clock-domain crossings
Port registers and control    descriptor queue, load framing, CU sequencing
============================  ==========================================================================================

Every SRAM, clock gate and synchronizer sits behind a wrapper (``umve_plane_bank`` or ``umve_plane_bank_wide``, ``umve_source_ram``, ``umve_clock_gate``, ``umve_sync``, ``umve_reset_sync``).

Plane memory
~~~~~~~~~~~~

A CU's window is 16 phase planes of 24 by 32 samples, 12,288 samples or 122,880 bits, sent as 512 rows of 240 bits.
Two windows are held, one searched while the next loads, so the plane memory holds 245,760 bits.
The eight plane banks are ``fakeram_256x128`` macros, and each word holds 12 samples (120 bits, the top 8 unused), so the banks hold exactly two windows.

Bank ``2c + h`` holds row class ``c = r mod 4`` and word half ``h`` (``h = 0`` for columns 0 to 11).
Its address is ``128 * buffer + 8 * p + (r >> 2)``.
Four consecutive rows always fall in four different row classes, so one read cycle of all eight banks fetches a row group of four rows at any row offset.
Each bank pair's alignment picks the candidate's ``W`` columns out of 24, and a rotation by ``oy mod 4`` restores the row order.
A row group carries four 4x4 blocks of a 16-wide CU or two of an 8-wide one, so every candidate takes ``H / 4`` read cycles and an 8-wide CU uses two lanes.

The banks have one port each and the search reads all eight in every read cycle.
Plane rows are therefore gathered into groups of four, one per row class, in an eight-row gather buffer, and a group is written to all eight banks in one cycle.
The issue stage opens a write slot at a candidate boundary whenever a full group waits, and two in a row when two wait.
A load is 128 group writes.

A bank is enabled only in the cycles where it is written or read.
A write slot writes one group into all eight banks, and a costed candidate reads every bank in each of its ``H / 4`` read cycles.
A candidate that is not costed reads nothing, and in every other cycle the enable is low.
A load of ``n`` rows therefore takes ``ceil(n / 4)`` group writes (rows after the 512th are dropped), and a CU with ``k`` costed candidates adds ``k * H / 4`` read cycles to every bank.
The enables are registers, so in the first cycle of a core reset a bank can still complete the write or read that was set up before the reset, and from the second cycle on the enable is low.

Wide-bank derivative
~~~~~~~~~~~~~~~~~~~~

The derivative ``umve_w256`` holds the same plane memory in four ``fakeram7_256x256`` macros, each 33.25 x 84 um, with 256-bit words and its 523 signal pins on M4 along one edge.
Banks ``2c`` and ``2c + 1`` of the grade always take the same address, enable and write enable, so wide bank ``c`` holds a whole 24-sample row of row class ``c``.
Bits 119:0 are columns 0 to 11 and bits 239:120 columns 12 to 23, at the grade's address ``128 * buffer + 8 * p + (r >> 2)``, and bits 255:240 are written as zero and never read.
The gather buffer, the write slots, the issue rules, the column alignment (one per wide bank, as there was one per bank pair), the row rotation, the source buffer and every stage keep their function and cycle, so the latency, the throughput, every port and ``REVISION`` are the grade's.
A wide bank is enabled and written in exactly the cycles of the grade's bank pair, so the counting rules above hold for each of the four.

===============  ====================  =====  ================  ===========  ==================
Level            Plane bank macro      Banks  Bits used a word  Size, um     Source buffer
===============  ====================  =====  ================  ===========  ==================
``umve_1100``    ``fakeram_256x128``   8      120 of 128        16.72 x 84   ``fakeram7_128x64``
``umve_w256``    ``fakeram7_256x256``  4      240 of 256        33.25 x 84   ``fakeram7_128x64``
===============  ====================  =====  ================  ===========  ==================

Both levels build from one RTL tree.
The define ``UMVE_WIDE_BANKS``, which the derivative's design JSON sets, instantiates ``umve_plane_bank_wide`` in place of the bank pairs and gives the testbench's counting package four plane banks, so the locked testbench runs unchanged on both.
The project's model of the wide macro replaces the word on a write and holds its output on a write and when deselected, as the 256x128 model does, since the kit's Verilog model ORs a write into the old word.

Source memory
~~~~~~~~~~~~~

The source buffer is one ``fakeram7_128x64``, two halves of 64 words, each word six samples.
A 16x16 CU is 43 words.
Before a CU starts, 43 words are copied from its half into the source register array (256 samples of 10 bits), which feeds the lanes through a row-group select.
The copy needs no descriptor, so it runs as soon as the source load is complete and the previous CU's last row group has passed the difference stage.

The source buffer is enabled only for source port writes and for the copy's reads.
Only the first 64 words of a load are written, each one cycle after its transfer.
Every copy reads all 43 words of its half, whatever the shape and the load's framing, and a port write takes the port first, so the copy then waits a cycle.
The clock gate of a word of the source register array opens only in the cycle where the copy writes that word, and while the core reset is asserted, so a copy opens each word's gate exactly once.
As for the plane banks, the first cycle of a core reset can still complete a port write or a copy read that was set up before it.
The testbench's memory and clock-gate models count these cycles, and every run compares the counts with these rules for the traffic that it sent.

Search pipeline
~~~~~~~~~~~~~~~

Cycle 0 is the issue of a candidate's first row group.

========  ====================================================================================
Cycle     Stage
========  ====================================================================================
0         issue: candidate register (vector, phase, offsets, index, rate term, costed flag), bank addresses
1         bank read, column alignment beside each bank pair
2         row rotation, source row-group select, difference
3, 4      horizontal then vertical butterflies
5, 6      absolute values, block sum, halving
7         lane sum and accumulation over the row groups, from zero at the first row group
8 to 10   delay: an 8-tall candidate's total waits two cycles, and the candidate's fields and rate term
          travel with it
11        rate add, (cost, index) compare and winner register
========  ====================================================================================

The rate term is computed by the candidate generator, travels with the candidate's index and vector, and is added to the total in the compare stage.
An earlier plan preloaded the accumulator with the rate term, which left the compare stage with a single 29-bit compare, 180 ps shorter than the lane stages in the routed design (see the stage-arrival table below).
The winner register takes every candidate 11 cycles after its first row group issued, for every shape, which is within the 16 cycles that the encoder's CU schedule allows and leaves five cycles for timing closure.
A CU starts only when a result-queue slot is reserved for it, so nothing after the issue stage ever stalls.
Pipeline registers carry their cycle in their names (``s3_``, for example), and the stage-arrival table groups them by it.

Stage arrivals
~~~~~~~~~~~~~~

Every arithmetic stage's worst arrival in the routed design must lie within 15% of the period of every other's, 136 ps in the 1.1 GHz grade and 150 ps at 1.0 GHz.
Stages 8 to 10 only delay the total and the candidate's fields and are checked to be plain register copies instead.
The table is written by ``scripts/stage_arrival.tcl`` from the routed database and the slow corner's extracted wires, and arrivals count from the clock source, so they include the clock tree.

The lane stages, which hold most of the logic, end where the timing repair leaves them.
Their registers are repaired against 70 ps of setup uncertainty in place of the SDC's 30 ps, while every other path is repaired to a 50 ps margin, so the lane stages end closer to the accumulation and compare stages (see Timing repair in the flow's settings).
The sign-off and the stage check time them with the SDC alone.
The accumulation and the compare stage have less logic, and their arrivals follow their own depth and their placement.
Before the rate add moved to the compare stage, that stage arrived 180 ps before the slowest lane stage.

========  ==========  =========  ==========
Stage     Kind        Registers  Arrival ps
========  ==========  =========  ==========
s2        arithmetic  768        938.2
s3        arithmetic  896        969.8
s4        arithmetic  1024       971.5
s5        arithmetic  304        979.2
s6        arithmetic  129        954.7
s7        arithmetic  82         984.4
s8        delay       80         661.5
s9        delay       80         665.2
s10       delay       57         378.8
s11       arithmetic  63         1046.4
========  ==========  =========  ==========

The table is that of release 1.4's closing run gates-4, with the sign-off's extracted wires, and its spread is 108.3 ps, from s2 to s11 (release 1.3's grade-3 spread 60.7 ps, release 1.1's route-6 85.2 ps at 1.0 GHz, and release 1.0's route-4 139.4 ps).
The tree of release 1.4 is built of SLVT buffers, so its arrivals include about 230 ps of clock tree rather than 350.
The power recovery after routing sizes down cells outside the lane stages' cones, which took the compare stage from among the earliest stages to the latest.
Note that the compare stage, whose worst path is the (cost, index) compare from the stored best index, stayed among the earliest stages from its rate add until release 1.3, while the lane stages move with the placement and the repair's settings.
With a setup margin for every path alone, release 1.1's spare cells moved the lane stages enough to spread the stages over 168.6 ps, and wider margins gave 100.8 to 177.6 ps without order (``runs/stages-2.rst``).
With the lane stages repaired apart, three trials at 1.0 GHz spread them over 79.0 to 116.2 ps on the flow's own wires, release 1.3's two layouts over 65.4 and 60.7 ps on the sign-off's, and release 1.4's gates-2 and gates-4 over 78.6 and 108.3 ps.
Release 1.7's grade, with its tree from the SLVT list, spreads its stages over 80.2 ps, from s2 to s11 (``runs/base-2.rst``), and release 1.8's over 71.8 ps, from s2 to s11 (``runs/reset-1.rst``).

Power recovery after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage sizes down cells on every path with more than 25 ps of setup slack, and keeps the cells of the lane stages' cones and of the lane sum out of it.
The router's repair takes back every resize when a single end misses the margin that it was given, and in ``w256-3`` one end 0.005 ps short of 25 ps cost the whole recovery (``runs/w256-3.rst``).
The repair is therefore run with a margin 2 ps lower, 23 ps.
The flow then puts back the old cell of each resize on the worst path of every end left under 25 ps, and on that end's whole fan-in cone where the path alone is not enough.
In runs ``base-1`` (release 1.7, ``runs/base-1.rst``) and ``reset-1`` (release 1.8, ``runs/reset-1.rst``) no end stayed under the margin:

=======  =============  =============  ================  ===============  ===============
Release  Level          Cells resized  Ends under 25 ps  Undone on paths  Undone in cones
=======  =============  =============  ================  ===============  ===============
1.7      ``umve_1100``  2,265          8                 25               none
1.7      ``umve_w256``  2,552          14                50               71, of one end
1.8      ``umve_1100``  2,211          11                35               none
1.8      ``umve_w256``  2,250          16                31               none
=======  =============  =============  ================  ===============  ===============

Setup repair in the ECO aims at its limit plus its margin, 14.3 + 5 = 19.3 ps, and hold repair keeps setup at that same aim.
In run ``base-1``, hold repair with no setup margin sized a buffer on the fan-out of ``cu_data[11]``, which drives other loads as well, into a delay cell.
It left the derivative's worst setup end at 6.4 ps after the ECO's first round and 10.1 ps after its second, and with the aim kept the first round left 17.0 ps.
The final timing report reads the constraints again after extraction, as the ECO does.
Read only before extraction, they gave that input's setup 13.7 ps below the ECO's figure in the same run.

Throughput
~~~~~~~~~~

A 16x16 CU has 65 candidates of four read cycles, 260 read cycles in all.
With its planes and source resident, the search takes those 260 cycles plus the start and the pipeline, and the bound on the figure ``search_cycles`` is 300.
``search_cycles`` counts the ``clk`` cycles from the edge that transfers a 16x16 CU's descriptor, with both of its loads in, its decision count reached and every earlier result taken, to the edge after which ``res_valid`` rises with its result.
The bench counts it on the last CU of its throughput run, whose descriptor it offers once those conditions have held for 40 cycles.
A plane load is 512 transfers at one a cycle, so a stream of CUs with full loads is bounded by the plane port at 512 cycles a CU, whatever the shape.
During a 16x16 search that overlaps a load, about 87 rows arrive for every 260 read cycles, which the write slots absorb, so the search takes about 347 cycles and never limits the stream.
The bound on the sustained interval ``cu_cycles`` is 560.

History list timing
~~~~~~~~~~~~~~~~~~~

A decision updates the history list at the edge where it is accepted, so a CU waiting for it can read its bases in the next cycle.
The decision arrives 500 ps into the cycle, which is 1.0 ns long, or 909 ps in the 1.1 GHz grade.
After 30 ps of uncertainty, the register's setup time and 5% derate, about 380 ps remain at 1.0 GHz, and about 289 ps at 1.1 GHz, for the compare of the 32-bit vector with the stored list and snapshot entries and the shift.
The list therefore sits beside the ``dec_`` pins.

Clocks, resets and crossings
----------------------------

============  =========  ===========================================================
Clock         Period     Use
============  =========  ===========================================================
``clk``       0.909 ns   the engine, at SS (0.63 V, 100 C), in the 1.1 GHz grade; 1.0 ns in releases 1.0 to 1.2
``pclk``      10 ns      the APB registers, asynchronous to ``clk``
============  =========  ===========================================================

Each reset is synchronized by two flops in its own domain and used synchronously, because no ASAP7 scan flop has an asynchronous reset.
In ``scan_mode`` the synchronizer is bypassed by the reset port.
Every clock-gate wrapper enables its gate while its domain's reset is asserted, so the reset reaches every register.

Static control and status bits (ENABLE, IDLE, CORE_RESET and STALLED) cross through two-flop synchronizers.
Events (the error flags) cross as a four-phase request and acknowledge whose reset value is idle on both sides, so a reset of either domain alone never creates an event.
A toggle is not used, because a reset of its source alone would look like an event.
Counters cross as a snapshot under such a handshake.

Resets across the domains
~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset reaches the APB domain as a flag, ``u_apb.core_reset_flag``, which the core reset sets and which stays set until its synchronized copy ``core_reset_seen`` has come back into the core domain through a second synchronizer, ``u_apb.u_core_reset_echo_sync``.
A core reset of one ``clk`` cycle therefore still reaches the APB side, and ``core_reset_seen`` resets the APB side of both handshakes and clears the counter copy for every core reset.
Caserta-UMVE interface, APB registers, gives the times at which CORE_RESET is set and cleared, and after a short core reset the clearing time is that of this round trip.

The core side of both handshakes is reset by ``crossing_rst``, the OR of ``rst``, the flag and its returned copy, so it leaves reset only after the APB side has.
Both synchronizers of a handshake run without reset, and by then the APB side's request and acknowledge are low and have passed them, so no acknowledge of a request that the reset withdrew can meet a new request.
Error events that arrive meanwhile collect in ``error_pending``, which only the core reset clears, and are sent once ``crossing_rst`` falls.
``error_word`` is loaded only at the edge at which the request rises, so it holds until the APB side has acknowledged that request and the acknowledge has come back, or until a core reset has passed both sides.
The counter handshake takes a snapshot only out of reset, and the first request that it sees after a core reset was raised after the APB side left that reset, so the copy never returns a count from before it.

``apb_ready``, ``apb_rdata`` and ``apb_slverr`` are registers cleared in the APB reset and gated with its inverse, as the core ports are with the core reset's.
The register alone would clear one ``pclk`` edge after the reset takes effect, because the synchronized reset rises just after that edge.
The synchronizer of IDLE runs without reset, as those of CORE_RESET and STALLED do, so that the first read after an APB reset returns the current level.

A design assertion that looks back more than one cycle also requires the sampled reset low in every cycle that it looks back over, because ``disable iff`` reads only the present reset, and a reset in those cycles clears what the check looks back to.
``first_candidate_after_three_cycles`` and ``array_copy_outside_search`` are written this way.

STALLED
~~~~~~~

STALLED, bit 2 of ``STATUS``, is set while a result waits at the result port, as specified in Caserta-UMVE interface, APB registers.
Release 1.6 added it to both levels of release 1.5 in the metal layers alone, from spare cells and without the CORE_RESET term below (``runs/stall-1.rst``), and its metal levels are rebuilt from their own commit, 551d1f9.
Release 1.7 carries STALLED in the sources of both levels:

==========================  =========  ==========================================================================
Element                     Clock      Function
==========================  =========  ==========================================================================
``u_apb.stalled_held``      ``clk``    takes ``res_valid && !res_ready`` at each edge, cleared in the core reset
``u_apb.u_stalled_sync``    ``pclk``   two-flop ``umve_sync`` without reset, whose output is ``stalled_seen``
``STATUS`` bit 2            ``pclk``   ``stalled_seen && !core_reset_seen``
==========================  =========  ==========================================================================

The register is cleared by the core reset itself and does not rely on ``res_valid`` falling in the reset.
The synchronizer is kept out of the APB reset, as the core reset's is, because ``apb_rdata`` is low during an APB reset anyway and the first read after it should already return the current level.
In the sign-off configuration of both levels, the ``[[crossing]]`` entry of scheme ``synchroniser`` names ``u_apb.stalled_held`` beside ``u_apb.idle_held``.

CORE_RESET's flag and ``stalled_held`` change at the same ``clk`` edge when a core reset starts, but they pass separate synchronizers.
A ``pclk`` edge that falls between their arrivals, or a first stage that goes metastable and settles the other way, can leave ``stalled_seen`` high for a cycle after ``core_reset_seen`` has risen.
A read would then return CORE_RESET and STALLED both set (0x5), which the interface rules out, so bit 2 is gated with not ``core_reset_seen``.
Simulation without delays cannot show this window, because there both synchronizers take the change at the same ``pclk`` edge.

A read returns ``stalled_held`` as the synchronizer's first stage took it two ``pclk`` edges before the end of the read's setup phase.
With one cycle more for a first stage that misses a change, STALLED lags the port by up to three ``pclk`` cycles, as IDLE does.
The three flops are scan flops like every other.
The core register sits in a ``clk`` chain and both synchronizer stages in chain 15.

The locked testbench puts STALLED's cases into its twelve runs (``reset_core``, ``reset_apb``, ``backpressure`` and ``apb``) and fails any ``STATUS`` read with CORE_RESET and STALLED both set.

Tests of the APB registers and the resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit test of the APB registers (``make apb-unit``, ``tests/apb_unit_tb.sv``) drives the core-side levels, the error events, the counters and both synchronized resets directly.
It checks every ``STATUS`` read against the held core-side levels with up to three ``pclk`` cycles of lag, and CORE_RESET against the times given in the interface description.
It forces both synchronized levels high to see bit 2 low.
It reads ``STATUS`` in the first four ``pclk`` cycles after APB resets, cuts accesses and held writes by APB resets, and sends error events and counter reads around 400 core resets of 1 to 11 ``clk`` cycles.
Two monitors check that ``counter_snapshot`` and ``error_word`` have held for a whole ``pclk`` cycle at every edge at which the APB side takes them, since the sign-off's crossing check does not judge data stability.

The reset test at the top level (``make reset-top``, ``tests/reset_top_tb.sv``) runs the grade's RTL with its assertions.
It sends a misframed plane load and a passed count around 240 core resets of 2 to 11 cycles, and cuts an 8x8 CU at its start by core resets of 1 to 6.5 cycles, each followed by a CU whose result must equal an uncut one's.

``make apb-unit-broken`` runs the unit test on broken copies of the APB registers and the handshake, each of which it must fail, and CI runs all three:

=============================  ==================================================================================
Copy                           Fault
=============================  ==================================================================================
``valid_alone``                STALLED's core register takes ``res_valid`` alone
``valid_and_ready``            STALLED's core register takes ``res_valid && res_ready``
``kept_in_reset``              STALLED's core register is not cleared in the core reset
``no_reset_gate``              bit 2 reads ``stalled_seen`` without the CORE_RESET term
``no_synchronizer``            bit 2 reads the core register directly
``one_flop``                   bit 2 reads the synchronizer's first stage
``sync_in_apb_reset``          STALLED's synchronizer is cleared in the APB reset
``rdata_held``                 ``apb_rdata`` holds its value after the access
``idle_sync_in_apb_reset``     IDLE's synchronizer is cleared in the APB reset
``ports_ungated``              the port's registers are not gated with the APB reset
``error_source_core_reset``    the core side of the error handshake is reset by the core reset alone
``flag_follows_reset``         CORE_RESET's flag follows the core reset and is not held until seen
``write_unanswered``           a write takes effect in an access phase that the port did not answer
``take_in_reset``              the handshake's target takes its data while held in reset
=============================  ==================================================================================

Gaps remain.
A core register of STALLED that is not cleared in the reset is hidden at the ports by the CORE_RESET term, so only the unit test's own check of ``stalled_seen`` catches it.
The synchronized CORE_RESET and STALLED can both be high after a short core reset, and only the read gate keeps them apart in ``STATUS``.
The unit test drives the synchronized APB reset, so no test holds a write across ``preset_n`` through the real reset synchronizer, and the reset test runs the grade's RTL only.

Clock gating
------------

Every clock gate is an ICG cell behind the ``umve_clock_gate`` wrapper.
Its test enable is ``scan_en``, and its enable is ORed with the domain's synchronized reset, so the reset reaches every register behind it.
The control units gate their registers by their own load conditions (the source words, the descriptor slots, the history list, the result queue and the candidate generator).
Release 1.4 adds 58 gates for the workload's power, listed below.

SRAM gates
~~~~~~~~~~

Each SRAM wrapper gates its macro's clock, so that a macro sees an edge only in a cycle that reads or writes it.

=====================  =====  ==================================================================
Macro                  Gates  Enable
=====================  =====  ==================================================================
Plane banks 0 to 7     8      the bank pair's registered ``bank_enable``, which also drives ``ce_in``
Source buffer          1      ``in_valid`` or ``copy_read``, the same net as ``ce_in``
=====================  =====  ==================================================================

In the derivative each of the four wide banks has one gate on its registered ``bank_enable``, so it has five SRAM gates and 121 gates in all, where the grade has nine and 125.

``copy_read`` is combinational, so the source buffer's gate enable is timed as a gate enable at 909 ps.
A macro that is not clocked keeps its read data, which is read only in the cycle after a read.
The clock tree step places each gate at its macro's clock pin, with a BUFx16f after it, and feeds it from the nearest leaf of the register tree or from as far up the tree as gives the macro's inputs 14 ps of hold at the fast corner.

The tree builder, given no list of buffers, chooses their threshold voltage from the placed design's setup slack between registers.
Release 1.3's tree came out RVT and release 1.4's SLVT, 120 to 170 ps shorter, and 5 ps more setup uncertainty at the tree step turned release 1.4's placement back to RVT.
Both levels therefore build their trees from a written list, the twelve SLVT buffers from BUFx2 to BUFx24, the flavour that release 1.4's tree took, so that no tree takes its flavour from the placed setup slack.
On release 1.4's placement that list needed 155 hold buffers against 716 with an RVT list.
Up to release 1.6 the grade kept the builder's own choice, and those releases are rebuilt from their own commits.

Stage gates
~~~~~~~~~~~

An ungated valid pipeline runs beside the search pipeline: ``valid[0]`` is loaded from ``issue_valid`` and ``valid[k]`` from ``valid[k-1]``, each reset to 0.
A data register ``sK_*`` is clocked through a gate whose enable is the valid of the stage that feeds it, so it loads exactly when the issue stage held a row group K cycles before, with the value that it had without the gate.

==========================================================  =========  =========================
Registers                                                   Flops      Enable
==========================================================  =========  =========================
``s0_group``, ``s0_wide``, ``s0_rotate``                    5          ``issue_valid``
Alignment selects ``s0_shift_copy0`` to ``5``, per pair     4 x 54     ``issue_valid``
Aligned rows ``s1_row``, per pair                           4 x 160    ``valid[0]``
Rotation selects ``s1_rotate_copy0`` to ``5``, per lane     4 x 24     ``valid[0]``
Source selects ``s1_select_copy0`` to ``5``, per lane       4 x 48     ``valid[0]``
``s2_difference``                                           4 x 176    ``valid[1]``
``s3_horizontal``                                           4 x 208    ``valid[2]``
``s4_coefficient``                                          4 x 240    ``valid[3]``
``s5_partial``                                              4 x 60     ``valid[4]``
``s6_half``                                                 4 x 17     ``valid[5]``
Candidate fields ``s0_candidate`` to ``s10_candidate``      11 x 57    ``issue_valid``, ``valid[0]`` to ``valid[9]``
Totals ``s7_total``, ``s8_total``, ``s9_total``             3 x 22     ``valid[6]`` to ``valid[8]``
Winner ``s11_best_*``                                       62         ``update``
==========================================================  =========  =========================

In all, 4,708 flops stand behind 49 stage gates, one for each enable in each unit instance.
``s6_half`` loads zero on a disabled lane rather than taking the lane enable into its gate, because a lane left shut would keep a 16-wide CU's last half into a following 8x8 CU.
The first, finish and lane-enable flags, ``s11_done`` and the valid pipeline stay on the free clock, because they clear by loading in every cycle.
A finish flag behind a gate would stay 1 through the idle cycles after a CU and push its winner again in every cycle.

Checks of the gates
~~~~~~~~~~~~~~~~~~~

The bench sees no output of a gate that opens too often, so the gates are checked in simulation by the project's models and monitors.
The SRAM and clock gate models check four rules at the end of every run, on the RTL and on both netlists, and print one ``gating:`` line for each:

========================================  ==================================================================================
Rule                                      Meaning
========================================  ==================================================================================
Macros clocked together in reset          in a cycle where a macro is clocked with ``ce_in`` low, every macro is clocked
Stage gate openings by valid              the stage gates on one valid open equally often
Openings along the valid pipeline         no stage gate opens more often than the gates of the stage before
Test enable alike at every gate           every gate has its test enable high in the same cycles
========================================  ==================================================================================

Each count may differ by 2, for the first cycles of a random start before the reset has acted.
``make check-gates`` runs the bench with a monitor that compares every opening of the 58 gates of release 1.4 with its enable's rule, cycle by cycle, and ``make check-idle-gap`` shows that the bench's ``shapes`` and ``window`` runs hold a 16-tall CU's last candidate, an idle gap of over 40 cycles and an 8x8 CU.

Test
----

Every flop is a scan flop, in 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``pclk``.
The chains are stitched by location after placement and again in clock-tree order once the tree is built, keeping each chain's flops, so that a hop rarely joins two leaves of the tree and needs no delay cell for hold.
ASAP7's SDFH flops have only an inverted output, so the chains invert.
Clock gates are ICG cells with their test enable on ``scan_en``.
The tree builder moves the clock gates toward their registers, so each gate's test enable is taken afterwards from the nearest first-level buffer of the ``scan_en`` tree; left where placement had hung them, eight gather row gates saw 342 ps of slew at that pin, over the 320 ps limit.
The ``shift`` mode times both clocks at 100 MHz with ``scan_en`` and ``scan_mode`` high.

Metal changes
-------------

Release 1.1 prepares the block for fixes made in the metal layers alone, since the base masks are the costly ones.
The ``REVISION`` register gives software the base revision (1) and the metal revision (0 in release 1.1), as the interface description specifies.
Each of the eight metal revision bits has a low and a high tie cell side by side.
The bit is wired to one of the pair and the other is left open, so that a fix sets a bit by moving one connection.
All sixteen tie cells are instantiated in ``umve_revision`` and kept through synthesis and every repair.

After placement the flow moves each bit's open tie, the one whose output has no load, beside the tie that drives the bit.
It then prints each pair's gap and the distance from the driving tie to its farthest load.
In run ``base-1`` (``runs/base-1.rst``) the pairs stood as follows:

=============  =================  ==========================================
Level          Gap between ties   Driving tie to its farthest load
=============  =================  ==========================================
``umve_1100``  0.16 to 0.54 um    0.16 to 0.65 um
``umve_w256``  0.16 to 0.43 um    0.27 to 0.97 um
=============  =================  ==========================================

Spare cells are added after global placement, 400 in all, about 1% of the placed cells.
They stand in 40 clusters of ten cells, each with its own low tie cell and a mix chosen for the small changes of logic and state that a functional fix in this design would need:

================================  ===========  ===========  ==========================================================
Cell                              Clusters on  Clusters on  Use in a fix
                                  ``clk``      ``pclk``
================================  ===========  ===========  ==========================================================
``INVx2``                         2            2            inversion, a buffer from the pair, a mux select
``NAND2x1``, ``NOR2x1``           1, 1         1, 1         gating and decoding terms
``AOI22x1``, ``OAI22x1``          1, 1         0, 1         two-term sums and products
``AO22x1``                        1            1            a 2:1 mux with one inverter, which the kit lacks
``XOR2x1``                        1            1            a compare or an inverted bit
``SDFHx1``                        1            2            a new register, a delayed copy or a synchronizer stage
================================  ===========  ===========  ==========================================================

Fixes are likeliest in control, so 22 clusters are spread over the issue stage, the candidate generator, the history list, the winner select, the queues, the counters and the source control, 2 over the APB registers, and 16 over the lanes, the column alignment, the source array and the gather buffer.
The two APB clusters (``spare_22`` and ``spare_23``) give up their AOI22 for a second flop on ``pclk``.
Each level therefore has 38 spare flops on ``clk`` and 4 on ``pclk`` (``spare_22_8_sdfh``, ``spare_22_9_sdfh``, ``spare_23_8_sdfh`` and ``spare_23_9_sdfh``), enough for a two-flop synchronizer and one register behind it.
Each group's clusters sit at the centres of its cells, split in halves across their longer side once per cluster, so their density follows the group's cells.
The gates and tie cells are kept through every repair, with their inputs tied low and their outputs open.

The spare flops are left free for the clock-tree builder, and take the scan enable and a place in the scan chains like every other flop, so they shift and are tested before they are used.
They hang on the ungated branches of their clock's tree.
No spare flop ends a scan chain, because a later change may make any of them a synchronizer's first stage, which may feed only the next stage and not ``scan_out``.
No synchronizer's first stage ends a chain either, and in release 1.8 chain 15, on ``pclk``, ends on STALLED's second stage on the grade and on an ``apb_rdata`` register on the derivative.
``make views`` lists every spare cell with its place and clock in ``spares.txt``, and its log counts the spare flops on each clock.

Release 1.2 is the first such fix: ``INVALID_COUNT`` stops counting the candidates of a misframed CU, as the interface description specifies for metal revision 1.
One inverter and one AO22 of a spare cluster among the control logic AND the invalid-candidate strobe with the CU's framing, and bit 0 of the metal revision moves to its high tie.
The change kept every cell, place, pin and clock-tree wire of release 1.1, routed only the nets whose pins changed, and kept their wiring above M4, so that only the masks M1 to M4 and V1 to V3 changed (``runs/metal-1.rst``).
The sources then took that change into the RTL itself, bit 0 of the metal revision included, and both levels of release 1.5 are laid out from them with all 400 spare cells free.

Release 1.6 is the second fix, STALLED, made in the metal layers alone on both levels of release 1.5 with 17 spare cells on each, both ``pclk`` spare flops among them (``runs/stall-1.rst``).
Release 1.7 carries STALLED in the sources (see STALLED under Clocks, resets and crossings), with bit 0 of the metal revision back on its low tie and bit 1 on its high tie.
Both of its levels are laid out on new base layers with all 400 spare cells free.

Floorplan
---------

The die is a square of side ``S`` with its north-east quadrant cut out for the interpolation engine, so the core is an L of three quadrants.
The die and the core are real rectilinear outlines, and rows exist only inside the L.
``S`` follows from the synthesized cell area ``A_c`` and the macro area ``A_m`` at 54% utilization measured over the L:

::

    S = sqrt((A_c + A_m) / (0.75 * 0.54))

The eight banks take 8 x 16.72 x 84 = 11,236 um2 and the source buffer 361 um2, so ``A_m`` is 11,597 um2.
The first full synthesis gave ``A_c`` = 6,082 um2, hence ``S`` = 208.9 um, which is rounded up so that half of it is a whole number of 2.16 um steps (rows and M4 tracks), to 211.68 um.
The L then has 33,606 um2 of core.

The RTL is frozen, and the outline with it: ``S`` = 211.68 um, a die of 44,808 um2 in its bounding square and 33,606 um2 in the L.
The frozen netlist has 6,159 um2 of cells, which gives 52.8% at the floorplan, and the same ``S``.
A later change of the RTL needs a reason from a report, a review or a failing test.

================================  ============================================================================
Region                            Contents
================================  ============================================================================
North-west quadrant               banks 0 to 3 (row classes 0 and 1), two facing pairs around their channels
South-east quadrant               banks 4 to 7 (row classes 2 and 3), arranged the same way
Bank channels                     each pair's column alignment and the gather buffer's rows for its banks
Inner corner of the L             plane and source write pins
South-west quadrant               lanes, row rotation, source registers, accumulation, and the source buffer on its south edge
West edge                         candidate generator, history list, rate and winner, ``cu_``, ``res_`` and ``dec_`` pins
South edge                        APB registers and crossings, ``pclk``, scan pins
================================  ============================================================================

The source buffer stands on the south edge of the south-west quadrant, 24 um clear of the seam with the south-east quadrant.
In the inner corner, where the plan first put it, it blocked M1 to M4 and carried dense M5 supply straps exactly where the plane write bus and every path between the quadrants cross, and the router left hundreds of markers along its edge.
Its own traffic is one 60-bit word a cycle each way, which a longer path carries easily.

Each quadrant holds two bank pairs.
In a pair the left bank is mirrored (MY) and the right one upright (R0), so that both pin edges face the pair's channel, where its alignment logic is placed.
The two pairs of a quadrant stand back to back, two sites apart, since abutted banks break the M4 spacing between their obstructions.
Banks are never rotated, because their supply stripes run horizontally on M4 and the M5 straps must cross them.
Every macro keeps a 2 um halo free of rows, and a row shorter than 14 um beside a macro is removed, since it would get no tap.

In the derivative the north-west quadrant holds wide banks 0 and 1 as one facing pair around a 38.2 um channel, which takes both banks' column alignment and their gather buffer rows.
The south-east quadrant holds banks 2 and 3 upright, each with a channel of its own, 19.1 um wide, on its west side, so that bank 2's channel opens onto the south-west quadrant and only bank 3's wires pass a macro.
With one channel common to banks 2 and 3, every wire from it to the lanes had to pass the 33 um of bank 2, over which only M6 runs across, and the global route read 121% of what detailed routing can fill at its tightest spot (``runs/w256-1.rst``).
The four wide banks take 11,172 um2 and the source buffer 361 um2, so the derivative's macro area is 11,533 um2 and its start 53.7% of the L in the same outline.

The plane write pins lie on the notch edge above the south-east quadrant near the inner corner, and the source write pins on the notch edge beside the north-west quadrant.
The placer spreads the gather buffer along the bank channels of both quadrants, next to the write data inputs that its rows feed, rather than in the inner corner where the plan first put it.
Signals route on M1 to M7.

Power grid
----------

=========  ===========================================================================
Layer      Use
=========  ===========================================================================
M1, M2     followpin rails along the rows
M5         straps, 0.12 um at 5.4 um, and straps at 1.35 um over each SRAM's M4 stripes
M6         straps, 0.288 um at 5.4 um
M7         straps, 0.544 um at 5.4 um, joining M6 to M8 where they cross
M8         1.6 um straps at 5.4 um over the whole L, each over an M6 strap of its net
M9         1.6 um straps at 16.2 um over the whole L, the block's supply pins
=========  ===========================================================================

Each crossing of an M6, M7 and M8 strap of one net is a via stack, with via arrays whose cut pitch keeps 45 nm between cuts.
For the drop analysis each plane bank draws 6 mW and the source buffer 3 mW at 1.0 GHz, 6.6 mW and 3.3 mW in the 1.1 GHz grade, and the limit is 3% of the supply per rail.
A wide bank of the derivative does the accesses of a pair of banks and draws 13.2 mW, so the fixed macro budget stays 56.1 mW, and per um2 of macro it is no denser than a bank of the grade (4.73 against 4.70 uW/um2).
The derivative keeps the grade's grid as the same script builds it.
The integration notes leave 1.57% of it to the encoder's grid, so the block keeps its own drop within 1.43%, a goal of the grade's sign-off.
Release 1.2's grid, with M7 and M8 at the M9 pitch and M5 at 2.7 um over the SRAMs, read 1.57% on VSS at the grade's current, over the source buffer, where one M7 strap a net fed the whole macro; the grade's grid reads 0.97% (``runs/pi-1.rst``), and 1.34% in release 1.4, where the worst point is local to one BUFx24 of the clock tree by the L's inner corner (``runs/gates-2.rst``).

Decoupling
~~~~~~~~~~

The kit's decap cells fill free row space before detailed routing, so that the router sees them, where the switching current is highest.
The flow estimates each cell's power at the default activity, sums it over tiles of 8.64 um, and fills the free sites of every tile that draws at least the block's mean power per um2 of row, which in this design are mostly those of the SATD lanes.
The tiles of the clock tree's first four levels from each clock port take decap too, whatever their cells draw, and so do the tiles where the column alignment and the source array, or the control units, hold at least half the cells, because their registers move with the data and the candidates more than the default activity gives them.
By the sign-off's power of each cell on the workload, 90 of release 1.4's 121 tiles at or above the mean hold decap, among them 62 of the lanes' 65, all 5 of the column alignment's and 8 of control's 9 (``scripts/decap_cover.py``); release 1.3 had 91 of 119 (``runs/pi-1.rst``).
Each gap keeps four sites free at its end for the cells that the ECO stage adds or sizes up, and a decap cell takes the threshold-voltage flavor of the cell on its left.
Filler cells fill the rest after routing.

The kit has no timing or power view of its decap cells, so their capacitance comes from the kit's transistor netlists and BSIM-CMG models, simulated in ngspice by ``scripts/decap_capacitance.py`` (``runs/decap-capacitance.txt``).
At the typical corner a DECAPx10 holds 5.36 fF between the rails, 16.7 fF per um2, and a DECAPx1 0.56 fF, 9.6 fF per um2; the slow corner gives 13% less and the fast one 19% more.

=========================================  ==========================================================================================
Figure                                     Value
=========================================  ==========================================================================================
Decap cells                                19,337 cells, 3,836.1 um2 (DECAPx10 7,437, x6 3,052, x4 2,281, x2 3,844, x1 2,723)
Their capacitance, from the table          60.9 pF at TT, 52.9 pF at SS, 72.4 pF at FF
Charge switched per cycle, standard cells  21.6 pC (16.7 mW dynamic, 30.9 pF switched)
Charge switched per cycle, whole block     109.9 pC (84.6 mW dynamic, 157.0 pF switched)
=========================================  ==========================================================================================

The decap figures are those of release 1.4's closing run gates-4, summed by ``scripts/decap_total.py``, and the switched charge comes from that run's power on the sustained workload, divided by the supply and the clock frequency at the typical corner (0.7 V, 1.1 GHz).
It is an estimate that counts short-circuit current as switched charge and takes the SRAMs' power from their views and the specification's budgets.
The decap thus adds about twice the capacitance that the standard cells switch in one cycle, and two fifths of the block's, besides the capacitance of the cells and wires that do not switch in that cycle.
No dynamic drop is measured: the drop analysis is static, and the kit gives no current waveforms for its cells.
