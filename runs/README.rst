Runs
====

Each row is one run of a stage or of the sign-off command. Times are slack at
the slow corner (SS) for setup and at the fast corner (FF) for hold unless the
row says otherwise; "est." marks synthesis estimates and ideal clocks. The
records beside this file give the reports' lines, the diagnosis and the fix
of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, cells
     - Record
   * - first synthesis
     - 4263815
     - tile
     - synthesis
     - +6 ps est.
     - 0
     - n/a
     - n/a
     - n/a
     - 3,750 um2, 26,058
     - first_synthesis.rst
   * - NUM_GROUPS 29 to 33
     - 4263815
     - tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25,621 to 26,310
     - first_synthesis.rst
   * - first synthesis
     - 4263815
     - top
     - synthesis
     - +3 ps est.
     - 0
     - n/a
     - n/a
     - n/a
     - 1,926 um2, 12,451
     - first_synthesis.rst
   * - place-tile
     - 99ca215
     - tile
     - detailed placement
     - +119.0 ps
     - 0
     - -11.3 ps est.
     - n/a
     - n/a
     - 55.4%, 27,897
     - tile_placement.rst
   * - place-top, star buses
     - 03542c9
     - top
     - placement, trial global route
     - -35.5 ps
     - -58.8 ps
     - n/a
     - about 141,000
     - n/a
     - 19,401 and 14,870 port buffers
     - top_spine.rst
   * - place-top, chained buses
     - 1828e1b
     - top
     - placement, trial global route
     - +60.0 ps
     - 0
     - n/a
     - 100,567
     - n/a
     - 19,233 and 14,870 port buffers
     - top_spine.rst
   * - bench, first
     - af23f07
     - both
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 runs pass, 25.4 s
     - verification.rst
   * - mutants, first
     - 1828e1b
     - top
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 25 of 30, FAIL
     - verification.rst
   * - mutants and coverage
     - dc03e09
     - both
     - mutants, coverage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 28 of 30 and 30 of 30; 100% lines and branches
     - verification.rst
   * - final-tile
     - b86e5d9
     - tile
     - GDS
     - +118.3 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 4,660 um2 (59.4%), 31,776
     - tile_routing.rst
   * - tile sign-off with record
     - 0eed268
     - tile
     - whole sign-off, SIGNOFF PASS
     - +121.1 ps
     - 0
     - +7.0 ps
     - 0
     - 0
     - 4,626 um2 of cells
     - tile_routing.rst
   * - top stations kept whole
     - f5d97fb
     - top
     - trial global route
     - n/a
     - n/a
     - n/a
     - 294, then 84 with 64 spine rows
     - n/a
     - 15,062 synthesized
     - top_spine.rst
   * - final-top
     - 87717f8
     - top
     - GDS
     - +92.5 ps
     - 0
     - +5.1 ps
     - 191 over derated capacity, 0 over real
     - 0
     - 35,575 and 8 tiles
     - top_spine.rst
   * - tile sign-off with record
     - 8280dcd
     - tile
     - whole sign-off, all but record pass; record row written
     - +121.1 ps
     - 0
     - +7.0 ps
     - 0
     - 0
     - 4,626 um2 of cells
     - signoff.csv
   * - final-top, stitched scan, grid trial
     - eadfbd2 with a trial grid
     - top
     - GDS, sign-off ``--only ir``
     - +84.8 ps
     - 0
     - +5.9 ps
     - 0 over real capacity
     - 0
     - IR VDD 4.87%, VSS 6.39%, FAIL
     - top_scan_and_grid.rst
   * - final-top, stitched scan, new grid
     - 65b5486
     - top
     - GDS
     - +87.3 ps
     - 0
     - +5.8 ps
     - 4,403 edges over adjusted capacity, 0 over real
     - 0
     - 35,190 and 8 tiles
     - top_scan_and_grid.rst
   * - top sign-off, IR and slack
     - 65b5486
     - top
     - sign-off ``--only ir``, ``--only slack,electrical``
     - +85.5 ps
     - 0
     - +6.0 ps
     - n/a
     - n/a
     - IR VDD 1.30%, VSS 1.16%
     - top_scan_and_grid.rst
   * - top sign-off with record
     - 166aea5
     - top
     - whole sign-off, 28 pass, ``levels`` fails on the tile's run
     - +85.5 ps
     - 0
     - +6.0 ps
     - 0
     - 0
     - IR VDD 1.30%, VSS 1.16%
     - top_scan_and_grid.rst
   * - tile sign-off
     - 166aea5
     - tile
     - whole sign-off, SIGNOFF PASS
     - +121.1 ps
     - 0
     - +7.0 ps
     - 0
     - 0
     - 4,626 um2 of cells
     - fcu_tile_signoff.txt
   * - own checks on the final layouts
     - 166aea5
     - both
     - scan, reset, flat timing, clocks, Vt, per-instance IR, floorplan
     - +92.1 ps flat
     - 0
     - +3.8 ps flat
     - n/a
     - n/a
     - all pass; per-instance IR 1.63% to 1.91%
     - top_scan_and_grid.rst
   * - CI from a clean clone
     - 166aea5
     - both
     - make ci, passed in 19 min 38 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - top sign-off
     - 708d7a5
     - top
     - whole sign-off, SIGNOFF PASS
     - +85.5 ps
     - 0
     - +6.0 ps
     - 0
     - 0
     - IR VDD 1.30%, VSS 1.16%
     - fcu_top_signoff.txt
   * - tile sign-off with record, scan enable timed
     - 39ce279
     - tile
     - whole sign-off, SIGNOFF PASS, 27 checks, outline goal judged
     - +113.1 ps
     - 0
     - +7.1 ps
     - 0
     - 0
     - 4,612 um2 of cells, die 8,120.48 um2
     - closure.rst
   * - top sign-off with record, scan enable timed
     - c3a47d2
     - top
     - whole sign-off, SIGNOFF PASS, 29 checks, outline goal judged
     - +92.9 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 4,467 um2 of cells, die 84,402.1 um2
     - closure.rst
   * - own checks on the closure layouts
     - c3a47d2
     - both
     - scan, reset, flat timing with scan enable table and hops, clocks, Vt, per-instance IR, floorplan, bad cases
     - +100.6 ps flat
     - 0
     - +3.2 ps flat
     - n/a
     - n/a
     - all pass; scan enable hold +18.8 ps flat at FF
     - closure.rst
   * - CI from a clean clone
     - 5c5c37e
     - both
     - make ci with coverage, passed in 19 min 46 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - release 1.0: make signoff, make views, both ``--release`` runs
     - 64347e2
     - both
     - whole sign-off of both levels and ``--release`` of both, SIGNOFF PASS; own checks pass; 23 views
     - +113.1 ps tile, +92.9 ps top
     - 0
     - +7.1 ps tile, +4.9 ps top
     - 0
     - 0
     - die 8,120.48 and 84,402.1 um2
     - release_1_0.rst
   * - tile ECO, hold margin 6 ps, ``--only logic,timing,layout,decks``
     - 9b891d2
     - tile
     - ECO routed, 244 cells added; all 21 checks run pass
     - +111.7 ps
     - 0
     - +5.8 ps (new scan path)
     - 0
     - 0
     - 4,646.7 um2 of cells
     - eco_1_1.rst
   * - block ECO, ``--only logic,timing,layout``
     - 71ef8c5
     - top
     - ECO routed, 8 cells added; electrical FAIL (4 slew misses on the patch's nets)
     - +92.9 ps
     - 0
     - +4.9 ps
     - 0
     - n/a
     - n/a
     - eco_1_1.rst
   * - release 1.1 run, tile ECO whole sign-off ``--record``
     - 19a8a30
     - tile
     - ECO routed, 250 cells added, SIGNOFF PASS
     - +112.1 ps
     - 0
     - +7.0 ps
     - 0
     - 0
     - 4,647.0 um2 of cells, 31,785 placed
     - eco_1_1.rst
   * - release 1.1 run, block ECO whole sign-off ``--record``
     - 19a8a30
     - top
     - ECO routed, 14 cells added, SIGNOFF PASS
     - +92.9 ps
     - 0
     - +4.9 ps
     - 0
     - 0
     - 4,468.6 um2 of cells, 37,907 placed
     - eco_1_1.rst
   * - release 1.1: make signoff, make views, both ECO ``--release`` runs
     - 19a8a30 (``--release`` at 6f4a04b)
     - both
     - whole sign-off and ``--release`` of both ECO configurations, SIGNOFF PASS; own checks pass; 23 views
     - +112.1 ps tile, +92.9 ps top
     - 0
     - +7.0 ps tile, +4.9 ps top, +2.6 ps flat
     - 0
     - 0
     - die 8,120.48 and 84,402.1 um2; 250 and 14 cells added
     - release_1_1.rst
   * - CI from a clean clone
     - f74fdab
     - both
     - make ci on release 1.1, passed in 23 min 43 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_1.rst
   * - 1.25 GHz tile, trial constraints (76 ps on every outer edge, 400 ps on the spine), not committed
     - uncommitted (before a7fe349)
     - tile
     - routed, flow timing
     - +29.7 ps (flow)
     - 0
     - +7.4 ps (flow)
     - 0
     - n/a
     - 0.7% SLVT
     - fast_grade.rst
   * - 1.25 GHz tile, measured budgets, whole sign-off ``--record``
     - 5a41dea
     - tile
     - routed, SIGNOFF PASS
     - +2.0 ps
     - 0
     - +6.1 ps
     - 0
     - 0
     - 4,650.7 um2 of cells
     - fast_grade.rst
   * - 1.25 GHz block on that tile, 8 threads by hand; own checks
     - 5a41dea
     - top
     - routed, flow timing; own checks pass, flat hold +1.2 ps
     - +32.6 ps (flow)
     - 0
     - +4.7 ps (flow)
     - 0
     - n/a
     - n/a
     - fast_grade.rst
   * - 1.25 GHz tile, hold repaired to 9 ps, ``scan_in`` at 600 ps, whole sign-off ``--record``
     - 8c5db0f
     - tile
     - routed, SIGNOFF PASS
     - +11.5 ps
     - 0
     - +8.0 ps
     - 0
     - 0
     - 4,666.8 um2 of cells, 32,100 placed
     - fast_grade.rst
   * - 1.25 GHz block, hold repaired on the extraction, whole sign-off (stopped)
     - bb8e372
     - top
     - routed; ``slack`` FAIL (shift hold -1.0 ps at FF, ``scan_en`` into a ``reg_clk`` register), ``frozen`` FAIL (88 west pins)
     - +12.0 ps (flow)
     - 0
     - -1.0 ps (shift)
     - 0
     - n/a
     - n/a
     - fast_grade.rst
   * - 1.25 GHz block, timing ECO stage and release 1.1's west pins, whole sign-off (stopped)
     - b3510b7
     - top
     - routed; ``frozen`` PASS, ``crossings`` FAIL (chain 5 ends on a synchronizer's middle stage)
     - +24.8 ps (flow)
     - 0
     - +6.5 ps (flow)
     - 0
     - n/a
     - n/a
     - fast_grade.rst
   * - 1.25 GHz block, whole sign-off ``--record``
     - 625271e
     - top
     - routed, timing ECO stage (1 delay cell), SIGNOFF PASS
     - +33.8 ps
     - 0
     - +4.3 ps
     - 0
     - 0
     - 4,256.2 um2 of cells, 35,267 placed; 222,262 in all levels
     - fast_grade.rst
   * - 1.25 GHz grade: own checks, ``make views-fast``
     - 625271e
     - both
     - all own checks pass, every bad case fails; 27 views, LEFs equal to release 1.1's
     - +35.5 ps flat
     - 0
     - +6.1 ps flat, +1.9 ps flat scan enable in shift
     - 0
     - 0
     - n/a
     - fast_grade.rst
   * - CI from a clean clone, both grades
     - 8f0eee8
     - both
     - make ci passed in 31 min 44 s, beside the block's sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fast_grade.rst
   * - CI from a clean clone, both grades, mutants beside the layout steps
     - 52cdde7
     - both
     - make ci passed in 25 min 27 s, alone (28 min 49 s at 9fc7813 with the mutants in line)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fast_grade.rst
   * - CI from a clean clone, both grades, three streams from the start
     - 37e5d4e
     - both
     - make ci passed in 16 min 52 s, beside the release run's block sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
   * - release 1.2: make signoff with ``--release`` (four configurations), make views
     - a76f747
     - both
     - ``--release`` of all four configurations, SIGNOFF PASS; own checks of both grades pass; 23 + 27 views
     - +112.1 / +92.9 ps (1.0 GHz), +11.5 / +33.8 ps (1.25 GHz)
     - 0
     - +7.0 / +4.9 / +2.6 flat (1.0 GHz), +8.0 / +4.3 / +6.1 flat (1.25 GHz)
     - 0
     - 0
     - die 8,120.48 and 84,402.1 um2 in both grades
     - release_1_2.rst
   * - CI from a clean clone, both grades, after the patched copy's stamp fix
     - 82205f8
     - both
     - make ci passed in 16 min 16 s, alone; the patched copy written once
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release_1_2.rst
