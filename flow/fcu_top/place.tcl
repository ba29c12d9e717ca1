# Top placement

source [file join [file dirname [info script]] setup.tcl]

# Reopen the floorplan with the slow corner
read_db [stage_dir floorplan]/$design.odb
read_corner_libs SS
read_liberty $tile_lib
read_sdc $::env(SDC)
set_wire_values
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Buffer every switching port
buffer_ports -buffer_cell $port_buffer

# Buffer the inputs that buffer_ports leaves out under case analysis, clocks aside
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [get_ports -filter "direction == input"] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {[lsearch -exact $clock_ports [get_full_name $port]] >= 0 || [llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $port_buffer
  puts "buffered [get_full_name $port] by hand"
}

# Fence the buffers of the north and south ports into the bands
set band [$block findGroup port_band]
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  set loads [[$bterm getNet] getITerms]
  if {([$pin yMax] == [$die yMax] || [$pin yMin] == [$die yMin]) && [llength $loads] == 1} {
    $band addInst [[lindex $loads 0] getInst]
  }
}
puts "port buffers in the bands: [llength [$band getInsts]]"

# Place
global_placement -timing_driven -density $place_density

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

report_stage place
save_stage place

# Count own logic, port buffers and SLVT cells
set dbu_area [expr {pow([$block getDbUnitsPerMicron], 2)}]
set own 0
set port_buffers 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP}} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set port_net 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
      set port_net 1
    }
  }
  if {$port_net && [string match BUF* [$master getName]]} {
    incr port_buffers
  } else {
    incr own
  }
}
set free_area [expr {[$core dx] * [$core dy] / $dbu_area}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - [[$inst getBBox] dx] * [[$inst getBBox] dy] / $dbu_area}]
  }
}

# Write the summary
set figures [list \
  worst_slack_ps [format %.1f [sta::worst_slack -max]] \
  tns_ps [format %.1f [sta::total_negative_slack -max]] \
  own_cells $own \
  port_buffers $port_buffers \
  slvt_share_pct [format %.1f [expr {100.0 * $slvt / ($own + $port_buffers)}]] \
  cell_area_um2 [format %.1f $cell_area] \
  utilization_outside_tiles_pct [format %.1f [expr {100.0 * $cell_area / $free_area}]]]
set summary [open [stage_dir place]/summary.txt w]
foreach {key value} $figures {
  puts $summary "$key $value"
  puts "$key $value"
}
close $summary
