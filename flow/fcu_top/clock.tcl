# Top clock tree

source [file join [file dirname [info script]] setup.tcl]
open_top_stage place
set block [ord::get_db_block]

# Keep every port's buffer, which sign-off asks for and timing repair would otherwise take out
set port_buffers {}
foreach port [$block getBTerms] {
  set loads [[$port getNet] getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    lappend port_buffers [get_cells [[[lindex $loads 0] getInst] getName]]
  }
}
set_dont_touch $port_buffers
puts "port buffers kept: [llength $port_buffers]"

# Price clock wires by the trunk's layer
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Find the clock pin, the tile clock pins and the middle of the spine
set clock_pin [$block findBTerm $clock_port]
set pin_box [$clock_pin getBBox]
set root_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set tile_pins {}
set spine_bottom 0.0
set spine_top 1e9
set north_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
    set north_top [expr {max($north_top, [microns [$box yMax]])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
  }
  lappend tile_pins [$inst findITerm $clock_port]
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Take one column tap under each pair of tile clock pins, west to east
set tap_xs {}
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  lappend tap_xs [format %.3f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
}
set tap_xs [lsort -real -unique $tap_xs]
if {[llength $tap_xs] != $tiles_per_row} {
  error "expected $tiles_per_row columns of tile clock pins, found $tap_xs"
}
set half [expr {$tiles_per_row / 2}]
set west_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs $half-1]) / 2}]
set east_x [expr {([lindex $tap_xs $half] + [lindex $tap_xs end]) / 2}]
puts [format "clock root at x %.1f um, spine at y %.1f um, taps at x %s um" $root_x $spine_y $tap_xs]

# Give every sink of the clock pin to its nearest column tap, the tile clock pins apart
set tile_sinks [dict create]
set sinks [dict create]
foreach iterm [[$clock_pin getNet] getITerms] {
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set nearest 0
  for {set column 1} {$column < $tiles_per_row} {incr column} {
    if {abs([lindex $tap_xs $column] - $x) < abs([lindex $tap_xs $nearest] - $x)} {
      set nearest $column
    }
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[[[$iterm getInst] getMaster] getName] eq $tile_cell} {
    dict lappend tile_sinks $nearest $pin
  } else {
    dict lappend sinks $nearest $pin
  }
}
set west_sinks {}
set east_sinks {}
for {set column 0} {$column < $tiles_per_row} {incr column} {
  set pins [concat [dict get $tile_sinks $column] [dict get $sinks $column]]
  if {$column < $half} {
    lappend west_sinks {*}$pins
  } else {
    lappend east_sinks {*}$pins
  }
}

# Build the trunk from the pin down the centre channel to the spine, then a balanced H to the four taps.
# Each level is a buffer put in front of all the sinks that it serves, so that the level above ends on it.
# Every buffer of the trunk stands fixed on the site nearest its place, so that the legalizer moves the
# cells around it rather than the buffer, which would unbalance the H
set trunk_cells {}
proc trunk_buffer {name cell x y pins} {
  global trunk_cells
  set inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name ${name}_ -net_name ${name}_out_]
  set block [ord::get_db_block]
  set db_inst [$block findInst [get_full_name $inst]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax]} {
      set site [[$row getSite] getWidth]
      set left [expr {[dbu $x] - [[$db_inst getMaster] getWidth] / 2}]
      $db_inst setOrient [$row getOrient]
      $db_inst setLocation [expr {[$box xMin] + round(double($left - [$box xMin]) / $site) * $site}] [$box yMin]
      $db_inst setPlacementStatus FIRM
      break
    }
  }
  if {[$db_inst getPlacementStatus] ne "FIRM"} {
    error "no row under $name at ($x, $y)"
  }
  lappend trunk_cells $inst
  return $inst
}

trunk_buffer clock_root $trunk_buffer_cell $root_x [expr {$north_top - $root_inset}] [concat $west_sinks $east_sinks]
trunk_buffer clock_spine $trunk_buffer_cell $root_x $spine_y [concat $west_sinks $east_sinks]
trunk_buffer clock_west $trunk_buffer_cell $west_x $spine_y $west_sinks
trunk_buffer clock_east $trunk_buffer_cell $east_x $spine_y $east_sinks
for {set column 0} {$column < $tiles_per_row} {incr column} {
  trunk_buffer clock_tap_$column $trunk_buffer_cell [lindex $tap_xs $column] $spine_y \
    [concat [dict get $tile_sinks $column] [dict get $sinks $column]]
}

# Hang the two tile clock pins of each column on its tap, and the rest of the column on a branch a row below it
for {set column 0} {$column < $tiles_per_row} {incr column} {
  trunk_buffer clock_branch_$column $branch_buffer_cell [lindex $tap_xs $column] [expr {$spine_y - $row_height}] \
    [dict get $sinks $column]
}
set branches [lrange $trunk_cells end-[expr {$tiles_per_row - 1}] end]
set trunk_cells [lrange $trunk_cells 0 end-$tiles_per_row]

# Route the trunk at double width and spacing, which keeps it on the upper layers, and keep it as built
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
foreach inst $trunk_cells {
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  assign_ndr -ndr clock_trunk -net [get_full_name $net]
  lappend trunk_nets $net
}
foreach inst [lrange $trunk_cells end-[expr {$tiles_per_row - 1}] end] {
  lappend trunk_nets [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}
global_connect
detailed_placement
set_dont_touch $trunk_cells

# Build the trees behind the clock gates first, so that the branch trees balance the gates with the time behind them
set gated_nets {}
foreach inst [get_cells -filter "ref_name =~ ICG*"] {
  lappend gated_nets [get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "name == GCLK"]]]
}
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_buffers -apply_ndr none \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# Build the branch trees and the reg_clk tree at the west end
set branch_nets [lmap inst $branches {
  get_full_name [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]}]
set register_clock_net [[[$block findBTerm $register_clock_port] getNet] getName]
clock_tree_synthesis -clk_nets [concat $branch_nets $register_clock_net] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -apply_ndr none \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
report_cts -out_file [stage_dir cts]/cts.rpt
estimate_parasitics -placement

# Delay every branch alike until the top's registers meet the tiles' own mean latency at the slow corner,
# so that the spine ports see the same edge on both sides
set delays {}
for {set step 0} {$step < $max_delay_stages} {incr step} {
  set gap [clock_gap SS]
  puts [format "top registers %.1f ps ahead of the tiles' registers" $gap]
  if {$gap < $delay_stage / 2} {
    break
  }
  foreach inst $branches {
    lappend delays [insert_buffer -buffer_cell $delay_buffer_cell \
      -load_pins [get_pins -of_objects $inst -filter "direction == input"] \
      -buffer_name clock_delay_$step -net_name clock_delay_${step}_out]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Keep the branches and the trunk's nets too, or repairs after routing cut the long arms of the H with
# buffers of their own
set_dont_touch [concat $branches $delays $trunk_nets]

# Read the constraints again, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
free_scan_enable $scan_enable core_clk
estimate_parasitics -placement
report_top_clock cts

# Repair setup at the slow corner and hold at both, the spine ports to the tiles included
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement

report_top_clock cts
report_stage cts
save_stage cts
