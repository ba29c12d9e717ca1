# Tile routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage cts
define_corner_scenes {SS FF TT}
free_scan_enable $scan_enable core_clk
set_dont_use $dont_use_cells
set_max_transition $output_max_slew [all_outputs]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally, which stops on any overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [stage_dir route]/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair against the global routes, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

# Go on to detailed routing only with setup and hold nearly met
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "global route: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < -$route_slack_floor || $hold_slack < -$route_slack_floor} {
  error "timing at global route is too far from met for detailed routing"
}

# Check antennas on the global routes
if {[set antennas [check_antennas -report_file [stage_dir route]/antenna.rpt]] > 0} {
  error "$antennas nets break the antenna rules at global route"
}

# Route in detail
detailed_route -output_drc [stage_dir route]/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
puts "router violations [drt::detailed_route_num_drvs]"
if {[set antennas [check_antennas -report_file [stage_dir route]/antenna.rpt]] > 0} {
  error "$antennas nets break the antenna rules after detailed routing"
}

save_stage route
