Champagne-FCU design review
===========================

The plan of the block was reviewed before design work began, by readers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it step by step (pin counts against the
floorplan, timing budgets across boundaries, the clock and power plans, and
the hazards of the design), recomputed its budgets, and reported only faults
that they could show with a failing case. R1 to R10 come from that review.
R11 to R13 come from a second review of the plan and the requirements,
made the same way and by reading alone. R14 to R19 come from a reading of
the signed-off design as it would be handed off, after RTL freeze. E1 to E5
are the review of the change request for release 1.1 (link fault exclusion),
read against the requirements and the released interface, specification and
RTL that it touches. F1 and F2 are the review of the change request for the
1.25 GHz grade (release 1.2), read against release 1.1's figures. The fixes are part of the Champagne-FCU specification and
the Champagne-FCU interface.

.. Run names, defined once

.. |workload| replace:: ``test=workload``
.. |latency| replace:: ``test=latency``
.. |stalls| replace:: ``test=stalls``
.. |receive| replace:: ``test=receive``
.. |refresh| replace:: ``test=refresh``
.. |thresholds| replace:: ``test=thresholds``
.. |ageing| replace:: ``test=ageing``
.. |registers| replace:: ``test=registers``
.. |resets| replace:: ``test=resets``
.. |floorplan| replace:: ``make check-floorplan-tile``
.. |faults| replace:: ``test=faults``

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``tx_ready`` registered at the pin, the pattern 1, 1, 0, 1, 1 in
       mid-cell loses the beat offered in the stall cycle and sends the next
       beat twice, with no drop counted.
     - high
     - ``tx_ready`` is not registered. It drives the output register enable,
       the read position and the start decision in the same cycle.
     - |stalls|, each offered cell checked beat by beat
   * - R2
     - The peer summary sat in beat 0 but was applied after the check in
       beat 7, and reached lookups 8 to 9 cycles after its beat (limit 6).
     - high
     - The summary moved to beat 7 ``[7:0]``, under a 24-bit check in
       ``[31:8]``, and is seen by lookups two cycles after beat 7.
     - |latency|, beat to lookup for reachability beats and summaries
   * - R3
     - A link drops the only cell that carries a change to segment 9 while
       three or more other segments change in each cell. Pending segments
       fill all slots, refresh never runs, and the peer keeps the stale
       value.
     - high
     - While refresh is enabled, slot C always carries the refresh sequence
       (now 17 cells, see R12).
     - |refresh|, one link stalled across a change under full change load
   * - R4
     - One stall cycle in cell N-1 left a beat in the 8-beat buffer of the
       link when cell N started. Cell N was dropped on that link, and its
       change missed the 20-cycle limit there.
     - high
     - The buffers of the links were replaced by a shared store of the last
       two cells with a read position per link. A cell whose beats were
       overwritten under the link is sent with an inverted check. The start
       rule of R13 completes the fix.
     - |stalls| (offered, dropped and invalidated cells against the model),
       |latency|
   * - R5
     - All 16 links stalled at a cell boundary drop 16 cells in one cycle,
       and stray beats on 16 links make 16 errors, against one event per
       cycle on ``st_drop`` and ``st_rx_error``.
     - medium
     - Both ports carry a 5-bit count per cycle (0 to 16), which the top adds
       to its counters.
     - |stalls| with all links stalled, |receive| with stray beats on all
       links, counters read through the register port
   * - R6
     - 1,848 pins alternating between M3 and M5 at three tracks each needed
       133 um of M5 on a 130 um edge, leaving no room for the lookup group.
     - high
     - M3 pins two tracks apart and M5 pins three apart (about 20 pins per
       um), M5 straps kept out of the pin band, link columns of about 7 um.
     - |floorplan| (side, order, layer, spacing), global-route congestion
       map of the tile at the pin edge
   * - R7
     - About 14,900 block port buffers take the top to about 28,900 cells and
       the block to about 237,000 against 222,000, and add about 35 ps to
       each outer-edge path.
     - medium
     - Dropping the buffers is not possible, because sign-off requires a
       buffer at each switching port and a tile pin does not count. The top
       estimate is corrected, and the tile is built to outer-edge budgets
       40 ps tighter than the block.
     - timing and electrical sign-off of the top, flat timing script on the
       block port paths
   * - R8
     - From a random power-up state, reset holds receive and the tick idle,
       the clock gates of the mask rows and bitmap segments stay closed, and
       the first lookups and cells after reset carry random values.
     - high
     - The reset is ORed into the enable of each clock gate in front of state
       that must be reset, and the minimum reset length covers the gate.
     - four-state reset simulation, |resets| with a lookup in the first
       cycle after reset
   * - R9
     - Pending at edge 4, up to 8 edges to the cell boundary and four
       registers make 16 edges from depth to cell, not the 15 planned.
     - low
     - The pipeline table gives 16. The four spare edges are now taken by
       the start rule of R13.
     - |latency|, depth to cell
   * - R10
     - From a clock pin on the west edge the longest trunk to a tile clock
       pin is about 500 um, about 225 ps with LVT buffers on M6, against the
       245 ps share of the top.
     - low
     - ``core_clk`` enters at the middle of the north edge, in the centre
       channel, which cuts the longest trunk to about 300 um. The trunk uses
       LVT buffers on M6 and M7 under a non-default rule.
     - clock insertion and skew script, at both levels and flat
   * - R11
     - With refresh on and few pending segments, slots A and B are empty and
       the count is 1. A peer applies slot A (zero-filled, clearing
       segment 0) and ignores slot C.
     - high
     - Slot valid bits in beat 0 ``[9:7]``, covered by the check. Receivers
       apply only the marked slots.
     - |refresh|, |workload| (the peer view of the testbench applies only
       valid slots)
   * - R12
     - A link with ``tx_ready`` high every other cycle carries every second
       cell, and a 16-cell refresh order gives it only the odd or only the
       even segments.
     - high
     - The refresh sequence is 17 cells, segments 0 to 15 and one repeat
       that moves on with each pass. 17 is prime, and a link that carries
       one cell in ``k`` (``k`` from 2 to 16) receives all segments. The
       refresh bound becomes 17 cells (136 cycles).
     - |stalls| with periodic ready patterns
   * - R13
     - After scattered stalls a link trails by 15 beats, never catches up,
       and each later change reaches it at 30 cycles against the 20-cycle
       limit.
     - high
     - At a cell boundary a link starts a cell only if at most five of its
       beats are stored (beat 0 of cell ``m`` loaded by edge ``8m + 5``).
       Otherwise it waits for the next beat 0 and the skipped cell counts as
       dropped. A started cell is at most five beats behind, and latency is
       at most 16 + 4 = 20.
     - |stalls|, latency measured after stalls
   * - R14
     - The outline was not among the limits, so a change that grew either
       level's die would still have signed off.
     - medium
     - The specification's limits now carry the outline at RTL freeze as a
       goal: at most 8,200 um2 for the tile (127.44 x 63.72 um) and
       85,200 um2 for the block (554.256 x 152.28 um).
     - whole sign-off of each level (``goals``)
   * - R15
     - Both shift-mode constraint files held ``scan_en`` at 1 and the
       functional ones at 0, so the tree from the ``scan_en`` pin to every
       scan flop's SE pin and clock gate's test enable was timed in no mode.
       Timed as an input on the tile of commit 166aea5, it missed hold by
       5.8 ps at SS and 1.2 ps at FF, at 42 SE pins in the shared cell
       store.
     - high
     - In shift mode ``scan_en`` is timed like every other port there (30%
       of the shift period from the mean clock arrival, no minimum delay),
       at the top against each domain's own clock. The flow frees
       ``scan_en`` with that minimum delay after the clock tree, so that
       hold repair covers its tree. The functional mode keeps it at 0. The
       tree that repair builds is a chain of about 15 buffers, about 1 ns
       deep at SS, which still leaves 5.9 ns of setup in shift mode, so no
       balanced tree was built.
     - sign-off slack in shift mode at both levels, flat timing script
       (scan enable table of the tile, the top and flat)
   * - R16
     - The tile's timing views were written from the functional constraints
       with ``scan_en`` held at 0. They carried the arcs of ``scan_in`` and
       ``scan_out`` but none on ``scan_en``, so the top's shift mode left the
       tile's part of the scan enable tree untimed.
     - medium
     - The views are written with ``scan_en`` free, and carry its setup and
       hold arcs. The hold of the scan hop from ``u_tile_0`` to ``u_tile_1``
       at FF reads the same at the top with the views as flat.
     - top sign-off in shift mode, hop reports of the flat timing script
   * - R17
     - The testbench's model kept every packing reading that the cells did
       not contradict (320 of tie rule, lead, value lead, pointer start and
       pointer movement), and accepted a control bit up to 24 edges after
       ``reg_ack`` and a bitmap word 16 edges older than the request. A
       design with a register stage before the packer, another tie rule, a
       stale bitmap read or a late control bit passed those checks.
     - medium
     - The interface states each of these points once, with the register
       port's crossing latency. The model checks that single reading, names
       the contradicted point, and derives its register windows from the
       two-stage crossings instead of margins.
     - every run (power-up phase), |registers|, |workload|, faulty RTL
       copies in the verification record
   * - R18
     - CI ran the bench and the mutants but not coverage, though the RTL is
       frozen.
     - low
     - The bench target runs coverage at both levels, and CI runs it.
     - CI (``make ci``)
   * - R19
     - The top's early sign-off read the synthesized netlist, though CI
       places the top, so its taps and the stitched scan ports went unjudged
       there.
     - low
     - The early run reads the DEF of the placed top.
     - CI (``make early-top``)
   * - E1
     - A peer starts a cell five beats behind the stream and its link layer
       holds ``tx_ready`` low for 11 cycles in it. The store overwrites a
       needed beat and beat 7 goes out with its check inverted. With the
       flag set by a failed check, the link left every lookup for as long
       as its healthy peer kept stalling.
     - high
     - Only framing errors (stray beat, unknown type, new start inside an
       open cell) set the flag. A failed check is counted as before.
     - |faults| (a peer that invalidates cells under stalls, its lookups
       unchanged), gate-level runs of the release 1.1 sign-off. Worked
       through the bench, the case as stated invalidates nothing: with an
       11-cycle stall the link loads its next beat at the edge at which the
       store overwrites it, and still gets the old beat. A stall of 12
       cycles is the shortest that invalidates a cell started five beats
       behind (8 of 8 such cells), so |faults| uses 12.
   * - E2
     - A flag clocked from a clock gate loses its set and clear. The only
       gates near a link are the mask-row gates, opened by a reset, a tick
       or a base hit. A type 1 cell hits no base, so the flag gets no edge,
       and the link stays selectable until the next tick, or for good with
       ``AGE_INTERVAL`` at 0.
     - medium
     - The new registers are clocked from the ungated leaf buffer that
       clocks the receive registers of their link.
     - gate-level runs of the ECO'd netlists in the release 1.1 sign-off
       (``gatesim``), clock sink list in the ECO's run record
   * - E3
     - The released chains are slices in x order (7 of 320 flops, 9 of
       319). Giving each new register to its nearest chain made chain 0
       322 flops long while chains 10 and 15 stayed at 319, against the
       rule that chains stay balanced within one flop.
     - medium
     - Every chain takes the same number of new registers, the nearest not
       yet taken.
     - scan shift simulation through every chain of the ECO'd tile and
       block (``make checks-tile``, ``make checks-top`` on the ECO'd
       layouts)
   * - E4
     - With one register per link, the clear was taken from the input
       register stage and acted at ``b+1``, so a lookup sampled at ``b+1``
       already selected the link, against the stated ``b+2``.
     - medium
     - The clear uses the parse-stage summary write (type 1, check
       matching), and the set a new parse-stage register for the framing
       error, so both act at ``b+2``.
     - |faults|, lookups sampled at ``b+1`` and ``b+2`` after a set and
       after a clear
   * - E5
     - A link with bit errors fails type 1 checks and makes framing errors.
       A type 2 cell whose framing survived, with errors in its codes only,
       cleared the flag without any check.
     - medium
     - Only a type 1 cell whose check matches clears the flag. A link whose
       peer has broadcast disabled then stays excluded after a framing
       error, which the interface states.
     - |faults|, a type 2 cell sent to a faulty link, which stays excluded
   * - F1
     - Release 1.1 times ``tx_ready`` to the transmit data at +129 ps in the
       tile against 440 ps, and the same feed-through at +93 ps in the block
       against 400 ps, so the block's port buffer, wire and reference offset
       cost 76 ps, not the 40 ps that the tile's constraints assumed. A tile
       built to 320 + 40 = 360 ps at 0.8 ns passes alone at about +9 ps
       while the block misses by about 27 ps on the 128 feed-throughs, and
       with frozen pins the miss shows only once the tile's views reach the
       top.
     - medium
     - The 1.25 GHz tile holds each outer-edge interface tighter than the
       block's budget by the boundary cost measured on release 1.1 for that
       interface, rounded up to the next 5 ps (80 to 85 ps in, 160 and
       200 ps out; specification, section 1.25 GHz grade).
     - sign-off of the 1.25 GHz block with the grade's tile views
       (``signoff/fcu_top_fast.toml``), the flat timing script on the
       grade's layouts in both modes (``make fast-checks``), and the
       boundary cost measured again on the grade's layouts
   * - F2
     - The top grid reads 1.306% at 153.3 mW. At 1.25 GHz the clock alone
       makes about 1.63% against 1.8%, so a netlist that spends 10% more
       energy a cycle fails with the grid plan and both abstracts frozen,
       while the per-instance requirement would still read about 2.6% of
       3% and the tile alone about 0.3% of 0.6%.
     - low
     - The grade's limits split the 2.4% at the workload as 0.4% for the
       tile and 2.0% for the top's grid.
     - the ``ir`` check of both levels' sign-off of the grade, and the
       per-instance IR script at 1.25 times the grade's workload power
       (``make fast-checks``)

Not taken as faults
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 43 22

   * - Case
     - Reason
     - Covered by
   * - A race between ``reg_ack`` and a core reset
     - The ``reg_clk`` side checks a synchronized core-reset flag before it
       acknowledges, which meets both the rule that no port accepts a
       transfer in reset and the rule that an interrupted access stays
       pending.
     - |resets|, with a reset in each cycle of a transfer
   * - Four copies of the thresholds in each tile
     - The plan keeps one copy per priority and splits it only where placed
       timing needs it.
     - placed timing of the tile, |thresholds|

Runs and checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run or check
     - What it exercises
   * - |workload|
     - The power-virus workload, in which all queues cross thresholds, all
       links receive at full rate and the bitmap changes with each cell. It
       prints the throughput and latency figures and gives the activity.
   * - |latency|
     - Depth to cell, received beat to lookup, and lookup latency.
   * - |stalls|
     - Transmit stalls (random, in each beat position, long, all links of a
       tile at a cell boundary), ready in one cycle of ``k``, and latency on
       links that stalled before.
   * - |receive|
     - Malformed and interrupted receive cells, stray beats on all links of
       a tile in one cycle, and groups at or above ``NUM_GROUPS``.
   * - |refresh|
     - Refresh under full change load with one stalled link.
   * - |thresholds|
     - Threshold writes in traffic, including ``off`` above ``on``.
   * - |ageing|
     - Ticks, beats at the edge of a tick, interval writes, and a pending
       segment that is also the refresh segment.
   * - |registers|
     - Register map, unmapped and misaligned addresses, control bits and
       counters.
   * - |resets|
     - Each reset alone and both together at minimum length, in traffic and
       in each cycle of a register transfer, with accesses in the first cycle
       after each reset.
   * - |faults|
     - Link faults on the release 1.1 RTL and netlists: a peer that
       invalidates cells under stalls, lookups sampled at ``b+1`` and
       ``b+2`` after a framing error and after a clearing beat 7, and a
       type 2 cell sent to a faulty link.
   * - |floorplan|
     - Utilization, pin sides, order, layers and spacing, keep-outs, chains
       and routing layers of the placed design.
   * - Flat timing script (``make check-flat-timing``)
     - Timing across the hierarchy in both modes and at both corners,
       including the block port paths.
   * - Four-state reset simulation (``make reset-tile``, ``make reset-top``)
     - No control output is unknown after reset.
   * - Scan shift simulation (``make scan-tile``, ``make scan-top``, run by
       ``make checks-tile`` and ``make checks-top``)
     - Shift through every chain of the tile and the block.
   * - Gate-level runs of the sign-off (``gatesim``)
     - Every testbench run on the synthesized and the final netlist, from
       random start states and from all ones.
   * - Clock insertion and skew script (``make check-clock-tree``)
     - Insertion and skew at the tile, at the top and flat.
   * - Global-route congestion report of the tile (``build/fcu_tile/route/congestion.rpt``)
     - Congestion at the pin edge.
