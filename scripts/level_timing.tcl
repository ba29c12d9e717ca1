# Timing and clock tree of one level

set mode $::env(MODE)
set corner $::env(CORNER)
set started [clock milliseconds]

proc progress {text} {
  puts [format "level_timing: %s %s %s: %s (%.0f s)" $::env(DESIGN) $::mode $::corner $text \
    [expr {([clock milliseconds] - $::started) / 1000.0}]]
  flush stdout
}

# Read the corner's cells
suppress_msg 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
progress "[llength $::env(LIBERTY)] libraries read"

# Link the levels
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
progress "linked"

# Read the top's parasitics before the blocks'
# A block's SPEF adds its wires to the top's nets at the block's pins, and a top SPEF read later would
# replace those nets whole.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  progress "read $::env(TOP_SPEF)"
}
set block_instances {}
foreach {module spef} $::env(BLOCK_SPEFS) {
  set instances [get_cells -hierarchical -filter "ref_name == $module" *]
  if {![llength $instances]} {
    error "no instance of $module to read $spef into"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
    lappend block_instances $module [get_full_name $instance]
  }
  progress "read $spef into [llength $instances] instances of $module"
}

# Constrain the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
progress "constrained by $::env(SDC)"

# Start the session's table, which is renamed into place only once it is complete
set out $::env(OUT)
file mkdir [file dirname $out]
set table [open $out.partial w]
puts $table [join [list design $::env(DESIGN) $mode $corner] \t]
puts $table [join [list time_unit_s [sta::time_ui_sta 1.0]] \t]
foreach {module instance} $block_instances {
  puts $table [join [list block $module $instance] \t]
}

# Record worst slack, total negative slack and violating endpoints
foreach {check side} {setup max hold min} {
  puts $table [join [list slack $check [worst_slack -$side] [total_negative_slack -$side] \
    [sta::endpoint_violation_count $side]] \t]
}

# Record the worst slack at the scan enables
# These are the scan flops' and clock gates' SE pins, and the scan_en pins of blocks read as timing views.
set enables {}
foreach pin [get_pins -hierarchical {*/SE */scan_en}] {
  if {![get_property $pin is_hierarchical]} {
    lappend enables $pin
  }
}
foreach {check property} {setup slack_max hold slack_min} {
  set worst 1e30
  set timed 0
  foreach pin $enables {
    set slack [get_property $pin $property]
    if {$slack ne "" && abs($slack) < 1e20} {
      incr timed
      set worst [expr {min($worst, $slack)}]
    }
  }
  puts $table [join [list enable $check $worst $timed [llength $enables]] \t]
}
progress "scan enables read, [llength $enables] pins"

# Count registers without a clock and drivers without parasitics
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
puts $table [join [list unclocked_registers $unclocked] \t]
set annotation [file rootname $out].annotation.rpt
report_parasitic_annotation > $annotation
set file [open $annotation]
if {![regexp {Found (\d+) unannotated drivers} [read $file] -> unannotated]} {
  error "$annotation gives no count of unannotated drivers"
}
close $file
puts $table [join [list unannotated_drivers $unannotated] \t]
progress "slack read"

# Keep the worst paths for diagnosis
set paths [file rootname $out].paths.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 >> $paths

# Report the paths through the given pairs of pins, such as the scan hops from one tile to the next
if {[info exists ::env(HOPS)] && $::env(HOPS) ne ""} {
  set hops [file rootname $out].hops.rpt
  file delete -force $hops
  foreach {from to} $::env(HOPS) {
    foreach side {min max} {
      report_checks -path_delay $side -through [get_pins $from] -through [get_pins $to] \
        -format full_clock_expanded -digits 1 > $hops.part
      set file [open $hops.part]
      set report [read $file]
      close $file
      if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
        error "no $side path from $from to $to"
      }
      set file [open $hops a]
      puts $file "# $side path from $from to $to\n$report"
      close $file
    }
  }
  file delete $hops.part
  progress "hops reported in $hops"
}

# Read back the clock-path slew limits as the timer holds them
write_sdc -no_timestamp [file rootname $out].sdc
set file [open [file rootname $out].sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^set_max_transition\s+(.*?)\s*(\S+)\s+\[get_clocks \{(.*)\}\]$} $line -> options limit clocks]
      && "-clock_path" in $options} {
    set edges [expr {"-rise" in $options ? "rise" : "-fall" in $options ? "fall" : "both"}]
    foreach clock $clocks {
      puts $table [join [list limit $clock $limit $edges] \t]
    }
  }
}
close $file

# List every pin of the clock network with its slew and arrival
# Take each pin's rising arrival, early and late, since every register and clock pin here acts on the rising edge.
set pins {}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  lappend pins [$ports next]
}
$ports finish
foreach pin [concat $pins [get_pins -hierarchical *]] {
  if {[get_property $pin is_hierarchical] || ![sta::is_clock $pin]} {
    continue
  }
  set direction [get_property $pin direction]
  if {[get_property $pin is_port]} {
    set kind port
    set cell {}
  } elseif {[get_property $pin is_register_clock]} {
    set kind register
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  } else {
    set instance [get_cells -of_objects $pin]
    set cell [get_property $instance ref_name]
    set kind tree
    if {$direction eq "input"} {
      set kind leaf
      foreach output [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set kind tree
        }
      }
    }
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  puts $table [join [list pin $kind [get_full_name $pin] $cell $direction [join $clocks ,] \
    [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
progress "clock network read"

puts $table end
close $table
file rename -force $out.partial $out
progress "wrote $out"
