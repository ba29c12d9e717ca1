Tile floorplan and placement
============================

Run: ``make place-tile`` at commit 99ca215, 8 threads, slow corner with
placement parasitics, scan flops and clock gates in, 5% derates and 30 ps of
setup uncertainty.

The outline is derived from the synthesized netlist on every run. 3,750 um2 of
cells grow to 4,123 um2 when the 5,111 flops are swapped for scan flops. With
10% allowed for the scan-enable tree, the clock tree and repair, 4,535 um2 at
58% asks for a core of 7,819 um2. At 2:1 with the pin band and margins that
gives a die of 127.44 x 63.72 um, larger than the plan's 118 x 59 um because
the netlist is larger than its estimate.

The north edge holds 1,848 pins in 17 columns of 7.344 um (16 links and the
lookup group at the centre), 1,221 on M3 and 627 on M5. The edge is 69% full.
The M5 straps stop 0.8 um short of the pin band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS, func, SS
     - +119.0 ps / 0
   * - Hold WNS, ideal clocks
     - -11.3 ps (scan inputs with 0 ps minimum delay, left to hold repair)
   * - Setup WNS, shift, SS
     - +6,559 ps
   * - Cells
     - 27,897 and 1,156 taps
   * - Utilization
     - 55.4%
   * - SLVT share
     - 0.7% (197 cells)
   * - Scan chains
     - 16, nine of 319 flops and seven of 320

The 20 worst paths all run from ``tx_ready`` through the link's read of the
shared store into ``tx_data``, the same-cycle path that R1 and R4 require.

A band along the spine edge holds the status builder, the stream input, the
cell store and the thresholds during global placement. Separate link columns
were not forced: the 16 transmit read muxes all read the shared store and
cluster above it at the south centre, which the placer preferred to columns.
The band cost 7% more wire and about 10 ps of slack against a free placement.

Checks seen to fail once:

- ``make check-floorplan-tile-bad`` swaps ``rx_valid[0]`` and
  ``qd_depth[39]`` in a copy of the DEF, and the floorplan check fails with
  "north pin 0 from the west is qd_depth[39], the order wants rx_valid[0]".
- The floorplan stage run with a constraint naming a port that does not exist
  (``lk_req_grp*``) stopped with "a constraint matches nothing".

The placed netlist is proved equal to the RTL (``make equiv-tile``, exit 0,
scan_en held at 0, scan outputs taken off both sides), and the early sign-off
run on the placed DEF gives PARTIAL with lock, placement, sdc, constrained and
exceptions passing.
