Release 1.2
===========

Release 1.2 is commit a76f747. It holds both speed grades: the 1.0 GHz grade,
which is release 1.1 as built (the ECO on release 1.0's layouts), and the
1.25 GHz grade, built afresh from the release 1.1 RTL at a 0.8 ns core clock
with release 1.1's outline, pins and pin order (``runs/fast_grade.rst``).

The release run built that commit from a clean clone of the repository, with
``build/`` a link to an empty folder, on a machine of 15 threads (layout on 8
threads for the tile and 4 for the top, synthesis on 4, the sign-off of each
tile with ``-j 8`` and of each block with ``-j 12``). The clone stood where
the locked files are found, so every run's ``lock`` check compared them. It
ran:

1. ``make signoff SIGNOFF_FLAGS=--release``: the layouts of release 1.1
   (release 1.0 of both levels from RTL to GDS, the resynthesis of the patched
   RTL, the ECO of both levels) and of the 1.25 GHz grade side by side; the
   whole sign-off of ``signoff/fcu_tile_eco.toml``, ``fcu_top_eco.toml``,
   ``fcu_tile_fast.toml`` and ``fcu_top_fast.toml``, one after the other;
   release 1.1's own checks (``make eco-checks-tile eco-checks-top eco-checks
   eco-checks-bad``) beside the grade's two sign-offs; then the grade's own
   checks (``make fast-checks-tile fast-checks-top fast-checks
   fast-checks-bad``).
2. ``make views-1.1`` beside the first sign-off, once the layouts were built,
   and ``make views`` beside the grade's own checks, once the grade's
   sign-offs (whose IR maps the grade's views draw) had ended.

The four whole sign-offs of ``make signoff`` were run with ``--release``, so
they are the release runs: each is a whole run with the release bars, nothing
open, and its ``record`` check comparing the run's figures with
``runs/signoff.csv``. Release 1.1's and release 1.0's run had a whole
``--record`` run first and then a ``--release`` run on the same build; here
the rows of ``runs/signoff.csv`` were already written by whole ``--record``
runs: those of the ECO configurations by the release 1.1 run (commit 19a8a30),
those of the grade by the development build (tile at commit 8c5db0f, block at
commit 625271e). Running the four whole sign-offs once instead of twice fits
the release run into one working session (about 3.5 hours of whole sign-off
instead of about 7). ``runs/signoff.csv`` is therefore the same file at the
release commit and after it.

Before the sign-offs, the clone's layouts were compared with those that the
records came from: every final DEF of release 1.0 and 1.1 has the checksum
recorded for the release 1.1 build, and the grade's final DEFs, SPEFs and
netlists and the tile's Liberty views equal the development build's byte for
byte.

Since the grade's records were written (commits 8c5db0f and 625271e), the
commits up to the release commit changed the activity replay's cell models
(read by the views only), records, documents, CI, and the ``make signoff``
recipe, which now runs release 1.1's own checks beside the grade's two
sign-offs (they read release 1.1's sign-off runs, which have ended by then)
instead of after them. Later commits change CI, the records and documents,
and the content stamp of the patched RTL copy (commit 82205f8, below), which
writes the same copy; none of them changes a file that a flow, view or
sign-off step reads.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
     - Result
   * - layouts of both grades side by side (``make -j 2 layouts-1.1
       layouts-fast``)
     - 17:51:37
     - 7 min 16 s
     - see the next rows
   * - release 1.0 tile, synthesis to views
     - 17:51:37
     - 1 min 35 s
     - synthesis 5 s, floorplan 1 s, global placement 5 s, detailed
       placement 2 s, clock tree 26 s, routing 17 s, final 20 s, views 14 s
   * - release 1.0 top, floorplan to final with the tiles merged
     - 17:53:13
     - 4 min 6 s
     - floorplan 10 s, placement 12 s, clock tree 34 s, routing 2 min 45 s,
       final 24 s
   * - release 1.1: patched RTL's synthesis, tile ECO and views, block ECO
       and final
     - 17:57:20
     - 1 min 33 s
     - 250 and 14 cells added, as in release 1.1
   * - 1.25 GHz tile, synthesis to views
     - 17:51:37
     - 1 min 55 s
     - synthesis 5 s, floorplan 1 s, global placement 6 s, detailed
       placement 2 s, clock tree 27 s, routing 29 s, final 19 s, views 22 s
   * - 1.25 GHz block, floorplan to final with the tiles merged
     - 17:53:32
     - 4 min 31 s
     - floorplan 10 s, placement 15 s, clock tree 38 s, routing 2 min 43 s,
       timing ECO 15 s, final 32 s
   * - ``signoff run signoff/fcu_tile_eco.toml --release``
     - 17:58:56
     - 22 min 11 s
     - SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among them
   * - ``make views-1.1``, beside it
     - 18:09:11
     - 20 min 50 s
     - 23 files in ``build/views``; the workload replayed on the final
       netlists over 21,610 core cycles with no mismatch
   * - ``signoff run signoff/fcu_top_eco.toml --release``
     - 18:21:07
     - 80 min 39 s
     - SIGNOFF PASS, 31 checks passed, ``lock``, ``levels`` and ``record``
       among them
   * - CI of commit 37e5d4e in another clone, beside it
     - 18:49:47
     - 16 min 52 s
     - passed
   * - ``signoff run signoff/fcu_tile_fast.toml --release``
     - 19:41:46
     - 21 min 8 s
     - SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among them
   * - release 1.1's own checks, beside the grade's sign-offs
     - 19:41:46
     - 41 min 4 s
     - all pass; each bad case fails as it must
   * - ``signoff run signoff/fcu_top_fast.toml --release``
     - 20:02:54
     - 75 min 17 s
     - SIGNOFF PASS, 31 checks passed, ``lock``, ``levels`` and ``record``
       among them
   * - the grade's own checks
     - 21:18:11
     - 46 min 42 s
     - all pass; each bad case fails as it must
   * - ``make views``, beside them
     - 21:31:54
     - 25 min 16 s
     - release 1.1's 23 files found up to date; the grade's 27 files in
       ``build/views_fast`` (the released set and four IR maps), both LEFs
       equal to release 1.1's; the workload replayed at 0.8 ns over 21,704
       core cycles with no mismatch
   * - ``make signoff`` in all
     - 17:51:37
     - 4 h 13 min 16 s
     - exit 0, "every level and check passed"

The wall times of steps that ran beside others include that sharing of the
15 threads; the block's ``--release`` run of the 1.0 GHz grade shared the
machine with the CI run for 17 minutes and took 80 minutes 39 seconds,
against 73 minutes 32 seconds for its ``--release`` run in the release 1.1
run. The summary lines of each ``--release`` run are in
``runs/release_1_2_signoff.txt``.

Figures
-------

Every figure of the four ``--release`` runs lies within the ``record``
check's bounds of ``runs/signoff.csv``, and each equals the recorded figure
to the digits the file keeps (compared row by row, 70 rows):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fcu_tile_eco``
     - ``fcu_top_eco``
     - ``fcu_tile_fast``
     - ``fcu_top_fast``
   * - Period
     - 1.0 ns
     - 1.0 ns
     - 0.8 ns
     - 0.8 ns
   * - Setup slack (SS), hold slack (FF)
     - +112.1, +7.0 ps
     - +92.9, +4.9 ps
     - +11.5, +8.0 ps
     - +33.8, +4.3 ps
   * - Power at the workload, TT
     - 16.84 mW
     - 153.29 mW
     - 20.70 mW
     - 187.95 mW
   * - Static IR drop, worst rail
     - 0.220%
     - 1.306%
     - 0.267%
     - 1.603%
   * - Cells placed; cell area
     - 31,785; 4,647.0 um2
     - 37,907; 4,468.6 um2
     - 32,100; 4,666.8 um2
     - 35,267; 4,256.2 um2
   * - Die area
     - 8,120.48 um2
     - 84,402.1 um2
     - 8,120.48 um2
     - 84,402.1 um2

The own checks gave the figures of the records as well. Release 1.1: flat
setup +100.6 ps (SS), hold +2.6 ps (FF); scan enable in shift, flat,
+5,082.0 ps and +17.7 ps; clocks tile 168.6 and 25.9 ps, top pins 190.3 and
5.0 ps, flat 410.9 and 87.1 ps; SLVT 0.4%, 8.0% and 1.3% flat; IR at each
tile instance VDD 1.62% to 1.91%, VSS 0.90% to 1.58%. The 1.25 GHz grade: flat
setup +35.5 ps, hold +6.1 ps (functional); scan enable in shift, flat,
+5,047.3 ps and +1.9 ps; clocks tile 170.8 and 26.5 ps, top pins 190.9 and
3.4 ps, flat 383.5 and 58.0 ps; SLVT 4.5%, 14.3% and 5.7% flat; IR at each
tile instance VDD 1.99% to 2.34%, VSS 1.15% to 1.98%. Every chain of both
grades shifts as loaded (16 tile chains of 5,143 flops, 17 block chains of
44,857), and the four-state reset check passes at both levels.

Seen in the logs
----------------

- ``make views`` applied the patches to the copy of the RTL under
  ``build/eco/src`` a second time, while the grade's own checks ran beside
  it. The grade's activity rule runs in a sub-make whose ``TOP_RTL`` names
  the patched copy, so the copy's content stamp, which hashes ``TOP_RTL``,
  reads as changed there. The files written are the same; a step that read
  the copy in the second that it was being written could have failed. None
  did: the own checks passed. Commit 82205f8 hashes the released sources
  by a list of their own, so that the stamp reads the same in every sub-make;
  in a scratch copy the old stamp rewrote the copy under the grade's
  ``TOP_RTL`` and the new one did not.
  ``make ci`` at that commit, from a clean clone with an empty ``HOME``,
  passed in 16 minutes 16 seconds and wrote the copy once.
- The clone's first ``make views-1.1`` and the tile's ``--release`` run
  overlapped for 12 minutes, as the release 1.1 run's views and sign-off
  did.

