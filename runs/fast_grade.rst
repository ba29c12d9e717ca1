The 1.25 GHz grade
==================

The 1.25 GHz grade builds both levels afresh from the release 1.1 RTL (the
released RTL with ``eco/rtl.patch``) at a 0.8 ns core clock, with release
1.1's outline, pins and pin order (Champagne-FCU specification, section
1.25 GHz grade). Its constraints are ``constraints/fcu_tile_fast.*.sdc`` and
``constraints/fcu_top_fast.*.sdc``, its settings ``flow/fcu_tile/fast.tcl`` and
``flow/fcu_top/fast.tcl`` (sourced after each level's released settings), its
make rules ``flow/fast.mk`` (``make fast-TARGET`` runs a released rule with the
grade's sources, constraints and folders) and its sign-off configurations
``signoff/fcu_tile_fast.toml`` and ``signoff/fcu_top_fast.toml``. Everything
is built under ``build/fast``. Slack is at SS for setup and at FF for hold,
in functional mode, unless a line says otherwise; "flow" marks the layout
flow's own timing, and "sign-off" the sign-off command's.

Starting point
--------------

Release 1.1's final layouts timed at SS with its own 1.0 ns constraints
(``make paths-1.1``, worst path of each group):

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Slack at 1.0 ns
     - Worst path
   * - tile
     - register to register
     - +150.3 ps
     - ``u_lookup.request_group[13]`` to ``u_lookup.g_column[4].bits[2]``
       (the lookup columns)
   * - tile
     - inject transmit data
     - +152.9 ps
     - the reset register to ``g_link[14].u_link.tx_data[20]``
   * - tile
     - ``tx_ready`` to the transmit data
     - +126.1 ps
     - ``tx_ready[7]`` to ``g_link[7].u_link.tx_data[19]`` (440 ps budget)
   * - tile
     - ``fs_*`` to the inject slot gates
     - +110.8 ps
     - ``fs_sop`` to ``g_slot[12].u_gate`` (500 ps budget)
   * - tile
     - lookup outputs
     - +218.0 ps
     - ``u_lookup.lk_rsp_mask[31]`` to ``lk_rsp_mask[31]`` (540 ps budget)
   * - block
     - counters
     - +100.6 ps
     - carry of ``u_station_6/u_drop_counter.count`` (bit 0 to bit 31)
   * - block
     - sender
     - +108.4 ps
     - ``u_packer.select_a[14]`` to ``u_sender.u_segment_counter.count[31]``
   * - block
     - ``tx_ready`` feed-through
     - +93.0 ps
     - ``tx_ready[120]`` to ``u_tile_7/tx_ready[8]`` (400 ps budget)
   * - block
     - tile outputs to the block's ports
     - +139.3 ps
     - ``u_tile_3/lk_rsp_mask[40]`` to ``lk_rsp_mask[232]``

At 0.8 ns every register path loses 200 ps and every port path the 200 ps less
what its budget gives back, so the tile's lookup columns and inject data would
miss by about 50 ps, the block's counters by about 100 ps, and the
``tx_ready`` feed-through by about 27 ps in the block.

Boundary cost and tile budgets
------------------------------

``make boundary-1.1`` times every tile pin on release 1.1 twice, in the tile
alone with the tile's constraints and in the block with the tile's view, and
gives each interface's cost (outer edge) or the block's share of the cycle
(spine) from the two slacks on the same pin (``scripts/boundary_slack.tcl``,
``scripts/boundary_budgets.py``):

::

   interface    kind     figure  worst pin (tile slack, block slack)
   rx           edge       74.8  rx_data[34] (365.6, 330.8)
   tx_out       edge      156.1  tx_data[288] (362.2, 246.1)
   tx_ready     edge       81.8  tx_ready[3] (135.1, 93.3)
   qd           edge       74.5  qd_depth[441] (317.1, 282.6)
   lk_req       edge       74.3  lk_req_prio[5] (441.5, 407.2)
   lk_rsp       edge      194.8  lk_rsp_mask[40] (294.1, 139.3)
   st           spine     272.4  st_valid (309.4, 537.0)
   fs           spine     161.5  fs_data[20] (302.9, 641.4)
   cfg          spine     190.9  cfg_thr_data[1] (304.9, 614.0)
   rst          spine     167.9  rst_n (329.0, 661.1)
   scan_in      spine     639.6  scan_in[14] (328.8, 189.2)
   scan_out     spine     632.0  scan_out[4] (344.8, 212.8)

The tile's budgets are the block's plus each cost rounded up to the next 5 ps
(400, 480, 405, 440, 360 and 600 ps), and the spine budgets split the spare of
the 0.8 ns cycle between the two sides (specification, section 1.25 GHz
grade).

Attempts
--------

1. Tile, trial constraints with the review's 76 ps on every outer-edge
   interface and 400 ps on every spine port, before the measurement (not
   committed). Synthesis estimated +72.1 ps (``fs_valid`` to
   ``u_cell_inject.start_window``); placement with ideal clocks +53.9 ps
   (``tx_ready[3]`` through a 32-load ``OR5`` to ``tx_data[24]``); global
   route +27.5 ps, hold +7.2 ps; flow after routing +29.7 ps, hold +7.4 ps,
   0.7% SLVT. The timing-driven build at 0.8 ns closed the tile's register
   paths that the 1.0 GHz layout would miss by 50 ps, with no RTL change and
   little SLVT. What was left to settle was the budgets, which the
   measurement above then set.

2. Tile with the measured budgets (commit 5a41dea). Global placement -22.4 ps
   with ideal clocks, before the tree and the repair that follow it; after the
   tree +4.3 ps; global route
   +5.2 ps, hold +5.9 ps; flow after routing +1.3 ps, hold +5.9 ps. Sign-off:
   SIGNOFF PASS at +2.0 ps and hold +6.1 ps (28 checks, with ``--record``;
   a first whole run without ``--record`` failed only ``record``, as the grade
   had no row yet). The worst setup path was ``scan_in[10]`` to the scan input
   of ``u_status_builder.st_data[51]`` through a 77 ps hold buffer: the
   functional scan budget of 620 ps with the 0 ps minimum leaves the path a
   window that hold repair fills.

   Block on that tile, at 8 layout threads given on the command line rather
   than the make default of 4 (so not what make builds). Synthesis
   estimated +12.2 ps (``u_packer.select_c``); placement -4.0 ps
   (``u_station_7/segment_written[1]`` to ``u_packer.select_c[4]``: 200 ps of
   buffered wire from the far station and 14 levels of selection); after the
   tree +37.7 ps, whose skew on purpose moved the packer's launch; global route
   +20.8 ps, hold +5.7 ps; flow after routing +32.6 ps, hold +4.7 ps; insertion
   404.1 ps and block skew 75.9 ps at SS. The own checks passed, but flat hold
   read +1.2 ps at FF: ``qd_depth[4032]`` to ``u_tile_6/u_depth_compare.depth[192]``,
   whose register clocks 36 ps after the block's reference register (a
   register of ``u_tile_6`` at 209 ps). The tile alone had held that path to
   its 6 ps margin.

3. Tile with hold repaired to 9 ps and ``scan_in`` at 600 ps (commit 8c5db0f):
   the margin for flat timing, and the scan window narrowed by 20 ps, which
   the block's hop still meets (it took 446 ps in attempt 2, against the
   450 ps that 600 + 620 - 770 leave). A trial at 6 threads read +19.3 ps and
   hold +6.3 ps, and flat hold +3.6 ps with attempt 2's block. Built by make
   at 8 threads: synthesis +80.1 ps estimated; global placement -22.4 ps
   (``scan_out[5]``, whose chain is stitched after global placement, so its
   last flop can lie far from the pin); after the tree +11.0 ps, hold +9.0 ps; global route
   +8.9 ps, hold +9.1 ps; flow after routing +9.3 ps, hold +8.3 ps. Sign-off
   (whole, ``--record``): SIGNOFF PASS, 28 checks, setup +11.5 ps, hold
   +8.0 ps (``runs/fcu_tile_fast_signoff.txt``).

   Block on it at the make default of 4 threads: placement -26.8 ps
   (``u_packer.select_b[1]`` through the slot bus, ORed station by station
   along the spine, to ``u_sender.cell_slots[97]``); after the tree +44.0 ps,
   hold +6.0 ps; global route +6.0 ps, hold +6.0 ps; flow after routing
   +10.4 ps, but hold +3.4 ps at SS and +1.0 ps at FF, on scan hops inside
   ``u_station_5`` whose capture clock comes 45 ps after the launch. Cause:
   the route stage repairs hold after detailed routing on the extracted
   wires, but the timer keeps the global route's estimates until the
   extraction is read back as SPEF. On the estimates that repair found no
   endpoint under its 4 ps, padded 2,049 endpoints for coupling and
   variation, and left the real misses.

4. Block with its post-route hold repair on the extraction, read back as
   SPEF, to 6 ps (commit bb8e372; the released grade's route stage runs as
   before): the repair found 54 endpoints under 6 ps and inserted 134 hold
   buffers. Flow after routing +12.0 ps (``tx_ready[66]`` into
   ``u_tile_4``), hold +12.4 ps at SS and +6.0 ps at FF; insertion 405.9 ps
   and block skew 85.9 ps at SS. Its whole sign-off failed two checks and
   was stopped after 20 minutes, with both causes found:

   - ``slack``: hold in shift mode -1.0 ps at FF and -0.1 ps at TT, from
     ``scan_en`` to ``u_reg_reset_sync.stage[0]/SE``. The flow frees
     ``scan_en`` against ``core_clk`` alone, and the functional constraints'
     hold false path from ``core_clk`` to ``reg_clk`` then hides its hold
     into the 74 ``reg_clk`` registers, which the shift constraints time
     against ``reg_clk`` too. Fix (commit 5b06868): a scripted timing ECO
     stage on the routed block (``flow/fcu_top/timing_eco.tcl``, on the steps
     of ``flow/lib/eco.tcl``) that times the shift constraints on the
     extracted wires and puts one delay cell in front of each register pin
     under 5 ps, every other cell locked, then routes the changed nets.
   - ``frozen``: 88 pins of the west edge (register port, resets, scan) and
     the order of 89 differed from release 1.1. The floorplan places them
     with ``place_pins`` by the netlist, which the grade synthesizes afresh.
     Fix (commit b3510b7): the grade's floorplan draws them as release 1.1's
     final DEF has them (``scripts/west_pins.py`` writes
     ``flow/fcu_top/fast_west_pins.tcl``); all 14,908 pins of the floorplan
     then equal release 1.1's.

5. Block with both fixes: placement -40.4 ps (``u_packer.select_c[0]`` to
   ``u_sender.cell_slots[190]``, the slot bus again); flow after routing
   +24.8 ps, hold +6.5 ps; the ECO stage found no pin under 5 ps. Its whole
   sign-off passed ``frozen`` and failed ``crossings`` and was stopped after
   4 minutes: chain 5 ended on ``u_core_reset_sync.stage[1]``, the middle
   stage of three, which may feed only the next stage. The stitching kept
   only the first stage of a synchronizer off a chain's end. Fix (commit
   625271e): it keeps every stage that feeds another one off it.

6. Block as built by make at commit 625271e: placement -40.4 ps; after the
   tree +41.1 ps, hold +6.1 ps; global route +15.5 ps, hold +2.5 ps; the
   post-route repair on the extraction found 8 endpoints under 6 ps and
   inserted 41 buffers; flow after routing +35.3 ps, hold +12.4 ps at SS and
   +6.2 ps at FF; insertion 383.6 ps, block skew 63.5 ps and tile pin spread
   3.4 ps at SS. The timing ECO stage found ``u_reg_reset_sync.stage[0]/SE``
   at +4.1 ps in shift at FF and padded it to +20.3 ps with one delay cell.
   Chain 5 now ends on ``u_core_reset_sync.stage[2]``, the last stage.

The tile needed no ECO: no violation was left after its routing.

No RTL change was made: both levels closed from the release 1.1 RTL as it is,
and the placed tile netlist is proved equal to it (``make fast-equiv-tile``,
verdict EQUIVALENT).

The grade at sign-off
---------------------

Both configurations were run whole with ``--record`` on the development
build, one after the other: the tile at commit 8c5db0f (its layout has not
changed since), the block at commit 625271e. Each gave SIGNOFF PASS
(``runs/fcu_tile_fast_signoff.txt``, ``runs/fcu_top_fast_signoff.txt``), and
their figures are the grade's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Block
   * - checks passed
     - 28 (20 min 13 s)
     - 30 (93 min 22 s, most of it the timing audit)
   * - setup slack, SS (functional)
     - +11.5 ps
     - +33.8 ps (``tx_ready[50]`` into ``u_tile_3``)
   * - hold slack, FF
     - +8.0 ps
     - +4.3 ps
   * - shift setup, SS
     - +6,008.3 ps
     - +478.3 ps (register port crossings, bounded by 800 ps)
   * - clock latency and skew (sign-off's figures)
     - 159.5 and 25.8 ps
     - 366.9 and 41.8 ps, the block's own registers
   * - power at the workload, TT, 0.8 ns
     - 20.70 mW
     - 187.95 mW (165.56 mW in the tiles)
   * - static IR, VDD and VSS
     - 0.267% and 0.19% (limit 0.4%)
     - 1.60% and 1.57% (limit 2.0%)
   * - frozen against release 1.1
     - ports, pins, pin order, outline kept
     - ports, pins, pin order, outline kept
   * - cells
     - 25,893 synthesized, 32,100 placed, 4,666.8 um2, 59.9%
     - 15,263 synthesized, 35,267 placed, 4,256.2 um2; 222,262 in all levels
   * - DRC, router
     - 0, 0
     - 0, 0

The own checks on the grade's layouts (``make fast-checks-tile
fast-checks-top fast-checks fast-checks-bad``) all passed, each bad case
failing as it must:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 16 tile chains (322 and 321 flops) and 17 block chains (2,804, 2,795
       and 74 flops) shift as loaded
   * - four-state reset
     - no control output unknown after reset, tile and block
   * - flat timing, functional
     - setup +35.5 ps at SS, hold +6.1 ps at FF (release 1.1: +100.6 and
       +2.6 ps)
   * - flat timing, shift
     - setup +465.7 ps at SS, hold +1.9 ps at FF (the scan enable into
       ``u_station_0/status_data[11]``); scan enable setup +5,047.3 ps at
       SS, at all 45,513 enable pins
   * - clock, SS
     - tile 144.3 to 170.8 ps, skew 26.5 ps; tile pins 187.4 to 190.9 ps
       (spread 3.4 ps); flat registers 325.5 to 383.5 ps, skew 58.0 ps
   * - Vt share
     - SLVT 4.5% in the tile, 14.3% in the top, 5.7% flat
   * - IR at each tile instance, 1.25 times the power
     - VDD 1.99% to 2.34%, VSS 1.15% to 1.98% (limit 3%)
   * - top floorplan
     - PASS

``make views-fast`` wrote 27 files under ``build/views_fast``: the released
set of both levels and the four IR maps. The activity replay compared 21,704
core cycles of the workload at 0.8 ns with no mismatch, over 0 to 17,401.6 ns.
Both LEF views equal release 1.1's byte for byte (the block's compared with
release 1.1's LEF written by the same rule).

``make ci`` from clean clones with an empty ``HOME``, both grades' steps
included, passed every time: at commit 8f0eee8 beside the block's sign-off in
31 minutes 44 seconds; at commit 9fc7813, alone, in 28 minutes 49 seconds; and
at commit 52cdde7, which runs the mutants beside the layout steps instead of
before them, alone, in 25 minutes 27 seconds, still over the aim of 20.
Commit 37e5d4e starts the grade's steps and the bench with the mutants
beside the release 1.1 steps as soon as the patched sources are written; it
passed in 16 minutes 52 seconds, beside the release 1.2 run's block sign-off
(``release_1_2.rst``).


Paths after
-----------

The same groups on the grade's final layouts at 0.8 ns (``make paths-fast``,
tile of attempt 3, block of attempt 6):

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Slack at 0.8 ns
     - Worst path
   * - tile
     - register to register
     - +93.2 ps
     - ``u_cell_inject.wrote_slot[2]`` to ``g_link[15].u_link.tx_data[23]``
       (inject transmit data)
   * - tile
     - lookup columns
     - +99.8 ps
     - ``u_lookup.request_group[20]`` to ``u_lookup.g_column[3].bits[3]``
   * - tile
     - ``tx_ready`` to the transmit data
     - +20.5 ps
     - ``tx_ready[2]`` to ``g_link[2].u_link.tx_data[2]`` (405 ps budget)
   * - tile
     - ``fs_*`` to the inject slot gates
     - +69.4 ps
     - ``fs_valid`` to ``g_slot[0].u_gate`` (285 ps budget)
   * - tile
     - lookup outputs
     - +48.3 ps
     - ``u_lookup.lk_rsp_mask[15]`` to ``lk_rsp_mask[15]`` (600 ps budget)
   * - tile
     - inputs to registers
     - +10.8 ps
     - ``scan_in[10]`` to ``u_status_builder.st_data[51]`` (600 ps budget)
   * - block
     - counters
     - +35.5 ps
     - ``u_station_6/drop_step[0]`` into the carry of
       ``u_station_6/u_drop_counter.count[31]``
   * - block
     - packer
     - +43.1 ps
     - ``u_sender.beat_index[2]`` to ``u_packer.select_c[3]``
   * - block
     - sender
     - +65.3 ps
     - ``u_packer.select_b[6]`` to ``u_sender.u_segment_counter.count[23]``
   * - block
     - ``tx_ready`` feed-through
     - +34.0 ps
     - ``tx_ready[50]`` to ``u_tile_3/tx_ready[2]`` (320 ps budget)
   * - block
     - tile outputs to the block's ports
     - +225.4 ps
     - ``u_tile_5/tx_data[48]`` to ``tx_data[2608]``

The sta sessions of ``make paths-fast`` read the kit's Liberty and the flow's
SPEF, so their figures differ by some picoseconds from the sign-off's
(+11.5 ps for the tile, against +10.8 ps here).

The boundary cost on the grade's final layouts (``make boundary-fast``):

::

   interface    kind     figure  worst pin (tile slack, block slack)
   rx           edge       73.5  rx_data[104] (203.8, 210.3)
   tx_out       edge        6.7  tx_data[505] (104.1, 257.4)
   tx_ready     edge       83.4  tx_ready[0] (53.0, 54.6)
   qd           edge       72.6  qd_depth[81] (165.8, 173.2)
   lk_req       edge       71.6  lk_req_valid[1] (257.0, 265.4)
   lk_rsp       edge        4.5  lk_rsp_mask[20] (58.1, 253.6)
   st           spine     273.0  st_valid (194.5, 361.5)
   fs           spine     150.9  fs_data[20] (308.7, 442.8)
   cfg          spine     146.3  cfg_thr_data[3] (199.8, 453.5)
   rst          spine     156.9  rst_n (187.7, 430.8)
   scan_in      spine     558.8  scan_in[15] (32.5, 73.7)
   scan_out     spine     534.8  scan_out[0] (52.4, 137.6)

Every outer-edge cost lies inside what the tile's budget holds, ``tx_ready``
nearest (83.4 of 85 ps), and every block-side share inside its spine budget.
On the block of attempt 3, ``tx_ready`` had cost 86.0 ps, 1.0 ps over, so the
5 ps of rounding in the tile's budgets is about the spread of this cost from
one block layout to the next. The outputs cost far less on the grade's block
than on release 1.1 (6.7 and 4.5 ps against 156.1 and 194.8 ps), while the
inputs cost the same; the two blocks' output paths were not compared pin by
pin, so the cause is not known.

What failed on the way
----------------------

- A whole tile run without ``--record`` failed ``record``: the grade had no
  row in ``runs/signoff.csv``. The runs that count were made with
  ``--record``.
- The first block was built with 8 layout threads given by hand, and make's
  default is 4. The layouts differ with the thread count (placement -4.0 ps
  against -26.8 ps), so every later block was built by make at its default.
- The post-route hold repair of the block on estimates (attempt 3), the
  hold of ``scan_en`` into a ``reg_clk`` register and the moved west-edge
  pins (attempt 4), and a scan chain that ended on a synchronizer's middle
  stage (attempt 5). A whole run of attempt 4's block after the timing ECO
  stage, before the pin fix, failed ``frozen`` again and was stopped after
  5 minutes.
- ``make views-fast`` first stopped in the activity replay: the grade's block
  uses ``ICGx8DC``, a clock gate size that the replay's cell models left out.
  They now model every LVT size of the kit's clock gate (commit 8f0eee8).
- The flow's changes to shared scripts (the timing ECO stage, the final
  stage's start, the route stage's extraction switch, the floorplan's pin
  file) were checked against release 1.1 by rebuilding it: every DEF of
  release 1.0 and 1.1 compared equal. The ECO'd block's GDS, streamed again,
  differs from the earlier one in its bytes; two streams of the same database
  differ at byte 20, the stream's date, and ``strmcmp`` found their layouts
  equal. The old GDS was not kept, so it was not compared with ``strmcmp``.
