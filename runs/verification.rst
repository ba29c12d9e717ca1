Bench, coverage and mutants
===========================

Runs: ``signoff run --only lock,design,bench``, ``--only coverage`` and
``--only mutants`` at both levels (8 cores for the mutants), at commits
af23f07 (first bench), 1828e1b (first mutant run) and the commit that added
the ageing and threshold phases.

The bench has eleven runs and takes 26.5 s together at the top (29.5 s
through the tile's configuration, which tests ``dut.u_tile_0`` where it
stands). Every run passes. The figures the locked goals read:

.. code-block:: text

   FIGURE cell_interval_cycles 8
   FIGURE rx_beats_per_cycle 128.00
   FIGURE depth_to_cell_cycles 16
   FIGURE beat_to_lookup_cycles 4
   FIGURE lookup_cycles 2

After earlier stalls, the worst depth-to-cell latency of a ready link was
exactly 20 edges, the bound of the transmit start rule. In the refresh run a
peer that missed the only change of segment 9 under full change load was
correct again after at most 158 edges, within the 17-cell refresh bound plus
the pipeline.

.. list-table:: Mutants
   :header-rows: 1

   * - Run
     - All drawn (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - Top, first
     - 25 of 30, FAIL
     - 20 of 20
     - packer round robin, mask entry age bit, drop counter bit 18, age
       interval bit 13, stream beat count
   * - Top, after the bench's first additions
     - 27 of 30
     - 20 of 20
     - drop counter bit 18, age interval bit 13, stream beat count
   * - Top, with the 8192-cycle interval test
     - 28 of 30 (556 s)
     - 20 of 20
     - drop counter bit 18, stream beat count
   * - Tile
     - 30 of 30 (229 s)
     - 19 of 20
     - stream write enable in a cycle without a stream beat

The remaining survivors are weaknesses of the bench, not proved equivalences:

- Bit 18 of a 32-bit drop counter needs 2^18 drops. A tile drops at most two
  cells a cycle, so that takes at least 131,072 cycles, beyond the bench's
  time budget.
- The stream beat count's guard against a ninth beat without ``fs_sop``, and
  the store's write enable in a cycle without a stream beat, act only on a
  stream that the top never sends (it sends whole cells of eight consecutive
  beats). The interface leaves such a stream undefined, so no test at the
  block's ports can reach or judge them.

Coverage is 100% of lines (506 at the top, 227 at the tile) and of branches
(187 and 78), with no exclusion. Before the threshold and invalidation phases
were run through the tile's configuration it was 96.5% of lines and 93.6% of
branches there.

Checks seen to fail: a model that answers a lookup one edge late, allows the
start rule one edge longer, forgets the inverted check of an invalidated cell,
misses a check mismatch in the error count, or bounds the peer's staleness at
64 edges fails its run; so do RTL copies with the refresh and withdraw codes
swapped, the cell check not inverted, or a threshold reset value of 513.

Packing rules and register windows held to the interface
--------------------------------------------------------

Runs: ``--only lock,design,bench``, ``--only coverage`` and ``--only mutants``
(4 jobs) at both levels, on the bench of commit 54c0f9e. The mutant
runs before the change used cce42da as committed.

The model used to run 320 packers, one for each combination of four tie
rules, a lead of 1 to 10 edges, a value lead of 0 or 1, the refresh slot
moving the round-robin pointer or not and two pointer starts, and kept every
one that the reference link did not contradict. It also took the summary from
any bitmap within 16 edges of the cell, a ``CONTROL`` write up to 24 edges
after ``reg_ack``, a ``BITMAP`` word up to 16 edges older than the request and
the first cell after reset at whatever edge the first reset showed. A design
with a pipeline stage before the packer or another tie rule passed every
packing check.

The Champagne-FCU interface now states each of these points once, and the
model checks that single reading. It runs one reference packer: the segment
other than the one sent last goes first, segment 0 after reset; a segment
sent on the spine at edge ``s`` goes in the first cell launched at ``s+7`` or
later; values and summary come from the pending flags' snapshot; the refresh
slot does not move the search, which starts at segment 0; the first cell
after reset is launched 11 edges after the core leaves reset. No point is
kept free. Fifteen other readings, each changing one point, still run, but
only to name the point in the message when a cell contradicts the reference.
While a ``CONTROL`` write may or may not have reached a cell boundary, the
reference packer is split into one copy for each value of the refresh bit,
and the cells decide between them.

The windows follow from the two-stage crossings of the register port (the
interface's section on the register port). An access executes no earlier than
the third ``core_clk`` edge after the ``reg_clk`` edge that samples the
request, and at least 8 edges before ``reg_ack`` rises. A control bit acts
from the next cell boundary, 5 edges before beat 0 on a ready link, so a cell
launched up to 7 edges after the sampling edge must show the old value and
one launched from 3 edges before ``reg_ack`` the new one. A ``BITMAP`` word
must match the segments sent between the sampling edge and 11 edges before
``reg_ack``, and the other registers their value between 2 edges after the
sampling edge and 9 before ``reg_ack``. The model runs 8 edges behind the
ports (4 before), so that the acknowledge is known when those cells are
judged. Under the simulator a request driven with a non-blocking assignment
at a ``reg_clk`` edge was already sampled at that edge, so the requester now
changes ``reg_req`` and its fields 0.4 ns after the edge, and the sampling
edge is unambiguous. The RTL executes 8 edges after the sampling edge and
raises ``reg_ack`` 12 edges after the execution (9 at least in the reset
runs), inside both bounds.

Every run passes at both levels (19.3 s of simulation together at the top,
26.7 s through the tile's configuration). Each run prints ``packing rules:
the interface's reading holds; other readings alive: none``. Coverage is
still 100% of lines and branches (506 and 187 at the top, 227 and 78 at the
tile).

.. list-table:: Mutants before and after
   :header-rows: 1

   * - Run
     - All drawn
     - Control logic
     - Survivors
   * - Top, cce42da
     - 28 of 30
     - 20 of 20
     - stream beat count guard, drop counter bit 18
   * - Top, bench of commit 54c0f9e (689 s)
     - 28 of 30
     - 20 of 20
     - the same two
   * - Tile, cce42da
     - 30 of 30
     - 19 of 20
     - stream write enable without a stream beat
   * - Tile, bench of commit 54c0f9e (270 s)
     - 30 of 30
     - 19 of 20
     - the same one

No new survivor appeared. The three survivors are the ones explained above:
bit 18 of a drop counter needs more drops than the bench's time allows, and
the other two act only on a stream that the top never sends.

Each new check was seen to fail. The faulty RTL was a copy in the build
folder, switched by a plusarg, and the faulty model a copy with one constant
or the reference reading changed. The bench of cce42da was run on the same
RTL copies.

.. list-table:: Checks seen failing
   :header-rows: 1
   :widths: 34 16 50

   * - Bad input
     - Bench of cce42da
     - This bench, first message
   * - Status builder starting with segment 1 after reset
     - passes
     - ``test=latency`` edge 58, cell contradicts the packing rules; fits
       the tie rule that starts with segment 1
   * - A register stage added on each station's spine input
     - fails only the latency figure (17 edges)
     - edge 60, beat 3 of the cell launched at edge 57; fits lead 8
   * - Round-robin search starting at segment 1
     - passes
     - edge 57, beat 0; fits the search starting at segment 1
   * - Summary sampled one edge later
     - passes
     - edge 800, summary 03, expected 00 from the boundary's bitmap
   * - Beat counter starting at 1
     - passes
     - edge 32, ``tx_valid`` before edge 33, the first launch after reset
   * - Control bits delayed 10 edges
     - passes ``test=registers``
     - edge 10337, the boundary at edge 10333 still sees broadcast enable 1
       after a write acknowledged at edge 10338
   * - ``BITMAP`` reads 10 edges stale
     - passes ``test=workload``
     - edge 1399, read of 0100 outside the segments sent at edges 1362 to
       1371
   * - Model with value lead 1, or with the refresh slot moving the pointer
     -
     - edge 58 or 65; the cell fits the interface's reading
   * - Model with the earliest execution 10 or 14 edges after the sampling
       edge, or the latest 13 before ``reg_ack``
     -
     - ``test=workload`` bitmap reads, and with 14 the cell after refresh
       is switched off in ``test=registers``

The RTL reads refresh enable in the cycle before the boundary, one edge
earlier than broadcast enable. Since the RTL raises ``reg_ack`` at least 9
edges after it executes a write, no cell at the ports can show the difference.
(That is wrong for a write executed at the edge before a boundary: see
Interface statements after release 1.2, below.)
The counter windows (16 and 24 edges) and the age tick window rest on delays
that the interface leaves to the implementation, and were not changed.

Release 1.1: link fault exclusion
---------------------------------

Runs: ``signoff run --only lock,design,bench``, ``--only coverage`` and
``--only mutants -j 8`` on ``signoff/fcu_top_eco.toml`` and
``signoff/fcu_tile_eco.toml``, on the patched RTL and the bench of commit
1774eba (``eco/tb.patch``, applied by ``make eco-sources``). The output
folders are ``build/signoff/eco_tb.bench``, ``eco_tb.tile.bench``,
``eco_tb.top.coverage``, ``eco_tb.tile.coverage``, ``eco_tb.top.mutants``
and ``eco_tb.tile.mutants``.

The model keeps a fault flag for each link. A stray beat, beat 0 of a type
other than 1 or 2, or a new start inside an open cell sets it. A type 1 cell
whose check matches clears it at the beat 7 that writes the peer summary.
A failed check is still an error event but leaves the flag alone, and a type 2
cell never clears it. The flag acts on the lookups at the same edge as the
summary, so a beat sampled at edge ``b`` is seen by a lookup sampled at
``b+2`` and not by one at ``b+1``. A core reset clears every flag. A register
port reset alone does not. Lookup mask bit ``l`` now also needs the flag of
link ``l`` clear, and the model expects ``ID`` to read ``0x4643_2002``.

The new run
~~~~~~~~~~~

``test=faults +seed=1`` stops the age ticks, refreshes every entry of every
link, and holds fixed lookups on the four ports of tiles 0 and 5 (each port
its own group and priority, with no queue congested). Every mask bit of those
ports then shows only the fault flag of its link. The run judges 6,440 such
bits itself, on top of the model's check of every lookup on every port.
The bench has twelve runs.

.. list-table:: Checks of test=faults
   :header-rows: 1
   :widths: 34 46 20

   * - Check
     - What it does
     - Finding
   * - stray beat, unknown type, new start inside an open cell
     - Each kind on all 16 links of both tiles. The lookup sampled at
       ``b+1`` still selects the link and the one at ``b+2`` excludes it.
     - E4
   * - matching type 1 cell
     - After each set, the lookup at ``b+1`` of the clearing beat 7 still
       excludes the link and the one at ``b+2`` selects it.
     - E4
   * - type 2 cell on a flagged link
     - A full reachability cell leaves the link excluded in the lookups
       sampled one to three edges after its beat 7.
     - E5
   * - failed check on a flagged link, and on a clear link
     - A type 1 cell with a wrong check neither clears nor sets the flag.
       ``ERROR_COUNT`` of each tile rises by 48 over 16 framing errors and
       32 failed checks.
     - E1
   * - busy peers
     - Four links of tile 0 receive what four links of tile 1 transmit while
       those stall long enough to invalidate cells. The lookups of tile 0
       must return ``ffff`` in every cycle, and ``ERROR_COUNT[0]`` must rise
       by the number of invalidated cells.
     - E1
   * - one edge
     - Stray beats on four links, unknown types on four and new starts on
       four, all sampled at one edge, with a clearing beat 7 on a thirteenth
       link at the same edge, in tiles 0 and 5. Each ``ERROR_COUNT`` rises
       by 12.
     - E4
   * - ``reg_rst_n`` alone
     - Four flagged links stay excluded through a register port reset and
       after it, and clear as usual afterwards.
     -
   * - ``rst_n`` in mid-traffic
     - Flags set on 16 links, random cells and depths on the other tiles,
       random ``tx_ready`` on every link, and stray beats sampled in the
       last three edges before the core enters reset. The lookup in the
       first cycle after the reset returns a zero mask. Once every entry is
       refreshed, all links are selected except one that took a stray beat
       at the first accepted edge.
     -
   * - ``ID``
     - Reads ``0x4643_2002`` at the start, after the register port reset
       and at the end.
     -

Until the core reset the run keeps ``AGE_INTERVAL`` at 0, and no clearing
cell comes with a reachability beat, so a flag whose register is clocked from
a clock gate loses its set and clear in the gate-level runs of the sign-off.
Those runs (E2) were not made here.

In the busy-peer check, source link 16 stalls 4 cycles at beat 6, which makes
it start the next cell at the last edge the start rule allows, 5 beats behind
the stream, and then stalls 12 cycles at beat 3 of that cell. Every one of
eight such cells was invalidated. An earlier form of the run used the 11
cycles of finding E1, and source link 16 invalidated no cell in eight rounds.
The link then loads its next beat at the edge at which the store overwrites
it, still takes the old beat, and the cell goes out with a valid check. The
12-cycle stall is the shortest that shows the finding. The four sources
invalidated 32 cells in all, and ``ERROR_COUNT[0]`` rose by exactly 32.

Changes to the released runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=registers`` and ``test=resets`` expect version 2 in ``ID``. In
``test=receive`` the stray-beat, unknown-type and new-start cases now end
with a matching status cell, so that the lookups show the mask table again
and the withdrawals of an unfinished reachability cell are still judged.
The flags that the other runs raise (stray beats in ``test=registers`` and
cells cut by the core resets of ``test=resets``) are judged by the model.
Nothing else changed, and the workload's figures are those of release 1.0.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Tile configuration
   * - bench, 12 runs
     - pass, 29.9 s (``test=faults`` alone 2.7 s)
     - pass, 25.9 s (``test=faults`` alone 1.8 s)
   * - coverage, lines
     - 100%, 514 of 514
     - 100%, 235 of 235
   * - coverage, branches
     - 100%, 191 of 191
     - 100%, 82 of 82
   * - mutants, all drawn
     - 28 of 30 (545 s)
     - 30 of 30 (205 s)
   * - mutants, control logic
     - 20 of 20
     - 19 of 20

The bench times are the sign-off's ``rtl_simulation_s``, taken while other
sign-off jobs kept the machine busy (load average about 10 on 15 cores). The
workload prints the figures of release 1.0:

.. code-block:: text

   FIGURE cell_interval_cycles 8
   FIGURE rx_beats_per_cycle 128.00
   FIGURE depth_to_cell_cycles 16
   FIGURE beat_to_lookup_cycles 4
   FIGURE lookup_cycles 2

The survivors are the three of release 1.0: bit 18 of a drop counter and the
stream beat count guard in the top's draw, and the store's write enable
without a stream beat in the tile's. Four of the tile's drawn mutants sit in
the fault logic (the flag term of a lookup bit, two in the stray-beat
condition and one in the error event). ``test=receive`` caught all four
first, and ``test=faults`` on its own fails on each of them.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

The patched bench was built with Verilator, outside the sign-off, on a
scratch copy of the release 1.0 RTL whose only change is version 2, so that it
has no fault flag. Eight runs pass and four fail:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - First message
   * - ``test=faults``
     - edge 841, stray beat, from the set edge: lookup port 0 sampled at
       edge 838 shows link 0 selected
   * - ``test=receive``
     - edge 777, lookup port 0: mask ``ffff``, expected ``dcdc`` (faulty
       links ``2323``)
   * - ``test=resets``, both seeds
     - edge 1046, a link that took a stray beat after the core reset is
       still selected

Four copies of the model, each with one rule changed, were run with
``test=faults`` on the patched RTL, and each failed: a failed check setting
the flag (first at edge 2339, the failed check on a clear link), beat 7 of a
type 2 cell clearing it (edge 1243), the flag acting one edge early (edge 839,
the first set) and the flag kept through a core reset (edge 4842, after the
reset).

The 1.25 GHz grade
------------------

The grade is built from the release 1.1 RTL and bench as they are, so the
bench, coverage and mutant results above stand for its RTL. Its whole sign-off
runs repeat them at the grade's 0.8 ns core clock (the bench takes the period
as ``+period_ns``) and add the gate-level runs on the grade's own netlists:

.. list-table::
   :header-rows: 1

   * - Check
     - Tile (``signoff/fcu_tile_fast.toml``)
     - Block (``signoff/fcu_top_fast.toml``)
   * - bench: 12 runs at 0.8 ns, figures 8, 128, 16, 4, 2
     - PASS (15 items)
     - PASS (16 items)
   * - coverage: lines and branches
     - PASS, 100% and 100%
     - PASS
   * - mutants: 30 drawn and 20 in control logic
     - PASS, 100% and 95%
     - PASS; survivors 5 (``fcu_cell_inject.sv`` line 38, ``stored != 4'd8``
       stuck at 1) and 16 (bit 18 of a drop counter's reset value stuck at
       0), as in release 1.1
   * - gatesim: every run on the synthesized and the final netlist, from
       random starts and from all ones
     - PASS (24 items)
     - PASS (24 items)

The own gate-level checks ran on the grade's final netlists
(``make fast-checks-tile fast-checks-top``): every tile chain (322 and 321
flops) and every block chain (2,804, 2,795 and 74 flops) shifts as loaded, and
no control output of either level is unknown after reset. The placed tile
netlist is proved equal to the release 1.1 RTL (``make fast-equiv-tile``,
verdict EQUIVALENT). The sign-off's own rtl check of the tile passes with 4 of
16,117 compare points (bits of two event counters) resting on 20,000 random
cycles rather than a proof, as it reports.

Weaknesses of the grade, besides those above: the thinnest margins are the
flat hold of the scan enable in shift mode at FF, +1.9 ps into
``u_station_0/status_data[11]`` (+9.9 ps at the block with the tiles as
views), and the tile's setup on ``scan_in`` and ``tx_ready`` (+10.8 and
+20.5 ps in ``make paths-fast``). The timing ECO stage of the block times
the block with the tiles as views, so it does not see the flat reading.

The release 1.2 run (``runs/release_1_2.rst``) repeated every check of this
section from a clean clone: the bench, coverage, mutants and gate-level runs
in the ``--release`` sign-off of both grade configurations, and the own
gate-level checks in ``make fast-checks-tile fast-checks-top``; every one
passed, and the ``record`` check held the bench's figures to those recorded.

Interface statements after release 1.2
--------------------------------------

Read: the RTL of release 1.1, which both grades build (``rtl/`` with
``eco/rtl.patch``), followed stage by stage from the register or port
concerned to the port where the effect shows, and the model of the patched
bench. Run: ``make bench`` at commit d0c3941 (``--only
lock,design,bench,coverage`` of ``signoff/fcu_tile_eco.toml`` and
``fcu_top_eco.toml``, 4 min 44 s together), whose RTL and bench are those of
release 1.2: both PASS, 15 and 16 bench items, coverage passing. No RTL,
constraint, flow or layout changed. The Champagne-FCU interface was corrected
in one statement and completed in nine points; each added statement is what
the RTL does, as read here. None of them was simulated at its exact edge
beyond what the bench below checks.

Corrected, refresh enable. The interface had both control bits act from the
first cell boundary after the write's executing edge. The packer registers
its slot choice, the refresh slot included, at the edge before the boundary
(beat index 6 of the sender's beat counter), from refresh enable as it stood
after the edge two before the boundary; the sender starts the cell from
broadcast enable as it stood after the edge before it. A ``CONTROL`` write
executed at the edge before a boundary therefore gives a cell that follows
the new broadcast bit and the old refresh bit, and the next cell follows
both. Each cell is still whole and self-consistent. The sentence above in
this record, that no cell at the ports can show the difference, is wrong for
such a write: the model keeps a packer for each refresh value while the write
may be executing, so either outcome passed.

Completed, each from the RTL:

- Delivering a cell, and a load at the overwrite edge (Link transmit,
  Invalidation). Beat 7 of cell ``m`` is
  overwritten at edge ``8m + 23``; the transmit slice sees the write through
  its registered write slot a cycle later, so a load at that edge still takes
  the old beat. A link ready every fourth cycle loads beat 7 at ``8m + 26`` at
  the earliest. In ``test=stalls`` at both levels, link 18, ready every
  fourth cycle from edge 4392 to 5201, started 26 cells and had 25 (seed 1)
  or 24 (seed 2) of them invalidated; its peer model received 2 cells in
  that span, which were not traced here to the cells under way when the phase
  began. Link 17, ready every third cycle, had 32 of 34 invalidated with
  seed 1 and none of 34 with seed 2: the outcome there depends on the phase.
- The two-cell store (Link transmit). The half that is written flips with
  each beat 0 written, and the top writes the stream only while it sends
  cells.
- Sequence (Flow-status cells, beat 0). The sender takes the low four bits of
  its cell counter, which counts the cells started.
- Counter latency (Registers). A drop or error decided at edge ``d`` is in the
  link's event register at ``d+1``, the tile's count (``st_drop``,
  ``st_rx_error``) at ``d+2``, the station's step register at ``d+3`` and the
  counter at ``d+4``; a read executed at ``x`` takes the counter as it stood
  after ``x-1``. The cell and slot counters step at the boundary edge.
- Age interval phase (Registers). A write executed at ``x`` clears the
  interval count and drops a tick that would be registered at ``x``; the next
  tick is registered at ``x + AGE_INTERVAL``, the station registers it one
  edge later, the tile's mask table one more, and the entries age at the
  third edge. After a reset the count is 1 after edge ``e+5``, so the first
  tick is registered at ``e + 4 + AGE_INTERVAL``.
- Register port reset (Reset behaviour). ``reg_rst_n`` passes two
  ``reg_clk`` stages, so the synchronous reset of ``reg_ack`` and
  ``reg_rdata`` acts at the second edge after the sampling one; the core side
  sees a request taken before the reset through its own two stages after the
  ``reg_clk`` side has dropped it, and may execute it once.
- Core reset with ``reg_ack`` high (Reset behaviour). The ``reg_clk`` side
  dropped its request level when it raised ``reg_ack``, so the core has
  nothing to execute after the reset, and ``reg_ack`` falls only once
  ``reg_req`` and the completion are both low.
- First search after reset (Packing). The last-segment register resets to
  15, so segment 0 is the first candidate.

What the bench holds of these (read in the model; the bench is the released
one and was not changed):

- Held at every cycle: the sequence field and the first search after reset
  (the model's reference packer, from beat 0 of every cell), the store's
  halves by cells sent and the invalidation edge (the model's transmitters
  index the store by cells sent and are compared with every link's outputs
  every cycle), ``reg_ack`` and ``reg_rdata`` low from the second ``reg_clk``
  edge of a register port reset, and an access acknowledged before a core
  reset not executed again (the model's register windows judge the read that
  follows; in the sweep of ``test=resets`` the writes acknowledged before the
  core reset, 23 to 47 cycles in, read back their reset values). Which of
  those resets began while ``reg_req`` was still held was not traced.
- Weakness: refresh enable. The model requires the new refresh bit from the
  boundary after the latest executing edge (8 edges before ``reg_ack``), one
  edge early for refresh enable. The RTL executes 12 edges before
  ``reg_ack`` (9 at least in the reset runs), so no run meets that edge, but a
  design executing at the latest edge that the interface allows would fail a
  ``CONTROL`` write landing there. Between the earliest and that edge the
  model accepts either refresh value, so the bench does not hold the edge
  that the interface now states.
- Weakness: the counters are held to windows of 16 edges (cells and slots)
  and 24 edges (drops and errors) around the executing edge, and the age
  ticks to a window of 2 edges early and 10 late, not to the edges now
  stated.
- Weakness: the bench's requester holds ``reg_req`` until ``reg_ack``
  rises, so no run drops ``reg_req`` during a register port reset, and the
  single execution in that case is read from the RTL only.
