First synthesis and the choice of NUM_GROUPS
============================================

Run: ``make synth-tile synth-top`` at commit 4263815, slow corner (SS, LVT
with SLVT allowed), 1.0 GHz, registers kept under their names. The tile was
then synthesized again at other values of ``NUM_GROUPS`` with the same script
and constraints, by changing the package in a scratch copy.

.. list-table:: Tile cells by ``NUM_GROUPS``
   :header-rows: 1

   * - ``NUM_GROUPS``
     - Cells
     - Flops
     - Distance from 26,000
   * - 28
     - 25,850
     - not recorded
     - -150
   * - 29
     - 25,621
     - 5,015
     - -379
   * - 30
     - 25,946
     - 5,047
     - -54
   * - 31
     - 26,310
     - 5,079
     - +310
   * - 32
     - 26,058
     - 5,111
     - +58
   * - 33
     - 26,304
     - 5,159
     - +304
   * - 40
     - 29,176
     - not recorded
     - +3,176

The count does not rise evenly with the group count, because synthesis
restructures the mask table's selection logic differently at each size. 30
and 32 lie 54 and 58 cells from 26,000, a difference of 0.02% that is below
what the estimate can resolve, so the planned value of 32 is kept. Nothing
was added or removed to reach a count.

The plan's 26,000 includes the tile's port buffers, which synthesis does not
add. The routed tile carries 2,007 port buffers, about 1,800 hold buffers and
351 clock buffers, 31,776 cells in all (see the tile's routing record). The
tile is therefore about 22% above the plan's estimate once laid out.

.. list-table:: Both levels at ``NUM_GROUPS`` = 32
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2)
     - SLVT share
     - Estimated slack
   * - Tile
     - 26,058
     - 5,111
     - 3,750
     - 0.5%
     - +6 ps
   * - Top (tiles as black boxes), commit 4263815
     - 12,451
     - 3,424
     - 1,926
     - 0.7%
     - +3 ps
   * - Top after the spine chaining, commit 1828e1b
     - 12,982
     - 3,713
     - 2,029
     - 0.9%
     - +5 ps

The top is below its corrected estimate of 14,000 cells of its own logic plus
one port buffer for each of the 14,870 switching block ports (R7). Placement
adds about 5,800 repair buffers and inverters, mostly on the spine wires, so
the placed top holds about 18,700 cells of its own logic.
