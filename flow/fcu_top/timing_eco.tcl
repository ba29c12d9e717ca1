# Top timing ECO: pad the last hold misses on the routed database with delay cells
#
# A stage between routing and the final stage, for a grade whose make names it. It times the mode whose
# constraints make gives (SDC) on the extracted wires at every corner, and puts one delay cell in front of each
# register pin whose hold slack lies under the margin, every other cell locked where it is; then it routes the
# changed nets and times again, for at most three rounds (the steps of flow/lib/eco.tcl). It writes the stage
# eco, which the final stage then opens.

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/eco.tcl
set ::clock_tree_built 1
open_top_stage route
set eco_corners $corners
# Pad to 5 ps: sign-off read the first misses at -1.0 ps at FF, and the stage's extraction is the flow's own
set eco_hold_margin 5
eco_begin
global_route -end_incremental

# Register pins under the margin at any corner, on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/$design.spef
foreach corner $eco_corners {
  read_spef -corner $corner $eco_dir/$design.spef
}
set endpoints {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $eco_hold_margin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      error "no instance for $name"
    }
    dict set endpoints $name [list $inst [get_property $pin lib_pin_name]]
    note [format "hold %.1f ps at %s in %s" $slack $name [file tail $::env(SDC)]]
  }
}
note "[dict size $endpoints] register pins under the $eco_hold_margin ps margin"

# Pad them, route and time again, then save; the stage removes no gate
if {[dict size $endpoints]} {
  eco_repair $endpoints
}
set swept {}
eco_end eco
