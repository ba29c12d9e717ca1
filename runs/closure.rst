Closure after RTL freeze: scan enable, views, model, sign-off again
==================================================================

This record covers the changes made after the RTL freeze (commit 1828e1b)
and the signed-off layouts of commit 166aea5, and the whole sign-off of both
levels that followed. The findings are rows R14 to R19 of the design review
table. No RTL changed, and no limit was relaxed.

All runs below were made in a clean clone of the repository with an empty
build folder: ``make signoff SIGNOFF_FLAGS=--record`` at commit 39ce279,
then, after a crossings fix, the top's whole sign-off at commit c3a47d2 on the
same build (that commit changes only the top's sign-off configuration). The
layouts are those of commit 39ce279, on 15 threads.

Outline goals (R14)
-------------------

The specification's limits carry the die area at RTL freeze as a goal from
commit cce42da on. The whole runs judged them:

.. list-table::
   :header-rows: 1

   * - Level
     - Die area
     - Goal
     - Run
   * - tile
     - 8,120.48 um2 (127.44 x 63.72 um)
     - at most 8,200 um2
     - tile whole sign-off, 39ce279, ``goals`` PASS
   * - block
     - 84,402.1 um2 (554.256 x 152.28 um)
     - at most 85,200 um2
     - top whole sign-off, c3a47d2, ``goals`` PASS

Scan enable timed in shift mode (R15)
-------------------------------------

Before: both shift-mode SDCs held ``scan_en`` at 1 by case analysis, so no
path through its tree was timed. With ``scan_en`` timed as an input in the
shift SDC (30% of the shift period from the mean clock arrival) on the tile
of commit 166aea5, the sign-off's slack check (``--only slack``) read hold
misses of 5.8 ps at SS, 1.9 ps at TT and 1.2 ps at FF, at 42 SE pins of the
shared cell store (``u_cell_inject.g_slot[*]``). The layout had never been
repaired against those paths.

Fix: commit 43aa51d times ``scan_en`` in both shift SDCs and frees it in the
layout flow after the clock tree (the procedure ``free_scan_enable``), with a
minimum input delay of 0, so that hold repair sees its tree. The functional
SDCs keep it at 0, since the functional mode never shifts. At the top the
input is timed against the core clock and, with ``-add_delay``, against the
register clock; its launch into the register clock's domain is bounded by
``set_max_delay`` of one shift period (commit 39ce279), since a false path
there had left the register clock's SE pins unconstrained.

After, the scan enable slack that the flat timing script reports in shift
mode at every SE and test-enable pin (own checks at c3a47d2):

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Setup
     - Hold
     - Pins timed
   * - tile (alone)
     - SS
     - +5,909.4 ps
     - +22.3 ps
     - 5,191 of 5,191
   * - tile (alone)
     - FF
     - +6,354.3 ps
     - +15.7 ps
     - 5,191 of 5,191
   * - top (tiles as views)
     - SS
     - +5,063.5 ps
     - +59.0 ps
     - 3,737 of 3,737
   * - top (tiles as views)
     - FF
     - +5,792.9 ps
     - +30.2 ps
     - 3,737 of 3,737
   * - flat
     - SS
     - +5,082.2 ps
     - +38.7 ps
     - 45,257 of 45,257
   * - flat
     - FF
     - +5,805.9 ps
     - +18.8 ps
     - 45,257 of 45,257

The scan enable tree that repair built in the tile is a chain of about 15
buffers, about 1 ns deep at SS. With 5.9 ns of setup left in shift mode no
balanced tree was built; a faster shift clock would need one.

The bad case of the flat timing script holds ``scan_en`` at 1 again in a copy
of the tile's session and fails with "5191 of 5191 scan enable pins have no
setup check" (``make checks-bad``).

Tile views with the arcs of both modes (R16)
--------------------------------------------

Before: the views of commit 166aea5 were written from the functional SDC with
``scan_en`` at 0. Their Liberty had timing groups on ``scan_in`` and
``scan_out`` but none on ``scan_en``.

Fix: commit 933a1eb writes each corner's view in a session of its own with
``scan_en`` free. The views of 39ce279 carry setup and hold arcs on
``scan_en``, and the fast view's clock-to-output is its own (207 ps on
``tx_data[0]`` at FF against 372 ps at SS).

The hold of the scan hop ``u_tile_0/scan_out[0]`` to ``u_tile_1/scan_in[0]``
(chain 0) in shift mode, as the top's timing session with the tiles as views
reads it and as the flat session reads it (own checks at c3a47d2):

.. list-table::
   :header-rows: 1

   * - Hop
     - Corner
     - Top, views
     - Flat
   * - ``u_tile_0`` to ``u_tile_1``
     - FF
     - +115.0 ps
     - +115.0 ps
   * - ``u_tile_0`` to ``u_tile_1``
     - SS
     - +230.2 ps
     - +230.3 ps
   * - ``u_tile_3`` to ``u_tile_4``
     - FF
     - +281.0 ps
     - +281.1 ps
   * - ``u_tile_3`` to ``u_tile_4``
     - SS
     - +516.8 ps
     - +517.0 ps

Model, coverage in CI, early top run (R17 to R19)
-------------------------------------------------

The model's single reading, the bench and mutant runs after it are in the
verification record (bench at commit 54c0f9e: every run passes; mutants 28 of
30 and 20 of 20 at the top, 30 of 30 and 19 of 20 at the tile; coverage 100%
of lines and branches at both levels; no new survivor). CI runs coverage with
the bench (commit 8a14b85) and the top's early sign-off on the DEF of the
placed top.

Whole sign-off
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Wall time
     - Verdict
   * - flows of both levels, RTL to GDS
     - 39ce279
     - 4 min 20 s
     - built
   * - tile whole sign-off, ``--record``
     - 39ce279
     - 20 min 25 s
     - SIGNOFF PASS, 27 checks
   * - top whole sign-off, ``--record``
     - c3a47d2
     - 74 min 30 s
     - SIGNOFF PASS, 29 checks
   * - own scripts (``checks-tile checks-top checks checks-bad``)
     - c3a47d2
     - 44 min 37 s, beside the top run
     - all pass; every bad case fails as it must

The first top run at 39ce279 failed ``crossings``: in shift mode the two
reset inputs reached their synchronizers with no ``[[crossing]]`` entry for
that mode. Commit c3a47d2 lists both (three stages for ``rst_n``, two for
``reg_rst_n``) and the next run passed 12 of 12 crossing items.

Worst slack of each mode and corner, from the sign-off's slack check (tile and
top) and the flat timing script (flat):

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - tile
     - func
     - +113.1 ps
     - +265.9 ps
     - +17.9 ps
     - +7.1 ps
   * - tile
     - shift
     - +5,920.9 ps
     - +6,357.9 ps
     - +17.9 ps
     - +7.1 ps
   * - top
     - func
     - +92.9 ps
     - +291.9 ps
     - +11.1 ps
     - +4.9 ps
   * - top
     - shift
     - +776.1 ps
     - +874.6 ps
     - +11.1 ps
     - +4.9 ps
   * - flat
     - func
     - +100.6 ps
     - +293.5 ps
     - +11.9 ps
     - +3.2 ps
   * - flat
     - shift
     - +773.4 ps
     - +873.1 ps
     - +11.9 ps
     - +3.2 ps

Against the record of 166aea5: the tile's setup went from +121.1 to +113.1 ps
and hold at FF from +7.0 to +7.1 ps; the top's setup from +85.5 to +92.9 ps and
hold at FF from +6.0 to +4.9 ps. The tile's timed endpoints rose from 22,012 to
27,203 and the top's from 45,624 to 49,361, the SE pins that shift mode now
times. The top's excepted endpoints rose from 280 to 11,491: the register
clock's SE pins under the new ``set_max_delay``. Both runs renewed
``runs/signoff.csv`` (commit 64347e2). Other figures of the tile: IR 0.220%
(1.54 mV), utilization 59.2%, 31,535 placed cells, clock skew 24.9 ps and
latency 159.0 ps at SS, power 16.72 mW. The flat clock skew is 87.1 ps (70.6 ps
at 166aea5), the latest sink ``u_station_6/status_data[19]`` at 410.9 ps; the
tiles' clock pins are reached at 185.3 to 190.3 ps.
