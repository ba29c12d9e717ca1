Top placement and the spine
===========================

Runs: ``make place-top`` at commit 03542c9 and again at 1828e1b, 4 threads,
slow corner with the tile's SS timing view, then a trial global route of each
placed database (signal layers M2 to M7, 25% adjustment).

The die is sized from the tile abstract: 554.256 x 151.2 um, with three
channels of 10.368 um, a spine of 16.2 um and port-buffer bands of 3.24 um.
Every block pin sits at the x of the tile pin that it feeds, on the same
layer, and the 14,870 port buffers lie on average 0.10 um from their pins.

The first placement met timing closely but did not route. The stations sent
their 192-bit slot shares, read words and level folds straight to the centre,
so about 1,161 nets crossed the spine at the die's centre against about 980
horizontal tracks.

.. code-block:: text

   [INFO GRT-9011] Tightest area ... 14.8% of the die is above 100%.

The RTL was changed to chain those ORs station by station along each half of
the spine (commit 1828e1b). The capture edge, and so the latency, is
unchanged, and a register read now completes one core cycle later.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - TNS
     - Own cells
     - Global-route overflow
   * - Star of station buses (03542c9)
     - -35.5 ps
     - -58.8 ps
     - 19,401
     - about 141,000 tracks, 18% of the die over capacity
   * - Chained station buses (1828e1b)
     - +60.0 ps
     - 0
     - 19,233
     - 100,567 tracks, 15% of the die over capacity

Timing was then met at placement, but routing still overflowed along the spine
and over tiles 5 and 6, tightest at (355.7, 65.0) um, near the east end of
tile 6's spine pins.

Diagnosis and fix
-----------------

Synthesis had flattened the stations and rebuilt the OR chain across them.
Only the 362 registers of each station kept its name, so only they were held
in the station's region, while its thousand or so logic cells were placed
freely and drew single bitmap bits straight to the centre again. Counted at
vertical cuts of the spine, 1,833 nets crossed x = 358 um and 812 the centre,
against about 620 horizontal tracks a cut after the 25% adjustment (about 555
in the columns under the M7 straps, whose vias take M4 and M6 tracks).
Over a tile only M7 (vertical) is free, so the overflow over tiles 5 and 6 was
the router detouring round the full spine.

The fix was to keep ``fcu_station`` whole in synthesis (commit f5d97fb, 2,080
more cells and 5% more area at synthesis), to size each station's region to
its logic, and to give the spine 64 rows (17.28 um), because about 600 nets
cross station column 1 against about 555 tracks at a strap.

.. list-table:: Global-route overflow (25% adjustment)
   :header-rows: 1

   * - Run
     - Overflow
     - Die over capacity
   * - Chained buses, flat synthesis, 60 rows
     - 99,892 tracks
     - 15%
   * - Stations kept whole, regions sized to their logic, 60 rows
     - 294
     - 0.3%
   * - The same with 64 rows, before the clock tree
     - 84
     - 0.0%
   * - The same after the clock tree
     - 191 tracks on 185 gcell edges
     - none over its real track count

Taller spines of 68 to 76 rows, a lower station density, one full-height
region per column, routability-driven placement, padding at the spine pins
and thinner strap vias all did worse or cost IR. Spreading the tile's 129
spine pins from 18.5 um to about 55 um brought the overflow to 16 in a trial
with an emulated abstract; that is a change to the tile's floorplan and is
not made yet.

Detailed routing was started with 191 tracks over the derated capacity but
none over the real one. It finished with no violation.

Clock tree and routing
----------------------

The root buffer sits in the centre channel below the north band. A 70 um M7
trunk runs down to the spine's centre, and an H of M6 arms feeds four taps at
the tile clock pins' x positions. The trunk uses LVT BUFx16f cells under a
double-width, double-spacing rule. One buffer stage on each branch lines the
top's registers up with the tile's mean clock-pin latency from its Liberty
view. ``reg_clk`` has its own tree at the west end (74 sinks, 55 ps).

.. list-table:: Routed top (router's own extraction, tile Liberty views)
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS / TNS
     - +92.5 ps / 0
     - +304.5 ps / 0
   * - Hold WNS / TNS
     - +18.1 ps / 0
     - +5.1 ps / 0
   * - Tile clock pins
     - 168.0 to 180.1 ps (12.0 ps apart)
     - 112.7 to 121.9 ps
   * - Block insertion, skew
     - 376.9 ps, 75.5 ps
     - 240.9 ps, 46.6 ps

The router reported no violation. Signal wire is 307,703 um on M2 to M7 with
329,052 vias; M8 and M9 carry supply only. The top holds 35,575 standard
cells (fill, taps and tiles aside), among them 14,872 port buffers and 2,030
hold buffers, 1.1% of them SLVT, on a die of 554.256 x 152.28 um. The GDS is
merged with the tile's.

Not done at this stage: the top's own flops are not swapped for scan flops and
its segments and the ``reg_clk`` chain are not stitched, so the block's
``scan_out`` ports are still tied low.

Whole sign-off of the top
-------------------------

Run: ``signoff run signoff/fcu_top.toml`` at commit 89fe3e5, 12 cores,
41 minutes (most of it in the timing audit at the slow corner), with the
tile's recorded run as its hardened block.

.. code-block:: text

   FAIL  structure    constant_output: 17 constant outputs ... scan_out[0] ...
                      unread_input: 17 unread inputs ... reg_wdata[16] ...
   FAIL  crossings    unlisted/shift: rst_n and reg_rst_n into their synchronizers
   FAIL  ir           drop/VDD: 5.2973 % (at most 1.8), 37.1 mV at u_tile_3
                      drop/VSS: 4.8669 % (at most 1.8), 34.1 mV at u_tile_4
   PASS  slack        36 of 36 items passed   (setup +89.4 ps, hold +4.6 ps)
   PASS  clocks, electrical, sdc, constrained, exceptions, drc, lvs, routing,
         gatesim, equiv, rtl, coverage, mutants, power (151.3 mW), levels, goals
   SIGNOFF FAIL fcu_top (not signed off): 26 passed; failed: structure,
   crossings, ir, record

The structure items are the top's scan, which is not built yet, and the
register port's write data above bit 15, which no register uses; the latter
is now listed under ``[[allow]]`` with its reason. The crossings in scan shift
are now listed too; neither change has been run. ``record`` fails because the
run was made without ``--record``.

The static drop is three times the top's share. The maps
(``pictures/ir_top_vdd.png`` and ``ir_top_vss.png``, red at the 1.8% limit)
show it in two places: at each tile's supply connection, where the tile's
whole current enters the top's grid, and in the station regions and the port
bands, whose cells toggle every cycle under the power virus. This is the grid
as first built; no grid work has been done. The per-instance figure
(``make check-ir-instances``) is 5.6% to 6.9% against 3% on every instance and
rail.

The project's own checks on this top: flat timing misses hold at FF by 0.3 ps
on one endpoint in both modes (setup +104.9 ps at SS); the clock check passes
(tile pins 168.1 to 180.2 ps, 12.0 ps apart; flat insertion 377.0 ps and skew
70.7 ps); the Vt share is 1.1%; the floorplan check passes (channels
10.368 um, utilization 22% of the rows outside the tiles); the four-state
reset check passes; the scan check fails because the top has no scan.
