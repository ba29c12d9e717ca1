Champagne-FCU integration notes
===============================

Champagne-FCU is handed over as one hard block, ``fcu_top``, with its eight
``fcu_tile`` instances placed and routed inside it. You place it as a macro in
the chip floorplan between the link-layer and queue-manager slices that it
serves. Its ports and behaviour are given in the Champagne-FCU interface, and
its construction in the Champagne-FCU specification. The figures below are
those of release 1.0, the layouts and views that the release run built from a
clean clone of commit 64347e2, as ``make views`` reads them, unless they are
marked as release 1.1's. The last section lists what changed in release 1.1.

Placement
---------

The block is 554.256 x 152.28 um. Tiles 0 to 3 form the north row and tiles
4 to 7 the mirrored south row, so every link pin lies on the block edge
nearest its tile.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layers
     - Position
   * - Links 0 to 63 and lookup ports 0 to 15
     - north
     - M3, M5
     - block link order, west to east
   * - Links 64 to 127 and lookup ports 16 to 31
     - south
     - M3, M5
     - block link order, west to east
   * - ``core_clk``
     - north
     - M7
     - x = 276.9 um, between tiles 1 and 2
   * - Register port, ``reg_clk``, resets, ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - M4, M6
     - y = 67.5 to 84.8 um, at the spine
   * - ``VDD``, ``VSS``
     - top
     - M8, M9
     - the straps over the whole block

Each link ``L`` has one group of 109 pins. From west to east it holds
``rx_valid[L]``, ``rx_sop[L]``, ``rx_data[32L+31:32L]``, ``tx_valid[L]``,
``tx_sop[L]``, ``tx_data[32L+31:32L]``, ``tx_ready[L]`` and
``qd_depth[40L+39:40L]``, every bus with its low bit first. The lookup pins of
tile ``t`` (ports ``4t`` to ``4t+3``) lie between the groups of links
``16t+7`` and ``16t+8``. Each pin faces the tile pin that it serves, with the
block's port buffer between them.

The LEF view blocks M1 to M7 over the whole outline, so chip signals must not
cross the block. M8 and M9 carry only the block's power grid, and both appear
in the LEF as the shapes of the ``VDD`` and ``VSS`` pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - What to supply
   * - ``core_clk``
     - 1.0 GHz in functional mode, 100 MHz in scan shift.
   * - ``reg_clk``
     - 250 MHz, asynchronous to ``core_clk``. 100 MHz in scan shift.
   * - ``rst_n``
     - Active low, asserted for at least 16 ``core_clk`` cycles. It may change at any time. Three synchronizer stages and two distribution stages follow it, so the block leaves reset five edges after it samples ``rst_n`` high.
   * - ``reg_rst_n``
     - Active low, asserted for at least 4 ``reg_clk`` cycles (16 ns). It is synchronized in two ``reg_clk`` stages.
   * - ``scan_en``
     - 0 in functional mode, 1 in scan shift.

Both clocks must run while either reset is asserted. The first transfer after
a reset, and the fate of an access that a reset interrupts, are given in the
interface, section Reset behaviour.

The clock insertion of ``core_clk`` in ps, as the constraints step of
``make views`` measured it with extracted parasitics, midway between early and
late arrival:

.. list-table::
   :header-rows: 1

   * - Quantity
     - SS
     - TT
     - FF
   * - Tile: clock pin to its registers, mean
     - 160.6
     - 118.4
     - 95.0
   * - Tile: clock pin to its registers, range
     - 142.7 to 168.7
     - 107.0 to 123.6
     - 87.0 to 100.2
   * - Block: clock pin to the tile clock pins
     - 185.2 to 190.2
     - 147.1 to 151.6
     - 125.5 to 129.8
   * - Block: clock pin to the top's registers, mean
     - 366.6
     - 282.4
     - 234.9
   * - Block: clock pin to any register, largest
     - 410.9
     - 319.4
     - 267.4
   * - Block skew, tiles' own latency included
     - 92.0
     - 71.4
     - 59.4
   * - Block view, ``min_clock_tree_path``
     - 307.1
     - 239.7
     - 201.5
   * - Block view, ``max_clock_tree_path``
     - 409.1
     - 318.8
     - 267.2

The two view rows are the rising values of the block's Liberty at zero input
slew. The Liberty views carry this insertion in their arcs. When you balance
the spine, aim the neighbouring slices at the reference register of the port
budgets (below), which ``core_clk`` reaches at 366.5 ps (SS), 281.9 ps (TT)
and 234.4 ps (FF).

Port timing
-----------

The budgets of the link, depth and lookup ports are external delays at the
block pins, listed in the specification, section Port budgets (block column).
They count from the clock arrival at one reference register of the top, the
one nearest the mean arrival at every corner. They already allow for the port
buffer behind each pin. Inputs go to registers and outputs come from
registers, except ``tx_ready``, which is used in the cycle in which it
arrives. The register port has 2.0 ns on each side, counted in the same way
in ``reg_clk``. In scan shift every port is held to 30% of the 10 ns period.
The budgets assume an input driven by a ``BUFx4_ASAP7_75t_L`` cell and an
output load of 4 fF.

The SDC views hold these budgets with the reference register named, and state
in their header its arrival at each corner. A timer that reads the block as a
timing model adds that arrival to each port delay.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain, on the
west edge. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and hold them until ``reg_ack`` rises. Read data is
valid on ``reg_rdata`` while ``reg_ack`` is high. You then drop ``reg_req``,
and a new access may start once ``reg_ack`` has fallen. Each edge of
``reg_ack`` follows the matching edge of ``reg_req`` within 10 ``reg_clk``
cycles. The request crosses into ``core_clk`` and the completion back, each
through two synchronizer stages, and ``reg_clk`` reaches the port's reference
register at 52.9 ps (SS), 38.9 ps (TT) and 31.0 ps (FF). Only one access is in
progress at a time. The register map is given in the interface, section
Registers.

Scan
----

The block has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``.
Chain ``k`` of 0 to 15 runs in ``core_clk`` through chain ``k`` of tiles 0 to
7 in order and then back to the west edge through its segment of the top.
Chain 16 holds the ``reg_clk`` registers. During shift ``scan_en`` is high,
which also holds the clock gates open, and both clocks run at 100 MHz. Each
scan flop has only an inverted output, so a chain of odd length returns its
data inverted.

.. list-table::
   :header-rows: 1

   * - Chains
     - Elements from ``scan_in`` to ``scan_out``
     - Flops
     - Output
   * - 0 to 6
     - 320 in each tile, then 228 in the top
     - 2,788
     - true
   * - 7 to 15
     - 319 in each tile, then 227 in the top
     - 2,779
     - inverted
   * - 16
     - 74 ``reg_clk`` registers
     - 74
     - true

The tile's own chains 0 to 6 hold 320 flops and chains 7 to 15 hold 319, 5,111
in all, and the block holds 44,601. Loading the longest chain takes 2,788
cycles, 27.9 us at 100 MHz. The scan views list every chain element in shift
order.

Power
-----

The block is supplied only through the bumps above it. They lie on a 50 um
array with centres at (25 + 50i, 25 + 50j) um from the lower-left corner,
i = 0 to 10 and j = 0 to 2. A bump is VDD where i + j is even and VSS where it
is odd, which makes 17 VDD and 16 VSS bumps. M8 and M9 carry pairs of 2 um VDD
and VSS straps at a pitch of 6.25 um, so that three straps of each rail lie
under every 16 um bump pad. Each bump feeds its rail at 12 points, 4 um apart
along each of those three M9 straps. ``signoff/fcu_top.bumps.toml`` lists the
points, and the block has no other supply connection.

The static IR figures hold every feed point at the nominal supply (0.7 V at
TT), so the drop in the bumps, the package and the chip supply comes on top of
them. The levels' own figures are taken at the workload's power, 152.3 mW for
the block at TT. The block figure adds the top's drop at a tile's supply pins
and the tile's own drop, and scales the sum to 1.25 times that power.

.. list-table::
   :header-rows: 1

   * - Static drop
     - VDD
     - VSS
     - Limit
     - Run
   * - Inside the tile, alone
     - 0.220% (1.54 mV)
     - 0.128% (0.90 mV)
     - 0.6%
     - tile ``--release`` run, release 1.0
   * - Top grid
     - 1.30% (9.08 mV)
     - 1.22% (8.54 mV)
     - 1.8%
     - top ``--release`` run, release 1.0
   * - Block at each tile instance, at 1.25 times the power
     - 1.61% to 1.90%
     - 0.90% to 1.57%
     - 3.0%
     - own checks (``make checks``), release 1.0

The IR maps of each rail are in ``runs/pictures/``, drawn from the sign-off's
voltage tables by ``scripts/ir_map.py``. ``ir_top_vdd.png`` and
``ir_top_vss.png`` show the first grid of the top (whole sign-off of commit
89fe3e5), before the grid work; ``ir_top_vdd_grid.png`` and
``ir_top_vss_grid.png`` show the final grid, and ``ir_tile_vdd.png`` and
``ir_tile_vss.png`` the tile, both from the ``--release`` runs of release 1.0,
red at 1.8% for the top and at 0.6% for the tile. The tile's grid has not
changed since it was first built, so its maps stand for both states.

Hand-off views
--------------

``make views`` builds the views from the repository and writes them under
``build/views/``, one folder per level. It depends on the final databases of
both levels and reruns a step only when the content of its inputs changes.
None of the views is kept in the repository. In the release run it took
19 minutes 13 seconds from an empty ``build/views/``, 18 minutes 10 seconds of
them for the activity (11 minutes to compile the replay), on 4 threads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
     - Read back by
   * - ``fcu_tile/fcu_tile.gds``
     - Tile layout
     - ``final-tile``
     - the block's final stage, which merges it, and sign-off
   * - ``fcu_tile/fcu_tile.lef``
     - Tile abstract: outline, pins, M1 to M6 blocked, supply pins on the M6 straps
     - ``abstract-tile``
     - the block's flow and sign-off
   * - ``fcu_tile/fcu_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Tile timing model of each corner
     - ``abstract-tile``, one corner a session
     - the block's flow, its views and sign-off
   * - ``fcu_tile/fcu_tile.v``
     - Routed netlist with scan, no tap or fill cells
     - ``final-tile``
     - the project's checks and the activity step
   * - ``fcu_tile/fcu_tile.physical.v``
     - Routed netlist with tap and fill cells and supply connections
     - ``make views``
     - nothing
   * - ``fcu_tile/fcu_tile.spef``
     - Extracted parasitics
     - ``final-tile``
     - the tile's constraints step and the flat timing check
   * - ``fcu_tile/fcu_tile.func.sdc``, ``.shift.sdc``
     - Constraints of each mode
     - ``make views``
     - nothing
   * - ``fcu_tile/fcu_tile.scan.txt``
     - Each chain's length, sense and elements
     - ``make views``
     - nothing
   * - ``fcu_top/fcu_top.gds``
     - Block layout with the tiles merged in
     - ``final-top``
     - sign-off
   * - ``fcu_top/fcu_top.lef``
     - Block abstract: outline, pins, M1 to M7 blocked, supply pins on the M8 and M9 grid
     - ``make views``
     - nothing
   * - ``fcu_top/fcu_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Block timing model of each corner, built on the tile's model
     - ``make views``, one corner a session
     - nothing
   * - ``fcu_top/fcu_top.v``
     - Routed netlist with scan, no tap or fill cells
     - ``final-top``
     - the project's checks and the activity step
   * - ``fcu_top/fcu_top.physical.v``
     - Routed netlist with tap and fill cells and supply connections
     - ``make views``
     - nothing
   * - ``fcu_top/fcu_top.spef``
     - Extracted parasitics of the top
     - ``final-top``
     - the block's views and the flat timing check
   * - ``fcu_top/fcu_top.func.sdc``, ``.shift.sdc``
     - Constraints of each mode
     - ``make views``
     - nothing
   * - ``fcu_top/fcu_top.scan.txt``
     - Each chain's length, sense and elements, a tile's chain as one element
     - ``make views``
     - nothing
   * - ``fcu_top/fcu_top.workload.saif``
     - Activity of the power-virus workload
     - ``make views``
     - nothing

Both timing models are written from the routed database with its extracted
parasitics, one corner a session, from the functional constraints without
their input drivers and with ``scan_en`` left free. They carry the arcs of
both modes, including those of ``scan_en``, ``scan_in`` and ``scan_out``. The
block's model reads the tile's model for each tile. It leaves out the
exceptions that name an end point inside the block (the register port's
crossings), which affect no arc at a pin.

ASAP7 gives one set of extraction rules, so each level has one SPEF, and it
serves all three corners.

The SDC views are written by the timer from the final database after it has
read the mode's constraints at all three corners, so they hold plain numbers
and need none of the project's Tcl procedures. Their drivers name the cell
without a library, so that they read at any corner.

The activity covers the whole power-virus run (``+test=workload`` at a 1 ns
``core_clk``, testbench of commit 54c0f9e), from 0 to 21,658 ns, the same run
and window on which the sign-off's power and IR figures rest. The block's nets
lie under ``fcu_activity_replay/dut``, tiles included, and the level above
holds the replay's own signals. Verilator stops with an internal error when it
traces the testbench, so ``make views`` runs the workload once on the RTL in
Verilator, records the block's inputs and outputs, and replays that record on
the final netlists of both levels with the trace on. The replay compared the
outputs in 21,610 core cycles with no difference.

Release 1.1
-----------

Release 1.1 leaves a link out of every lookup after a framing error on it, until
its peer delivers a flow-status cell whose check matches (interface, section
Link faults), and its ``ID`` reads version 2. It adds no port, pin or register
address. It was made as an ECO on the routed layouts of release 1.0: no cell
of release 1.0 moved, 250 cells were added in each tile and 14 in the top's own
logic, and the clock tree keeps its cells, with the tile's 32 new registers as
its only new sinks. The run record is ``runs/eco_1_1.rst``.

Both LEF views are the same, byte for byte, as those of release 1.0, so the
block's place in the chip floorplan and its power connections stay as they
are. The block's SDC views are also unchanged. Every other view must be taken
again:

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1
   * - ``fcu_top.gds``, ``fcu_top.v``, ``fcu_top.physical.v``
     - the ECO'd block, with the ECO'd tiles merged in
   * - ``fcu_top.spef``
     - new parasitics of the nets that the ECO routed
   * - ``fcu_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - rebuilt on the ECO'd tile's models
   * - ``fcu_top.scan.txt``
     - two more flops in each tile chain, so 16 more in each core chain
   * - ``fcu_top.workload.saif``
     - the workload of the release 1.1 testbench on the ECO'd netlists
   * - tile views (``fcu_tile.*`` but the LEF)
     - rebuilt from the ECO'd tile. The tile's SDC views keep every budget
       but count from another reference register, since the new registers
       moved the mean clock arrival: ``u_depth_compare.depth[42]`` at 160.9,
       118.6 and 95.1 ps (SS, TT, FF), where release 1.0 had link 10's
       ``beat_sop`` at 160.6, 118.4 and 95.0 ps.

The chains of release 1.1:

.. list-table::
   :header-rows: 1

   * - Chains
     - Elements from ``scan_in`` to ``scan_out``
     - Flops
     - Output
   * - 0 to 6
     - 322 in each tile, then 228 in the top
     - 2,804
     - true
   * - 7 to 15
     - 321 in each tile, then 227 in the top
     - 2,795
     - inverted
   * - 16
     - 74 ``reg_clk`` registers
     - 74
     - true

The tile holds 5,143 scan flops and the block 44,857. Loading the longest
chain takes 2,804 cycles, 28.0 us at 100 MHz.

The 1.25 GHz grade
------------------

The 1.25 GHz grade of both levels is built afresh from the release 1.1 RTL at
a 0.8 ns core clock (specification, section 1.25 GHz grade). It is the same
function, cycle for cycle, and takes the same place in the chip floorplan:
outline, pins and pin order of both levels are release 1.1's. ``make
views-fast`` writes its views under ``build/views_fast/`` by the same rules as
``make views``, from the grade's final databases, with the workload activity
run at 0.8 ns.

.. list-table::
   :header-rows: 1

   * - View
     - Against release 1.1
   * - ``fcu_tile.lef``
     - the same, byte for byte
   * - ``fcu_top.lef``
     - the same, byte for byte
   * - every other view of both levels: GDS, netlists, SPEF, Liberty of each
       corner, SDC of each mode, scan chain lists
     - new: the grade's own layouts, clock trees and timing. The chains have
       release 1.1's lengths (322 and 321 flops a tile chain; 2,804, 2,795
       and 74 in the block).
   * - ``fcu_top.workload.saif``
     - the workload of the release 1.1 testbench at a 0.8 ns cycle
   * - ``fcu_tile.ir_vdd.png``, ``.ir_vss.png``, ``fcu_top.ir_vdd.png``,
       ``.ir_vss.png``
     - IR maps of each level and rail from the grade's sign-off runs, red at
       the grade's limits (0.4% for the tile, 2.0% for the block's grid)

Neighbour slices closed at 1.25 GHz meet the block's budgets at its pins,
each the same share of the 0.8 ns cycle as at 1.0 ns, counted from the block's
reference register as the SDC views name it:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at 0.8 ns
   * - ``rx_valid``, ``rx_sop``, ``rx_data`` (input)
     - 320 ps
   * - ``tx_valid``, ``tx_sop``, ``tx_data`` (output), ``tx_ready`` (input)
     - 320 ps
   * - ``qd_depth`` (input)
     - 360 ps
   * - ``lk_req_valid``, ``lk_req_group``, ``lk_req_prio`` (input)
     - 280 ps
   * - ``lk_rsp_valid``, ``lk_rsp_mask`` (output)
     - 400 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 400 ps
   * - register port, ``scan_in[16]``, ``scan_out[16]`` (``reg_clk``)
     - 2.0 ns, as in release 1.1

The SDC views of the grade name the block's reference register
``u_station_0/read_part[22]``, which ``core_clk`` reaches at 362.8 ps (SS),
279.5 ps (TT) and 231.7 ps (FF), and ``u_reg_port.reg_rdata[10]`` for
``reg_clk`` (53.5, 39.2 and 31.1 ps). The clock limits are those of release
1.1 in absolute time: the grade's block reaches the tile clock pins at 187.4
to 190.9 ps and its registers within 383.5 ps at SS, with 58.0 ps of skew
flat (own checks, ``make fast-checks``).

Power rises with the clock. At the workload, run at 0.8 ns and timed at TT,
the block takes 187.95 mW (each tile 20.70 mW), against 153.3 mW for
release 1.1 at 1.0 GHz (``--release`` runs of both grade configurations in
the release 1.2 run).
The static drop at that power, every feed point at the nominal supply:

.. list-table::
   :header-rows: 1

   * - Static drop
     - VDD
     - VSS
     - Limit
     - Run
   * - Inside the tile, alone
     - 0.267% (1.87 mV)
     - 0.19% (1.30 mV)
     - 0.4%
     - tile ``--release`` run, release 1.2
   * - Top grid
     - 1.60% (11.22 mV)
     - 1.57% (11.0 mV)
     - 2.0%
     - block ``--release`` run, release 1.2
   * - Block at each tile instance, at 1.25 times the power
     - 1.99% to 2.34%
     - 1.15% to 1.98%
     - 3.0%
     - own checks (``make fast-checks``), release 1.2

The IR maps of the grade are among its views (``make views-fast``).
