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

# Collect the scan flops by place, the reg_clk flops apart
set db [ord::get_db]
set register_names [lmap cell [all_registers -clock [get_clocks reg_clk] -cells] {
  [$block findInst [get_full_name $cell]] getName}]
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[$inst getName] in $register_names} {
    lappend register_flops [list $x $y $inst]
  } else {
    lappend core_flops [list $x $y $inst]
  }
}
set chain_count [llength [get_ports {scan_in\[*\]}]]
set core_chains [expr {$chain_count - 1}]

# Order flops out east along the south half of their box and back west along the north half
proc out_and_back {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  return [lmap entry [concat \
    [lsort -integer -index 0 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 0 [lrange $flops $half end]]] {lindex $entry 2}]
}

# Cut the core flops into one lane a chain by height, and run each lane from east to west.
# A core chain enters its top segment from the last tile at the east end, so the segment
# brings it back to the scan output on the west edge in short steps.
set core_flops [lsort -integer -index 1 $core_flops]
set chain_order {}
set first 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set length [expr {[llength $core_flops] / $core_chains + ($chain < [llength $core_flops] % $core_chains)}]
  set lane [lrange $core_flops $first [expr {$first + $length - 1}]]
  lappend chain_order [lmap entry [lsort -integer -decreasing -index 0 $lane] {lindex $entry 2}]
  incr first $length
}
lappend chain_order [out_and_back $register_flops]

# Return the net on a pin, making one if the pin has none
proc pin_net {inst pin_name} {
  global block
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].$pin_name"]
    $iterm connect $net
  }
  return $net
}

# Take the tie cell off a scan output, with the port buffer that placement put behind it
proc free_output {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $cell
      break
    }
    if {![regexp {^(BUF|HB)x} $master]} {
      error "$port is driven by [$cell getName] ($master), not a tie cell"
    }
    set input_net [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    if {$input_net eq "NULL"} break
    set driver [$input_net getFirstOutput]
    if {[$input_net getITermCount] + [$input_net getBTermCount] <= 1 && $driver eq "NULL"} {
      odb::dbNet_destroy $input_net
    }
  }
  return $net
}

# Find the last tile of the core chains, whose scan outputs are left open
set chain_starts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      continue
    }
    dict set chain_starts $chain $iterm
  }
}
if {[dict size $chain_starts] != $core_chains} {
  error "found [dict size $chain_starts] open tile scan outputs, expected $core_chains"
}

# Stitch each chain and end it on a port buffer beside its last flop
set report [open [stage_dir place]/scan.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chain_order $chain]

  # Keep a synchronizer's first stage off the chain's end
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {![regexp $sync_first_stage [[lindex $order $last] getName]]} break
  }
  if {$last < 0} {
    error "scan chain $chain has no flop to end on"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # Start from the last tile's scan output, or behind the reg_clk chain's port buffer
  if {$chain < $core_chains} {
    set tile_output [dict get $chain_starts $chain]
    set net [$tile_output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_$chain.tile"]
      $tile_output connect $net
    }
    set from "[[$tile_output getInst] getName]/[[$tile_output getMTerm] getName]"
  } else {
    set port_in "scan_in\[$chain\]"
    set net [[$block findBTerm $port_in] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_in_buffer_$chain"]
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[[lindex $order 0] getLocation]
      $buffer setPlacementStatus PLACED
    } elseif {[llength $loads] == 1 && [regexp {^(BUF|HB)x} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    } else {
      error "$port_in has loads other than its port buffer"
    }
    set from $port_in
  }

  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $net
    set net [pin_net $inst QN]
  }

  set port_net [free_output "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts $report [format "chain %2d  from %s  top flops %4d  first %s  last %s" $chain $from \
    [llength $order] [[lindex $order 0] getName] [$inst getName]]
}
close $report

# Remove tie cells that no longer drive anything
foreach inst [$block getInsts] {
  if {![string match {TIE*} [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output ne "NULL"} {
    set net [$output getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} continue
  }
  odb::dbInst_destroy $inst
}
global_connect

# Stop on a cell without supply
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has [[$iterm getMTerm] getName] unconnected"
    }
  }
}

# Stop on an endpoint without constraint, leaving out the reset synchronizers' first stages, which count as
# open because only a max delay from an unclocked pin bounds them
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock}
set open_lines {}
foreach line [split [string trim $unconstrained] \n] {
  if {![regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line] &&
      ![regexp {^\s+\S*reset_sync\.stage\[0\]\S*/D$} $line]} {
    lappend open_lines $line
  }
}
if {[llength $open_lines]} {
  error "constraints leave endpoints open:\n[join $open_lines \n]"
}

# Repair slew, capacitance and fanout, then legalize
# The functional constraints hold the scan enable at 0, and repair leaves a constant net unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]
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
