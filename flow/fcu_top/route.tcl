# Top routing

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_top_stage cts
free_scan_enable $scan_enable core_clk

# Route globally, which stops only where a gcell edge has no free track left. Edges over the adjusted
# capacity that still have free tracks go on to detailed routing.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file [stage_dir route]/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair against the global routes, and route the changed nets again.
# Leave out repair_design: the global routes break no slew, load or fanout limit, and its buffering of
# nets to and over the tiles for sharper edges took 5,500 buffers in a trial and 90 ps of setup.
global_route -start_incremental
report_check_types -max_slew -max_capacitance -max_fanout -violators
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin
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

# Route in detail, signals and clocks up to M7 alone
detailed_route -output_drc [stage_dir route]/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
puts "router violations [drt::detailed_route_num_drvs]"

# Repair hold on the extracted wires, and route the changed nets again
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# Timing keeps the global route's estimates until the extraction is read back as SPEF; a grade that sets
# route_repair_on_extraction repairs on the extracted wires, the released grade on the estimates
if {[info exists route_repair_on_extraction] && $route_repair_on_extraction} {
  write_spef [stage_dir route]/$design.spef
  foreach corner $corners {
    read_spef -corner $corner [stage_dir route]/$design.spef
  }
}
global_route -start_incremental
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $final_hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc [stage_dir route]/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
puts "router violations [drt::detailed_route_num_drvs]"
if {[set antennas [check_antennas -report_file [stage_dir route]/antenna.rpt]] > 0} {
  error "$antennas nets break the antenna rules after detailed routing"
}

save_stage route
