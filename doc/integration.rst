Champagne-FCU integration notes
===============================

Champagne-FCU is handed over as one hard block, ``fcu_top``, with its eight
``fcu_tile`` instances already placed and routed inside it. You place it as a
macro in the chip floorplan between the link-layer and queue-manager slices
that it serves. Its ports and behaviour are given in the Champagne-FCU
interface, and its construction in the Champagne-FCU specification.

Placement
---------

The outline and pin positions are those of the LEF view. Link, depth and
lookup pins lie on the north edge for tiles 0 to 3 and on the south edge for
tiles 4 to 7, in block link order from west to east, each pin facing the tile
pin that it serves. ``core_clk`` is at the middle of the north edge. The
register port, ``reg_clk``, the resets and the scan ports are on the west
edge, at the height of the spine. The block uses all routing layers (M1 to
M7 for signals, M8 and M9 for power), so chip routing goes around it.

The size parameter ``NUM_GROUPS`` is fixed inside the block. Software can
read it from the ``ID`` register.

Clocks and resets
-----------------

==============  ============================================================
Port            What to supply
==============  ============================================================
``core_clk``    1.0 GHz in functional mode, 100 MHz in scan shift.
``reg_clk``     250 MHz, asynchronous to ``core_clk``. 100 MHz in scan
                shift.
``rst_n``       Active low, asserted for at least 16 ``core_clk`` cycles.
                It may change at any time, since it is synchronized inside.
``reg_rst_n``   Active low, asserted for at least 4 ``reg_clk`` cycles
                (16 ns). It is synchronized inside.
``scan_en``     0 in functional mode, 1 in scan shift.
==============  ============================================================

Both clocks must run while either reset is asserted. The resets may be
asserted alone or together. The first cycle in which the block accepts
transfers after a reset, and the fate of a register access that a reset
interrupts, are given in the interface, section Reset behaviour.

The insertion delay from the ``core_clk`` pin to any flop is held within the
limit in the specification, section Clocking. The Liberty views carry the
latency of the routed block, which you can use to balance the neighbouring
slices on the same clock spine.

Port timing
-----------

The budgets of the link, depth and lookup ports are external delays at the
block pins, counted from the mean clock arrival at the port registers. They
are listed in the specification, section Port budgets (block column), and
already allow for the port buffer that the block places behind each pin.
Inputs go to registers and outputs come from registers, except ``tx_ready``,
which is used in the cycle in which it arrives. Its budget is the same as that
of the other link inputs.

The register port has a budget of 2.0 ns on each side, counted in the same
way in ``reg_clk``. In scan shift every port is held to 30% of the 10 ns
period. The budgets assume an input driven by a ``BUFx4_ASAP7_75t_L`` cell
and an output load of 4 fF.

Register port
-------------

The register port is a four-phase handshake in the ``reg_clk`` domain.
You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
and hold them until ``reg_ack`` rises. Read data is valid on ``reg_rdata``
while ``reg_ack`` is high. You then drop ``reg_req``, and a new access may
start once ``reg_ack`` has fallen. Each edge of ``reg_ack`` follows the
matching edge of ``reg_req`` within 10 ``reg_clk`` cycles. Only one access is
in progress at a time. The register map is given in the interface, section
Registers.

Scan
----

The block has 17 scan chains on ``scan_in[16:0]`` and ``scan_out[16:0]``.
Chains 0 to 15 run in ``core_clk`` and pass through all eight tiles, and
chain 16 holds the ``reg_clk`` registers. During shift ``scan_en`` is high,
which also holds the clock gates open, and both clocks run at 100 MHz. The
chain lengths are estimated in the specification, section Test, and the
netlist view gives the exact order.

Power
-----

The block is supplied only through the bumps above it, which lie on a 50 um
array over the whole block and alternate between VDD and VSS. Their positions
are given in the specification, section Floorplan. The grid of the block
joins them on M9 and M8, and there are no other supply pins. The static IR
figures of the block assume the nominal supply at each bump, so the drop in
the package and the chip supply comes on top of them.

Hand-off views
--------------

The views are built from the repository by ``make views``, which writes them
under ``build/views/``, one folder per level. None of them is kept in the
repository.

=============  =============================================================
View           Contents
=============  =============================================================
GDS            Layout of the block, with the tiles merged in
LEF            Abstract of the block (and of the tile), with pins, outline
               and blockages
Liberty        Timing models of the block and of the tile, for the slow
               corner (SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V,
               0 C)
Netlist        Routed Verilog netlist of the top and of the tile, with scan
               chains stitched
SPEF           Extracted parasitics of the top and of the tile, for each
               corner
SDC            Constraints of the block for the functional and the scan
               shift modes
Activity       Switching activity of the power-virus workload run, for power
               analysis
=============  =============================================================
