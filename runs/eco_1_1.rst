Release 1.1: the link fault ECO on the release 1.0 layouts
==========================================================

Release 1.1 adds the link fault flag (interface, section Link faults) and
version 2 of ``ID``. It is made as a functional ECO on the routed databases of
release 1.0, which make rebuilds from the released RTL, constraints and
scripts. The RTL change is ``eco/rtl.patch`` and the testbench change
``eco/tb.patch``; make applies both to a copy under ``build/eco/src``. The
ECO scripts are ``flow/fcu_tile/eco.tcl`` and ``flow/fcu_top/eco.tcl``, on the
steps of ``flow/lib/eco.tcl``. Each level's result then goes through the
released final stage (``finish.tcl``, ``final.tcl``) and, for the tile, the
released view scripts. The sign-off configurations are
``signoff/fcu_tile_eco.toml`` and ``signoff/fcu_top_eco.toml``.

The patch
---------

The patch is written by hand as the smallest netlist change. For each of the
16 links of a tile it adds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - ``XOR2``, ``NAND3``, ``INV``, ``XNOR2``, ``AOI21``, ``NOR3``
     - the framing error decoded from the inverted outputs of the link's input
       registers (``beat_valid``, ``beat_sop``, ``beat[31:28]``) and ``open``,
       with the reset
   * - ``SDFHx1`` ``framing_error``
     - the parse-stage register of the framing error
   * - ``INV``, ``NAND2``, ``AOI21``
     - the flag's next state from ``framing_error``, ``summary_write``, the
       flag and the reset
   * - ``SDFHx1`` ``fault``
     - the fault flag
   * - four ``AND2``
     - one in front of each lookup port's column register of the link
       (``u_lookup.g_column[l].bits[p]``), with the flag's inverted output

That is 15 cells a link and 240 a tile. The reset comes from the nearest
active-high net of the reset register's buffer tree, the scan enable from the
nearest net of its tree, and both new registers of a link are clocked from
the leaf net that clocks the link's ``summary_write`` register, an ungated
receive leaf (review finding E2). Each of the 16 scan chains takes two new
registers, the nearest pairs first, each placed after the chain's nearest
flop (finding E3). The block's patch is eight cells: four ``AND4`` and one
more ``AND4`` decode a command address of 0 from the command address
registers, an ``INV``, and an ``AND2`` and an ``AO21`` in front of
``u_registers.read_part[0]`` and ``[1]``. A read of ``ID`` is the only
command whose central word sets bit 0 with no other term of bits 0 and 1, so
the word's bit 0 moves to bit 1 when the address is 0.

New cells are placed into the free sites nearest the cells that they connect
to, with every released cell locked, after the fill is taken out. The nets
that were added or whose pins changed lose their wires and are routed again
inside the incremental global route, then in detail. The fill is laid again
by the released final stage. No gate is left without a load, so the sweep
removes none.

What failed on the way
----------------------

Each of these was seen in a run of the ECO scripts or of the sign-off on
their result, and the fix went into the next run.

- The first trace of the tile's chains found no chain. The scan inputs have
  port buffers, so a scan input's net reaches a buffer, not a scan input pin.
  The trace now passes through buffers.
- The second trace stopped early in three chains (chain 4 after 28 flops,
  chain 8 after 38, chain 10 after 52), where an inverter stands between one
  flop and the next. The trace now passes through inverters too.
- The third version moved the cell that followed a flop on its chain (a
  buffer or inverter on the way to the next scan input) to the new
  register. Such a cell can also drive logic, and in that run chain 8 traced
  191 flops instead of 321. Since then only the scan input of the next flop
  is wired anew: the new register takes the net that fed it, and it takes the
  new register's output.
- Timing repair of the routed patch (``repair_design``, then
  ``repair_timing -hold`` with the tile's 6 ps margin) found 4 endpoints
  under the margin but inserted 486 hold buffers, over the 400 cells that
  the change request allows. The patch's endpoints (the new registers' data
  and scan inputs, the scan input of each register that now follows one, and
  the 64 gated lookup registers) are now timed one by one on extracted
  wires, and each one under the margin gets one delay cell (``HB1xp67``) in
  front of its pin.
- The sign-off's structure and frozen checks could not read the first ECO
  netlist: a gate and its output net had the same name
  (``u_cell_receive.g_link[0].u_link.eco_fault``). Gates now end in
  ``_gate``.
- The frozen clock tree check failed on the 32 new registers, which are new
  sinks of the tree. They are listed under ``except`` with their reason.
- With a hold margin of 6 ps, the tile's sign-off read its worst hold at FF
  on a new scan path (``check[14]`` to ``g_link[7].framing_error``, 5.8 ps,
  against 7.1 ps in release 1.0). The flow's timing had read 6.9 ps there.
  The tile's patch endpoints are now padded to 9 ps by the flow's timing:
  ten delay cells in one round, and the sign-off's worst tile hold is 6.97 ps.
- The block's patch first placed its four address gates at the middle of all
  16 address registers, which lie in two groups some 60 um apart, and the
  sign-off's electrical check found four slew misses on their nets (0.43 ns
  against 0.32 ns at SS). The gates now take neighbouring registers, and
  ``repair_design`` runs on the patch's own nets with every released cell
  and net held. That repair first moved two released buffers of the block by
  one site (frozen placement failed), until the released cells were locked
  through it as well.

Size of the patch
-----------------

Figures of the sign-off's frozen check against the rebuilt release 1.0
databases, in the release run (a clean clone of commit 19a8a30,
``make signoff SIGNOFF_FLAGS=--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Block (own cells)
     - Goal
   * - cells added
     - 250 (240 of the patch, 10 delay cells)
     - 14 (8 of the patch, 6 from the slew repair)
     - at most 400 and 30
   * - cells removed
     - 0
     - 0
     - only dead gates of changed cones: none
   * - cells resized
     - 0
     - 0
     -
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 587
     - 58
     -

The tile's 587 rerouted nets are the patch's own, the inputs that it taps
(the input registers' outputs, ``summary_write``, the reset and scan enable
nets it loads and the 16 clock leaves that take the new registers), the
lookup registers' former data nets, and the scan nets around each inserted
register. 94 released cells of the tile have a pin on another net: the 64
lookup registers and the 30 flops that now follow a new register on their
chain (two new registers follow one another on two chains). The list is
``build/eco/fcu_tile/eco/rewired.txt``, and the added cells are in
``added.txt`` beside it.

.. image:: pictures/fcu_tile_eco.png
   :alt: The ECO'd tile drawn as cells alone, with the 250 added cells in red, mostly in the receive slices in the middle rows, and the 94 released cells wired anew in green, the lookup registers along the upper rows

The picture (``make eco-tile``, drawn by ``flow/lib/eco_picture.tcl``)
shows the tile's cells alone, the added ones in red and the released ones
wired anew in green.

Tile, before and after
----------------------

Release 1.0 is the tile's ``--release`` run of commit 64347e2; release 1.1 is
the whole sign-off of ``signoff/fcu_tile_eco.toml`` in the release run,
SIGNOFF PASS with 27 checks passing (21 min 43 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, functional, SS and FF
     - +113.1 and +265.9 ps
     - +112.1 and +266.1 ps
   * - hold slack, SS, TT and FF (both modes)
     - +17.9, +11.5 and +7.1 ps
     - +17.9, +11.5 and +7.0 ps
   * - setup slack, shift, SS and FF
     - +5,920.9 and +6,357.9 ps
     - +5,919.9 and +6,358.1 ps
   * - clock insertion at SS, skew, slew at TT
     - 159.0, 24.9 and 37.8 ps
     - 159.3, 24.9 and 41.3 ps
   * - registers, placed cells, cell area
     - 5,111, 31,535, 4,611.9 um2
     - 5,143, 31,785, 4,647.0 um2
   * - wire length, vias
     - 247,671 um, 398,707
     - 249,473 um, 401,526
   * - power at the workload, TT; static IR (VDD)
     - 16.72 mW; 0.220%
     - 16.84 mW; 0.220%

The clock slew at the registers' pins rose by 3.5 ps where the new registers
joined their leaves, against the limit of 60 ps. The worst hold at SS and TT
is on the same paths as in release 1.0. At FF it is now a released scan path
of link 15 (``index[1]`` to the scan input of ``codes[10]``, +7.0 ps), whose
capturing leaf (``clkbuf_leaf_168``) took that link's two new registers.

Block, before and after
-----------------------

Release 1.0 is the top's ``--release`` run of commit 64347e2; release 1.1 is
the whole sign-off of ``signoff/fcu_top_eco.toml`` in the release run, with
the ECO'd tile's views, SIGNOFF PASS with 30 checks passing, ``levels`` and
``lock`` among them (70 min 16 s). The top is timed with the tile's Liberty
views, as the sign-off times a hardened block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack, functional, SS and FF
     - +92.9 and +291.9 ps
     - +92.9 and +292.3 ps
   * - hold slack, SS, TT and FF (both modes)
     - +11.1, +9.7 and +4.9 ps
     - +11.1, +9.7 and +4.9 ps
   * - setup slack, shift, SS and FF
     - +776.1 and +874.6 ps
     - +776.1 and +874.6 ps
   * - clock insertion at SS, skew, slew at TT
     - 370.3, 77.3 and 57.8 ps
     - 370.3, 77.3 and 57.8 ps
   * - placed cells, cell area of the top's own cells
     - 37,893, 4,467.4 um2
     - 37,907, 4,468.6 um2
   * - cells of both levels
     - 223,381
     - 224,857
   * - power at the workload, TT, of which the tiles
     - 152.3 mW, 133.8 mW
     - 153.3 mW, 134.8 mW
   * - static IR of the top's grid (VDD)
     - 1.297%
     - 1.306%

The two patched registers have 57.7 ps of hold by the flow's timing, so the
block's patch needed no delay cell. Its slew repair found four slew misses
and put six buffers on four of the patch's nets: the
address decode sits by the command address registers (x 40 to 105 um) and
the version registers at x 179 um, so its output runs 133 um along the spine.

Own checks on the ECO'd layouts
-------------------------------

``make eco-checks-tile eco-checks-top eco-checks eco-checks-bad`` in the
release run all passed, and each bad case failed as it must. Every chain
shifts as loaded: 16 tile chains of 321 and 322 flops (5,143) and 17 block
chains of 74 to 2,804 (44,857). The reset check leaves no control output
unknown at either level.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - flat setup at SS, hold at FF
     - +100.6 and +3.2 ps
     - +100.6 and +2.6 ps
   * - flat scan enable setup at SS, hold at FF
     - +5,082.2 and +18.8 ps
     - +5,082.0 and +17.7 ps
   * - tile insertion and skew at SS
     - 168.7 and 26.0 ps
     - 168.6 and 25.9 ps
   * - block insertion and skew at SS, flat
     - 410.9 and 87.1 ps
     - 410.9 and 87.1 ps
   * - SLVT share, tile, top, flat
     - 0.4%, 8.0%, 1.4%
     - 0.4%, 8.0%, 1.3%
   * - IR at each tile instance, 1.25 times the workload, VDD and VSS
     - 1.61% to 1.90%, 0.90% to 1.57%
     - 1.62% to 1.91%, 0.90% to 1.58%

The worst flat hold is on the same path as in release 1.0, from the block
input ``qd_depth[1035]`` through its port buffer to
``u_tile_1/u_depth_compare.depth[395]``, and lost 0.6 ps. Neither patch
changed that path's cells, so the loss most likely comes from the tile's
clock arrival at that register, since the tile's tree took 32 new sinks; the
paths of the two runs were not compared stage by stage. The block's own timing, which sees the tile through its Liberty view,
kept its +4.9 ps.
