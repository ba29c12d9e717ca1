# Top ECO of release 1.1: identification version 2

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/lib/eco.tcl
set ::clock_tree_built 1

# Open the release 1.0 database from its own folder, with the tile views of release 1.1
set results $::env(RESULTS)
set ::env(RESULTS) [file dirname [file dirname [file normalize $::env(START)]]]
open_top_stage [file tail [file dirname $::env(START)]]
set ::env(RESULTS) $results
set eco_corners $corners
free_scan_enable $scan_enable core_clk
set eco_hold_margin $hold_margin
eco_begin

# The version field of ID is bits 7:0 of the central read word, and goes from 1 to 2.
# A read of ID is the only command whose central word has bit 0 without the other terms of bits 0 and 1, so
# the word's bit 0 moves to bit 1 whenever the command address is that of ID.
set version [list [register [escape {u_registers.read_part[0]$_DFF_P_}]] [register [escape {u_registers.read_part[1]$_DFF_P_}]]]
set address {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address [register [escape "u_reg_port.command_addr\[$bit\]\$_DFFE_PP_"]]
}
set select_place [middle $version]

# Decode an address of 0 from the inverted outputs of the command address, four neighbouring bits a gate, since
# the address registers lie in two groups some 60 um apart
set address [lsort -integer -index 1 [lmap register $address {list $register [lindex [centre $register] 0]}]]
set address [lmap entry $address {lindex $entry 0}]
set quarters {}
set quarter_places {}
for {set quarter 0} {$quarter < 4} {incr quarter} {
  set bits [lrange $address [expr {4 * $quarter}] [expr {4 * $quarter + 3}]]
  set net [add_net [escape "u_registers.eco_id_quarter\[$quarter\]"]]
  set connections {}
  foreach pin {A B C D} bit $bits {
    lappend connections $pin [pin_net $bit QN]
    touch [pin_net $bit QN]
  }
  lappend quarter_places [middle $bits]
  add_cell AND4x1_ASAP7_75t_L [escape "u_registers.eco_id_quarter_gate\[$quarter\]"] [lindex $quarter_places end] \
    [concat $connections Y $net]
  lappend quarters $net
}
set decode_place [list [expr {[tcl::mathop::+ {*}[lmap place $quarter_places {lindex $place 0}]] / 4}] \
  [expr {[tcl::mathop::+ {*}[lmap place $quarter_places {lindex $place 1}]] / 4}]]
set hit [add_net u_registers.eco_hit_id]
set hit_n [add_net u_registers.eco_hit_id_n]
add_cell AND4x1_ASAP7_75t_L u_registers.eco_hit_id_gate $decode_place \
  [concat {*}[lmap pin {A B C D} net $quarters {list $pin $net}] Y $hit]
add_cell INVx1_ASAP7_75t_L u_registers.eco_hit_id_n_gate $select_place [list A $hit Y $hit_n]

# Gate each version register's next state
lassign $version low high
set low_next [pin_net $low D]
set high_next [pin_net $high D]
set low_version [add_net [escape {u_registers.eco_version_next[0]}]]
set high_version [add_net [escape {u_registers.eco_version_next[1]}]]
[$low findITerm D] disconnect
[$low findITerm D] connect $low_version
[$high findITerm D] disconnect
[$high findITerm D] connect $high_version
add_cell AND2x2_ASAP7_75t_L [escape {u_registers.eco_version_gate[0]}] $select_place \
  [list A $low_next B $hit_n Y $low_version]
add_cell AO21x1_ASAP7_75t_L [escape {u_registers.eco_version_gate[1]}] $select_place \
  [list A1 $low_next A2 $hit B $high_next Y $high_version]
touch $low_next $high_next
note "added [llength $added] cells"

# Sweep the gates left without a load, then place the new cells in free sites near their targets
eco_sweep
place_new_cells

# Route, repair the patch's slew and hold, and save
global_connect
eco_route "patch"
set endpoints {}
foreach register $version {
  dict set endpoints [string map {\\ {}} "[$register getName]/D"] [list $register D]
}
eco_repair $endpoints
eco_end
