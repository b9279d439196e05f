Release 1.2 timed at 1.1 GHz
============================

.. image:: metal-1-block.png
   :width: 400
   :alt: Release 1.2's routed layout, which this run timed

The layout timed here is release 1.2's, drawn in ``metal-1.rst``.

Before any layout of the 1.1 GHz grade, release 1.2's routed database was rebuilt and timed under the grade's constraints, to find which paths lose the 91 ps.
A clean checkout of commit b2c26c7 with an empty build folder ran ``make finish`` and ``make change-finish`` at 8 threads.
Its release 1.1 and release 1.2 DEF files came out byte for byte as those of run ``metal-3``.
``scripts/class_slack.tcl`` then timed release 1.2's final database with the sign-off's extracted parasitics of that layout (run ``metal-3``), at SS for setup and at FF for hold, once with the 1.0 GHz constraints of b2c26c7 and once with the grade's ``constraints/umve_func.sdc`` (clk at 909 ps, the port budgets unchanged in absolute time).

Setup at SS
-----------

==================================  ==========  ==========  =============  ======================================================
Class                               1.0 GHz ps  1.1 GHz ps  Failing ends   Worst path at 1.1 GHz
==================================  ==========  ==========  =============  ======================================================
Lane stages s2 to s6                +114.3      +23.3       0              ``s3_horizontal`` to ``s4_coefficient``, lane 3
Accumulation and compare s7 to s11  +171.9      +80.9       0              ``s6_first_copy0`` to ``s7_total``
Descriptor and decision inputs      +82.2       -8.8        34             ``cu_data[8]`` to ``u_desc_queue.dec_ready``
Result ready input                  +136.9      +45.9       0              ``res_ready`` to the output gate's enable
Plane and source inputs             +117.7      +26.7       0              ``plane_valid`` to a gather row gate's enable
SRAM reads                          +403.2      +312.2      0              source buffer to the source array
Column alignment and row rotation   +349.4      +258.4      0              ``s0_shift_copy0`` to ``s1_row``, pair 3
SRAM inputs                         +232.7      +141.7      0              ``read_slot_copy`` to bank 6's write data
Core outputs                        +110.3      +19.3       0              ``u_reset_sync.second_stage`` to ``dec_ready``
==================================  ==========  ==========  =============  ======================================================

Only the class of the descriptor and decision inputs fails, by 8.8 ps at 34 ends, and these are every failing end of the block:

======================================================  ==================  ===============
Ends                                                    Worst start         Slack ps
======================================================  ==================  ===============
``u_desc_queue.dec_ready``                              ``cu_data[8]``      -8.8
``u_desc_queue.read_pending``                           ``cu_data[8]``      -8.6
``u_history.list[32]`` to ``[63]``, 30 of the 32         ``dec_data[30]``    -7.4 to -0.2
``u_desc_queue.applied_count[7]`` and ``[6]``           ``dec_valid``       -5.1 and -0.6
======================================================  ==================  ===============

The list registers that fail are those of entry 1, whose mux is selected by the compare of the decision's vector with entry 0.
Every other class keeps time at 909 ps on release 1.2's layout, the lane stages with 23.3 ps.
The port classes lose the whole 91 ps, as their 400 ps and 500 ps budgets stay in absolute time.

Hold at FF
----------

Hold does not depend on the period, and each class read the same under both constraints: the lanes +23.9 ps, accumulation +17.8 ps, descriptor and decision inputs +7.0 ps, result ready +6.7 ps, plane and source inputs +3.8 ps, SRAM inputs +7.7 ps and core outputs +29.7 ps.

Diagnosis
---------

The failing paths start at the port 500 ps after the registers' mean clock arrival and pass about 265 ps of logic, already in SLVT cells, before the list registers: the 32-bit compare of the decision's vector with the list entries, the match that selects the shift, and a buffer to the 32 muxes of the second entry.
Their registers cannot move, since the bench checks the ready timing and the base read in the cycle after a decision.
On the grade's first clock tree (run ``grade-1``) the list registers were clocked about 5 ps ahead of the registers' mean arrival, and the 5% derates of the two clock paths took about 35 ps more.
A later clock at the list registers would give these paths setup only at the cost of their hold at FF, which is +7.0 ps here, so that lever was not taken.
The grade's layout is instead built at 909 ps from synthesis on, with the same floorplan and repair, and the result is in ``grade-1.rst``.

Lock check of release 1.2's commit
----------------------------------

The locked files now hold the grade's limits and release 1.2's bench, which commit b2c26c7 predates.
``signoff run signoff/umve_eco.toml --only lock`` on a clean checkout of b2c26c7 fails on exactly those two files:

::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 3 locked files are missing or changed: signoff/umve_1100.limits.toml, tb/umve_tb.sv

Everything else of releases 1.0 to 1.2 rebuilds from their commits as run ``metal-3`` showed.
