# Tile global placement

source [file join [file dirname [info script]] setup.tcl]
open_stage floorplan
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold the shared units to a band along the spine edge
set core [$block getCoreArea]
set spine_band [odb::dbRegion_create $block spine_band]
$spine_band setRegionType INCLUSIVE
odb::dbBox_create $spine_band [$core xMin] [$core yMin] [$core xMax] \
  [expr {[$core yMin] + int(round($spine_band_height * $dbu))}]
foreach inst [$block getInsts] {
  foreach pattern $spine_cells {
    if {[string match $pattern [$inst getName]]} {
      $spine_band addInst $inst
      break
    }
  }
}
puts "spine band holds [llength [$spine_band getRegionInsts]] cells"

# Place globally for timing, against the fixed pins
global_placement -timing_driven -density $place_density

# Release the band, so that repair and clock buffers may use its free rows
odb::dbRegion_destroy $spine_band

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set scan_inputs [bus_ports scan_in]
set scan_outputs [bus_ports scan_out]
set chain_count [llength $scan_inputs]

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

# Stitch each chain up the west half of its slice and down the east half
set report [open [stage_dir place_global]/scan.rpt w]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {[llength $flops] / $chain_count + ($chain < [llength $flops] % $chain_count)}]
  set slice [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set order [concat \
    [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]
  set order [lmap entry $order {lindex $entry 2}]

  # Keep a synchronizer's first stage off the chain's end
  for {set last [expr {$length - 1}]} {$last >= 0} {incr last -1} {
    if {![regexp $sync_first_stage [[lindex $order $last] getName]]} break
  }
  if {$last < 0} {
    error "scan chain $chain holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set net [[$block findBTerm [lindex $scan_inputs $chain]] getNet]
  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $net
    set net [pin_net $inst QN]
  }

  # Drive the scan output through a port buffer beside the last flop
  set port_net [[$block findBTerm [lindex $scan_outputs $chain]] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)x} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    [$buffer findITerm A] disconnect
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
  }
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts $report [format "chain %2d  length %4d  first %s  last %s" $chain $length \
    [[lindex $order 0] getName] [$inst getName]]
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

# Stop on a cell without supply or an endpoint without constraint
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has [[$iterm getMTerm] getName] unconnected"
    }
  }
}
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints -no_clock}
if {[string trim $unconstrained] ne ""} {
  error "constraints leave endpoints open:\n$unconstrained"
}

report_stage place_global
save_stage place_global
