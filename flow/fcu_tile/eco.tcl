# Tile ECO of release 1.1: link fault exclusion

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_db $::env(START)
read_corner_libs SS
read_sdc $::env(SDC)
set_wire_values
define_corner_scenes {SS FF TT}
free_scan_enable $scan_enable $clock_port
set_dont_use $dont_use_cells
set_max_transition $output_max_slew [all_outputs]
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco_dir [stage_dir eco]
set report [open $eco_dir/eco.rpt w]

proc note {text} {
  global report
  puts $report $text
  puts "eco: $text"
}

# Take the fill out, so that new cells find free sites
set fill_cells [concat {*}[lmap vt $vt_flavors {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
remove_fillers
global_route -start_incremental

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

# Loads of a net that are not buffers or inverters of its own tree, and their centre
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

# Record the released cells, their states and the gates that already drive nothing
set released {}
set unloaded_before {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
  if {[unloaded $inst]} {
    dict set unloaded_before [$inst getName] 1
  }
}
note "released cells without fill: [dict size $released]"

# The reset register's output is the inverted reset, and the scan enable comes from its port
set reset_nets [tree_nets [pin_net [register {reset$_DFF_P_}] QN]]
set scan_enable_nets [tree_nets [[$block findBTerm $scan_enable] getNet]]
note "reset tree: [dict size $reset_nets] nets, scan enable tree: [dict size $scan_enable_nets] nets"

# Legalize the cells that are not released, every released cell held where it is
proc place_new_cells {} {
  global block released
  foreach inst [$block getInsts] {
    if {[dict exists $released [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $released $name]} {
      $inst setPlacementStatus [dict get $released $name]
    }
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Pins of every net, and the nets whose pins differ from such a record
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
  return $pins
}

proc changed_nets {before} {
  set after [net_pins]
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed [[ord::get_db_block] findNet $name]
    }
  }
  return $changed
}

# Extract the routed wires and read them into every corner, then report setup and hold at the patch's
# endpoints and over the tile
proc report_patch_timing {label} {
  global platform_dir eco_dir design hold_margin
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/$design.spef
  foreach corner {SS FF TT} {
    read_spef -corner $corner $eco_dir/$design.spef
  }
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    note [format "%s, %s: setup %.1f ps, hold %.1f ps over the tile" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  set setup 1e9
  set hold 1e9
  set count 0
  set short {}
  set endpoints [patch_endpoints]
  foreach pin [all_registers -data_pins] {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {![dict exists $endpoints $name]} continue
    incr count
    set pin_hold [get_property $pin slack_min]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, $pin_hold)}]
    if {$pin_hold < $hold_margin} {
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

# Data pins that the patch added or rewired, by name without escapes, each with its instance and pin
proc patch_endpoints {} {
  global new_flops follower
  set endpoints {}
  foreach flop $new_flops {
    foreach pin {D SI} {
      dict set endpoints [string map {\\ {}} "[$flop getName]/$pin"] [list $flop $pin]
    }
    set next $follower([$flop getName])
    dict set endpoints [string map {\\ {}} "[$next getName]/SI"] [list $next SI]
  }
  for {set link 0} {$link < 16} {incr link} {
    for {set port 0} {$port < 4} {incr port} {
      set column [register [escape "u_lookup.g_column\[$link\].bits\[$port\]\$_SDFF_PP0_"]]
      dict set endpoints [string map {\\ {}} "[$column getName]/D"] [list $column D]
    }
  }
  return $endpoints
}

# Put a delay cell in front of a register's pin
proc add_delay {inst pin} {
  global hold_cell
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  set delayed [add_net "[$inst getName].eco_hold_$pin"]
  $iterm disconnect
  $iterm connect $delayed
  add_cell $hold_cell "[$inst getName].eco_hold_$pin" [centre $inst] [list A $net Y $delayed]
  touch $net $delayed
}

# New cells and nets
set added {}
set new_nets {}
set changed_nets {}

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

proc touch {args} {
  global changed_nets
  foreach net $args {
    dict set changed_nets [$net getName] $net
  }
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

set new_flops {}
for {set link 0} {$link < 16} {incr link} {
  set slice [escape "u_cell_receive.g_link\[$link\].u_link"]
  set valid [register "$slice.beat_valid\$_SDFF_PP0_"]
  set sop [register "$slice.beat_sop\$_SDFF_PP0_"]
  set open [register "$slice.open\$_SDFFE_PP0P_"]
  set summary [register "$slice.summary_write\$_SDFF_PP0_"]
  foreach bit {28 29 30 31} {
    set type($bit) [register [escape "$slice.beat\[$bit\]\$_SDFF_PP0_"]]
  }
  set framing_place [middle [list $valid $sop $open $type(28) $type(29) $type(30) $type(31)]]
  set fault_place [middle [list $summary $valid]]
  set reset [nearest_net $reset_nets 1 $framing_place]
  set enable [nearest_net $scan_enable_nets 0 $framing_place]
  set clock [pin_net $summary CLK]
  touch [pin_net $valid QN] [pin_net $sop QN] [pin_net $open QN] [pin_net $summary QN] $reset $enable $clock
  foreach bit {28 29 30 31} {
    touch [pin_net $type($bit) QN]
  }

  # Decode a stray beat, a new start in an open cell and an unknown type from the input registers' inverted outputs
  set type_odd [add_net "$slice.eco_type_odd"]
  set type_unknown [add_net "$slice.eco_type_unknown"]
  set start [add_net "$slice.eco_start"]
  set start_at_open [add_net "$slice.eco_start_at_open"]
  set framing_n [add_net "$slice.eco_framing_n"]
  set framing_next [add_net "$slice.eco_framing_next"]
  add_cell XOR2x1_ASAP7_75t_L "$slice.eco_type_odd" $framing_place \
    [list A [pin_net $type(29) QN] B [pin_net $type(28) QN] Y $type_odd]
  add_cell NAND3x1_ASAP7_75t_L "$slice.eco_type_unknown" $framing_place \
    [list A [pin_net $type(31) QN] B [pin_net $type(30) QN] C $type_odd Y $type_unknown]
  add_cell INVx1_ASAP7_75t_L "$slice.eco_start" $framing_place [list A [pin_net $sop QN] Y $start]
  add_cell XNOR2x1_ASAP7_75t_L "$slice.eco_start_at_open" $framing_place \
    [list A [pin_net $sop QN] B [pin_net $open QN] Y $start_at_open]
  add_cell AOI21x1_ASAP7_75t_L "$slice.eco_framing_n" $framing_place \
    [list A1 $start A2 $type_unknown B $start_at_open Y $framing_n]
  add_cell NOR3x1_ASAP7_75t_L "$slice.eco_framing_next" $framing_place \
    [list A [pin_net $valid QN] B $framing_n C $reset Y $framing_next]

  # Parse-stage register of the framing error, beside the peer summary's
  set framing_error_n [add_net "$slice.framing_error_n"]
  set framing_flop [add_cell SDFHx1_ASAP7_75t_L "$slice.framing_error\$_SDFF_PP0_" $framing_place \
    [list CLK $clock D $framing_next SE $enable QN $framing_error_n]]

  # Fault flag: set by a framing error, cleared by a summary write, cleared by reset
  set fault_n [add_net "$slice.fault_n"]
  set fault [add_net "$slice.eco_fault"]
  set hold_n [add_net "$slice.eco_fault_hold_n"]
  set fault_next [add_net "$slice.eco_fault_next"]
  add_cell INVx1_ASAP7_75t_L "$slice.eco_fault" $fault_place [list A $fault_n Y $fault]
  add_cell NAND2x1_ASAP7_75t_L "$slice.eco_fault_hold_n" $fault_place \
    [list A $fault B [pin_net $summary QN] Y $hold_n]
  add_cell AOI21x1_ASAP7_75t_L "$slice.eco_fault_next" $fault_place \
    [list A1 $framing_error_n A2 $hold_n B $reset Y $fault_next]
  set fault_flop [add_cell SDFHx1_ASAP7_75t_L "$slice.fault\$_SDFFE_PP0P_" $fault_place \
    [list CLK $clock D $fault_next SE $enable QN $fault_n]]
  lappend new_flops $framing_flop $fault_flop

  # Gate each lookup port's column register of this link with the flag
  for {set port 0} {$port < 4} {incr port} {
    set column [register [escape "u_lookup.g_column\[$link\].bits\[$port\]\$_SDFF_PP0_"]]
    set data [[$column findITerm D] getNet]
    set gated [add_net [escape "u_lookup.g_column\[$link\].eco_bits_next\[$port\]"]]
    [$column findITerm D] disconnect
    [$column findITerm D] connect $gated
    add_cell AND2x2_ASAP7_75t_L [escape "u_lookup.g_column\[$link\].eco_bits_gate\[$port\]"] [middle [list $column]] \
      [list A $data B $fault_n Y $gated]
    touch $data
  }
  note [format "link %2d: clock %s, reset %s, scan enable %s" $link [$clock getName] [$reset getName] [$enable getName]]
}
note "added [llength $added] cells, [llength $new_flops] of them registers"

# Sweep the gates that the patch leaves without a load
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

# Place the new cells in free sites near their targets
place_new_cells
check_placement

# Chains and their order, traced from the scan inputs through each flop's scan input
# Hold repair, port buffers and inverters may stand between one flop and the next, so the trace passes through them.
proc chain_step {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $inst]
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [chain_step [[$inst findITerm Y] getNet]]
      if {[llength $found]} {
        return [list $iterm [lindex $found 1]]
      }
    }
  }
  return {}
}

proc trace_chains {} {
  global block follower
  set chains {}
  foreach port [bus_ports scan_in] {
    set net [[$block findBTerm $port] getNet]
    set order {}
    while {[llength [set step [chain_step $net]]]} {
      set next [lindex $step 1]
      if {[llength $order]} {
        set follower([[lindex $order end] getName]) $next
      }
      lappend order $next
      set net [[$next findITerm QN] getNet]
    }
    lappend chains $order
  }
  return $chains
}
set chains [trace_chains]
set chain_count [llength $chains]
set per_chain [expr {[llength $new_flops] / $chain_count}]
if {$per_chain * $chain_count != [llength $new_flops]} {
  error "[llength $new_flops] new registers do not share evenly among $chain_count chains"
}

# Give each chain the same number of new registers, nearest pairs first, each after the chain's nearest flop
set pairs {}
foreach flop $new_flops {
  set place [centre $flop]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set best ""
    set best_distance 0
    # The chain's last flop feeds the scan output, so a new register goes in ahead of it
    foreach member [lrange [lindex $chains $chain] 0 end-1] {
      set d [distance [centre $member] $place]
      if {$best eq "" || $d < $best_distance} {
        set best $member
        set best_distance $d
      }
    }
    lappend pairs [list $best_distance $chain $flop $best]
  }
}
set taken {}
set filled {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair d chain flop after
  if {[dict exists $taken $flop] || ([dict exists $filled $chain] && [dict get $filled $chain] >= $per_chain)} continue
  dict set taken $flop [list $chain $after]
  dict incr filled $chain
}
foreach flop $new_flops {
  lassign [dict get $taken $flop] chain after
  # The new flop takes the scan input of the flop that followed, whose scan input then takes the new flop's output
  set next $follower([$after getName])
  set follower([$flop getName]) $next
  set shift_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $shift_net
  touch $shift_net [[$flop findITerm QN] getNet]
  note [format "chain %2d takes %s after %s, %.1f um away" $chain [$flop getName] [$after getName] \
    [expr {double([distance [centre $flop] [centre $after]]) / $dbu}]]
}
set chains [trace_chains]
set report_scan [open $eco_dir/scan.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  puts $report_scan [format "chain %2d  length %4d  first %s  last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report_scan
global_connect

# Route the new nets and those whose pins changed
foreach net $new_nets {
  touch $net
}
destroy_wires [dict values $changed_nets]
note "nets to route: [dict size $changed_nets]"
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
note "router violations after the patch: [drt::detailed_route_num_drvs]"

# Time the routed patch
set short [report_patch_timing "patch routed"]

# Pad the patch's endpoints that miss the hold margin with a delay cell each, and route again
# Timing repair would also pad released paths that meet hold, which adds hundreds of cells to the patch.
set hold_cell HB1xp67_ASAP7_75t_L
set changed_nets {}
global_route -start_incremental
foreach entry $short {
  lassign $entry inst pin slack
  note [format "hold %.1f ps at %s/%s: delay cell added" $slack [$inst getName] $pin]
  add_delay $inst $pin
}
place_new_cells
destroy_wires [dict values $changed_nets]
global_route -end_incremental
detailed_route -output_drc $eco_dir/drc.rpt -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -droute_end_iter $route_iterations
note "router violations after hold padding: [drt::detailed_route_num_drvs]"
set short [report_patch_timing "hold padded"]
if {[llength $short]} {
  error "[llength $short] of the patch's endpoints still miss the hold margin"
}

# Count the patch
set added_names {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend added_names [$inst getName]
  }
}
note "cells added [llength $added_names], swept [llength $swept]"
set listing [open $eco_dir/added.txt w]
puts $listing [join [lsort $added_names] "\n"]
close $listing
close $report
save_stage route
