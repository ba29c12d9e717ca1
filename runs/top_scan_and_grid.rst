Top scan and power grid
=======================

These runs took the top from the first routed layout (commit 87717f8), whose
whole sign-off failed on structure, crossings and IR, to a layout with its
chains stitched and its static drop within the top's share.

Scan chains
-----------

In the first layout the top's own flops were plain flops and its scan outputs
were tied low, so sign-off's structure check failed::

   FAIL  structure    4 of 6 items passed, 34 s
         fail constant_output: 17 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...

A trial outside the repository swapped the top's flops and put each top
segment ahead of the tiles, as the plan draws the chain. Chain ``k`` then left
tile 7 at the east end of the spine and crossed the whole die to
``scan_out[k]`` on the west edge, and that path missed the 500 ps functional
budget of the scan outputs. Its figures were not kept.

The committed order runs each core chain through chain ``k`` of tiles 0 to 7
first and then through its top segment. The segment is one of 16 lanes of the
spine's flops, cut by height and run from east to west, so it brings the chain
back from tile 7 to the west edge in steps of a few microns. Chain 16 holds
the 74 ``reg_clk`` flops. The bench had compared the scan outputs with the
RTL's tie value, and on the stitched netlist it failed at once::

   the workload test=workload fails on the final netlist: BENCH FAIL: 21648 mismatches,
   after: MISMATCH edge 6: scan_out is 1ffff in reset

The interface now leaves the value of a scan output in functional operation
unspecified, the bench no longer compares it, and the scan shift check covers
the chains.

Power grid
----------

The first grid ran M7 straps only where no pin of either tile edge lay below
them (62 straps). Sign-off feeds a tile at its centre on each of its M6
straps, and the pins of the spine edge (56.5 to 75 um of the tile) together
with those of the lookup group left no strap within 18 um of the centre. The
current of each tile then ran along its 0.288 um M6 straps to the centre. The
segment currents of the first run show it at ``u_tile_3``::

   M6 465.252 -> 483.624 um at y 115.404 um   1.049 mA
   M6 483.624 -> 501.972 um at y 115.404 um   1.084 mA

At 1.32 ohm/um that is about 22 mV of the 37 mV that the run read there. The
bands and the spine had the same hole, 40 um wide in the north band
(23 mV).

The new grid places M7 straps in the gaps of each tile edge separately, in
the channels and at the die edges, with a VDD and a VSS strap 0.384 um either
side of each tile's centre (154 straps). A strap that crosses the pins of an
edge keeps no vias to the rails in the band, or within 1.5 um of the spine
edge, so the router still reaches each pin straight (6,580 vias and landing
pads removed). M8 and M9 went from 1.6 um pairs at 10 um to 2 um pairs at
6.25 um, which puts three straps of each rail under every bump pad.

In the first trial of that grid the supplies alternated over all straps in
order. The bands' rails meet only the straps of the outer edge, and over
about 50 um of band these all came out VSS (VDD 34.1 mV at ``input3267``,
VSS 44.7 mV at ``output11265``). Alternating within each family of straps
cured it.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst place
   * - first grid, whole sign-off, 89fe3e5
     - 5.30%
     - 4.87%
     - centres of the tiles
   * - new grid, supplies alternated over all straps (trial)
     - 4.87%
     - 6.39%
     - bands
   * - new grid, supplies alternated by family, ``--only ir``, c791061
     - 1.30% (9.1 mV)
     - 1.16% (8.2 mV)
     - centre of ``u_tile_0``, south band

The limit is 1.8% at workload power. The maps of the committed grid are
``pictures/ir_top_vdd_grid.png`` and ``ir_top_vss_grid.png``, red at 1.8%
as in the maps of the first grid. In the trial the tiles' own power was
read while the tile's sign-off was writing its run again, so its figures at
the tiles are not quoted. The drop in the committed run is now spread over the
upper layers: 15 of the 24 mA of ``u_tile_0`` enter through the VDD strap
beside its centre.

Timing and clocks
-----------------

The stitched top routed clean and met timing with the new grid. The figures
are the flow's final reports; the block skew counts the tiles' own latency
behind their pins from the tiles' views.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout, 87717f8
     - Stitched, new grid
   * - Setup at SS
     - +92.5 ps
     - +87.3 ps
   * - Hold at FF
     - +5.1 ps
     - +5.8 ps
   * - Tile clock pins at SS
     - 168.0 to 180.1 ps
     - 182.8 to 189.6 ps
   * - Block skew at SS
     - 75.5 ps
     - 75.4 ps
   * - Router violations
     - 0
     - 0
   * - Wire length, vias
     - 307,703 um, 329,052
     - 358,995 um, 386,160

The last hold repair now keeps 4 ps, after flat timing had read one
input-port path into ``u_tile_5`` 0.3 ps short at FF. Sign-off's slack check
on this layout passed every mode and corner (setup +85.5 ps, hold +6.0 ps).

Sign-off
--------

The top's whole run with ``--record`` on these layouts (commit 166aea5) passed
28 checks and wrote 18 figures to ``signoff.csv``. It failed only ``levels``,
which reads the tile's run::

   FAIL  levels       0 of 1 items passed, 0 s
         fail fcu_tile: build/signoff/fcu_tile.record/report.json says FAIL

That tile run was the one at 8280dcd, which had failed only its record check
while it wrote the three missing latency figures. The tile was signed off
again on the same layout (SIGNOFF PASS, 27 checks), and the top's whole run
at commit 708d7a5 then gave SIGNOFF PASS with 30 checks, its record within 2%
of the figures written before. Their summaries are ``fcu_tile_signoff.txt``
and ``fcu_top_signoff.txt``. The
timing audit of the top, the longest part of a run, grew from 41 to 62
minutes with the chains stitched.
