# Worst setup path of each named group of paths, at one level and corner
# PATH_GROUPS holds one entry per group: {name from to}, where from and to are 'in' (every input but the clock),
# 'out' (every output), 'reg' (every register), 'port:PATTERN' (the ports it names) or a pattern of instances
# (registers, or hardened blocks read as timing views); a path ends at a data pin or at an output. Writes one line per group: name, slack in ps, start and end point.
# A group with no timed path fails the session.

suppress_msg 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Pins or ports of one side of a group
proc side {spec kind} {
  switch -- $spec {
    in { return [list -$kind [all_inputs -no_clocks]] }
    out { return [list -$kind [all_outputs]] }
    reg {
      if {$kind eq "from"} { return [list -from [all_registers -clock_pins]] }
      return [list -to [all_registers -data_pins]]
    }
    default {
      if {[string match port:* $spec]} {
        set ports [get_ports -quiet [string range $spec 5 end]]
        if {![llength $ports]} {
          error "group side $spec matches no port"
        }
        return [list -$kind $ports]
      }
      set cells [get_cells -hierarchical -quiet $spec]
      if {![llength $cells]} {
        error "group side $spec matches no instance"
      }
      if {$kind eq "from"} {
        return [list -from [get_pins -quiet -of_objects $cells -filter "is_clock == 1"]]
      }
      return [list -to [get_pins -quiet -of_objects $cells -filter "direction == input && is_clock == 0"]]
    }
  }
}

set table [open $::env(OUT).partial w]
puts $table "# $::env(DESIGN) worst setup path of each group, ps, from $::env(SDC)"
foreach group $::env(PATH_GROUPS) {
  lassign $group name from to
  set paths [find_timing_paths {*}[side $from from] {*}[side $to to] -path_delay max -group_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    error "group $name has no timed path"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $table [format "%s\t%.1f\t%s\t%s" $name [expr {[get_property $path slack]}] $start $end]
}
close $table
file rename -force $::env(OUT).partial $::env(OUT)
puts "path_groups: $::env(DESIGN): [llength $::env(PATH_GROUPS)] groups written to $::env(OUT)"
