Champagne-FCU specification
===========================

Champagne-FCU is the flow control and congestion broadcast unit of the fabric
element chip. It computes a 2-bit congestion level for each of the 512 queues
of the chip (128 links, four priorities), broadcasts the changes to the link
peers in flow-status cells, and keeps a table of the destination groups that
each link can reach. Lookups against that table return the links that can take
a packet of a given group and priority. The block is built in ASAP7 at 1.0 GHz
as eight hardened tiles and a top level that holds them, without macros.

The ports, registers and cell formats are specified to the bit in the
Champagne-FCU interface. This document describes how the block is built to
meet it. Sizes are planning estimates until the first synthesis.

Release 1.1 adds link fault exclusion. A link that shows a framing error is
left out of every lookup until its peer again delivers a flow-status cell
whose check matches. The change is made as a functional ECO on the routed
release 1.0 layouts of the tile and the block, because the chip floorplan and
the tile's abstract are already in use (see Link fault ECO). No port, pin or
register-map entry is added.

=====  ============  ============================  ============================
Level  Module        Instances                     Cells (planning estimate)
=====  ============  ============================  ============================
Tile   ``fcu_tile``  ``u_tile_0`` to ``u_tile_7``  26,000 each
Top    ``fcu_top``   the block                     14,000 of its own, plus
                                                   about 14,900 port buffers
=====  ============  ============================  ============================

Tile ``t`` serves block links ``16t`` to ``16t+15``. Tiles 0 to 3 form the
north row from west to east, and tiles 4 to 7 the south row. The number of
destination groups, ``NUM_GROUPS``, is set in the package ``fcu_pkg``.

Tile
----

A tile serves 16 links. Most of its logic is sliced by link, and a few units
are shared. Inputs at the outer edge are registered next to their pins and
outputs come from registers. The one exception is ``tx_ready``, which acts in
the cycle in which it arrives.

==============  ======================  =====================================
Unit            State at 32 groups      Function
==============  ======================  =====================================
Depth compare   640 depth, 128 level    Registers the 64 queue depths in each
                and 160 threshold       cycle and updates the 2-bit level of
                flops                   each queue, with hysteresis.
Status builder  128-bit copy, spine     Sends each 64-bit segment of the tile
                output registers        status that differs from the copy
                                        last sent.
Cell receive    about 100 flops per     Registers one beat per link and
                link                    cycle, tracks framing and the check,
                                        decodes reachability codes and
                                        peer summaries, and keeps the fault
                                        flag of each link.
Mask table      32 flops per group      Holds a 2-bit age for each group and
                                        link. An entry is reachable while its
                                        age is above 0.
Lookup          request, select and     Returns a 16-bit link-selection mask
                result registers        on each of four ports.
Cell inject     528 shared flops,       Stores the last two cells of the
                about 40 per link       stream from the top, which each link
                                        reads at its own position.
==============  ======================  =====================================

The level rules and the layout of the tile status are given in the interface,
sections Queue depths and Spine. The sixteen thresholds are held in one copy
for each priority, which drives the 16 comparators of that priority across the
tile. A copy is split into one for each half or quarter of the tile only where
placed timing shows the need. The status builder sends at most one changed
segment per cycle and alternates between the two while both differ.

A received beat is registered at the pin, parsed in the next cycle and applied
in the cycle after. Back-to-back beats from one link hit the same rows of the
mask table, so the merge completes its read-modify-write in one cycle and the
later beat sees the result of the earlier one. The age tick from the top ages
all entries, and a beat that meets a tick wins for the entries that it names.
A flow-status cell from a peer updates only the stored summary of its link.
The summary rides in beat 7 with the check, and reaches lookups two cycles
after that beat. Each tile reports the number of links with a receive error in
each cycle on ``st_rx_error``.

Release 1.1 gives each link a fault flag, which takes the link out of lookups
(the rules are given in the interface, section Link faults). The parse stage
registers a framing error beside the summary write. The flag is set from that
register and cleared by the summary write, and the set takes precedence. Both
act at the same edge as the summary, so a lookup sampled one edge after the
beat still sees the old flag. A clear taken from the input register would act
one edge early.

A lookup request is registered at the pins and broadcast along the tile. In
the next cycle each link column computes its mask bit for each port from its
row of the mask table, the level of its queue at that priority, the summary of
its peer and its fault flag. The bits are gathered to the four result
registers at the centre of the outer edge one cycle later.

Cell inject
~~~~~~~~~~~

The top sends one flow-status cell every eight cycles, one beat per cycle, and
never holds the stream. The tile writes the stream into a store of the last
two cells (16 beats). Each link has a read position into the store and an
output register, which moves to the next beat only in a cycle in which
``tx_valid`` and ``tx_ready`` are both high. ``tx_ready`` therefore drives the
output register enable, the read position and the start decision straight
from its pin. A registered ``tx_ready`` would lose the beat offered in a stall
cycle and send the next beat twice.

A link that is always ready trails the stream by one beat and carries each
cell. A link that has stalled falls further behind, and the start rule brings
it back. At a cell boundary a link starts the newest cell of which at most five
beats are stored, which means that it loads beat 0 of cell ``m`` no later than
edge ``8m + 5`` at the store. Otherwise it waits for beat 0 of the next cell,
and the cell that it passes over counts as dropped on that link. A started
cell is thus at most five beats behind the stream, which keeps the latency of
a ready link within its limit (see Pipeline and latency).

Within a cell a link waits as long as ``tx_ready`` is low. If the stall lasts
until the stream overwrites a beat that the link still needs (16 beats behind),
the link completes the cell from the store as it stands and inverts the check
in beat 7, and the peer discards the cell. Such a cell also counts as dropped.
Each tile reports its drops in each cycle on ``st_drop``.

Top
---

The top holds the 1,024-bit chip bitmap with a pending flag for each of its 16
segments, the cell packer, the chip summary, the threshold registers and the
age-tick generator, a drop and an error counter for each tile, and the register
port. The bitmap is kept in eight stations along the spine, one under each
tile, and each station drives the values of the segments chosen from it onto
three 64-bit slot buses toward the packer. The packer, summary, registers and
counters sit at the centre. A threshold write reaches all queues of all tiles
at the same edge, through pipelines of equal length.

A free-running beat counter, started by reset, marks a cell boundary every
eight cycles. At each boundary the packer takes up to three segments into its
cell register, with their values from the bitmap as it stands then. Pending
segments are taken in round-robin order. A segment that changes after it is
taken becomes pending again and goes in a later cell. Beat 7 carries the chip
summary (for each priority, the OR of each level bit over its queues) and a
24-bit check over the whole cell.

While refresh is enabled, slot C carries the next segment of the refresh
sequence and only slots A and B take pending segments. Pending segments cannot
crowd refresh out, and a peer that missed a cell is corrected within one pass
of the sequence, even under full change load. The sequence is 17 cells long:
segments 0 to 15 and then one repeat, and the repeated segment moves on by one
with each pass. A link whose ``tx_ready`` pattern lets it carry only one cell
in ``k``, for ``k`` from 2 to 16, still receives all segments, because 17 is
prime. A 16-cell sequence would give a half-rate link only the even or only the
odd segments. Each segment is sent again within 17 cells (136 cycles). With
refresh disabled, all three slots take pending segments.

Beat 0 marks each valid slot with a bit of its own (bits ``[9:7]``), and the
check covers these bits. A receiver applies only the marked slots. The slot
count alone cannot tell a refresh in slot C from an empty slot A, which a peer
would otherwise apply as a segment of zeros.

The register port is a four-phase request and acknowledge in the ``reg_clk``
domain. A request is synchronized into ``core_clk``, executed there in one
cycle and answered through a synchronized completion. ``reg_ack`` is not raised
while either domain is in reset. The handshake, the register map and the
behaviour around resets are given in the interface, sections Register port,
Registers and Reset behaviour.

Cell formats
------------

A cell is eight beats of 32 bits. The block sends and receives flow-status
cells (type 1) and receives reachability cells (type 2). Their fields, the
check and the receive error rules are given in the interface, sections
Received cells and Flow-status cells.

Pipeline and latency
--------------------

Edges are counted from the edge at which the tile samples the input at its pin.
The first table follows a depth change to beat 0 of the cell that carries it,
when no other changed segment waits anywhere in the chip.

=======  =================  ===============================================
Edge     Place              Depth change to beat 0 of its cell
=======  =================  ===============================================
0        tile, column       Depth sampled in the pin register
1        tile, column       Level updated
2        tile, spine edge   Segment in the ``st_`` output registers
3        top, station       Status input register
4        top, station       Pending flag and bitmap updated
5 to 12  top, centre        Segment taken into the cell register at the
                            next cell boundary (a wait of up to 8 edges)
13       top, centre        Beat 0 in the central beat register
14       top, station       Beat 0 in the stream output register
15       tile, spine edge   Beat 0 written into the cell store
16       tile, column       Beat 0 in the ``tx`` output register of a
                            ready link
15 + k   tile, column       The same on a link that trails by ``k`` beats
                            (``k`` at most 5)
=======  =================  ===============================================

The worst case is edge 20, on a link that trails by five beats, which is the
limit. No edge is spare. A register added on the spine or in the packer must be
paid for by lowering the start rule from five stored beats to four, which
changes the interface.

The other two paths are shorter. A lookup sampled at edge 2 sees a
reachability beat, a summary-bearing beat 7 or a framing error sampled at
edge 0.

====  ==========================  ===========================================
Edge  Lookup                      Received beat to lookup
====  ==========================  ===========================================
0     Request sampled in the pin  Beat sampled in the pin register
      register
1     Column select, one mask     Beat parsed (codes decoded, check compared
      bit per column and port     at beat 7, framing error registered)
2     Mask in the result          Mask table entry, peer summary or fault
      register (limit 4)          flag updated
4                                 Mask of a lookup sampled at edge 2 in the
                                  result register (limit 6)
====  ==========================  ===========================================

Floorplan
---------

The tile is a 2:1 rectangle at 58% utilization, 127.44 x 63.72 um (planned at
118 x 59 um before the first synthesis). The
long outer edge carries the link, depth and lookup pins. They are grouped by
link in link order 0 to 15 from west to east, and each group holds the receive
pins, the transmit pins and the four depths of its link. The lookup pins lie
between the groups of links 7 and 8. Pins are on M3, two tracks apart, and on
M5, three tracks apart, and the M5 power straps of the tile stay clear of the
pin band. The spine ports, the clock pin (at the centre) and the scan ports
are on the opposite long edge.

Cells are placed by data flow. The logic of each link forms a column about
7 um wide behind its pins, with the receive registers and framing, the four
depth compares, the transmit read position and output register, and the row of
the mask table for that link. The lookup is sliced the same way. The status
builder, the stream input, the cell store and the threshold registers lie
along the spine edge.

The top places two rows of four tiles on either side of a central spine. The
south row is mirrored about the x axis, which puts the outer edge of each tile
at the block edge and its spine edge at the spine, and keeps link order from
west to east. Channels between tiles are 10.368 um wide (12 um at most). The
spine is 17.28 um high, one row taller than planned, because about 600 nets
cross it at a station column against about 555 free horizontal tracks. It holds a station directly under the spine ports of each
tile, with the status input registers, the 128 bitmap bits, the slot selection
and the stream output registers of that tile. The packer, summary, registers
and counters lie at its centre.

A band of about 3 um along the north and south edges holds the port buffers of
the block. Sign-off requires a buffer at each switching port, and a tile pin
does not count as one. Each block pin and its buffer are aligned with the tile
pin that they serve. ``core_clk`` enters at the middle of the north edge, in
the channel between tiles 1 and 2. The register port, ``reg_clk``, the resets
and the scan ports are on the west edge at the spine, and the ``reg_clk``
logic sits at the west end of the spine.

The block is planned at 515 x 140 um. Bumps lie on a 50 um array over the
whole block, with centres at (25 + 50i, 25 + 50j) um from the lower-left
corner. A bump is VDD where i + j is even and VSS where it is odd.

Clocking
--------

============  ==========  ==================================================
Clock         Scan shift  Functional mode
============  ==========  ==================================================
``core_clk``  100 MHz     1.0 GHz, all ports except the register port
``reg_clk``   100 MHz     250 MHz, asynchronous to ``core_clk``, register
                          port only (top)
============  ==========  ==================================================

``core_clk`` runs from its pin down the centre channel to the spine, and from
there in a balanced tree to the eight tile clock pins and the stations. The
top builds this tree from LVT buffers on M6 and M7 under a non-default rule.
Its longest path from the pin to a tile clock pin is about 300 um. Each tile
builds its tree from its clock pin and keeps its port registers near its mean
clock arrival.

The two fault registers of a link (the parse-stage framing register and the
flag) are clocked from the ungated leaf buffer that clocks the receive
registers of that link, never from a clock gate. The only gates in a link
column are those of the mask rows, which open for a reset, a tick or a base
hit. A flow-status cell hits no base, so a flag behind such a gate would get
no clock edge for its set or clear.

======  ==================================================================
Limit   Clock quantity
======  ==================================================================
595 ps  Insertion from the block clock pin to any flop
350 ps  Insertion from a tile clock pin to any flop of that tile
245 ps  Insertion from the block clock pin to the tile clock pins
80 ps   Skew within a tile
20 ps   Spread of arrival at the eight tile clock pins
100 ps  Skew across the block
======  ==================================================================

The share of the top is the block limit less that of the tile (595 - 350 ps).
The block skew is the skew within a tile plus the spread between tile clock
pins. The insertion cap lets the chip balance the block with the link-layer
and queue-manager slices on the same spine. The only clock crossings are in
the register port, through the synchronizer wrapper ``fcu_sync``.

Reset
-----

``rst_n`` is synchronized in the top (three stages), passes two more register
stages to the tiles and is used synchronously throughout, because the scan
flops of the library have no asynchronous reset. ``reg_rst_n`` is synchronized
in the ``reg_clk`` domain. Both synchronizers are instances of
``fcu_reset_sync``. A synchronous reset acts only on a flop that is clocked,
and the reset is therefore ORed into the enable of each clock gate in front of
state that must be reset. The minimum length of each reset, what it clears and
the first cycle after it are given in the interface, section Reset behaviour.

Test
----

All flops are scan flops. Clock gates are ICG cells inside the wrapper
``fcu_clock_gate``, in front of the cell store, the rows of the mask table and
the bitmap segments. Their test enable is ``scan_en``, which holds them open
during shift.

Each tile has 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). At the
block, chain ``k`` (0 to 15) passes chain ``k`` of tiles 0 to 7 in order and
then its segment of the top, and chain 16 holds the ``reg_clk`` registers. The
tiles' scan pins and the block's scan ports are at opposite ends of the spine,
so each top segment is a lane of the spine's flops run from east to west, and
it brings its chain back from tile 7 to the scan output in short steps. The
chains are stitched after placement. With about 5,100 flops in a tile, a tile
chain holds about 320 flops and a block chain about 2,750 with its share of
the top, which takes about 28 us to load at 100 MHz.

The 32 fault registers that release 1.1 adds to a tile are scan flops as well.
Each of the 16 tile chains takes two of them, the nearest that no other chain
has taken, so the chains stay balanced within one flop. Giving each register
to its nearest chain alone would not keep that balance.

Power
-----

The tiles route signals on M1 to M6 and carry their grid up to M6, with their
supply pins on M6 straps. The top routes signals on M1 to M7, straps M7 over
the whole block onto the M6 straps of the tiles, and uses M8 and M9 for power
alone, fed at the bumps. SLVT cells may make up at most 32% of the cells at
each level, and LVT cells are free.

Static IR drop must stay within 3% per rail at 1.25 times the power of the
power-virus run. Static drop scales with current, which makes that 2.4% at the
power of the run itself. The drops of the two levels add, and the 2.4% is
shared between them.

========  ==================================================================
Per rail  Share of the static IR drop at power-virus power
========  ==================================================================
0.6%      Inside a tile
1.8%      Top grid, from the bumps to the tile supply pins
2.4%      Block
========  ==================================================================

The tile pitch (128 um) is not a multiple of the bump pitch, and each of the
eight instances sees a different bump pattern. The block figure is therefore
taken for each instance, as the drop of the top at the supply pins of that
instance plus the drop inside the tile scaled to the power of that instance.

The top's M7 straps stand in the gaps between the pin groups of each tile
edge, in the channels and at the die edges, and one VDD and one VSS strap lie
either side of each tile's centre. Sign-off takes the supply current of a tile
in at its centre on each of its M6 straps, and these two straps keep that
current off the narrow M6 straps. Where a strap crosses the pins of a tile
edge, it has no vias to the rails in the band or within 1.5 um of the spine
edge, so that the router reaches every tile pin straight. M8 and M9 carry pairs
of 2 um VDD and VSS straps at a pitch of 6.25 um, eight pairs to a bump pitch,
so that three straps of each rail lie under every 16 um bump pad.

Sizes and margins
-----------------

Tile cells
~~~~~~~~~~

The estimate starts from the flops, which the function fixes, and adds the
logic that each unit needs.

==========================================  =====  ===========
Unit (32 groups)                            Flops  Other cells
==========================================  =====  ===========
Depth compare and thresholds                950    4,100
Status builder and spine outputs            200    400
Cell receive, 16 links                      1,570  1,400
Mask table                                  1,030  3,600
Lookup                                      170    1,400
Cell inject, store and 16 links             1,200  6,200
Port buffers                                       2,000
Clock tree, clock gates and fanout buffers         1,500
Total                                       5,120  20,600
==========================================  =====  ===========

Most of the other cells are in the four 10-bit compares of each queue (256 in
all), the update and ageing of the 512 mask entries, and the 16-to-1 selection
of a 32-bit beat from the store in each of the 16 link columns. The total is
about 25,700 cells. At 0.36 um2 for a scan flop and about 0.09 um2 for another
cell, that is about 3,700 um2, or 6,400 um2 at 58% utilization (about
113 x 57 um). The first synthesis gave 3,750 um2, and 4,123 um2 once the flops
are swapped for scan flops; with 10% allowed for the scan-enable tree, the
clock tree and repair, the floorplan is drawn at 127.44 x 63.72 um. The
outline is derived from the netlist on every run.

Pin edge
~~~~~~~~

===========  ==============================================================
Pins         Pin group
===========  ==============================================================
34 per link  Link receive (``rx_valid``, ``rx_sop``, 32 data bits)
35 per link  Link transmit (``tx_valid``, ``tx_sop``, 32 data bits,
             ``tx_ready``)
40 per link  Queue depths (four of 10 bits)
1,744        Sixteen link groups of 109
104          Lookup (4 x 9 request pins and 4 x 17 result pins)
1,848        Outer edge
===========  ==============================================================

M3 has a 36 nm pitch and M5 a 48 nm pitch. Pins at two M3 tracks (72 nm) and
three M5 tracks (144 nm) give about 20.8 pins per um, and the 118 um edge
holds about 2,450 pins, which leaves it about 75% full. A link group takes
about 5.2 um of its 7 um column and the lookup group about 5 um, and the 16
columns with the lookup group fill about 117 um.

Port budgets
~~~~~~~~~~~~

The outer-edge budgets are external delays at the block pins, counted from
the mean clock arrival at the port registers. The port buffer of the top and
its wire take about 40 ps of each. The tile is built to budgets
40 ps tighter than the block and is signed off against those of the block.

=============  =============  ==============================================
Block budget   Tile budget    Ports
=============  =============  ==============================================
input 400 ps   input 440 ps   ``rx_valid``, ``rx_sop``, ``rx_data``
output 400 ps  output 440 ps  ``tx_valid``, ``tx_sop``, ``tx_data``
input 400 ps   input 440 ps   ``tx_ready``
input 450 ps   input 490 ps   ``qd_depth``
input 350 ps   input 390 ps   ``lk_req_valid``, ``lk_req_group``,
                              ``lk_req_prio``
output 500 ps  output 540 ps  ``lk_rsp_valid``, ``lk_rsp_mask``
none           500 ps         ``st_``, ``fs_`` and ``cfg_`` spine ports, input
                              and output
=============  =============  ==============================================

The spine ports are registered on both sides of the tile boundary, and each
side gets half the period, from which the skew between the tile and its
station is taken. ``tx_ready`` is the one outer input that feeds logic before
a register. After its 440 ps and the 30 ps setup uncertainty, about 530 ps
remain for the enable, read position and start decision.

Top outline
~~~~~~~~~~~

Four tiles and three channels take 540.9 um (4 x 127.44 + 3 x 10.368), and
about 6.7 um at each end brings the width to 554.256 um. Two tiles, the spine
and the two buffer bands take 152.28 um with the core margins
(2 x 63.72 + 17.28 + 2 x 3.24 + margins). The plan's 515 x 140 um assumed the
planned tile. The port buffers of one tile
(1,848 at about 0.07 um2) fill about 40% of the band along it. The height of
the spine is set by wiring rather than by its cells, which fill about a
quarter of it. The slot buses and the level folds are ORed station by station along
each half, and the register read words along one chain from the east end to
the register port at the west end, so that a half carries each once rather
than once for each tile. The stations are kept as modules in synthesis, so
that this chain stays in the netlist and their logic stays in their regions. With
the stream, the configuration, the counts, the summary and the slot selects,
a half carries about 350 wires against about 1,030 horizontal tracks on M2, M4
and M6. The top totals about 28,900 cells with its port
buffers, and the block about 237,000.

Number of destination groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``NUM_GROUPS`` sets the size of the mask table and its lookup selection, and
moves the tile size more than any other parameter, at about 200 cells a group.
It is planned at 32 and allowed from 16 to 40. It is set once, after the first
synthesis, to the value that brings the tile nearest 26,000 cells, and no
instance overrides it. The ``ID`` register reports it. The table below is
filled in from the first synthesis run in the run table, and the tile outline
is then recomputed at 58%.

========================================  ====================
Item                                      Value
========================================  ====================
Tile cells at 32 groups, first synthesis  26,058
``NUM_GROUPS`` chosen                     32
Tile cells at the chosen value            26,058
Tile outline at 58% utilization           127.44 x 63.72 um
========================================  ====================

At 30 groups the tile has 25,946 cells, 54 from 26,000 against 58 at 32. The
difference is below what the estimate resolves, so the planned 32 is kept.
The first synthesis record in ``runs/`` lists the counts from 28 to 40 groups.

Link fault ECO
~~~~~~~~~~~~~~

Release 1.1 is a script on each level's routed release 1.0 database, which
make rebuilds from the released RTL and scripts. New and changed cells go into
free sites, and no released cell moves. The only cells removed are the gates
that the change leaves without a load. The patch is written by hand as the
smallest netlist change: a gate in front of each changed register, and the new
registers with their next-state logic. Copying the whole fan-in cones of the
changed lookup registers would replace most of the lookup's 1,400 cells. The
patched netlist is checked for equivalence against a synthesis of the patched
RTL. The block's own change is the version field of ``ID``, and it takes the
ECO'd tile views and GDS.

==========================  ============================  ====================
Target                      Tile                          Block (own cells)
==========================  ============================  ====================
Released cells moved        0                             0
Cells added                 at most 400                   at most 30
Cells removed               only dead gates of changed    the same
                            cones, each listed
Kept as released            ports, pins, pin order,       the same, clock tree
                            outline, placement, clock     included
                            tree except the new sinks
==========================  ============================  ====================

Every other limit of this specification must hold on the ECO'd layouts as it
does on release 1.0, and the tile's and the block's LEF stay as released.

1.25 GHz grade
--------------

Release 1.2 adds a faster grade of both levels, built afresh at a 0.8 ns core
clock from the release 1.1 RTL, beside the 1.0 GHz grade, which stays release
1.1 as built. The function, the ports, every latency in cycles and the
abstract of both levels (outline, pins, pin order) are those of release 1.1,
so the chip floorplan takes either grade in the same place. Floorplan,
placement, clock trees, Vt use and the tile-to-top budgets are built again
for the new clock. Everything this section does not name is as above.

Clocks
~~~~~~

============  ==========  ==================================================
Clock         Scan shift  Functional mode
============  ==========  ==================================================
``core_clk``  100 MHz     1.25 GHz (0.8 ns), all ports except the register
                          port
``reg_clk``   100 MHz     250 MHz, asynchronous to ``core_clk``, register
                          port only (top)
============  ==========  ==================================================

Uncertainty (30 ps setup, 8 ps hold), the 5% derates, the corners and the
scan shift with every port at 30% of its period are unchanged. The bounds on
the asynchronous resets and on the register port's crossings are one core
period, so they become 800 ps in both modes.

Outer-edge budgets
~~~~~~~~~~~~~~~~~~

The link-layer and queue-manager slices keep the same share of the cycle at
their boundary with the block, so every outer-edge budget of the block scales
with the period. The register port keeps its 2.0 ns budgets at 250 MHz.

The tile's own constraints hold each outer-edge interface tighter than the
block's budget by what the block's port buffer, its wire to the tile pin and
the offset between the two levels' timing references cost on that
interface. Release 1.0 assumed 40 ps for all of them. The cost is measured on
release 1.1's final layouts as the difference between the tile's setup slack
alone and the block's with the tile's view, on the same tile pin, plus the
40 ps that release 1.1's tile constraints already held (``make boundary-1.1``,
``scripts/boundary_budgets.py``). The worst pin of each interface gives its
cost, rounded up to the next 5 ps for the tile's budget.

==============  =============  ===============  =============  ===============
Interface       Block budget   Cost, release    Tile budget    Cost, 1.25 GHz
                               1.1 (worst pin)                 layouts
==============  =============  ===============  =============  ===============
``rx_*`` in     320 ps         74.8 ps          400 ps         73.5 ps
``tx_*`` out    320 ps         156.1 ps         480 ps         6.7 ps
``tx_ready`` in 320 ps         81.8 ps          405 ps         83.4 ps
``qd_depth`` in 360 ps         74.5 ps          440 ps         72.6 ps
``lk_req_*`` in 280 ps         74.3 ps          360 ps         71.6 ps
``lk_rsp_*``    400 ps         194.8 ps         600 ps         4.5 ps
out
==============  =============  ===============  =============  ===============

The inputs cost 74 to 82 ps on release 1.1, the outputs 156 and 195 ps. The
last column is the same measurement on the grade's final layouts
(``make boundary-fast``). Every interface costs less there than the tile's
budget holds, so the block meets its budget wherever the tile meets its own.
``tx_ready`` comes nearest, at 83.4 ps of the 85 ps held. The outputs cost far
less on the grade's block than on release 1.1, and the inputs the same; the
two blocks' output paths were not compared pin by pin, so the cause is not
known.
``tx_ready`` is the one outer input that feeds logic before a register; its
405 ps leave 365 ps of the 0.8 ns cycle, less the 30 ps uncertainty, for the
enable, read position and start decision.

Tile-to-top budgets
~~~~~~~~~~~~~~~~~~~

Every spine path is registered on both sides of the tile boundary, so its
budget only divides one cycle between the tile and the top. On release 1.1
each side's time is read from the same measurement: the tile's side is the
cycle less uncertainty, budget and the tile's worst slack, and the top's side
is the budget plus the tile's slack less the block's, worst pin of each
interface. For 0.8 ns the spare of the 770 ps is split about equally between
the two sides, and the budgets for the configuration and the reset, whose
spare is large, are kept at half the cycle. The scan hop between two tiles
runs up to the width of the die in functional mode too. The two scan budgets
leave a tile 170 ps from ``scan_in`` to its first register and 150 ps from
its last register to ``scan_out``, and the block's hop 450 ps (600 + 620 -
770), against about 470 ps of hop on release 1.1 and 446 ps on the first
routed block of this grade. On the grade's final layouts the top's side of
``scan_in`` is 558.8 ps and of ``scan_out`` 534.8 ps (``make boundary-fast``).

=============  ===========  ===========  ===========  ===========  =========
Interface      1.0 GHz      Tile side,   Top side,    Spare at     0.8 ns
               budget       release 1.1  release 1.1  0.8 ns       budget
=============  ===========  ===========  ===========  ===========  =========
``st_*`` out   500 ps       180 ps       272 ps       318 ps       440 ps
``fs_*`` in    500 ps       359 ps       162 ps       249 ps       285 ps
``cfg_*`` in   500 ps       177 ps       191 ps       402 ps       400 ps
``rst_n`` in   500 ps       141 ps       168 ps       461 ps       400 ps
``scan_in``    500 ps       168 ps       640 ps (1)   see text     600 ps
``scan_out``   500 ps       163 ps       632 ps (1)   see text     620 ps
=============  ===========  ===========  ===========  ===========  =========

(1) The top's side of a scan port holds the hop and the far tile's side of
it, about 470 ps of hop on release 1.1.

``fs_sop`` to the inject slot gates is the longest of the tile's spine paths
(359 ps), so the split favours the tile there. The block's scan ports keep
40% of the cycle (400 ps) like the other outer-edge ports.

Clock insertion, skew and Vt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock limits stay in absolute time, because the spine is balanced with
the neighbour slices: at most 350 ps from the tile clock pin, 595 ps from the
block clock pin, 80 ps of skew within a tile and 100 ps across the block.
SLVT may make up at most 32% of the cells at each level; the timing-driven
build uses it only where a path needs it.

Power and IR
~~~~~~~~~~~~

Power rises with the clock, and there is no power target; the power at the
workload, run at a 0.8 ns cycle, is reported for both grades. The grid plan
and both abstracts are kept, so the static drop of the top's grid rises with
the power and cannot be bought back by grid work. The 2.4% of static drop at
the workload power is therefore split 0.4% for the tile and 2.0% for the top's
grid in this grade (review finding F2), and the 3% at 1.25 times the power
still holds at every tile instance.

========  ==================================================================
Per rail  Share of the static IR drop at power-virus power, 1.25 GHz grade
========  ==================================================================
0.4%      Inside a tile
2.0%      Top grid, from the bumps to the tile supply pins
2.4%      Block
========  ==================================================================

RTL changes
~~~~~~~~~~~

An RTL change is taken only where a report shows that implementation cannot
close a path. None was needed: both levels closed at 0.8 ns from the release
1.1 RTL as it is.
