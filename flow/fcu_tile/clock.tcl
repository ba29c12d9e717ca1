# Tile clock tree

source [file join [file dirname [info script]] setup.tcl]
open_stage place
define_corner_scenes {SS FF TT}
set_dont_use $dont_use_cells
set_max_transition $output_max_slew [all_outputs]

# Buffer every switching port, because sign-off wants a buffer between each pin and the logic
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Price clock wires by their own layer
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Size the leaf clusters to the link columns
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / [$block getDbUnitsPerMicron]}]
set column_pitch [expr {$core_width / ([llength [get_ports rx_valid*]] + 1)}]
set cluster_diameter [expr {$clock_cluster_columns * $column_pitch}]
puts [format "clock tree from %s, leaf clusters up to %.1f um and %d registers" \
  $clock_port $cluster_diameter $clock_cluster_size]

# Build one balanced tree from the pin at the middle of the spine edge
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_max_diameter $cluster_diameter -sink_clustering_size $clock_cluster_size \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file [stage_dir cts]/cts.rpt

# Read the constraints again, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable $scan_enable $clock_port
estimate_parasitics -placement

# Repair setup at the slow corner and hold at every corner
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement

report_clock_tree cts {SS TT FF}
report_stage cts
save_stage cts
