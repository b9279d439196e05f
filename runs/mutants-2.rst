Mutants: enable counts, a one-edge core reset, and the widest cost
==================================================================

The draw of ``mutants-1`` left two survivors that only waste power, a plane bank enabled without traffic (21) and a source word's clock gate opened without a write (93), and the reset and rate changes of this work brought one more.

Enable counts
-------------

The specification now states when a bank is enabled and when a source word's gate opens (Plane memory and Source memory).
The project's simulation models of the two SRAMs and of the clock-gate cell count enabled cycles, writes and gate openings into a package that the testbench reads, and the sign-off simulates the kit's clock gate with the project's model (``[sim]`` in ``signoff/umve.toml``).
Every run compares the counts with what the rules give for the traffic that it sent, within bounds while traffic flows and exactly once the engine is idle.
The first cycle of a core reset can still finish a bank write or a copy read that was set up before it, which the bounds allow for.

======================================================  ====================================================================
Mutant, applied by hand                                 Result
======================================================  ====================================================================
21, bank 1's enable stuck high                          all 12 runs fail: "plane bank 1 enabled in 15554 cycles without a write, expected 4138"
93, source word 19's gate opened without a write        ``window`` and ``backpressure`` fail: "source word 19 clock gate opened in 97 cycles, expected 96"
synthesized netlist, both enables tied high             fails from 4 ns
none                                                    12 of 12 pass, on the RTL and on both netlists
======================================================  ====================================================================

The stream drivers no longer count handshakes before the reset has acted as transfers, so all runs give the same traffic from a start of zeros, of ones and at random, and the ``window`` run sends source words every other cycle, so that a copy waits at each word.

A core reset of one edge
------------------------

The next draw left mutant 92: the core reset as the descriptor queue's ``capture_pending`` sees it stuck inactive.
It shows only when the core reset acts at exactly one clock edge, in the cycle where a descriptor's bases are being read; the queue then takes slot 0 for read, and the next descriptor there can start before its decisions arrive.
The ``reset_core`` run now pulses ``rst_n`` low for one cycle timed to that edge, then checks that nothing comes out, every port is ready and IDLE reads 1, serves a CU alone with its latency checked, and holds a decision so that the next CU must wait for it.
Every run also checks that no result appears before its descriptor's decision count is reached.
With the mutant written in by hand, ``reset_core`` fails ("CU 2: result offered before its descriptor's count of 2 decisions was reached").
Note that a descriptor-queue reset that never acts at all fails 11 of the 12 runs from power-up, so it was not the survivor.

The widest cost
---------------

A review of the rate add found that a cost sum cut to 18 bits passed every run, as the largest winner cost in the cases was 173,508.
The ``shapes`` run gained a 16x16 CU of complementary samples (0 and 1023) in a bent 4x4 sign pattern with lambda 0xFFFF, whose one valid candidate costs 552,447, the largest valid cost (16 blocks of 32,736 and a rate term of 28,671).
With the sum cut to 18 bits, ``shapes`` fails ("CU 24 ... cost 28159 expected 552447").

Draws
-----

==================================  ==================  ==================  ===================================
Bench                               All modules         Control logic       Survivors
==================================  ==================  ==================  ===================================
enable counts                       30 of 30            19 of 20            92
enable counts and one-edge reset    30 of 30            20 of 20            none (93 proved to change no output)
==================================  ==================  ==================  ===================================

The bench's twelve runs take 2.9 s of simulation together.
Not checked: the other 24 clock gates' openings, which are counted and printed but not compared, and the RTL bench from a start of all ones, where an RTL assertion of the source control fires before the reset has acted (the sign-off runs the RTL bench from zeros and its netlist runs without assertions).

These runs simulate the RTL and the netlists of route-2 and route-4; they change no layout, whose pictures are in those records.
