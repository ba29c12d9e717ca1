# Top floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the design
read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set block [ord::get_db_block]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc pin_layer {iterm} {
  return [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
}

proc on_track {x layer} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  return [expr {[lsearch -exact -integer [$grid getGridX] [dbu $x]] >= 0}]
}

# Make a region of the given boxes, in microns, with a group of the same name
proc add_region {name type boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  return [odb::dbGroup_create $region $name]
}

# Number the tiles by the block links that they serve
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_cell} {
    continue
  }
  dict set tiles [tile_index $inst] $inst
}
if {[dict size $tiles] != 2 * $tiles_per_row} {
  error "found [dict size $tiles] tiles"
}
puts "tiles: [lmap t [lsort -integer [dict keys $tiles]] {[dict get $tiles $t] getName}]"

# Size the die from the tile
set master [[ord::get_db] findMaster $tile_cell]
set tile_width [microns [$master getWidth]]
set tile_height [microns [$master getHeight]]
set row_height [microns [[[[ord::get_db] findMaster $tap_cell] getSite] getHeight]]
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-6))}]
set band_height [expr {$band_rows * $row_height}]

set tile_pitch [expr {ceil(($tile_width + $channel_width) / $tile_step - 1e-6) * $tile_step}]
set columns {}
for {set column 0} {$column < $tiles_per_row} {incr column} {
  lappend columns [expr {[snap $edge_margin $tile_step] + $column * $tile_pitch}]
}
set die_width [expr {ceil(([lindex $columns end] + $tile_width + $edge_margin) / $tile_step) * $tile_step}]

set south_y [expr {$core_margin + $band_height}]
set spine_bottom [expr {$south_y + $tile_rows * $row_height}]
set spine_top [expr {$spine_bottom + $spine_rows * $row_height}]
set north_band [expr {$spine_top + $tile_rows * $row_height}]
set north_y [expr {$north_band - $tile_height}]
set core_top [expr {$north_band + $band_height}]
set die_height [expr {$core_top + $core_margin}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, channels %.3f um, spine %.3f um, bands %.3f um" \
  $die_width $die_height $tile_width $tile_height [expr {$tile_pitch - $tile_width}] \
  [expr {$north_y - $south_y - $tile_height}] $band_height]

# Place the north row as drawn and the south row mirrored, outer edges at the bands
dict for {index inst} $tiles {
  set x [lindex $columns [expr {$index % $tiles_per_row}]]
  if {$index < $tiles_per_row} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# Cut the rows around the tiles and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Place each outer port at the x of the tile pin that it serves, on that pin's layer
set outer_pins 0
set off_track 0
foreach inst [dict values $tiles] {
  set tile_box [$inst getBBox]
  set north [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getBTerms]] == 0} {
      continue
    }
    set pin [$iterm getBBox]
    if {$north && [$pin yMax] != [$tile_box yMax] || !$north && [$pin yMin] != [$tile_box yMin]} {
      continue
    }
    set layer [pin_layer $iterm]
    set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {![on_track $x $layer]} {
      incr off_track
    }
    set y [expr {$north ? $die_height : 0}]
    set port [lindex [$net getBTerms] 0]
    place_pin -pin_name [$port getName] -layer $layer -location [list $x $y] -force_to_die_boundary
    set port_box [$port getBBox]
    if {[$port_box xMin] + [$port_box xMax] != [$pin xMin] + [$pin xMax]} {
      incr off_track
    }
    incr outer_pins
  }
}
puts "outer pins: $outer_pins aligned with tile pins, $off_track off the top's tracks"
if {$off_track > 0} {
  error "tile pins off the top's tracks"
}

# Bring the clock in at the middle of the north edge, in the channel between tiles 1 and 2
set left [[[dict get $tiles 1] getBBox] xMax]
set right [[[dict get $tiles 2] getBBox] xMin]
set clock_x [microns [expr {($left + $right) / 2}]]
place_pin -pin_name core_clk -layer $clock_layer -location [list $clock_x $die_height] -force_to_die_boundary

# Put the register port, resets and scan ports on the west edge at the spine, or, for a grade that keeps
# another's abstract, where that grade has them (west_pins names the file of place_pin commands)
if {[info exists west_pins]} {
  # Draw a pin's rectangle, given in the units of the file's DEF, as it is
  proc west_pin {name layer x0 y0 x1 y1} {
    global block west_pin_units
    set tech [[ord::get_db] getTech]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "west pin $name is no port of the block"
    }
    set scale [expr {double([$block getDbUnitsPerMicron]) / $west_pin_units}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
      expr {int(round($value * $scale))}}]
    $bpin setPlacementStatus PLACED
  }
  source $west_pins
} else {
  place_pins -hor_layers $west_layers -ver_layers M5 \
    -exclude top:* -exclude bottom:* -exclude right:* \
    -exclude left:0-[format %.3f $spine_bottom] -exclude left:[format %.3f $spine_top]-[format %.3f $die_height]
}

# Swap plain flops for scan flops, scan enable on SE and SI left for stitching
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_twins {
    if {[regsub "^${plain}(x\[0-9\]+_)" $master_name "${scan}\\1" twin]} break
    set twin ""
  }
  if {$twin eq ""} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "flop [$inst getName] ($master_name) has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "$name.scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}
puts "scan flops: $swapped"

# Fence the bands between the tiles and the north and south edges for the port buffers
set core_right [expr {$die_width - $core_margin}]
add_region port_band EXCLUSIVE [list \
  [list $core_margin $core_margin $core_right $south_y] \
  [list $core_margin $north_band $core_right $core_top]]

# Keep each station in the spine half under the tile pins that it serves
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
dict for {index inst} $tiles {
  set pattern [format $station_cells $index]
  set members {}
  foreach cell [$block getInsts] {
    if {[string match $pattern [$cell getName]]} {
      lappend members $cell
    }
  }
  if {[llength $members] == 0} {
    error "no cells match $pattern"
  }

  # Span the spine pins that only the top's own cells meet, leaving out ports and scan links between tiles
  set tile_box [$inst getBBox]
  set edge [expr {$index < $tiles_per_row ? [$tile_box yMin] : [$tile_box yMax]}]
  set low [$tile_box xMax]
  set high [$tile_box xMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [$iterm getBBox]
    if {$net eq "NULL" || [$iterm isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    if {[$pin yMin] != $edge && [$pin yMax] != $edge} {
      continue
    }
    set blocks 0
    foreach load [$net getITerms] {
      incr blocks [[[$load getInst] getMaster] isBlock]
    }
    if {$blocks == 1 && [llength [$net getITerms]] > 1} {
      set low [expr {min($low, [$pin xMin])}]
      set high [expr {max($high, [$pin xMax])}]
    }
  }
  set low [expr {[microns $low] - $station_margin}]
  set high [expr {[microns $high] + $station_margin}]

  # Widen the region about the pins until the station's cells fill it to the station density
  set area 0.0
  foreach cell $members {
    set master [$cell getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set width [expr {$area / ($station_density * ($spine_top - $spine_bottom) / 2)}]
  if {$width > $high - $low} {
    set centre [expr {($low + $high) / 2}]
    set low [expr {$centre - $width / 2}]
    set high [expr {$centre + $width / 2}]
  }
  if {$index < $tiles_per_row} {
    set box [list $low $spine_middle $high [microns $edge]]
  } else {
    set box [list $low [microns $edge] $high $spine_middle]
  }
  set group [add_region station_$index INCLUSIVE [list $box]]
  foreach cell $members {
    $group addInst $cell
  }
  puts [format "station %d: %d cells, %.1f um2, over x %.1f to %.1f um" $index [llength $members] $area $low $high]
}

# Keep the reg_clk registers of the register port at the west end of the spine, beside its pins
set group [add_region register_port INCLUSIVE [list \
  [list $core_margin $spine_bottom [expr {$core_margin + $register_port_width}] $spine_top]]]
set members [get_cells [all_registers -clock [get_clocks reg_clk] -cells]]
foreach cell $members {
  $group addInst [$block findInst [get_full_name $cell]]
}
puts "register port: [llength $members] reg_clk registers"

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins

# Merge each tile edge's pins into spans, kept apart by edge
set pin_spans {}
foreach inst [dict values $tiles] {
  set tile_box [$inst getBBox]
  foreach side {top bottom} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
        continue
      }
      set pin [$iterm getBBox]
      if {$side eq "top" && [$pin yMax] == [$tile_box yMax] || $side eq "bottom" && [$pin yMin] == [$tile_box yMin]} {
        lappend pins [list [microns [$pin xMin]] [microns [$pin xMax]]]
      }
    }
    set spans {}
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin low high
      if {[llength $spans] && $low - [lindex $spans end 1] < $pin_merge_gap} {
        lset spans end 1 [expr {max([lindex $spans end 1], $high)}]
      } else {
        lappend spans [list $low $high]
      }
    }
    set edge_y [microns [expr {$side eq "top" ? [$tile_box yMax] : [$tile_box yMin]}]]
    set outer [expr {abs($edge_y - ($side eq "top" ? $north_y + $tile_height : $south_y)) < 0.001}]
    dict set pin_spans "[$inst getName] $side" [list $edge_y $spans $outer]
  }
}

# Place M7 straps in the gaps of each tile edge, in the channels and at the die edges.
# A strap that crosses the pins of the other edge loses its vias to the rails in front of them below.
set straps {}
dict for {key entry} $pin_spans {
  set family [expr {[lindex $entry 2] ? "band" : "spine"}]
  set tile_box [[$block findInst [lindex $key 0]] getBBox]
  set free_from [microns [$tile_box xMin]]
  set tile_right [microns [$tile_box xMax]]
  foreach span [concat [lindex $entry 1] [list [list $tile_right $tile_right]]] {
    lassign $span low high
    if {$low - $free_from >= $m7_width + 2 * $m7_clearance} {
      lappend straps [list [expr {($free_from + $low) / 2}] $family]
    }
    set free_from [expr {max($free_from, $high)}]
  }
}
set tile_boxes [lsort -real -index 0 [lmap inst [dict values $tiles] {
  list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]}]]
set free_from 0.0
foreach box [concat $tile_boxes [list [list $die_width $die_width]]] {
  lassign $box low high
  set gap [expr {$low - $free_from}]
  if {$gap >= 2 * $m7_width + 4 * $m7_clearance} {
    lappend straps [list [expr {$free_from + $gap / 4}] channel] [list [expr {$low - $gap / 4}] channel]
  }
  set free_from [expr {max($free_from, $high)}]
}

# Put a VDD and a VSS strap either side of each tile's centre, where the tile's supply current is taken in
set centre_straps {}
foreach inst [dict values $tiles] {
  set box [$inst getBBox]
  set centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  lappend centre_straps [list [expr {$centre - $centre_strap_offset}] centre VDD] \
    [list [expr {$centre + $centre_strap_offset}] centre VSS]
}

# Drop the straps that crowd a centre strap or each other, and snap them to the M7 tracks
set m7_pitch [microns [[[ord::get_db_tech] findLayer M7] getPitch]]
set placed {}
foreach strap [concat $centre_straps [lsort -real -index 0 $straps]] {
  set x [expr {round([lindex $strap 0] / $m7_pitch) * $m7_pitch}]
  set crowded 0
  foreach other $placed {
    if {abs([lindex $other 0] - $x) < $m7_width + $m7_spacing} {
      set crowded 1
      break
    }
  }
  if {!$crowded} {
    lappend placed [lreplace $strap 0 0 $x]
  }
}

# Alternate the supplies within each family of straps, so that the rails of the bands, where only the
# band's own straps reach down, meet both supplies every two gaps
set families {}
foreach strap [lsort -real -index 0 $placed] {
  lassign $strap x family net
  if {$family ne "centre"} {
    set net [expr {[dict exists $families $family] && [dict get $families $family] eq "VDD" ? "VSS" : "VDD"}]
    dict set families $family $net
  }
  add_pdn_stripe -grid top -layer M7 -width $m7_width -nets $net -number_of_straps 1 \
    -pitch $die_width -offset [expr {$x - $m7_width / 2 - $core_margin}]
}
puts "M7 straps: [llength $placed], [dict size $families] families and the centre pairs"

# Lay M8 and M9 in pairs of VDD and VSS straps, one pair centred on each bump row and column
foreach layer {M8 M9} {
  set start [expr {fmod($bump_offset - $upper_shift - $core_margin, $upper_pitch)}]
  add_pdn_stripe -grid top -layer $layer -width $upper_width -pitch $upper_pitch \
    -spacing [expr {2 * $upper_shift - $upper_width}] -offset $start -starts_with POWER
}

# Spread the V6 and V8 cuts, because the default arrays of pdngen break the kit's cut spacing there
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the M7 straps to the M6 supply pins of the tiles
define_pdn_grid -name tiles -macro -cells $tile_cell -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Clear the rail vias and their landing pads from the bands and from the spine's edges in front of every
# tile pin, so that the router reaches each pin straight. The straps there still join the tiles and the upper layers.
set keep_out {}
dict for {key entry} $pin_spans {
  lassign $entry edge_y spans outer
  if {[lindex $key 1] eq "top"} {
    set low $edge_y
    set high [expr {$outer ? $die_height : $edge_y + $spine_pin_keep}]
  } else {
    set low [expr {$outer ? 0.0 : $edge_y - $spine_pin_keep}]
    set high $edge_y
  }
  foreach span $spans {
    lappend keep_out [list [dbu [expr {[lindex $span 0] - $m7_clearance}]] [dbu $low] \
      [dbu [expr {[lindex $span 1] + $m7_clearance}]] [dbu $high]]
  }
}
set cleared 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M2"} {
          continue
        }
      }
      if {$layer ni {M2 M3 M4 M5 M6}} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach zone $keep_out {
        lassign $zone x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $box
          incr cleared
          break
        }
      }
    }
  }
}
puts "rail vias cleared in front of tile pins: $cleared"

save_stage floorplan
