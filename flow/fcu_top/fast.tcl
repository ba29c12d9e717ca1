# Block settings of the 1.25 GHz grade, sourced after setup.tcl

# Keep release 1.1's west-edge pins: placed by the netlist, they moved with the grade's own synthesis (88 of
# them in the first sign-off's frozen check)
set west_pins flow/fcu_top/fast_west_pins.tcl

# Repair hold after detailed routing on the extracted wires, read back as SPEF. On the estimates of the global
# route that repair found no endpoint under its margin and padded 2,049 of them, and the final extraction then
# read +1.0 ps of hold at FF (station scan hops whose capture clock comes 45 ps after the launch).
set route_repair_on_extraction 1
# Leave 6 ps, not 4, on the extracted wires, as the tile's 9 ps leaves for flat timing
set final_hold_margin 6

# Keep every synchronizer stage that feeds another stage off a chain's end, not only the first: with the
# grade's placement chain 5 ended on u_core_reset_sync.stage[1], the middle one of three, which the sign-off's
# crossings check fails (a stage may feed only the next)
set sync_first_stage {sync.*stage\W*[01]\W}
