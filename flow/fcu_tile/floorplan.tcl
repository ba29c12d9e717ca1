# Tile floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read netlist and constraints
read_cell_views
read_corner_libs SS
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc scan_twin {master_name} {
  global scan_twins
  foreach {plain scan} $scan_twins {
    if {[regsub "^${plain}(x\[0-9\]+_)" $master_name "${scan}\\1" twin]} {
      return $twin
    }
  }
  return ""
}

# Sum the cell area with every plain flop counted as its scan twin
set cell_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr plain_flops
  } elseif {[string match DFF* [$master getName]]} {
    error "flop [$inst getName] ([$master getName]) has no scan twin"
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Size the core for the target utilization after growth
foreach lib [$db getLibs] {
  if {[set site_obj [$lib findSite $site]] ne "NULL"} break
}
set row_height [expr {double([$site_obj getHeight]) / $dbu}]
set expected_area [expr {$cell_area * $area_growth}]
set core_target [expr {$expected_area / ($target_utilization / 100.0)}]
set linear [expr {$outline_ratio * ($pin_band + $core_margin) - 2 * $core_margin}]
set core_height [expr {(-$linear + sqrt($linear * $linear + 4 * $outline_ratio * $core_target)) / (2 * $outline_ratio)}]
set core_rows [expr {int(ceil($core_height / $row_height))}]
# A grade that keeps another's outline gives its row count
if {[info exists fixed_core_rows]} {
  set core_rows $fixed_core_rows
}
set die_height [expr {$core_rows * $row_height + $pin_band + $core_margin}]
set die_width [expr {$outline_ratio * $die_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $pin_band}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# Cut the core into one column per link and one for the lookup, keeping the M5 straps on the track pitch
set m5_track_pitch [expr {double([[$tech findLayer M5] getPitch]) / $dbu * $m5_pairs_per_column}]
set link_count [llength [get_ports rx_valid*]]
set column_count [expr {$link_count + 1}]
set column_pitch [expr {floor(($core_x1 - $core_x0) / $column_count / $m5_track_pitch) * $m5_track_pitch}]
set column_x0 [expr {$core_x0 + (($core_x1 - $core_x0) - $column_count * $column_pitch) / 2}]
set lookup_column [expr {$link_count / 2}]

set report [open [stage_dir floorplan]/outline.rpt w]
foreach name {plain_flops cell_area area_growth expected_area target_utilization core_target
              core_rows die_width die_height pin_band core_margin column_count column_pitch column_x0} {
  set value [set $name]
  if {![string is integer -strict $value]} {
    set value [format %.3f $value]
  }
  puts $report [format "%-20s %s" $name $value]
}
close $report

# Return one group's share of each bus, buses in the given order
proc group_ports {buses count index} {
  set group {}
  foreach bus $buses {
    set ports [bus_ports $bus]
    set width [expr {[llength $ports] / $count}]
    lappend group {*}[lrange $ports [expr {$index * $width}] [expr {($index + 1) * $width - 1}]]
  }
  return $group
}

# Return pin places on every given number of tracks of each layer from x_start, merged in x
proc pin_slots {layer_tracks x_start count} {
  global block tech dbu
  set slots {}
  foreach {layer_name step} $layer_tracks {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set taken 0
    set index 0
    foreach x [$grid getGridX] {
      if {$x < $x_start * $dbu} continue
      if {$index % $step == 0} {
        lappend slots [list [expr {double($x) / $dbu}] $layer_name]
        if {[incr taken] == $count} break
      }
      incr index
    }
  }
  return [lrange [lsort -real -index 0 $slots] 0 [expr {$count - 1}]]
}

proc place_pin_slots {ports slots y} {
  global tech dbu pin_length
  foreach port $ports slot $slots {
    lassign $slot x layer_name
    set width [expr {double([[$tech findLayer $layer_name] getWidth]) / $dbu}]
    place_pin -pin_name $port -layer $layer_name -location [list $x $y] -pin_size [list $width $pin_length]
  }
}

# Place the link and lookup groups on the north edge, each centred on its column
set pins_per_um 0.0
foreach {layer_name step} $edge_pin_tracks {
  set pins_per_um [expr {$pins_per_um + $dbu / double($step * [[$tech findLayer $layer_name] getPitch])}]
}
set north_y [expr {$die_height - $pin_length / 2}]
set link 0
for {set column 0} {$column < $column_count} {incr column} {
  if {$column == $lookup_column} {
    set ports {}
    set lookup_ports [llength [get_ports lk_req_valid*]]
    for {set lookup 0} {$lookup < $lookup_ports} {incr lookup} {
      lappend ports {*}[group_ports $lookup_buses $lookup_ports $lookup]
    }
  } else {
    set ports [group_ports $link_buses $link_count $link]
    incr link
  }
  set centre [expr {$column_x0 + ($column + 0.5) * $column_pitch}]
  set x_start [expr {$centre - [llength $ports] / $pins_per_um / 2}]
  place_pin_slots $ports [pin_slots $edge_pin_tracks $x_start [llength $ports]] $north_y
}

# Place the spine row on the south edge with the clock at its centre
set south_y [expr {$pin_length / 2}]
set ports {}
foreach bus $spine_row {
  lappend ports {*}[bus_ports $bus]
}
lassign $spine_pin_tracks layer_name step
set layer_pitch [expr {double([[$tech findLayer $layer_name] getPitch]) / $dbu}]
set centre [expr {$column_x0 + ($lookup_column + 0.5) * $column_pitch}]
set x_start [expr {$centre - [lsearch $ports core_clk] * $step * $layer_pitch - $layer_pitch / 2}]
place_pin_slots $ports [pin_slots $spine_pin_tracks $x_start [llength $ports]] $south_y

# Place each scan chain's ports under its link column, input west of output
set chain 0
foreach port_in [bus_ports scan_in] port_out [bus_ports scan_out] {
  set column [expr {$chain < $lookup_column ? $chain : $chain + 1}]
  set centre [expr {$column_x0 + ($column + 0.5) * $column_pitch}]
  set slot_in [lindex [pin_slots [list $scan_pin_layer 1] [expr {$centre - $column_pitch / 4}] 1] 0]
  set slot_out [lindex [pin_slots [list $scan_pin_layer 1] [expr {$centre + $column_pitch / 4}] 1] 0]
  place_pin_slots [list $port_in $port_out] [list $slot_in $slot_out] $south_y
  incr chain
}

# Insert taps and endcaps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Swap plain flops for scan flops, scan enable on SE and SI left for stitching
set scan_enable_net [[$block findBTerm $scan_enable] getNet]
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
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
}

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid, with M5 pairs on the column boundaries, in the gaps between pin groups, and between them
set m5_strap_pitch [expr {$column_pitch / $m5_pairs_per_column}]
set m5_offset [expr {$column_x0 - $core_x0 - $m5_strap_width - $m5_strap_spacing / 2}]
if {$m5_offset < 0} {
  set m5_offset [expr {$m5_offset + $m5_strap_pitch}]
}
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset [expr {$m6_strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

save_stage floorplan
