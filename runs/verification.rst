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
