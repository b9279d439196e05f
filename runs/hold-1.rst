Hold: where the delay cells went, and their causes
===================================================

On the design of commit 62ef412 the clock-tree step added 3,478 delay cells for hold and global routing 2,064 more, 12% of the block's cells.
``scripts/hold_groups.tcl`` reads a database, takes the cells that hold repair added (named ``holdN``, HB or BUF cells), follows each to the worst early path through it at either corner, and groups them by where that path starts and ends.
These runs took the design from the placement of that commit through the clock tree, routing and the ECO stage at 4 threads, and the sign-off's slack check ran on each finished database.

Groups
------

=========================================  ===============  ================  ================  =================
Group                                      Before, tree     Before, final     After, tree       After, final
=========================================  ===============  ================  ================  =================
SRAM inputs                                416              473               0                 2
Scan hops, Q to the next flop's SI         2,624            4,238             12                13
Candidate and finish-flag delay chains     10               78                0                 0
Port inputs                                380              688               340               436
Crossings between clk and pclk             0                0                 0                 0
Other                                      48               65                0                 0
Total                                      3,478 (230 um2)  5,542 (352 um2)   352 (28 um2)      451 (36 um2)
=========================================  ===============  ================  ================  =================

::

    hold_groups: cts total         3478 cells   230.2 um2      (before)
    hold_groups: final total         5542 cells   352.2 um2      (before)
    hold_groups: cts total          352 cells    27.9 um2       (after)
    hold_groups: final total          451 cells    35.8 um2       (after)

Causes and fixes
----------------

Scan hops.
Placement stitches the chains by location before any clock leaf exists, and 6,244 of the 10,943 hops joined two leaves of the tree.
Every scan delay cell sat on such a hop, since a hop between leaves loses the reconvergence credit that two flops of one leaf share, about 22 ps at the fast corner.
The clock-tree step now re-stitches each chain once the tree is built, with the same flops and the same last flop, ordered so that a chain finishes a branch of the tree at every level before it moves on.
Hops between leaves fell to 1,284 and scan delay cells to 13, for 17 mm more scan wire (24.5 to 41.6 mm).
Ordering by leaf alone left 331 cells, because neighbouring leaves were often distant in the tree.

SRAM inputs.
The old step fed each SRAM's clock buffer 60 ps ahead of the nearest leaf, but measured at the buffer's input and not at the SRAM's pin, and the buffer with its wire across the bank took up to 68 ps at the fast corner, so four banks missed the SRAMs' 50 ps hold requirement.
The step now climbs from the nearest leaf only until the SRAM's inputs have 10 ps of hold at the fast corner (``sram_hold_slack``), with a BUFx16f at the pin.
Climbing to trunk nets instead made every register 41 ps later on average and cost setup, and a lead of 73 ps left bank 0's outputs 26 ps short at the slow corner.

Padding.
Hold repair also padded ends that already met the margin: at global routing 2,001 cells went to 10 failing ends.
Repair after the tree and after global routing now treats only failing ends.

Port inputs.
The remaining 436 cells sit between input ports and registers behind clock gates, which are clocked later than the mean arrival that the port budgets count from.
The sign-off sees the same paths, and they were left as they are: the fix would be in the constraints or in clocking those registers early.

Margin
------

With padding off, the margin is the only reserve.
On the routed design the flow read hold at the fast corner 2.0 ps under the sign-off's at the worst end, and at most 2.9 ps over it at any end within 10 ps of the margin, so the margin of 5 ps stays.
A trial at 3 ps saved 15 delay cells and left the ECO stage 25 hold ends to mend instead of 6, and the sign-off's hold at FF fell to +3.8 ps.

Results
-------

==========================================  =================  =================
Figure                                      Before             After
==========================================  =================  =================
Delay cells (tree, global route, ECO)       3,478, 2,064, 0    352, 82, 17
Cells without macros, taps and fillers      46,574             41,581
Their area                                  7,853.0 um2        7,540.1 um2
Sign-off setup at SS                        +85.7 ps           +72.3 ps
Sign-off hold at SS and FF                  +21.6 and +6.9 ps  +11.4 and +6.7 ps
==========================================  =================  =================

The scan shift check passed on the result (16 chains, 10,959 flops).
Not checked here: the added scan wire against congestion (the router left no markers but the notch's), and more than one placement seed.

.. image:: hold-1.png
   :width: 400
   :alt: Routed layout of the trial after the hold fixes
