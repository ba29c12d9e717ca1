# Tile ECO of release 1.1: link fault exclusion

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/eco.tcl
set ::clock_tree_built 1
read_db $::env(START)
read_corner_libs SS
read_sdc $::env(SDC)
set_wire_values
set eco_corners {SS FF TT}
define_corner_scenes $eco_corners
free_scan_enable $scan_enable $clock_port
set_dont_use $dont_use_cells
set_max_transition $output_max_slew [all_outputs]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pad the patch's endpoints to 9 ps of hold by the flow's timing, which read 1.1 ps above the sign-off's on
# the first ECO, so that no new path falls below the tile's worst hold of release 1.0 (7.1 ps at FF)
set eco_hold_margin 9
eco_begin

# The reset register's output is the inverted reset, and the scan enable comes from its port
set reset_nets [tree_nets [pin_net [register {reset$_DFF_P_}] QN]]
set scan_enable_nets [tree_nets [[$block findBTerm $scan_enable] getNet]]
note "reset tree: [dict size $reset_nets] nets, scan enable tree: [dict size $scan_enable_nets] nets"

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
  add_cell XOR2x1_ASAP7_75t_L "$slice.eco_type_odd_gate" $framing_place \
    [list A [pin_net $type(29) QN] B [pin_net $type(28) QN] Y $type_odd]
  add_cell NAND3x1_ASAP7_75t_L "$slice.eco_type_unknown_gate" $framing_place \
    [list A [pin_net $type(31) QN] B [pin_net $type(30) QN] C $type_odd Y $type_unknown]
  add_cell INVx1_ASAP7_75t_L "$slice.eco_start_gate" $framing_place [list A [pin_net $sop QN] Y $start]
  add_cell XNOR2x1_ASAP7_75t_L "$slice.eco_start_at_open_gate" $framing_place \
    [list A [pin_net $sop QN] B [pin_net $open QN] Y $start_at_open]
  add_cell AOI21x1_ASAP7_75t_L "$slice.eco_framing_n_gate" $framing_place \
    [list A1 $start A2 $type_unknown B $start_at_open Y $framing_n]
  add_cell NOR3x1_ASAP7_75t_L "$slice.eco_framing_next_gate" $framing_place \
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
  add_cell INVx1_ASAP7_75t_L "$slice.eco_fault_gate" $fault_place [list A $fault_n Y $fault]
  add_cell NAND2x1_ASAP7_75t_L "$slice.eco_fault_hold_n_gate" $fault_place \
    [list A $fault B [pin_net $summary QN] Y $hold_n]
  add_cell AOI21x1_ASAP7_75t_L "$slice.eco_fault_next_gate" $fault_place \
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

# Sweep the gates left without a load, then place the new cells in free sites near their targets
eco_sweep
place_new_cells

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

# Route, repair the patch's slew and hold, and save
global_connect
eco_route "patch"
eco_repair [patch_endpoints]
eco_end
