Mutants: IDLE, a bank enable, a source word's gate
==================================================

The sign-off's mutant draw on the bench of commit e3ea983 caught 28 of 30 mutants over all modules and 19 of 20 in control logic, above the bars of 26 and 14.
Three survived:

::

    survivor 21 (all): rtl/umve_plane_bank.sv:17: u_bank0.enable stuck at 1 at pin ce_in of u_bank1.u_ram
    survivor 29 (all): rtl/umve_source_ctrl.sv:191: '|half_busy | copying' stuck at 0 in '|half_busy | copying | array_full', in the logic of u_source_ctrl.busy
    survivor 93 (control): rtl/umve_source_array.sv:27: u_source_ctrl.src_write stuck at 1 in 'src_write && src_word == 6'(w)', in the logic of u_datapath.u_source_array.word[19].u_clock_gate.enable

- Survivor 29 makes STATUS.IDLE read 1 while part of a source load is held.
  The bench read IDLE only during a search, so it now checks IDLE on every STATUS read against all that the engine holds, and a directed step in the ``apb`` run holds part of a source load, then all of it, then both loads without a descriptor.
  The mutant is caught by ``apb``; the draw then caught 29 of 30 and 19 of 20 (commit e3c9b25).
- Survivor 21 keeps one bank enabled in cycles where the search does not read it.
  Writes need the enable anyway, so the memory's contents are the same, and only the read data of such cycles changes.
  Those cycles belong to no search or to a candidate that is not costed, whose cost is forced to all ones, and a costed candidate reads fresh data in every one of its cycles and starts its total from its rate.
  Nothing at the ports can show it, so no test was added.
- Survivor 93 opens the gate of source word 19 whenever the copy pointer stands at 19, written or not.
  The pointer stands there without a write when source port writes take the buffer's port first, but the copy then always writes word 19 last, with the right data, before any search reads it, and outside a copy the pointer is only ever 0 or 43.
  A k-induction proof of the source control (in a scratch folder, not kept) confirmed that the word is right whenever it is read, and all runs pass with the mutant, so no test can fail on it.
