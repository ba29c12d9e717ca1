Champagne-FCU interface
=======================

This is what a user of Champagne-FCU sees at its ports and registers. It is
written so that the block can be verified from it alone. It describes release
1.1, which adds link fault exclusion to release 1.0 and adds no port or
register. Where release 1.0 behaved differently, the text says so. The block
(``fcu_top``) holds eight tiles (``fcu_tile``, instances ``u_tile_0`` to
``u_tile_7``); tile ``t`` serves block links ``16t`` to ``16t+15``. The design
size parameter is ``NUM_GROUPS`` in the package ``fcu_pkg`` (the number of
destination groups).

Release 1.2 adds a 1.25 GHz grade of both levels beside the 1.0 GHz grade of
release 1.1. The grade is the same function, cycle for cycle: it is built from
the release 1.1 RTL unchanged, its ports, registers, reset lengths and every
latency and figure given here in cycles are those of release 1.1, and only the
``core_clk`` period (0.8 ns) and the outer-edge budgets that follow from it
differ (Champagne-FCU specification, section 1.25 GHz grade). ``reg_clk``
stays at 250 MHz.

All times are in cycles of ``core_clk`` (1.0 ns, or 0.8 ns in the 1.25 GHz
grade) unless a ``reg_clk`` cycle is named. An edge means a rising edge of the clock concerned. A value "sampled at
edge e" was presented on the port in the cycle that ends at edge e.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz (1.25 GHz in the 1.25 GHz grade). Every port
       below except the register port is synchronous to it.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the block. It is synchronized
       in the top (three stages) and then passes two more register stages, so
       all ``core_clk`` logic, top and tiles alike, enters and leaves reset
       together, five edges after the block samples the change.
   * - ``reg_clk``
     - in
     - Register port clock, 250 MHz, asynchronous to ``core_clk``.
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asynchronous at the block. It is
       synchronized in the ``reg_clk`` domain (two stages).
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation. It also holds
       every clock gate open.
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - Scan chains. Chain ``k`` of 0 to 15 passes chain ``k`` of tiles 0 to
       7 in order and then its own top segment, which brings it back to the
       west edge. Chain 16 holds the ``reg_clk`` registers. The chains are
       stitched after placement, so in the RTL the outputs are tied low. In
       functional operation a scan output follows the last register of its
       chain, and its value is not specified.

At the tile, ``rst_n`` is already synchronous to ``core_clk`` and the tile has
16 chains (``scan_in[15:0]``, ``scan_out[15:0]``).

Reset behaviour
~~~~~~~~~~~~~~~

Both resets act synchronously inside the block, because the scan flip-flops of
the library have no asynchronous reset. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What it leaves
   * - ``rst_n``
     - 16 ``core_clk`` cycles
     - Every ``core_clk`` register: depth and level registers, tile status
       and last-sent copies, receive framing and peer summaries, the mask
       table (every entry unreachable, age 0), link fault flags, lookup
       pipeline, cell store and read positions, bitmap, pending flags,
       packer, beat counter, thresholds (to their reset values), control,
       age interval, counters, the core side of the register handshake.
     - The read data holding register of the register port, which is written
       before it is read.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (16 ns)
     - The ``reg_clk`` side of the register handshake: the sampled request,
       ``reg_ack`` and ``reg_rdata``.
     - All ``core_clk`` state, the register contents and the link fault
       flags included.

The 16 cycles of ``rst_n`` cover the three synchronizer stages, the two
distribution stages and two ``reg_clk`` cycles in which the ``reg_clk`` side
sees the core reset through its own synchronizer. The 4 ``reg_clk`` cycles of
``reg_rst_n`` cover its two synchronizer stages and the two ``core_clk``
synchronizer stages through which the core side sees the request fall.

While the logic behind a port is in reset, that port accepts no transfer:

- ``rx_valid`` beats are ignored and counted nowhere.
- ``tx_valid`` and ``lk_rsp_valid`` are low, and lookup requests are ignored.
- Cell stream beats from the top are not written.
- ``reg_ack`` is low, and a request is not executed.

With ``rst_n`` sampled high at edge ``e`` after a reset, the block's
``core_clk`` logic leaves reset at edge ``e+5``. An input sampled at edge
``e+4`` or earlier is ignored; one sampled at ``e+5`` or later is accepted.
Likewise the first edge at which every output is valid again is ``e+5``.
``reg_req`` is first sampled as a request at the second ``reg_clk`` edge after
``reg_rst_n`` is sampled high.

A core reset alone leaves the ``reg_clk`` side running. A request that is
waiting when the core reset begins, and whose acknowledge has not been raised,
stays pending and is executed once the reset ends. A write that had already
been executed then executes a second time with the same data, which writes the
same value. An access whose ``reg_ack`` is already high when the core reset
begins is complete: ``reg_ack`` stays high until ``reg_req`` falls, and the
access is not executed again, so a register that it wrote keeps its reset
value. ``reg_ack`` is not raised while the ``reg_clk`` side sees the core
reset. Because the two clocks are asynchronous, the ``reg_clk`` side sees a
core reset up to three ``reg_clk`` cycles late; an acknowledge in that window
belongs to an access that was executed before the reset began and returns its
data.

A register port reset alone drops ``reg_ack`` and ``reg_rdata`` to 0 at the
second ``reg_clk`` edge after the edge that samples ``reg_rst_n`` low. An
access sampled before that may still be executed once, whether or not
``reg_req`` is held; if the requester still holds ``reg_req`` when the reset
ends, the access is executed again.

Link receive
------------

.. list-table::
   :header-rows: 1

   * - Block port
     - Tile port
     - Dir
     - Description
   * - ``rx_valid[127:0]``
     - ``rx_valid[15:0]``
     - in
     - A beat is present on the link.
   * - ``rx_sop[127:0]``
     - ``rx_sop[15:0]``
     - in
     - The beat is beat 0 of a cell.
   * - ``rx_data[4095:0]``
     - ``rx_data[511:0]``
     - in
     - Beat data, 32 bits per link; link ``l`` uses ``[32l+31:32l]``.

A link may deliver a beat in every cycle. There is no back-pressure. Every
beat is registered at the tile's pin.

Received cells
~~~~~~~~~~~~~~

A cell is eight beats, beat 0 marked by ``rx_sop``. Beats need not arrive in
consecutive cycles: a cycle with ``rx_valid`` low leaves the cell open. The
type is beat 0 bits ``[31:28]``.

- Type 2, reachability. Beat 0 is ignored apart from its type. Each of beats
  1 to 7 carries a base group in ``[31:26]`` and eight 2-bit codes in
  ``[15:0]``; code ``i`` (bits ``[2i+1:2i]``) applies to group ``base + i``.
  Only ``[31:29]`` of the base is used (the base is a multiple of 8), and
  ``[28:26]`` and ``[25:16]`` are ignored. Code 01 refreshes the entry
  (reachable, age 3), 10 withdraws it (unreachable, age 0), 00 and 11 change
  nothing. A code for a group at or above ``NUM_GROUPS`` changes nothing and
  is not an error. Each beat acts as it arrives; the beats of an unfinished
  cell that have acted stay in effect.
- Type 1, flow status from the link's peer. Only the summary is used: the
  cell updates the link's stored peer summary when all eight beats arrive in
  order and the check in beat 7 matches (the format is under Flow-status
  cells). The segments are not applied by this block.

Receive errors. A link makes at most one error event in a cycle. An event is
any of:

- a beat with ``rx_valid`` and no ``rx_sop`` outside a cell (a stray beat);
- beat 0 of a cell whose type is neither 1 nor 2;
- a new ``rx_sop`` while a cell is unfinished (the old cell is abandoned);
- a type 1 cell whose check does not match, counted at beat 7.

The beats of a cell of another type are dropped without further events. Each
tile reports the number of links with an event in each cycle on
``st_rx_error`` (0 to 16), and the top adds it to that tile's error counter.

Link faults
~~~~~~~~~~~

Each link has a fault flag, and while it is set the link is left out of every
lookup (see Lookup). The first three error events above are framing errors.
Each of them sets the flag, and a type 1 cell whose check matches clears it at
the beat 7 that updates the link's peer summary.

.. list-table::
   :header-rows: 1

   * - Event
     - Error event
     - Fault flag of link ``l``
   * - Stray beat
     - counted
     - set
   * - Beat 0 of a cell whose type is neither 1 nor 2
     - counted
     - set
   * - New ``rx_sop`` while a cell is unfinished
     - counted
     - set
   * - Type 1 cell whose check does not match (beat 7)
     - counted
     - unchanged
   * - Type 1 cell whose check matches (beat 7)
     - none
     - cleared
   * - Type 2 cell
     - none
     - unchanged
   * - Core reset (``rst_n``)
     - none
     - cleared
   * - Register port reset (``reg_rst_n``) alone
     - none
     - unchanged

A failed check does not set the flag, because a healthy peer inverts the
check on purpose when its transmit stalls past its store (see Link transmit,
invalidation). A type 2 cell carries no check and does not clear it. Every
peer sends the chip's flow-status stream, one cell every 8 cycles while its
broadcast is enabled, so the flag of a healthy link clears within about two
cells. Note that a link whose peer has broadcast disabled stays excluded
after a framing error until that peer sends a type 1 cell whose check matches.

The flag changes nothing else. The link's mask table entries are refreshed,
withdrawn and aged while it is set, and its peer summary is updated, so the
link can be selected again from the edge at which the flag clears. The flags
cannot be read through the register port, where a framing error shows only as
an event in ``ERROR_COUNT``.

Release 1.0 has no fault flag. There a link stays selectable for as long as
its mask table entries stay reachable, which after the link starts to fail is
up to three age ticks (about 3,000 cycles at the reset interval).

Link transmit
-------------

.. list-table::
   :header-rows: 1

   * - Block port
     - Tile port
     - Dir
     - Description
   * - ``tx_valid[127:0]``
     - ``tx_valid[15:0]``
     - out
     - A beat is offered, registered.
   * - ``tx_sop[127:0]``
     - ``tx_sop[15:0]``
     - out
     - The offered beat is beat 0 of a cell, registered.
   * - ``tx_data[4095:0]``
     - ``tx_data[511:0]``
     - out
     - Beat data, 32 bits per link, registered.
   * - ``tx_ready[127:0]``
     - ``tx_ready[15:0]``
     - in
     - The link takes the offered beat in this cycle.

A beat is transferred in every cycle in which ``tx_valid`` and ``tx_ready``
are both high; the link then offers the next beat in the next cycle.
``tx_ready`` acts in the same cycle and is not registered. While ``tx_valid``
is high, ``tx_sop`` and ``tx_data`` hold until the beat is taken.
``tx_ready`` may be high or low with ``tx_valid`` low.

Every link offers the flow-status cells of the top's stream, which are the
same for every link of the chip. A cell boundary of a link is a cycle in
which it has no cell open (``tx_valid`` low, or beat 7 taken). The stream
brings beat ``j`` of cell ``m`` into the tile's two-cell store at edge
``8m + j``, counted from the tile's own input register. Each cell sent
replaces the older of the two stored cells, and nothing is written while
broadcasting is disabled. A link offers a beat one edge after it is stored at
the earliest, so a link whose ``tx_ready`` is always high trails the stream by
one beat and carries every cell.

The start rule. At a cell boundary a link starts the newest cell of which at
most five beats are stored, that is, it loads beat 0 of cell ``m`` no later
than edge ``8m + 5``. A link that is not at a boundary by then, or is still
behind, waits for beat 0 of the next cell, and cell ``m`` is dropped on that
link. A link therefore never trails a cell that it starts by more than five
beats, and its cells are offered at most four cycles later than on a link
that is always ready.

Invalidation. Within a cell a link waits as long as ``tx_ready`` is low. If a
stall lasts so long that the stream overwrites a beat that the link has not
yet loaded (16 beats behind), the link completes the cell from the store as
it now stands and sends beat 7 with its check field inverted, so that the
peer discards the cell. Such a cell counts as dropped. A link therefore
delivers cell ``m`` only if it loads its beat 7 by edge ``8m + 23``, at which
the stream overwrites it; a beat loaded at the edge that overwrites it is
still the old one. A link ready in every fourth cycle and no other never
does, and its peer receives only invalidated cells. The check of a cell
assembled from two cells could still match with a probability of about 2^-24
after the inversion; this residual risk is accepted.

Drops. Each dropped or invalidated cell is reported once. A link reports at
most one drop per cycle and holds a second one for the next cycle. Each tile
reports the number of drops in the cycle on ``st_drop`` (0 to 16), and the
top adds it to the tile's drop counter.

Queue depths
------------

.. list-table::
   :header-rows: 1

   * - Block port
     - Tile port
     - Dir
     - Description
   * - ``qd_depth[5119:0]``
     - ``qd_depth[639:0]``
     - in
     - The depth of each queue, 10 bits, every cycle. Queue ``q`` of a tile
       (``q = 4 * link + priority``) uses ``[10q+9:10q]``.

Each queue has a 2-bit level. Bit 0 follows threshold pair A and bit 1
follows pair B of the queue's priority: the bit is set when
``depth >= on``, cleared when ``depth < off``, and held otherwise. If
``off > on`` and both hold, the set wins. A queue is congested while its bit 1
is set. A depth sampled at edge ``e`` is compared at edge ``e+1`` with the
thresholds in force at edge ``e``.

The tile status is 128 bits: queue ``q``'s level occupies ``[2q+1:2q]``.
Segment 0 is ``[63:0]`` (links 0 to 7) and segment 1 is ``[127:64]``
(links 8 to 15). The chip bitmap bit ``128t + b`` is tile ``t``'s status
bit ``b``, and chip segment ``2t + s`` is tile ``t``'s segment ``s``.

Lookup
------

.. list-table::
   :header-rows: 1

   * - Block port
     - Tile port
     - Dir
     - Description
   * - ``lk_req_valid[31:0]``
     - ``lk_req_valid[3:0]``
     - in
     - A lookup request on port ``p``.
   * - ``lk_req_group[191:0]``
     - ``lk_req_group[23:0]``
     - in
     - Destination group, 6 bits per port (``[6p+5:6p]``).
   * - ``lk_req_prio[63:0]``
     - ``lk_req_prio[7:0]``
     - in
     - Priority, 2 bits per port.
   * - ``lk_rsp_valid[31:0]``
     - ``lk_rsp_valid[3:0]``
     - out
     - The result of a request, registered.
   * - ``lk_rsp_mask[511:0]``
     - ``lk_rsp_mask[63:0]``
     - out
     - Link-selection mask, 16 bits per port (``[16p+15:16p]``), bit ``l``
       for the tile's link ``l``, registered.

Each port takes one request in every cycle. A request sampled at edge ``e``
is answered at edge ``e+2``: ``lk_rsp_valid`` is high for one cycle with the
mask (lookup latency 2, the specification's limit being 4). Mask bit ``l`` is
set when all of these hold:

- entry (group, ``l``) of the mask table is reachable;
- local queue (``l``, priority) is not congested (its level bit 1 is clear);
- the last peer summary received on link ``l`` does not mark the priority
  congested (summary bit ``2 * priority + 1`` is clear);
- the fault flag of link ``l`` is clear (see Link faults).

Release 1.0 checks only the first three conditions. A group at or above
``NUM_GROUPS`` returns a zero mask. A lookup sampled at edge ``e`` reads the
mask table, the levels, the peer summaries and the fault flags as they stand
after edge ``e``.

A received beat sampled at edge ``b`` has acted at edge ``b+2``. This holds
for a reachability beat, for a summary-bearing beat 7, for a framing error,
which sets the fault flag, and for the beat 7 that clears it. A lookup sampled
at ``b+2`` or later sees the change and one sampled at ``b+1`` or earlier does
not. The response to a lookup sampled at ``b+2`` comes at ``b+4``, so beat to
lookup response is 4 edges, the specification's limit being 6.

Mask table
~~~~~~~~~~

Each entry (group, link) holds a reachable bit and a 2-bit age. The age tick
from the top decrements every age above 0, and an entry whose age reaches 0
becomes unreachable. A beat and a tick in the same cycle: the beat's code
wins for the entries it names (01 or 10), and the tick acts on all others.
Two beats of one link in consecutive cycles act in order, the later one
seeing the result of the earlier. Different links never share an entry.

Spine (tile ports only)
-----------------------

These ports join a tile to its station in the top. They are registered on
both sides of the tile boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``st_valid``
     - out
     - A changed segment is sent in this cycle.
   * - ``st_seg``
     - out
     - Which segment (0 or 1).
   * - ``st_data[63:0]``
     - out
     - The segment's current value.
   * - ``st_drop[4:0]``
     - out
     - Cells dropped or invalidated on the tile's links in the cycle, 0 to 16.
   * - ``st_rx_error[4:0]``
     - out
     - Links with a receive error event in the cycle, 0 to 16.
   * - ``fs_valid``
     - in
     - A beat of the flow-status stream is present.
   * - ``fs_sop``
     - in
     - The beat is beat 0 of a cell.
   * - ``fs_data[31:0]``
     - in
     - Stream beat.
   * - ``cfg_thr_we``
     - in
     - Threshold write strobe.
   * - ``cfg_thr_addr[3:0]``
     - in
     - Threshold index, as the threshold registers below.
   * - ``cfg_thr_data[9:0]``
     - in
     - Threshold value.
   * - ``cfg_age_tick``
     - in
     - Age tick, one cycle.

The status builder compares each segment of the tile status with a copy of
the value last sent, and sends one differing segment per cycle. When both
differ, the segment other than the one sent last goes first, and segment 0
goes first if none has been sent since reset. This holds after idle cycles
too, so two segments that keep changing are sent alternately. The value sent
becomes the new copy. A level registered at edge ``e`` is sent at edge
``e+1`` when no other segment waits.

The top sends whole cells only, one beat in every cycle while broadcasting is
enabled, and never holds the stream.

Flow-status cells
-----------------

The top builds one cell every eight cycles while broadcasting is enabled. A
free-running beat counter, started by reset, sets the cell boundaries. All
tiles receive the same stream, and each link offers it as described above.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - ``[31:28]``
     - Type, 1.
   * - 0
     - ``[27:24]``
     - Sequence, the number of cells sent since reset (``CELL_COUNT`` before
       this cell) modulo 16.
   * - 0
     - ``[23:22]``
     - Number of valid slots, 0 to 3.
   * - 0
     - ``[21:18]``, ``[17:14]``, ``[13:10]``
     - Chip segment ids of slots A, B and C.
   * - 0
     - ``[9:7]``
     - Slot valid bits: ``[9]`` A, ``[8]`` B, ``[7]`` C.
   * - 0
     - ``[6:0]``
     - Reserved, 0.
   * - 1, 2
     - ``[31:0]``
     - Segment of slot A, low word first.
   * - 3, 4
     - ``[31:0]``
     - Segment of slot B, low word first.
   * - 5, 6
     - ``[31:0]``
     - Segment of slot C, low word first.
   * - 7
     - ``[7:0]``
     - Summary: bit ``2p`` is the OR of level bit 0 of every queue of
       priority ``p`` in the chip, bit ``2p+1`` the OR of level bit 1.
   * - 7
     - ``[31:8]``
     - Check: with ``X`` the XOR of beats 0 to 6 and ``{24'h0, summary}``,
       the check is ``~(X[23:0] ^ {16'h0, X[31:24]})``.

A receiver applies only the slots whose valid bits are set. An empty slot has
id 0, data 0 and its valid bit clear. The valid bits and the count are covered
by the check, as all of beat 0 is.

The beat counter starts with reset: the first cell boundary is edge ``e+12``
after a reset released at ``e+5``, so the first beat 0 reaches ready links at
``e+16``. While broadcasting is enabled a cell is sent at every boundary, with
no valid slot if nothing is pending and refresh is disabled. The sequence
field of the first cell after reset is 0. Between cells, and while
broadcasting is disabled, the stream data holds its last value.

Packing. At each cell boundary the packer takes the segments for the cell
and their values from the bitmap as it stands then. The summary of beat 7 is
taken from the same snapshot. A segment that changes
after it is taken becomes pending again and goes in a later cell.

The cell boundary is the edge at which the cell is loaded, four edges before
its beat 0 reaches ready links. The pending flags, the bitmap and broadcast
enable are taken as they stand after the edge before it, and refresh enable as
it stands after the edge two before it. A segment sent on the spine at edge
``s`` is pending and in the bitmap after edge ``s+2``, so it is in the first
cell whose beat 0 reaches ready links at edge ``s+7`` or later, unless other
pending segments fill the slots. For a depth sampled at edge ``e`` that is
the cell launched at edge ``e+9`` to ``e+16``.

- With refresh enabled, slot C carries the next segment of the refresh
  sequence and slots A and B take pending segments. The refresh slot sends
  the segment's current value, so it also clears that segment's pending flag,
  and A and B take other segments.
- With refresh disabled, slots A, B and C all take pending segments.
- Pending segments are taken in round-robin order: the search starts after
  the last segment taken by a slot A, B or C from the pending set, and goes up
  from there, modulo 16; the first search after reset starts at segment 0.
  Slots are filled in order A, B, C; unused ones are empty. The refresh slot
  is not taken from the pending set and does not move the search, even when
  it clears a pending flag.

The refresh sequence is 17 cells long: segments 0 to 15 and then one repeat,
and the repeated segment moves on by one with every pass (0 in the first pass
after reset, then 1, and so on). The sequence advances only with cells that
carry a refresh slot, so it pauses while refresh is disabled. A link that carries every ``k``-th cell, for
any ``k`` from 1 to 16, therefore receives every segment, because 17 is prime.
With full change load every segment is sent again within 17 cells
(136 cycles).

Latency. A depth sampled at edge ``e`` at a tile, with no other changed
segment waiting anywhere in the chip, is in a cell whose beat 0 is offered on
every ready link by edge ``e+16``, and on a link that trails by ``k`` beats
by edge ``e+15+k`` (at most ``e+20``). The stages are listed in the
specification's pipeline table.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``reg_req``
     - in
     - Request, held high by the requester until ``reg_ack`` rises.
   * - ``reg_we``
     - in
     - Write (1) or read (0), stable with ``reg_req``.
   * - ``reg_addr[15:0]``
     - in
     - Byte address, stable with ``reg_req``.
   * - ``reg_wdata[31:0]``
     - in
     - Write data, stable with ``reg_req``.
   * - ``reg_ack``
     - out
     - Acknowledge, registered in ``reg_clk``.
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high and 0 while it is low,
       registered in ``reg_clk``.

The handshake is four-phase: ``reg_req`` rises, ``reg_ack`` rises, ``reg_req``
falls, ``reg_ack`` falls. A new request may start once ``reg_ack`` is low.
All four signals change on ``reg_clk`` edges. The request is synchronized into
``core_clk`` and executed there in one cycle, and the completion is
synchronized back. ``reg_ack`` rises within 10 ``reg_clk`` cycles of the edge
that samples ``reg_req`` and falls within 10 of the edge that samples it low.
Only one access exists at a time, so two accesses never meet. A read returns
the register's value at the ``core_clk`` edge at which it is executed, before
any update at that edge; a write takes effect at that edge.

Each crossing has two synchronizer stages, which bounds the executing edge.
The request is sampled at a ``reg_clk`` edge and passes two ``core_clk``
stages, so it is executed at the third ``core_clk`` edge after that sampling
edge at the earliest. The completion passes two ``reg_clk`` stages and then
sets the ``reg_ack`` register, so ``reg_ack`` rises at the third ``reg_clk``
edge after the executing edge at the earliest. The executing edge therefore
lies at least two ``reg_clk`` cycles (8 ns) before the edge at which
``reg_ack`` rises. A ``BITMAP`` word read at edge ``x`` holds the segments
that the tiles sent on the spine by edge ``x-3``, which includes a depth
sampled at edge ``x-5`` when its segment was sent without waiting.

Registers
~~~~~~~~~

Addresses are byte addresses of 32-bit words. An address whose two low bits
are not zero, or that is not listed, is unmapped: a read returns 0 and a write
is acknowledged and ignored. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x4643_xx02``
     - ``[31:16]`` 0x4643, ``[15:8]`` ``NUM_GROUPS``, ``[7:0]`` version 2.
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - ``0x3``
     - ``[0]`` broadcast enable, ``[1]`` refresh enable.
   * - ``0x0008``
     - ``AGE_INTERVAL``
     - RW
     - ``0x400``
     - ``[15:0]`` cycles between age ticks; 0 stops the ticks.
   * - ``0x0010``
     - ``CELL_COUNT``
     - RO
     - 0
     - Cells sent by the top, modulo 2^32.
   * - ``0x0014``
     - ``SEGMENT_COUNT``
     - RO
     - 0
     - Valid slots sent by the top, modulo 2^32.
   * - ``0x0040`` + 4i
     - ``THRESHOLD[i]``
     - RW
     - see below
     - ``[9:0]`` threshold ``i`` (i = 0 to 15).
   * - ``0x0080`` + 4t
     - ``DROP_COUNT[t]``
     - RO
     - 0
     - Cells dropped or invalidated on tile ``t``'s links, modulo 2^32.
   * - ``0x00A0`` + 4t
     - ``ERROR_COUNT[t]``
     - RO
     - 0
     - Receive error events on tile ``t``'s links, modulo 2^32.
   * - ``0x0100`` + 4w
     - ``BITMAP[w]``
     - RO
     - 0
     - Chip bitmap bits ``[32w+31:32w]`` (w = 0 to 31).

At 32 groups ``ID`` reads ``0x4643_2002``. The version field reads 1 in
release 1.0 and 2 from release 1.1.

Threshold ``i`` belongs to priority ``i[3:2]`` and pair ``i[1]`` (0 for A,
1 for B); ``i[0]`` selects on (0) or off (1). Reset values: pair A on 512,
off 384; pair B on 768, off 640, for every priority.

Counters. A read executed at edge ``x`` returns in ``CELL_COUNT`` and
``SEGMENT_COUNT`` the cells and slots of every cell boundary before ``x``, and
in ``DROP_COUNT`` and ``ERROR_COUNT`` the drops and receive error events
decided at edge ``x-5`` or earlier: a receive error at the edge that samples
its beat, a passed-over cell at edge ``8m + 5``, an invalidation at the edge at
which the stream overwrites the beat. The second of two drops on a link in one
cycle counts one edge later.

Broadcast enable. When it is cleared, the cell being sent is completed and no
further cell is started; pending flags keep collecting changes. When it is
set again, cells restart at the next cell boundary of the beat counter.
Broadcast enable acts from the first cell boundary after the edge at which
the write executes, and refresh enable from the first boundary at least two
edges after it, so a cell whose beat 0 reaches ready links 5 or more edges
after that edge sees the new broadcast bit, and 6 or more edges after it the
new refresh bit.

Age interval. A tick is sent to every tile once every ``AGE_INTERVAL``
cycles. A write restarts the interval count: after a write executed at edge
``x``, the mask tables age at edge ``x + AGE_INTERVAL + 3`` and every
``AGE_INTERVAL`` edges after (never if it is 0), and an age of the old count
due by edge ``x + 2`` still happens. After a reset released at edge ``e+5``
(see Reset behaviour) the first age is at edge ``e + 7 + AGE_INTERVAL``
(``e + 1031``). Every tile ages at the same edge.

Threshold writes. A write reaches every tile and every queue at the same
edge. That edge lies after ``reg_req`` rises and before ``reg_ack`` rises:
depths sampled before it are compared with the old value, later ones with the
new. The other threshold of the pair is unchanged, so a write can leave
``off`` above ``on`` for a while, and the set rule above applies.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two reachability beats on one entry
     - Only one link writes an entry, so they come in different cycles and act
       in order.
   * - A beat and an age tick on one entry
     - The beat's refresh or withdraw wins; the tick acts on entries the beat
       does not name.
   * - A lookup and an update of the same entry
     - A lookup sampled at edge ``e`` sees updates of beats sampled at
       ``e-2`` or earlier, and not later ones.
   * - A register write and a read of the same register
     - Accesses are executed one at a time, in the order of the handshake.
   * - A threshold write during traffic
     - Every queue changes over at the same edge, as above.
   * - A segment change during its cell
     - The cell carries the value taken at its boundary; the segment becomes
       pending again and is sent in a later cell.
   * - A pending segment that is also the refresh segment
     - It is sent once, in slot C, and its pending flag is cleared.
   * - Status change of both segments of a tile in one cycle
     - Sent in consecutive cycles, alternating.
   * - A drop and an invalidation on one link in one cycle
     - Both counted; the second is reported one cycle later.
   * - A framing error and a clearing beat 7 on one link
     - They come from different beats, so they never act in one cycle. If
       both did, the set would win.
   * - A lookup and a change of a fault flag
     - For a framing error or a clearing beat 7 sampled at edge ``b``, a
       lookup sampled at ``b+1`` sees the old flag and one sampled at
       ``b+2`` or later the new one.
