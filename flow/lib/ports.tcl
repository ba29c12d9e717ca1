# Port queries

# Return the ports of a bus in bit order, or the single port of that name
proc bus_ports {bus} {
  set ports [get_ports -quiet "${bus}\[*\]"]
  if {[llength $ports] == 0} {
    set ports [get_ports $bus]
  }
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    set bit 0
    regexp {\[(\d+)\]$} $name -> bit
    lappend names [list $bit $name]
  }
  return [lmap pair [lsort -integer -index 0 $names] {lindex $pair 1}]
}
