Tile clock tree, routing and sign-off
=====================================

Runs: ``make cts-tile route-tile final-tile views-tile`` at commit b86e5d9,
8 threads, then ``signoff run signoff/fcu_tile.toml`` on the result.

The first sign-off subset (slack, electrical, clocks, routing, placement)
failed one item:

.. code-block:: text

   FAIL  electrical   port_buffers: 1,229 ports met logic with no buffer between

The tile's inputs and outputs drove and were driven by logic directly. A
``buffer_ports`` step (BUFx2) now runs before the clock tree, and 2,007 port
buffers are placed. The subset then passed.

The clock tree starts at a root buffer beside the clock pin at the centre of
the spine edge. Leaf clusters span at most two link columns (14.9 um, 24
registers each), skew is bounded at 30 ps, slew is aimed at 70 ps at SS, and
clock wires are priced as M5. Hold repair may use the kit's delay cells,
which halved the hold buffers (1,451 against about 3,500 with buffers alone).
Most hold fixes sit behind the input ports, whose minimum delay of 0 ps is
the specification's.

.. list-table:: Clock tree after routing (extracted)
   :header-rows: 1

   * - Corner
     - Insertion min / max / mean
     - Skew
     - Clock-pin slew
   * - SS
     - 142.6 / 169.0 / 161.0 ps
     - 26.4 ps
     - 55.2 ps (estimated, before routing)
   * - TT
     - 109.8 / 125.6 / 120.3 ps (before routing)
     - 15.9 ps (before routing)
     - 40.2 ps

.. list-table:: Routed tile
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS
     - +118.3 ps
     - +221.4 ps
     - +269.6 ps
   * - Hold WNS
     - +20.3 ps
     - +12.6 ps
     - +7.6 ps

TNS is 0 at every corner and in both modes (shift setup +6,561 ps at SS).
Routing used M1 to M6 with no global-route overflow and no router DRC
violation. Wire length is 249,505 um with 401,643 vias. The tile holds 31,776
cells (fill and taps aside), 0.3% of them SLVT, at 59.4% utilization
(4,660 um2).

The whole sign-off then passed 26 checks, with frozen, macros, antenna,
rebuilt, levels, goals and faults not applicable. It failed only ``record``,
because runs/signoff.csv had no row yet. Its main figures:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       10 of 10 items passed   (mean latency 159 ps at SS, skew 25.1 ps,
                                               port skew 16.7 ps, clock slew 38.3 ps at TT)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        3 of 3 items passed     (16.77 mW at TT)
   PASS  ir           2 of 2 items passed     (VDD 0.225%, VSS 0.131%, limit 0.6%)
   FAIL  record       runs/signoff.csv has no row for fcu_tile

The IR figures come from the tile's own power-grid pins as feed points, at the
workload's own power; the per-instance figure of the block is a separate
script.

Sign-off with the record
------------------------

A whole sign-off run with ``--record`` was then made from a clean clone of
commit 0eed268 beside the same build folder, 8 cores, in 21 minutes:

.. code-block:: text

   SIGNOFF PASS fcu_tile: 25 passed; not applicable: lock, frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

The clone lay outside the project's own folder, so the run found no locked
limits to compare (lock N/A); ``signoff lock`` passes in the project itself.
The figures went to ``runs/signoff.csv``. The equivalence check notes that 4
of 16,021 compare points (bits of the two per-cycle count adders) rest on
20,000 random cycles rather than a proof. The report's lines are kept in
``runs/fcu_tile_signoff.txt``.

A second whole run at commit 4e131af (``make signoff``, interrupted after the
tile's run) passed every check but ``record``: the tile's bench now runs all
eleven runs, so it prints three latency figures that the recorded row lacks.
