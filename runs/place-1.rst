Placed timing: decision port and alignment selects
===================================================

Three placements at SS with ideal clocks, scan flops, clock gates, 5% derates and 30 ps of uncertainty.

First run
---------

Worst setup slack was -33.4 ps, total -54.3 ps, with two failing endpoints, both behind the decision port:

::

    dec_valid (in)                          502.4
    ...  13 cells in u_desc_queue
    u_desc_queue.read_pending/D             961.9   required 928.5   slack -33.4

Synthesis had folded the accepted decision into the count subtraction as a carry-in, so the late port ran through the whole carry chain.
The RTL now keeps the four signs of the precomputed distances apart (kept wires), and the late port meets only the last choice.

Second run
----------

The decision path left the report.
Worst slack was -48.9 ps, total -121.3 ps, on the lanes' halving stage (``s5_partial`` to ``s6_half``) and the column butterfly (``s3_horizontal`` to ``s4_coefficient``), both ripple chains of full adders.
The datapath's own trial synthesis showed a second fault in the same netlist: the mapper built two-input terms of the alignment from AO332 and AO333 cells with two pins tied to one select, which put up to 54 loads on a copied select register.

Third run
---------

.. image:: place-3.png
   :width: 320

With the 332 and 333 and-or cells barred in synthesis, no alignment select drives more than 27 inputs.

==========  =========  =========  ==============  =========
Run         WNS (ps)   TNS (ps)   Placed cells    SLVT
==========  =========  =========  ==============  =========
first       -33.4      -54.3      about 39,000    8.7%
second      -48.9      -121.3     39,393          6.2%
third       -41.2      -444.0     39,729          5.4%
==========  =========  =========  ==============  =========

All three are within the 5% of the period allowed at placement.
The remaining failing paths are the lanes' butterfly and halving stages, which the clock tree step's repair must close, and which set the stage-balance figure.
Global route after placement used 14.9% of the tracks with no overflow.
