Release 1.0
===========

Release 1.0 is commit 64347e2. The release run built it from a clean clone of
the repository, with ``build/`` a link to an empty folder, on a machine of 15
threads (layout on 8, synthesis on 4, the sign-off of the tile with ``-j 8``
and of the top with ``-j 12``). It ran, in order:

1. ``make signoff``: both levels from RTL to GDS, the whole sign-off of the
   tile and then of the top (each compared with ``runs/signoff.csv`` by its
   ``record`` check), then ``make checks-tile checks-top checks checks-bad``.
2. ``make views``, started once the flows had ended, beside the top's whole
   sign-off.
3. ``signoff run signoff/fcu_tile.toml --release``, then
   ``signoff run signoff/fcu_top.toml --release``, on the same build.

Steps overlapped where no two whole sign-offs met: the views ran beside the
top's whole sign-off, the tile's ``--release`` run beside the own checks, and
a CI run of commit 5c5c37e in another clone (15:37 to 15:57) beside the top's
whole sign-off, so the wall times of those steps include some sharing of the
cores.

Later commits change only the records and documents (``runs/``, ``doc/``, the
README and the tools' notes), none of the files that the flows, views or
sign-off read.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
     - Result
   * - tile synthesis
     - 14:44:08
     - 4 s
     - 26,058 cells, 5,111 registers
   * - tile floorplan to final (GDS, SPEF, netlist)
     - 14:44:12
     - 1 min 3 s
     - floorplan 0 s, global placement 6 s, detailed placement 2 s,
       clock tree 22 s, routing 14 s, final 19 s
   * - tile views (LEF, Liberty of three corners)
     - 14:45:15
     - 13 s
     -
   * - top synthesis
     - 14:45:28
     - 4 s
     - 15,062 cells
   * - top floorplan to final (GDS with the tiles merged)
     - 14:45:32
     - 3 min 40 s
     - floorplan 9 s, placement 13 s, clock tree 34 s, routing 2 min 20 s,
       final 24 s
   * - tile whole sign-off
     - 14:49:12
     - 22 min 37 s
     - SIGNOFF PASS, 28 checks passed, ``record`` among them
   * - top whole sign-off
     - 15:11:54
     - 73 min 57 s
     - SIGNOFF PASS, 30 checks passed, ``record`` among them
   * - ``make views``
     - 15:59:41
     - 19 min 13 s
     - 23 files; the activity 18 min 10 s of it
   * - own checks
     - 16:25:57
     - 50 min 43 s
     - all pass; each bad case fails as it must
   * - tile ``--release``
     - 16:33:25
     - 24 min 20 s
     - SIGNOFF PASS, 28 checks passed, nothing open
   * - top ``--release``
     - 16:57:45
     - 80 min 21 s
     - SIGNOFF PASS, 30 checks passed, ``levels`` reading the tile's ``--release`` run, nothing open

From the first synthesis to the end of the top's ``--release`` run the
release took 3 hours 34 minutes. ``make signoff`` as a whole took 2 hours 32 minutes 32 seconds (9,152 s). The top's whole sign-off
spends most of its time in the ``clocks`` check (about 50 minutes); ``drc``
and ``mutants`` end about 21 minutes in.

Figures
-------

Every figure of both whole runs equals the record of the closure runs (tile at
39ce279, top at c3a47d2, ``runs/closure.rst``) to the last digit that
``runs/signoff.csv`` holds, and the ``record`` check passed at both levels.
The flows are run at a fixed thread count and repeat exactly.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack, SS (worst of both modes)
     - +113.1 ps
     - +92.9 ps
   * - Hold slack, FF (worst of both modes)
     - +7.1 ps
     - +4.9 ps
   * - Die area, goal
     - 8,120.48 um2, at most 8,200
     - 84,402.1 um2, at most 85,200
   * - Cell area, placed cells, utilization
     - 4,611.9 um2, 31,535, 59.2%
     - 4,467.4 um2, 37,893 (and 8 tiles), 83.2%
   * - Wire length, router violations, DRC
     - 247,671 um, 0, 0
     - 337,533 um, 0, 0
   * - Power at the workload, TT
     - 16.72 mW
     - 152.3 mW
   * - Static IR drop, worst rail
     - 0.220% (1.54 mV, VDD)
     - 1.30% (9.08 mV, VDD)
   * - Clock latency and skew, SS (sign-off's figures)
     - 159.0 ps, 24.9 ps
     - 370.3 ps, 77.3 ps (top registers only)
   * - Timed endpoints, excepted
     - 27,203, 0
     - 49,361, 11,491
   * - Mutants caught, control mutants
     - 100%, 95%
     - 93.3%, 100%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

Own checks
----------

The own checks gave the same figures as on the closure layouts:

* Scan shift through every chain: 16 chains and 5,111 flops in the tile,
  17 chains and 44,601 flops in the block; the four-state reset check passes
  at both levels.
* Flat timing (both netlists, extracted parasitics): setup +100.6 ps (func,
  SS) and +773.4 ps (shift, SS), hold +11.9 ps (SS) and +3.2 ps (FF) in both
  modes. Scan enable slack flat: setup +5,082.2 ps (SS), hold +18.8 ps (FF),
  45,257 of 45,257 pins timed.
* Clock trees at SS: tile 142.7 to 168.7 ps (skew 26.0 ps); the top reaches
  the tile pins at 185.3 to 190.3 ps (spread 5.0 ps); flat 323.8 to 410.9 ps
  (skew 87.1 ps).
* SLVT share: tile 0.4%, top 8.0%, flat 1.4%.
* IR at each tile instance at 1.25 times the workload power: VDD 1.61% to
  1.90%, VSS 0.90% to 1.57%, against 3.0%.
* The top floorplan check passes. Each bad case fails as it must: the cut
  scan chain and both reset cases of the tile, and the bad cases of flat
  timing, the clock trees, the Vt share, the per-instance IR and the top
  floorplan.

Hand-off views
--------------

``make views`` wrote 23 files under ``build/views/fcu_tile/`` and
``build/views/fcu_top/``, as the integration notes list them. The activity
replay compared 21,610 core cycles of the workload with the RTL's outputs with
no mismatch and wrote the SAIF over 0 to 21,658 ns. The layout pictures in
``runs/pictures/`` (``fcu_top_routed.png``, ``fcu_tile_routed.png``) and the
IR maps of the tile and the final top grid were drawn from this build's
``--release`` runs. ``fcu_tile_routed.png`` was later drawn again, 2,400
pixels wide with the units coloured, from release 1.1's routed tile
(``make picture-tile-1.1``), which keeps every cell of release 1.0 in place.

Each hand-off SDC of the block was read into OpenSTA alone, after the kit's
SS Liberty, the tile's SS view and the block's netlist, the two modes in turn
in one session: neither gave an error or a warning of its own (the only
warnings are the kit libraries' own, on reading them), and ``report_checks``
then timed every path group.

