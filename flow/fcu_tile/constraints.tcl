# Tile hand-off constraints of one mode

source [file join [file dirname [info script]] setup.tcl]
set mode $::env(MODE)
set corners {SS TT FF}
set final $::env(FINAL)
read_db $final/$design.odb
read_corner_libs SS
define_corner_scenes $corners
set_wire_values
foreach corner $corners {
  read_spef -corner $corner $final/$design.spef
}

# Read the mode's constraints on the extracted layout, so that each port budget is resolved against the
# register nearest the mean clock arrival at every corner
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc $::env(RUN)/$design.$mode.sdc
report_clock_tree $mode $corners

# Find the reference pin and its arrival at each corner
set reference [lindex [at_mean_arrival $clock_port] end]
set arrivals {}
foreach corner $corners {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $reference}
  if {![regexp "\\($clock_port \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "no rising arrival of $clock_port at [get_full_name $reference]"
  }
  lappend arrivals "$corner [format %.1f [expr {($early + $late) / 2.0}]] ps"
}

# Write the file with its header, and drop the library from the drivers
# write_sdc names the slow corner's library there, which a timer loaded with another corner can't find.
set source [open $::env(RUN)/$design.$mode.sdc]
set text [regsub -all { -library \S+ -lib_cell } [read $source] { -lib_cell }]
close $source
set handoff [open $::env(VIEWS)/$design.$mode.sdc w]
puts $handoff "# $design, $mode mode, from [file tail $::env(SDC)] on the final layout"
puts $handoff "# Times in ps. Port delays count from the $clock_port arrival at [get_full_name $reference]:"
puts $handoff "# [join $arrivals {, }]."
puts $handoff "# A timer that reads $design as a timing model adds the arrival of its corner to each port delay."
puts -nonewline $handoff $text
close $handoff
