# Worst setup slack through each pin of the tile's boundary, at one level
# With DESIGN=fcu_tile, at the tile's own ports on the tile alone. With DESIGN=fcu_top, at the tile instances'
# pins in the block with the tile read as its timing view; the worst over the instances is kept for each pin.
# The table (pin, slack in ps) feeds scripts/boundary_budgets.py, which derives the boundary cost of each
# interface from the two levels' slack on the same pins.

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

set worst [dict create]
if {$::env(DESIGN) eq "fcu_tile"} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set slack [get_property $port slack_max]
    if {$slack ne "" && abs($slack) < 1e20} {
      dict set worst $name $slack
    }
  }
} else {
  set instances [get_cells -hierarchical -filter "ref_name == fcu_tile" *]
  if {![llength $instances]} {
    error "no tile instance in $::env(DESIGN)"
  }
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
      set name [get_property $pin lib_pin_name]
      set slack [get_property $pin slack_max]
      if {$slack eq "" || abs($slack) >= 1e20} continue
      if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
        dict set worst $name $slack
      }
    }
  }
}
if {![dict size $worst]} {
  error "no timed boundary pin in $::env(DESIGN)"
}

set table [open $::env(OUT).partial w]
puts $table "# $::env(DESIGN) worst setup slack through each tile boundary pin, ps, from $::env(SDC)"
dict for {name slack} $worst {
  puts $table [format "%s\t%.1f" $name $slack]
}
close $table
file rename -force $::env(OUT).partial $::env(OUT)
puts "boundary_slack: $::env(DESIGN): [dict size $worst] pins written to $::env(OUT)"
