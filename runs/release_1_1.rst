Release 1.1
===========

Release 1.1 is commit 6f4a04b. The release run built commit 19a8a30
from a clean clone of the repository, with ``build/`` a link to an empty
folder, on a machine of 15 threads (layout on 8, synthesis on 4, the sign-off
of the tile with ``-j 8`` and of the top with ``-j 12``). It ran, in order:

1. ``make signoff SIGNOFF_FLAGS=--record``: release 1.0 of both levels from
   RTL to GDS, the resynthesis of the patched RTL, the ECO of the tile and its
   views, the ECO of the block, the whole sign-off of
   ``signoff/fcu_tile_eco.toml`` and then of ``signoff/fcu_top_eco.toml``
   (each writing its rows of ``runs/signoff.csv``), then
   ``make eco-checks-tile eco-checks-top eco-checks eco-checks-bad``.
2. ``make views``, started once the layouts were built, beside the top's
   whole sign-off.
3. ``signoff run signoff/fcu_tile_eco.toml --release``, then
   ``signoff run signoff/fcu_top_eco.toml --release``, at the release commit
   on the same build.

Steps overlapped where no two whole sign-offs met: the views ran beside the
top's whole sign-off, and the tile's ``--release`` run beside the own checks,
so the wall times of those steps include some sharing of the cores.

The ``--release`` runs used a second clone of the release commit whose
``build/`` links to the same build folder. The release commit differs from
19a8a30 in ``runs/signoff.csv``, the documents, the ECO picture and the form
of the ``make signoff`` recipe (its sign-off runs on lines of their own, so
that ``make -n`` starts none), none of which a flow, view or sign-off stage
reads. Make in that clone found the content stamp of every stage of both
levels, release 1.0 and the ECO, equal to the one that the build holds.
The first clone had no locked files beside it when the tile's whole sign-off
ran, so its ``lock`` check was not applicable there; the top's whole run and
both ``--release`` runs compared the lock and passed it.

Wall times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Wall time
     - Result
   * - release 1.0 tile, synthesis to final and views
     - 00:58:46
     - 1 min 49 s
     - 26,058 cells synthesized; floorplan 1 s, global placement 7 s,
       detailed placement 2 s, clock tree 31 s, routing 21 s, final 2 s
   * - release 1.0 top, synthesis to final with the tiles merged
     - 01:00:35
     - 4 min 13 s
     - 15,062 cells synthesized
   * - patched RTL and its synthesis at both levels
     - 01:04:48
     - 8 s
     - 26,236 and 15,114 cells
   * - tile ECO, final stage, picture and views
     - 01:04:56
     - 55 s
     - 250 cells added, router violations 0
   * - block ECO and final stage
     - 01:05:51
     - 47 s
     - 14 cells added, router violations 0
   * - tile ECO whole sign-off ``--record``
     - 01:06:39
     - 21 min 43 s
     - SIGNOFF PASS, 27 checks passed, ``lock`` not applicable
   * - top ECO whole sign-off ``--record``
     - 01:28:28
     - 70 min 16 s
     - SIGNOFF PASS, 30 checks passed, ``lock`` and ``levels`` among them
   * - ``make views``
     - 01:36:19
     - 18 min 21 s
     - 23 files; the workload replayed on the final netlists over 21,610
       core cycles with no mismatch
   * - own checks
     - 02:38:44
     - 43 min 47 s
     - all pass; each bad case fails as it must
   * - ``make signoff`` in all
     - 00:58:46
     - 2 h 23 min 45 s
     - exit 0
   * - tile ECO ``--release``
     - 02:42:35
     - 20 min 7 s
     - SIGNOFF PASS, 29 checks passed, ``record`` among them, nothing open
   * - top ECO ``--release``
     - 03:02:42
     - 73 min 32 s
     - SIGNOFF PASS, 31 checks passed, ``lock``, ``levels`` and ``record``
       among them, nothing open

Every figure of both ``--release`` runs equals the one that the whole run
recorded in ``runs/signoff.csv`` (their ``record`` checks passed). The
summary lines of each are in ``runs/fcu_tile_eco_signoff.txt`` and
``runs/fcu_top_eco_signoff.txt``.

A CI run of commit f74fdab from a clean clone with an empty ``HOME`` ran
beside the top's ``--release`` run, from 03:36 to 04:00, and passed in
23 minutes 43 seconds.

Later commits change only the records and documents (``runs/``, ``doc/`` and
the README), none of the files that the flows, views or sign-off read.
