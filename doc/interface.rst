Caserta-UMVE interface
======================

The engine ``umve`` has five streaming interfaces on the core clock ``clk``, an APB slave on its own clock ``pclk``, and the scan ports.
Every streaming interface is valid/ready: a transfer happens at a rising edge of ``clk`` where both ``valid`` and ``ready`` are high.
Every ``ready`` and every output of the engine comes straight from a register, so you can drive ``valid`` and data from registers too, with 400 ps (plane, source) or 500 ps (CU, result, decision) of the cycle taken outside.

Ports
-----

=================  =====  =========  ==============================================
Port               Dir    Width      Description
=================  =====  =========  ==============================================
``clk``            in     1          core clock, 1.1 GHz (1.0 GHz up to release 1.2)
``rst_n``          in     1          core reset, active low, asynchronous assertion
``pclk``           in     1          APB clock, 100 MHz, unrelated to ``clk``
``preset_n``       in     1          APB reset, active low
``plane_valid``    in     1          plane row offered
``plane_ready``    out    1          plane row accepted
``plane_data``     in     240        one plane row, 24 samples
``plane_last``     in     1          last row of a plane load
``src_valid``      in     1          source word offered
``src_ready``      out    1          source word accepted
``src_data``       in     60         six source samples
``src_last``       in     1          last word of a source load
``cu_valid``       in     1          CU descriptor offered
``cu_ready``       out    1          CU descriptor accepted
``cu_data``        in     128        CU descriptor
``res_valid``      out    1          result offered
``res_ready``      in     1          result taken
``res_data``       out    64         result
``dec_valid``      in     1          decision offered
``dec_ready``      out    1          decision accepted
``dec_data``       in     40         decision
``apb_sel``        in     1          APB select
``apb_enable``     in     1          APB enable (access phase)
``apb_write``      in     1          APB write
``apb_addr``       in     8          APB byte address
``apb_wdata``      in     32         APB write data
``apb_rdata``      out    32         APB read data
``apb_ready``      out    1          APB ready
``apb_slverr``     out    1          APB error response
``scan_en``        in     1          scan shift enable
``scan_mode``      in     1          scan test mode
``scan_in``        in     16         scan chain inputs
``scan_out``       out    16         scan chain outputs
=================  =====  =========  ==============================================

Samples are unsigned 10-bit numbers.
Vectors are in quarter samples, two's complement, 16 bits a component, with x in the lower half of every 32-bit vector field.

Streams and their order
-----------------------

Plane loads, source loads, descriptors and results are in CU order.
The k-th descriptor after a core reset is searched on the k-th plane load and the k-th source load, and gives the k-th result.
You may send a CU's loads before or after its descriptor.
A CU starts only once both of its loads have ended.
The engine holds two plane loads and two source loads, so the plane load of CU k+2 waits (``plane_ready`` low) until the search of CU k has read its last row group.

Decisions are a separate stream, one decision transfer for every coded CU in coding order (whether the engine searched it or not), plus the trial decisions described under `History list`_.
A descriptor carries the number of decision transfers, modulo 256, that precede it, and the engine reads the CU's bases once exactly that many decisions have been applied.
You must therefore send each descriptor before any decision that follows it.
The engine holds two descriptors besides the CU being searched, and ``cu_ready`` is low while both places are taken.

Plane write
-----------

A plane load is one CU's window: 16 phase planes of 32 rows by 24 samples, 512 transfers in order of phase and then row.
Transfer ``32 * p + r`` (counted from 0 within the load) carries row ``r`` of plane ``p``, where the plane of a quarter-sample phase ``(vx & 3, vy & 3)`` is ``p = 4 * (vy & 3) + (vx & 3)``.
Sample ``c`` of the row (column ``c`` of the window) is ``plane_data[10*c+9 : 10*c]``.
Set ``plane_last`` on the 512th transfer.

Sample ``(c, r)`` of plane ``p`` is the reference sample interpolated at integer position ``(origin_x + c, origin_y + r)`` plus the phase, relative to the CU's top-left sample, where ``origin_x`` and ``origin_y`` come from the descriptor.

A load ends at the transfer that has ``plane_last`` set.
A load whose last flag comes on another transfer than the 512th is misframed:

- With an early last flag the load ends there, and the engine writes the rows that it got.
- With no last flag on the 512th transfer, the engine keeps accepting transfers and drops them until one has ``plane_last`` set.

Either way the engine sets the PLANE_FRAME error flag, and the CU that uses this load gets a result with no valid candidate.
The next load starts aligned.

``plane_ready`` stays high while a plane buffer half is free, so a load is never throttled while the search of the CU two ahead of it has finished reading.

Source write
------------

A source load is the CU's source samples in raster order, six to a word: word ``w`` carries samples ``6w`` to ``6w+5``, with sample ``6w+j`` in ``src_data[10*j+9 : 10*j]``.
Sample ``i`` of a CU ``W`` samples wide lies at column ``i mod W`` and row ``i / W``.
The load has ``ceil(W * H / 6)`` words, so 43 for 16x16, 22 for 16x8 and 8x16, and 11 for 8x8, and ``src_last`` is set on the last one.
Unused samples of the last word are ignored.

A load ends at the word that has ``src_last`` set.
The engine stores up to 64 words of a load and drops any further words.
When the CU starts, the engine compares the load's length with its shape, and on a mismatch sets the SOURCE_FRAME error flag and returns a result with no valid candidate.

CU descriptor
-------------

=========  =========================  ==================================================================
Bits       Field                      Meaning
=========  =========================  ==================================================================
0          ``wide``                   1: 16 samples wide, 0: 8 wide
1          ``tall``                   1: 16 rows tall, 0: 8 tall
2          ``clear``                  empty the history list before the bases are read
3          ``spatial_valid``          the spatial skip candidate is present
7:4        reserved                   send 0
15:8       ``dec_count``              decision transfers that precede this CU, modulo 256
31:16      ``lambda``                 unsigned, four fraction bits
47:32      ``search_x``               integer-search vector, x (quarter samples)
63:48      ``search_y``               integer-search vector, y
79:64      ``spatial_x``              spatial skip candidate, x
95:80      ``spatial_y``              spatial skip candidate, y
111:96     ``origin_x``               window column 0, in integer samples from the CU, signed
127:112    ``origin_y``               window row 0, in integer samples from the CU, signed
=========  =========================  ==================================================================

Result
------

=========  ===============  ===================================================
Bits       Field            Meaning
=========  ===============  ===================================================
15:0       ``best_x``       winner vector, x (quarter samples)
31:16      ``best_y``       winner vector, y
53:32      ``cost``         winner cost; all ones if no candidate was valid
60:54      ``index``        winner candidate index, 0 to 64
61         ``found``        at least one candidate was valid
63:62      reserved         0
=========  ===============  ===================================================

With no valid candidate the result carries index 0, the vector of candidate 0 and a cost of all ones.
``res_data`` holds still while ``res_valid`` is high and ``res_ready`` low.
While the result port is held not ready, the engine finishes the CUs that it has started, fills its result queue and then starts no new CU, and the load and descriptor ports fill up and stop.

Decision
--------

=========  ===============  ===================================================
Bits       Field            Meaning
=========  ===============  ===================================================
15:0       ``mv_x``         coded vector, x (quarter samples)
31:16      ``mv_y``         coded vector, y
32         ``inter``        insert the vector into the history list
33         ``clear``        empty the list before the insert
34         ``save``         copy the list into the snapshot before this decision
35         ``restore``      replace the list by the snapshot
39:36      reserved         send 0
=========  ===============  ===================================================

History list
------------

The history list has eight entries, entry 0 the most recent.
At the edge where a decision is accepted, the engine takes these steps in order, steps 1 and 2 from the list and the snapshot as they were before the edge:

1. With ``save`` set, the snapshot becomes the list.
2. With ``restore`` set, the list becomes the snapshot.
3. With ``clear`` set, the list is emptied.
4. With ``inter`` set, the vector is compared with every valid entry. A matching entry is removed and the entries before it move one place back. With no match the oldest entry (entry 7) drops. The vector then enters at entry 0.

With both ``save`` and ``restore`` set, the list and the snapshot swap.
A decision with none of the four flags set leaves the list alone, and counts as a transfer like every other.

Save and restore serve trials of a split partition.
Before the CUs of a trial are coded for real, send each trial CU's decision with ``inter`` set as its mode decision chose, and ``save`` on the first one, so that the next trial CU sees its neighbour's vector.
Afterwards send a decision with ``restore`` set, then the decisions of the partition that was coded.
The snapshot holds one level of trial.

The engine holds ``dec_ready`` low while a descriptor is waiting for its bases and the applied decision count equals its ``dec_count``, and in the cycle in which a descriptor whose count has passed reads its bases.
It reads the bases of the oldest waiting descriptor in the cycle after the last decision that it needs is accepted, and raises ``dec_ready`` in the cycle after that.
A decision can therefore never be applied on the same edge as a descriptor's bases are read, so a descriptor's ``clear`` and a decision never meet.

A descriptor's count is compared with the applied count ``n`` as ``d = (n - dec_count) mod 256``.
Only the oldest waiting descriptor is compared, in every cycle.
With ``d = 0`` the bases are read.
With ``d`` from 128 to 255 the descriptor waits.
With ``d`` from 1 to 127 the count has passed: the engine sets the COUNT_PASSED error flag and reads the bases at once from the list as it is.

Candidates and cost
-------------------

The bit-exact rules (candidate order, rounding, clamping, the window rule, the index bits, the SATD and the tie rule) are given in the specification, in its section on candidates and cost.
The reference model in ``model/`` follows them.

APB registers
-------------

The APB slave has no wait states.
``apb_ready``, ``apb_rdata`` and ``apb_slverr`` are registered: they are set at the ``pclk`` edge that ends the setup phase, hold through the access phase and are low at every other time.
Each register's output is gated with the synchronized APB reset, so that all three are low from the edge at which an APB reset takes effect.
In a write, ``apb_rdata`` is zero.
A write takes effect at the edge that ends its access phase, and a write whose access phase an APB reset cuts never takes effect.
Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.

=======  =================  ======  ========  =============================================================
Offset   Register           Access  Domain    Fields
=======  =================  ======  ========  =============================================================
0x00     ``CTRL``           RW      APB       bit 0 ENABLE, reset 1: the engine may start CUs
0x04     ``STATUS``         RO      APB       bit 0 CORE_RESET: the core domain is in reset; bit 1 IDLE: no CU in the engine; bit 2 STALLED: a result waits at the result port (release 1.6's metal levels and releases 1.7 and 1.8)
0x08     ``ERROR``          RW1C    APB       bit 0 PLANE_FRAME, bit 1 SOURCE_FRAME, bit 2 COUNT_PASSED; write 1 to clear
0x0C     ``CU_COUNT``       RO      core      results transferred since the core reset
0x10     ``INVALID_COUNT``  RO      core      candidates outside the window; see below for each metal revision
0x14     ``DEC_COUNT``      RO      core      decisions accepted since the core reset
0x18     ``REVISION``       RO      APB       bits 7:0 metal revision, bits 15:8 base revision, bits 31:16 zero
=======  =================  ======  ========  =============================================================

Other addresses, and bits that the table does not name, read as zero and ignore writes, without an error.
Writes to read-only registers are ignored.
The error flags are sticky; an event on the same edge as a write that clears its flag leaves the flag set.
An event sets its flag within 20 ``pclk`` cycles.

``REVISION`` names the function that software sees, not the layout that carries it.
The register came with release 1.1, and every release since has base revision 1:

=========================================================  ===============  ===============
Release and level                                          ``REVISION``     Metal revision
=========================================================  ===============  ===============
1.1                                                        0x0000_0100      0
1.2, the 1.0 GHz block                                     0x0000_0101      1
1.3 and 1.4, the 1.1 GHz speed grade                       0x0000_0101      1
1.5, ``umve_1100`` and ``umve_w256``                       0x0000_0101      1
1.6, ``umve_1100_metal`` and ``umve_w256_metal``           0x0000_0102      2
1.7, ``umve_1100`` and ``umve_w256``                       0x0000_0102      2
1.8, ``umve_1100`` and ``umve_w256``                       0x0000_0102      2
=========================================================  ===============  ===============

The 1.0 GHz block of release 1.2 is built only from its own commit and does not get the change of release 1.6.
Release 1.6 moves bit 0 of the metal revision back to its low tie and bit 1 to its high tie, and releases 1.7 and 1.8 wire the ties that way in their sources.
Blocks that read the same value are told apart by the name of their hand-off and by the chip's own identification, never by ``REVISION``.
Each bit of the metal revision comes from its own pair of tie cells, one high and one low, so that a metal change flips the bit by moving one connection.
``REVISION`` is a constant, so a read of it never takes ``apb_slverr``, also while CORE_RESET is set.

Release 1.6's metal levels and releases 1.7 and 1.8 all read 0x0000_0102, since all carry STALLED and the ``INVALID_COUNT`` rule of metal revision 2, and the function described here is the same in all three.
They differ only where the earlier ones depart from it.
Release 1.6 lacks the CORE_RESET term in STALLED (see below), so a read of ``STATUS`` at the start of a core reset can return 0x5, with CORE_RESET and STALLED both set, and releases 1.7 and 1.8 never return it.
Releases 1.6 and 1.7 depart from this description around the resets, where release 1.8 keeps to it.
In them, the first reads of IDLE after an APB reset return 0, an access whose setup phase ends at the edge at which an APB reset takes effect completes, and a write held across an APB reset takes effect.
CORE_RESET can miss a core reset shorter than about a ``pclk`` cycle, and after a core reset of a few ``pclk`` cycles or less an error event can be lost and a counter can return a count from before the reset.
If your firmware must allow for these, tell the releases apart by the hand-off, ``umve_1100_metal`` and ``umve_w256_metal`` for release 1.6, and ``umve_1100`` and ``umve_w256`` of release 1.7 or 1.8 by the release named with it.

``INVALID_COUNT`` counts the candidates that could not be costed, as the encoder's software reads it to judge whether the search window fits the motion:

- Metal revision 0 (release 1.1) counts every candidate that was not costed: those outside the window, and all 65 candidates of a CU whose plane or source load was misframed.
- Metal revision 1 (release 1.2) counts only the candidates that fell outside the window in a correctly framed CU. The candidates of a misframed CU are not counted, since ``ERROR`` already reports the framing fault.
  Whether a candidate is counted follows the framing of the candidate's own CU, also where a misframed CU directly follows a framed one or precedes it.
  The result, its cost and index, the error flags and the other counters are the same in both revisions.
- Metal revision 2 (releases 1.6, 1.7 and 1.8) counts as metal revision 1.

Software that reads ``INVALID_COUNT`` should read ``REVISION`` first to know which rule applies.

The counters are 32 bits and wrap.
They are copied from the core domain under a handshake, and a read returns a value that is no older than 20 ``pclk`` cycles.
IDLE passes through a two-flop synchronizer and lags the core by up to three ``pclk`` cycles.
CORE_RESET shows every core reset, also one shorter than a ``pclk`` cycle, because the core domain holds its flag until the APB domain has seen it.
It is therefore set within three ``pclk`` cycles of the start of a core reset, and clears within three ``pclk`` cycles of its end or within seven of its start, whichever is later.
An access to a core-domain register while CORE_RESET is set completes with ``apb_slverr`` high, reads zero and has no effect.

IDLE is set while the engine holds no descriptor, no CU in flight, no result and no plane or source load.
During a core reset IDLE is 0, with the same lag.
Clearing ENABLE stops the engine at the next CU boundary: the CU being searched finishes, and loads, descriptors and decisions are still accepted while there is room, and bases are still read.

STALLED is set when a result waits at the result port (``res_valid`` high and ``res_ready`` low) as the core clock domain saw it at its last ``clk`` edge.
A core-side register takes that level at each ``clk`` edge, and a two-flop synchronizer passes it to the APB domain, so STALLED lags the port by up to three ``pclk`` cycles, like IDLE.
When a pipe of the encoder hangs, your firmware can read STALLED to tell whether mode decision has stopped taking results.
Releases before 1.6 read bit 2 as 0, so read ``REVISION`` first to know whether STALLED is there.
A write to ``STATUS`` is ignored, and a read returns STALLED in its own access only, with ``apb_rdata`` low again after the access.

During a core reset alone, the core-side register holds 0, as ``res_valid`` is low then too.
A read that returns CORE_RESET = 1 returns STALLED = 0.
Since release 1.7 this holds by construction, because bit 2 reads the synchronized STALLED AND NOT the synchronized CORE_RESET.
The register and the flag behind CORE_RESET change at the same ``clk`` edge but pass separate synchronizers, and on release 1.6's metal levels, which lack that term, a ``pclk`` edge between their arrivals or a metastable first stage can break the rule.
At the start of a core reset, STALLED may still read 1 for up to three ``pclk`` cycles, just as CORE_RESET may still read 0.
Once CORE_RESET has cleared after a core reset, STALLED no longer shows a result from before that reset.

During an APB reset alone, no transfer completes, and ``apb_rdata``, ``apb_ready`` and ``apb_slverr`` are low from the edge at which the reset takes effect until it ends, also with ``apb_sel`` high and the address held at 0x04.
An access that the reset interrupts never completes, so start it again after the reset.
The synchronizers of IDLE and STALLED on the APB side have no reset, since ``apb_rdata`` is low in an APB reset anyway.
They keep following the core through the reset, so a read of ``STATUS`` in the first ``pclk`` cycle after the APB reset ends already returns the current IDLE and STALLED.

Resets
------

Each reset is synchronized in its own domain by two flops and acts synchronously.
It takes effect at the second rising edge of its clock after the reset input falls, and ends at the second rising edge after it rises.
While a domain is in reset, its ports accept nothing and all its outputs are low.

A core reset alone (``rst_n``) resets the pipe: both plane and source buffers, the descriptor and result queues, the search pipeline, the history list and its snapshot, the applied decision count and the counters.
It leaves the APB registers alone.
Mode decision and the interpolation engine must restart their streams with it, counting CUs and decisions from zero.

An APB reset alone (``preset_n``) restores the APB registers (ENABLE set, error flags clear).
The core keeps running through it, and the counters keep their values, since they live in the core domain.

In ``scan_mode`` the reset synchronizers are bypassed, and ``rst_n`` and ``preset_n`` act directly.

A reset empties the crossings as well.
An error event in the last 20 ``pclk`` cycles before a core reset, or while the APB domain is in reset, can therefore be lost.
After a core reset, the core side of the crossings waits until the APB domain has seen the reset end, and an error event in that time sets its flag once it has.
An event after the end of a core reset is never lost, however short the reset was.
A counter that is read with CORE_RESET clear after a core reset returns a count from after that reset.
Hold ``rst_n`` for at least five ``pclk`` cycles at power-up, so that the crossings into the APB domain settle.

Scan
----

The 16 scan chains are stitched after placement: chains 0 to 14 on ``clk``, chain 15 on ``pclk``.
Hold ``scan_mode`` and ``scan_en`` low in functional operation.
The chains invert, because the scan flops have only an inverted output.
