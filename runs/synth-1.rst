First synthesis at full size
============================

The whole RTL was synthesized at the slow corner with RVT, LVT and SLVT cells, every register kept, and a late derate of 15% on cells.
The netlist had 35,461 cells (6,082 um2) and 10,830 registers, against the plan's 43,000 synthesized cells.

=========================  ========  ==========
Unit                       Cells     Plan
=========================  ========  ==========
SATD lanes (four)          14,912    22,000
Datapath control, copies   4,672
Alignment (four pairs)     3,560     8,500 with the gather buffer and bank addressing
Source register array      2,830     5,000
Plane gather buffer        2,110
Accumulate and winner      1,502     1,200
Candidate generator        1,391     2,500
Bank wrappers              976
History list               726       1,200
Descriptor queue           606
APB registers              519       800
Top and the rest           1,657     1,800
=========================  ========  ==========

The lanes came out at two thirds of their estimate, because a 4x4 Hadamard lane maps to about 3,700 cells with full adders.
``LANES`` stays at 4.
Five lanes cannot be fed, because a row group holds at most four blocks, and three would move the count further from the plan and miss the search-time goal.
The planned size is corrected to about 36,000 synthesized cells and 40,000 placed before the clock tree and hold repair.
The outline follows from this run's area: ``S`` = 211.68 um (see the specification, section Floorplan).
