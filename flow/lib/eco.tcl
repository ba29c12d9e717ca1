# Functional ECO on a routed database

# The level's script sets design, platform_dir, vt_flavors, eco_corners, eco_hold_margin and the routing
# settings, reads the start database with its constraints, and then calls these in order: eco_begin, its own
# netlist patch through add_cell and add_net, eco_sweep, place_new_cells, eco_route, eco_repair and eco_end.

proc note {text} {
  global report
  puts $report $text
  puts "eco: $text"
}

# Names as the database keeps them, with each bracket escaped
proc escape {name} {
  return [string map {\\ {} [ \\[ ] \\]} $name]
}

# Return the instance of a register, which must exist
proc register {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no register $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}

# Gates whose outputs reach no pin
proc unloaded {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

# Centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Place for a new cell: the centre of the instances that it connects to
proc middle {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [centre $inst] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Nets of a buffer tree from a root net, each with its polarity against the root (0 same, 1 inverted)
proc tree_nets {root} {
  set found [dict create $root 0]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set flip 0
      } elseif {[regexp {^INV} $master]} {
        set flip 1
      } else {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [dict exists $found $out]} continue
      dict set found $out [expr {[dict get $found $net] ^ $flip}]
      lappend queue $out
    }
  }
  return $found
}

# Centre of the pins of a net
proc net_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] ix iy
    incr x $ix
    incr y $iy
    incr count
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Nearest net of a tree with the given polarity, among those that drive logic
proc nearest_net {nets polarity place} {
  set best ""
  set best_distance 0
  dict for {net flip} $nets {
    if {$flip != $polarity} continue
    set logic 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set logic 1
        break
      }
    }
    if {!$logic} continue
    set d [distance [net_centre $net] $place]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no net of polarity $polarity in the tree"
  }
  return $best
}

# Take the fill out, so that new cells find free sites, and record the released cells, their states and the
# gates that already drive nothing
proc eco_begin {} {
  global db block dbu eco_dir report released released_nets unloaded_before added new_nets changed_nets wiring delays
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set eco_dir [stage_dir eco]
  set report [open $eco_dir/eco.rpt w]
  remove_fillers
  set released {}
  set released_nets {}
  set unloaded_before {}
  set wiring {}
  foreach net [$block getNets] {
    dict set released_nets [$net getName] 1
  }
  foreach inst [$block getInsts] {
    dict set released [$inst getName] [$inst getPlacementStatus]
    dict set wiring [$inst getName] [cell_wiring $inst]
    if {[unloaded $inst]} {
      dict set unloaded_before [$inst getName] 1
    }
  }
  set added {}
  set new_nets {}
  set changed_nets {}
  set delays {}
  note "released cells without fill: [dict size $released]"
  global_route -start_incremental
}

# Net of each signal pin of a cell
proc cell_wiring {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $pins
}

proc add_cell {master name place connections} {
  global db block added
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc add_net {name} {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}

# Mark nets whose pins changed, for routing
proc touch {args} {
  global changed_nets
  foreach net $args {
    dict set changed_nets [$net getName] $net
  }
}

# Put a delay cell in front of a register's pin
proc add_delay {inst pin} {
  global hold_cell delays
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set name "[$inst getName].eco_hold_$pin"
  dict incr delays $name
  set count [dict get $delays $name]
  set delayed [add_net "[$inst getName].eco_delayed_${pin}_$count"]
  $iterm disconnect
  $iterm connect $delayed
  add_cell $hold_cell ${name}_$count [centre $inst] [list A $net Y $delayed]
  touch $net $delayed
}

# Sweep the gates that the patch leaves without a load
proc eco_sweep {} {
  global block unloaded_before swept
  set swept {}
  set sweeping 1
  while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
      if {[dict exists $unloaded_before [$inst getName]] || ![unloaded $inst]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isOutputSignal]} {
          touch $net
        }
      }
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
      set sweeping 1
    }
  }
  note "swept [llength $swept] gates without a load: [join $swept { }]"
}

# Lock every released cell where it is, or give each its own placement state again
proc hold_released {hold} {
  global block released
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
      $inst setPlacementStatus [expr {$hold ? "LOCKED" : [dict get $released $name]}]
    }
  }
}

# Legalize the cells that are not released, every released cell held where it is
proc place_new_cells {} {
  hold_released 1
  detailed_placement
  hold_released 0
  check_placement
}

# Route the new nets and those whose pins changed, inside the incremental global route
proc eco_route {label} {
  global new_nets changed_nets eco_dir route_bottom_layer route_top_layer route_iterations
  foreach net $new_nets {
    touch $net
  }
  foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  note "$label: [dict size $changed_nets] nets to route"
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
  note "$label: router violations [drt::detailed_route_num_drvs]"
  set new_nets {}
  set changed_nets {}
}

# Extract the routed wires and read them into every corner, then report setup and hold over the level and at
# the patch's endpoints, a dictionary of pin names without escapes, each with its instance and pin. Returns
# the endpoints under the hold margin.
proc report_patch_timing {label endpoints} {
  global platform_dir eco_dir design eco_hold_margin eco_corners
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/$design.spef
  foreach corner $eco_corners {
    read_spef -corner $corner $eco_dir/$design.spef
  }
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    note [format "%s, %s: setup %.1f ps, hold %.1f ps over the level" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  set setup 1e9
  set hold 1e9
  set count 0
  set short {}
  foreach pin [all_registers -data_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $endpoints $name]} continue
    incr count
    set pin_hold [get_property $pin slack_min]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, $pin_hold)}]
    if {$pin_hold < $eco_hold_margin} {
      lappend short [list {*}[dict get $endpoints $name] $pin_hold]
    }
  }
  if {$count != [dict size $endpoints]} {
    error "found $count of the patch's [dict size $endpoints] endpoints"
  }
  note [format "%s: setup %.1f ps, hold %.1f ps at the patch's %d endpoints, worst of all corners" $label \
    $setup $hold $count]
  set paths $eco_dir/[string map {" " _} $label].rpt
  file delete -force $paths
  tee -file $paths -append {report_checks -path_delay max -scenes SS -group_count 5 -digits 1}
  tee -file $paths -append {report_checks -path_delay min -scenes FF -group_count 10 -digits 1}
  return $short
}

# Cells that are not released, each with its master
proc patch_cells {} {
  global block released
  set cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}

# Repair slew, capacitance and fanout on the patch's own nets, every released cell and net held in place and
# kind (the repair otherwise nudged two released buffers of the block by a site), then place and route what
# the repair changed
proc eco_repair_design {} {
  global block released released_nets
  foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $released [$inst getName]]
  }
  foreach net [$block getNets] {
    $net setDoNotTouch [dict exists $released_nets [$net getName]]
  }
  set before [patch_cells]
  global_route -start_incremental
  hold_released 1
  repair_design
  hold_released 0
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
  set after [patch_cells]
  set changed 0
  dict for {name master} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $master} {
      incr changed
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          touch [$iterm getNet]
        }
      }
    }
  }
  note "design repair: $changed patch cells added or resized"
  if {$changed == 0} {
    global_route -end_incremental
    return 0
  }
  place_new_cells
  eco_route "design repair"
  return $changed
}

# Time the routed patch and repair its slew; then pad each of its endpoints that misses the hold margin with
# a delay cell and route again, for at most three rounds
# Timing repair would also pad released paths that meet hold, which adds hundreds of cells to the patch.
proc eco_repair {endpoints} {
  global hold_cell
  set hold_cell HB1xp67_ASAP7_75t_L
  set short [report_patch_timing "patch routed" $endpoints]
  if {[eco_repair_design]} {
    set short [report_patch_timing "design repaired" $endpoints]
  }
  for {set round 1} {[llength $short] && $round <= 3} {incr round} {
    global_route -start_incremental
    foreach entry $short {
      lassign $entry inst pin slack
      note [format "hold %.1f ps at %s/%s: delay cell added" $slack [$inst getName] $pin]
      add_delay $inst $pin
    }
    place_new_cells
    eco_route "hold padding $round"
    set short [report_patch_timing "hold padded $round" $endpoints]
  }
  if {[llength $short]} {
    error "[llength $short] of the patch's endpoints still miss the hold margin"
  }
}

# List the added cells and the released cells whose pins were wired anew, and save the routed database as the
# given stage (route for the functional ECOs of release 1.1)
proc eco_end {{stage route}} {
  global block released swept eco_dir report wiring
  set names {}
  set rewired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} {
      lappend names $name
    } elseif {[cell_wiring $inst] ne [dict get $wiring $name]} {
      lappend rewired $name
    }
  }
  note "cells added [llength $names], released cells wired anew [llength $rewired], swept [llength $swept]"
  foreach {file list} [list added.txt $names rewired.txt $rewired] {
    set listing [open $eco_dir/$file w]
    puts $listing [join [lsort $list] "\n"]
    close $listing
  }
  close $report
  save_stage $stage
}
