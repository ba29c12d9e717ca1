# Bump feed points

source [file join [file dirname [info script]] setup.tcl]

read_db [stage_dir floorplan]/$design.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# Collect the M9 straps of each supply
foreach name {VDD VSS} {
  set straps($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($name) [list [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] \
        [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
}

# Feed each bump's rail at points along its straps under the pad
set step 4.0
set bumps 0
for {set i 0} {$bump_offset + $i * $bump_pitch < $die_width} {incr i} {
  for {set j 0} {$bump_offset + $j * $bump_pitch < $die_height} {incr j} {
    set x [expr {$bump_offset + $i * $bump_pitch}]
    set y [expr {$bump_offset + $j * $bump_pitch}]
    set name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set fed 0
    foreach strap $straps($name) {
      lassign $strap strap_x low high
      if {abs($strap_x - $x) > $bump_pad / 2} {
        continue
      }
      for {set k 0} {$k < $bump_pad / $step} {incr k} {
        set point [expr {$y - $bump_pad / 2 + ($k + 0.5) * $step}]
        if {$point >= $low && $point <= $high} {
          lappend points($name) [format {["M9", %.3f, %.3f]} $strap_x $point]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      error "bump at ($x, $y) has no $name strap under it"
    }
    lappend bump_list [format "# bump %s at (%.1f, %.1f)" $name $x $y]
    incr bumps
  }
}

set out [stage_dir floorplan]/power_sources.toml
set file [open $out w]
puts $file "# Bump feed points of $design on its M9 straps, for the \[power\] table of sign-off"
puts $file "# Written by flow/fcu_top/bumps.tcl from the floorplan"
puts $file [join $bump_list \n]
foreach name {VDD VSS} {
  puts $file "sources.$name = \[\n  [join $points($name) ",\n  "]\n\]"
}
close $file
puts "bumps: $bumps, feed points VDD [llength $points(VDD)], VSS [llength $points(VSS)], in $out"
