Design review
=============

The plan was reviewed before design work from the specification and the plan alone, and again later from the same documents.
Each row gives the failing case that was shown, its severity, the fix now in the specification or the interface description, and the test or run that covers it.
Test names are the testbench runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Window span
     - A 16x16 CU with integer-search vector and base 0 both at (8, 0): candidate 17 covers columns -2 to 13 and candidate 61 covers 8 to 23, 26 columns against a window of 24, so no origin makes every candidate costable.
     - high
     - A candidate whose block is not wholly inside the window is invalid, costs all ones and never wins. APB counts such candidates.
     - ``window``
   * - Decisions of unsearched CUs
     - A 32x32 inter CU that the engine never searched is coded between two searched CUs. With one decision per result, the next CU's bases miss its vector.
     - high
     - One decision per coded CU in coding order. The descriptor carries the decision count, and the bases are read once that many decisions are applied.
     - ``history``
   * - Write slots
     - One write slot between candidates: a 16x16 search takes 324 cycles and only 256 of the 324 rows that arrive are written.
     - high
     - Write slots at every candidate boundary where a full group waits, two when two wait, and an eight-row gather buffer.
     - ``workload`` (FIGURE cu_cycles)
   * - Rate of every shape
     - The plane port, not the lanes, sets the CU rate (512 transfers a load), and an 8x8 candidate takes two read cycles on two lanes.
     - medium
     - The specification states the rate of every shape, h/4 read cycles a candidate and about 512 cycles a CU sustained.
     - ``workload``, ``shapes``
   * - Latency at three lanes
     - At three lanes a 16x16 candidate issues over eight cycles and the winner register loads at cycle 16, with no margin.
     - medium
     - Latency 11 at four lanes, which are built. The rate term first preloaded the accumulator and is now added in the compare stage, which is still cycle 11.
     - RTL assertion in the accumulator; ``latency``
   * - Cell count
     - Physical cells (SRAM input hold buffers, scan hold buffers, repeaters, the clock tree) would put placed cells at 56,000 to 60,000 over a 50,000 synthesized estimate.
     - medium
     - About 43,000 synthesized cells plus 7,000 physical cells.
     - Run records "First synthesis at full size" and "Second pass"
   * - APB reset and toggles
     - After an APB command toggle, an APB reset alone returns the toggle to 0 and the core sees a command.
     - high
     - No toggles across domains. Events cross as four-phase handshakes, idle at reset on both sides.
     - ``reset_apb``
   * - Row-start clear
     - A history clear written over APB cannot be placed on the edge between decision k and the next CU's bases.
     - high
     - Clear flags in the decision and in the descriptor.
     - ``history``
   * - Clamping
     - Base (32760, 0) plus 16, integer-search x = 32764 rounded at r = 3 or 4, and base -32768 minus 16 leave the 16-bit range.
     - high
     - Each component is clamped after a step is added and after rounding.
     - ``clamp``
   * - Gated registers in reset
     - History entries and the result queue behind clock gates that open only on their enables keep stale values through a core reset.
     - medium
     - Every clock-gate wrapper is enabled while its domain's reset is asserted.
     - ``reset_core``
   * - Result before a core reset
     - A result transfers just before a core reset takes effect, and mode decision then sends a decision that lands on the emptied list.
     - medium
     - A core reset is a reset of the pipe, and the streams restart with it. A descriptor whose count has passed sets an error flag.
     - ``reset_core``, ``passed``
   * - Decision to history
     - 1.0 ns less the 0.5 ns input budget, setup, derate and uncertainty leaves about 0.38 ns for the compare and shift.
     - note
     - Budget corrected. The list is placed beside the ``dec_`` pins.
     - Run record "Placed timing: decision port and alignment selects"
   * - Trial of a split partition
     - Mode decision tries a 16x16 area whole and as four 8x8 CUs. The second 8x8 CU either waits for a decision of the first that cannot exist before the split is chosen, or searches from bases that lack the first CU's vector.
     - high
     - Decisions carry save and restore flags. Trial decisions update the list, a restore returns it to the snapshot, and the count counts decision transfers.
     - ``history``
   * - Misframed plane load
     - A plane load of 511 rows with its last flag on the final row leaves three rows in the gather buffer, or shifts every later CU by one row.
     - high
     - A load ends at its last flag. A partial group is flushed, transfers past the full length are dropped, and that CU returns no valid candidate.
     - ``frames``
   * - Rate add in the compare stage
     - Reviewed before the RTL was changed. With the rate added in cycle 11, a routed trial at placement seed 1 still spread 162.4 ps: s11 gained only 13 ps, because its slowest path is the compare chain from the stored best index, which the sum joins partway, and s7 fell by 74 ps. Over placement seeds 1, 2 and 3 the spread was 181.7, 219.0 and 122.9 ps before the change and 162.4, 113.7 and 136.3 ps after it, so one draw cannot decide it.
     - high
     - The rate add stays in the compare stage, and the timing repair keeps a setup margin, so that the lane stages no longer trade all their slack for area and end at the clock's limit. Every shape, the first and last row groups, back-to-back candidates and CUs, write slots, uncosted candidates and ties were worked through with no fault, and the latency stays 11.
     - Stage-arrival check of route-4; ``runs/stages-1.rst``
   * - Width of the cost sum
     - A mutant that cuts the cost sum to 18 bits passes every run, because the largest winner cost in the cases is 173,508. The largest valid cost is 523,776 + 28,671 = 552,447.
     - medium
     - A CU of the ``shapes`` run has a costed candidate above 2**19: complementary samples in a bent 4x4 pattern and lambda 0xFFFF.
     - ``shapes``
   * - No metal revision
     - A fix made in the metal layers alone leaves the block as it was for software, because no register tells one metal revision from another. Release 1.0 also had no spare cells for such a fix.
     - medium
     - A read-only ``REVISION`` register at 0x18 gives the base revision (1) and the metal revision (0 in release 1.1). Each metal revision bit comes from a low and a high tie cell side by side, both kept through synthesis and every repair, so that a metal change flips the bit by moving one connection. This is the only change to the frozen RTL.
     - ``apb``
   * - Invalid count after a framing fault
     - Software widens the search window when ``INVALID_COUNT`` grows. One misframed plane load adds all 65 candidates of its CU, so a single framing fault reads as a window that is far too small, although ``ERROR`` already reports it.
     - medium
     - From metal revision 1 (release 1.2) only the candidates outside the window of a correctly framed CU are counted. The issue stage qualifies its uncosted strobe with the framing that the candidate generator holds for the whole CU, which changes only at the next CU's start, after the last candidate has left the issue stage. The change is made in metal alone with two spare cells, and bit 0 of the metal revision moves to its high tie.
     - ``frames`` with a misframed CU straight before and after a framed CU that has candidates outside the window; ``reset_core`` and ``reset_apb``

The 1.1 GHz speed grade
-----------------------

The plan of the speed grade was reviewed from the specification, the plan and the released design before its layout began.
The review first worked a 1.2 GHz grade through, and its findings set the grade at 1.1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Open items beside a locked bench
     - With the bench locked and no list of open items beside it, the grade's first missed item could not be listed, and every run would read FAIL rather than OPEN.
     - high
     - The list of open items is ``tb/pending``, and a locked row lets the project list any item while work goes on. The sign-off reads one list, so ``signoff/pending`` is gone.
     - ``signoff run --only lock`` in CI
   * - Lane arithmetic in the delay stages
     - The 16-tall total goes from s7 straight to the compare, so an adder moved past s7 puts the winner register at cycle 12 and a resident 16x16 search at 276 cycles, against 275 at the ports of release 1.2. At 833 ps every arithmetic stage would have to lose 16 to 90 ps with no stage to give.
     - high
     - No stage is added or moved. The grade runs at 909 ps, where the review estimated that s4 needed about 14 ps and s3 about 2 ps, within reach of cell choice, sizing and placement.
     - Stage table of each run; latency assertion in the RTL and the bench's ``latency`` run
   * - One-cycle port paths
     - The 500 ps input budget is absolute. At 833 ps about 213 ps remain for the decision and descriptor paths through the history update and the descriptor queue, which need about 315 ps in RVT cells and 220 ps with SLVT, and their registers cannot move because the bench checks the ready timing and the base read in the next cycle.
     - high
     - The grade runs at 909 ps, where about 289 ps remain. Release 1.2's routed database was timed under the grade's constraints before any layout, and the failing paths were listed by class.
     - ``runs/ports-1.rst`` and the class table of each run; the sign-off's port budgets
   * - Drop at the higher clock
     - The integration notes give the encoder's grid 1.57% of the supply. With 10 to 20% more current in the block and in the encoder's grid, a block drop that only meets 3% leaves the sum over 3%.
     - high
     - The grade keeps its static drop within the block's share of 1.43% at its higher current, and the integration notes give its current and drop.
     - IR figure of the grade's sign-off; integration notes
   * - Lock check of the earlier releases
     - Releases 1.0 to 1.2 are rebuilt from their commits, which hold the older bench and lack the grade's limits, so their lock check fails beside the new locked files.
     - medium
     - The README says so beside the table of releases, from a lock check of commit b2c26c7, and run ``metal-3`` shows the rest of those rebuilds.
     - ``runs/ports-1.rst``
   * - Starting utilization
     - The floorplan check holds the starting utilization to 54% in the fixed outline, which release 1.2 filled to 54.0%, so a larger synthesized netlist fails it.
     - note
     - The speed comes from cell choice, sizing and placement. The first synthesis at 909 ps, at the 1.0 GHz grade's derate, gave 6,331.2 um2 and a start of 54.3%; at the layout's own derate it gave 6,226.9 um2 and 53.97%.
     - Floorplan check of each run

Power recovery of the speed grade
---------------------------------

The plan to bring the 1.1 GHz grade's workload power back to 96.1 mW was reviewed from the specification, the plan and the released grade.
The review recomputed the budget: 56.1 mW of the SRAMs' figure is the fixed budget that the sign-off adds to each instance, and the nine SRAM clock pins took 26.6 mW at 1.1 GHz.
The RTL change was then reviewed once more, from its written description and the RTL, before it was written.
It was worked through an 8x8 CU after a 16-tall one with an idle gap, a write slot between two candidates, back-to-back CUs, a core reset in mid-search, the source buffer's copy reads, scan shift and capture, and the first cycle after reset, and no functional fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Stage gates on the data valid
     - With stage gates enabled by the stage before's data valid, ``s7_finish_tall_copy0`` loads 1 after the last row group of candidate 64 and the accumulator's gate stays shut through the idle cycles before the next CU. ``update`` then stays high, ``s11_done`` stays 1, and the result queue pushes the same winner every cycle. A lane gated by its lane enable keeps the last 16-wide halves into a following 8x8 CU.
     - high
     - An ungated valid pipeline runs from issue to the compare and gates only data registers (row, lane stages, totals, candidate fields, copies). ``s6_half`` loads on the row-group valid and loads zero on a disabled lane. The first, finish, lane-enable and done flags stay ungated.
     - The bench, bit-exact; ``make check-idle-gap``, which counts a 16-tall last candidate, over 40 idle cycles and an 8x8 CU in the runs ``shapes`` and ``window`` and fails on an RTL copy whose finish flag holds through idle cycles
   * - SRAM gates and the clock tree step
     - The tree step took each SRAM clock pin off the tree, read the clock port from the pin's net and hung the macro on a buffer from the nearest leaf. Behind a gate that net has no port, so the step stops, and a step patched to bypass the gate saves nothing. Where the gate stays, about 20 ps more insertion at FF turns the +3.9 ps hold at a bank's write data into about -16 ps.
     - high
     - The tree step takes each SRAM's gate off the tree, places it where the SRAM's clock buffer stood with the buffer after it, and climbs the tree through the gate until the SRAM's inputs have 14 ps of hold. SRAM input hold is set at the tree, not by delay cells on the write data.
     - ``make check-sram-gates`` on the final layout (fault ``bank_clock_ungated``); hold at FF in the sign-off; SRAM clock power in each run's unit table
   * - Source buffer gate enable
     - The source buffer's ``ce_in`` is ``in_valid`` or ``copy_read``, and ``copy_read`` is combinational. A gate enabled by the register ``in_valid`` stays shut in the 43 copy reads of each CU, so the source array copies a stale word and every cost is wrong.
     - medium
     - The source buffer's gate takes the same net as ``ce_in``, timed as a gate enable at 909 ps. The plane banks' gates take the registered bank enable, aligned with the macro's edge.
     - The bench, bit-exact, with the memory models' counts of enabled cycles against the traffic
   * - Sizing recovery and the stage spread
     - Threshold recovery saves at most 0.05 mW (all cells leak 60.2 uW), and lanes sized down to a 10 ps margin undo the repair that keeps them near the lighter stages (release 1.0's spread was 139.4 ps and the window is 136 ps).
     - medium
     - Power recovery after routing sizes down only cells outside the fan-in of the lane stages and the lane sum, and keeps 25 ps of setup slack.
     - Stage check on the routed database
   * - Slack floors
     - The plan's floors of +10 ps setup and +3 ps hold lie below the released +11.3 ps and +3.9 ps, and the flow's hold at FF read up to 2.9 ps above the sign-off's near the margin.
     - note
     - Power is not bought with timing margin. The sign-off's worst setup at SS and hold at FF are goals at release 1.3's figures, and the ECO stage takes ends below +14.3 ps setup or +6.9 ps hold as open.
     - Goals ``setup_slack_ns`` and ``hold_slack_ns`` in the sign-off
   * - Gate openings not checked
     - The bench counts the new gates' openings only as other gates, which it prints but never compares, and the memory models count ``ce_in`` at their own clock edges, so a gate whose enable is tied high passes every run and loses the saving.
     - medium
     - A monitor bound into the RTL compares every opening of each new gate with the enable that its stage or macro calls for, and the simulation models check the gating rules at the end of every bench run.
     - ``make check-gates``; the models' gating rules, which fail the sign-off's mutants 12, 17 and 21 (a stage gate held open by its test enable, the source buffer's gate shut in reset, bank 0's gate held open)
   * - Register counts
     - The candidate fields are 57 bits, not 58, and the first flags are ``s0_first`` to ``s5_first`` with ``s6_first_copy0`` and ``s6_first_copy1``.
     - note
     - The specification's clocking section gives the gated registers with their counts.
     - None, a correction of the documents

Wide-bank derivative
--------------------

The plan for the derivative with four 256x256 plane banks was reviewed from the specification, the plan, the released 1.1 GHz grade and the SRAM views.
The review worked the bank addressing, the bench's counting models, the floorplan, the grid and the build through, and found the function sound: each bank pair takes one register each for enable, write and address in every read and write slot, both buffers and every shape, and the wide word's bits 239:0 match the alignment input bit for bit.
The views differ only in width and area (same arcs, 1.345 pJ an edge, 128.9 uW leakage), and the power estimate of about 80 mW, of which 56.1 mW is the fixed budget, recomputes.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - One level built
     - A change leaves the derivative with a bank at MX, a start of 54.3% or hold below its floor, while ``make signoff`` rebuilds only the grade and prints SIGNOFF PASS, and CI runs no floorplan, SLVT or four-state check on the derivative.
     - high
     - ``make signoff`` builds and signs off both levels, each in its own build folder, runs the project's checks on each and fails if either fails. CI runs the derivative's bench, flow to placement, gate, equivalence, early sign-off and its floorplan, SLVT and four-state checks too.
     - ``make signoff`` (run ``w256-5``); ``.ci/run``
   * - Bench with four banks
     - The bench takes its bank count from the counting package (8) and expects one counting model for each of banks 0 to 7, so on four wide banks it reports that enable counts cannot be checked. Set to 4 in the one package, it breaks the grade's bench. The kit's Verilog model of the wide macro ORs a write into the old word, so a CU's load into a half that an earlier CU used stores the OR of both.
     - high
     - The project's model of the wide macro replaces the word on a write, holds its output on a write and when deselected, and carries the counting hooks. The define ``UMVE_WIDE_BANKS`` of the derivative's design JSON sets the package's bank count to 4, so the locked bench runs unchanged on both levels.
     - The sign-off's bench and gate simulation of both levels, RTL and both netlists
   * - Drop density of a wide bank
     - The plan called each wide bank twice as dense a drop source. Per um2 of macro the fixed budget is the same (4.73 against 4.70 uW/um2), and a wide bank's clock pin power is one narrow bank's, so it is less dense.
     - note
     - Wording fixed; no grid change.
     - Static drop of the derivative's sign-off
   * - Grid of the derivative
     - The plan described the grid as straps in the hot tiles. Release 1.4 has M7 and M8 at 5.4 um over the whole L, and the sparser grid of ``grade-1`` read 1.57% on VSS.
     - note
     - The derivative keeps release 1.4's grid as its grid script builds it.
     - Static drop against 1.43% in the derivative's sign-off
   * - Macro area
     - The macro area quoted left out the source buffer: 11,533 um2 against 11,597, so the start over the L falls from 54.0% to about 53.8%.
     - note
     - Figure fixed; the floorplan check reads 53.7%.
     - ``make check-floorplan`` on the derivative

STALLED in metal
----------------

The plan of release 1.6, which adds STALLED to both levels of release 1.5 in the metal layers alone, was reviewed.
Each row is covered on both metal levels by a check or bench run of the whole sign-offs of runs ``stall-1`` (``runs/stall-1.rst``) and ``stall-2``, release 1.6's closing run.
The metal levels are built from commit 551d1f9, which holds their configurations and the scripts of the change.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1, read of STATUS while stalled
     - A read term built from the address bits alone keeps ``apb_rdata[2]`` at 1 after a read of ``STATUS`` while a result waits, and also while the address is parked at 0x04, after a write to ``STATUS`` and through an APB reset with the address at 0x04. Equivalence then fails on the next state of ``apb_rdata[2]``.
     - high
     - The term ANDs the D net of ``apb_ready``, not ``apb_write``, the address and the synchronized level, and is ORed into the old D of ``apb_rdata[2]``.
     - The patched testbench's read and write of ``STATUS`` while stalled (``apb``) and its APB reset mid-stall with the address held at 0x04 (``reset_apb``); equivalence of each metal level's layout with the patched RTL
   * - S2, order of the synchronizer
     - A synchronizer's first stage may feed only the next stage. A first stage that ended a scan chain would also drive ``scan_out`` and fail the crossing check.
     - note
     - A ``pclk`` spare flop that ends chain 15 becomes the second stage, and the spare picker checked it. On neither level did either flop end a chain.
     - The crossing check of both metal levels
   * - S3, bench runs
     - The bench already has twelve runs, the sign-off's maximum, so STALLED cannot have a run of its own.
     - note
     - STALLED's cases go into the existing runs ``reset_core``, ``reset_apb``, ``backpressure`` and ``apb``.
     - The sign-off bench of both metal levels
   * - S4, frozen layers
     - An except list in the frozen check is not needed, since release 1.2 passed ``base_layers`` with none.
     - note
     - The ``[frozen]`` table of each metal level's configuration had no except list.
     - The frozen check, and the goals ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0, on both metal levels

Base layers of release 1.7
--------------------------

The plan of release 1.7, which folds STALLED into the sources of both levels and lays them out on new base layers, was reviewed once.
Each row is covered at both levels by CI or by a check of run ``base-1`` (``runs/base-1.rst``) or ``base-2`` (``runs/base-2.rst``), release 1.7's closing run.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1, power goals
     - The goals of 85.9 and 79.5 mW were release 1.6's guards for a change that moved no cell, 0.07 and 0.058 mW over its released figures of ``stall-2``. The derivative's power recovery alone is worth about 0.20 mW (``w256-3`` read 79.645 mW without it), so a new synthesis and placement, or an undo of a third of the recovery, misses the goal by tens of microwatts.
     - medium
     - The goals are 86.2 and 79.8 mW, release 1.6's figures plus about 2% of the cells' own share, the spread seen between layouts of one RTL, and each configuration gives that reason. Release 1.7's figures are reported against release 1.6's 85.83 and 79.44 mW.
     - The power goal of each level's sign-off (``base-2``: 85.844 and 79.645 mW)
   * - B2, CORE_RESET and STALLED both set
     - The core reset's flag and STALLED's register change at one ``clk`` edge but pass separate synchronizers. A ``pclk`` edge between their arrivals, or a metastable first stage, gives a read of 0x5 with CORE_RESET and STALLED both set, which Caserta-UMVE interface, APB registers, rules out. Simulation without delays cannot show it.
     - medium
     - ``STATUS`` bit 2 reads ``stalled_seen`` AND NOT ``core_reset_seen``.
     - The unit test of the APB registers with both synchronized levels forced high (``make apb-unit``); the locked bench's check that both are never set; equivalence
   * - B3, scripts of the change in metal
     - ``eco/rewire.tcl`` builds STALLED itself and stops unless exactly two ``pclk`` spare flops are free, so on a layout with four it fails, and with two it would add STALLED twice. ``eco/finish.tcl`` reads the constraints before extraction, the order that read port hold up to 5.5 ps high (``runs/recover-1.rst``). With no metal level configured, nothing runs them.
     - low
     - ``eco/`` and ``Makefile.eco`` leave the tree. The next change in metal starts from release 1.6's scripts at their commit, 551d1f9.
     - The tree at release 1.7, with no ``eco/``, no ``Makefile.eco`` and no metal configuration
   * - B4, revision ties
     - The placement step moved each revision bit's high tie beside its low tie, on the assumption that the low tie drives the bit. With bit 1 driven by its high tie in the folded RTL, the driving tie would sit about 150 um from its load, as bit 0's did in release 1.5 (``runs/stall-1.rst``).
     - low
     - The step moves each pair's unconnected tie, found by its open output, beside the driving one, and prints each pair's distance to its load.
     - The placement step's tie report in ``base-1`` and ``base-2``
   * - B5, lock check and the bench
     - The locked bench becomes release 1.6's patched bench, so ``--only lock`` at 17d09b0, 224f7a2 and 551d1f9 fails on the bench too, and the README's lock lines go stale. A landing with the bench fold but not the RTL fold, or the reverse, fails CI.
     - low
     - RTL and bench are folded in one commit, 80cb639. The lock check is run again at the three commits, and the README gives what each names.
     - CI's lock check and bench. In ``base-1``, ``signoff run signoff/umve_1100.toml --only lock`` at 17d09b0 named ``signoff/umve_w256.limits.toml`` and ``tb/umve_tb.sv``, at 224f7a2 both configurations named ``tb/umve_tb.sv`` alone, and at 551d1f9 all four configurations named ``tb/umve_tb.sv`` alone
