# Top settings

set design fcu_top
set start_time [clock milliseconds]
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
set_thread_count $::env(THREADS)

# Libraries
set vt_flavors {L SL}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFHQNx*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set tap_cell TAPCELL_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L

# Tile views, whatever their corner suffix
set tile_cell fcu_tile
set links_per_tile 16
set tile_lef [glob $::env(TILE_VIEWS)/$tile_cell*.lef]
if {[llength $tile_lef] != 1} {
  error "expected one tile LEF in $::env(TILE_VIEWS)"
}

# Find the tile's Liberty of one corner (SS, TT or FF)
proc tile_view {corner} {
  global tile_cell
  set files {}
  foreach name [dict get {SS {SS ss slow} TT {TT tt typ} FF {FF ff fast}} $corner] {
    lappend files {*}[glob -nocomplain $::env(TILE_VIEWS)/$tile_cell*$name*.lib]
  }
  if {[llength $files] != 1} {
    error "expected one $corner tile Liberty in $::env(TILE_VIEWS), found: $files"
  }
  return [lindex $files 0]
}
set tile_lib [tile_view SS]

proc read_views {} {
  global tile_lef tile_lib
  read_cell_views
  read_lef $tile_lef
  read_corner_libs SS
  read_liberty $tile_lib
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# Number a tile by the block links that its receive pins serve, before the ports are buffered
proc tile_index {tile} {
  global links_per_tile
  set port [lindex [[[$tile findITerm {rx_valid[0]}] getNet] getBTerms] 0]
  regexp {\[(\d+)\]} [$port getName] -> link
  return [expr {$link / $links_per_tile}]
}

# Floorplan
set site_name asap7sc7p5t
set tiles_per_row 4
set channel_width 10.0
set edge_margin 6.5
set core_margin 0.54
set band_rows 12
# The spine's horizontal tracks are its limit, not its cells. At 16.2 um (60 rows) about 600 nets cross the
# station columns nearest the centre, against about 555 tracks where an M7 strap's vias to the rails take
# three of every 22, and global routing overflowed by 294 tracks; 64 rows leave 84.
set spine_rows 64
# Start every tile on a common step of the M3 and M5 tracks and of the sites, so that
# the pins of a tile land on the top's tracks in either orientation
set tile_step 0.432
set halo_x 0.54
set halo_y 0.27
set tap_distance 25
# Station cells sit below the station's instance, whether the netlist kept it as a module or not
set station_cells {u_station_%d[./]*}
set station_margin 2.0
set station_density 0.5
set register_port_width 12.0

# Pins
set west_layers {M4 M6}
set clock_layer M7

# Power grid
set rail_width 0.018
set m7_width 0.544
set m7_spacing 0.2
set m7_clearance 0.3
set centre_strap_offset 0.384
set pin_merge_gap 1.0
set spine_pin_keep 1.5
set upper_width 2.0
set upper_pitch 6.25
set upper_shift 1.5
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0

# Scan
set scan_enable scan_en
set scan_twins {DFFHQN SDFH}
set sync_first_stage {sync.*stage\W*0\W}

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.6

# Timing scenes
# Setup is repaired at the slow corner and hold at both, each corner with its own tile view
set corners {SS FF}

proc open_top_stage {stage} {
  global design corners dont_use signal_layers clock_layers
  read_db [stage_dir $stage]/$design.odb
  set libraries {}
  foreach corner $corners {
    set before [lmap library [get_libs -quiet *] {get_name $library}]
    read_corner_libs $corner
    read_liberty [tile_view $corner]
    dict set libraries $corner [lmap library [get_libs *] {
      expr {[get_name $library] in $before ? [continue] : [get_name $library]}}]
  }
  read_sdc $::env(SDC)
  foreach corner $corners {
    define_scene $corner -liberty [dict get $libraries $corner]
  }
  set_wire_values
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Read the tile's own clock latency at its pin from the view's clock tree path tables, at the given slew
proc tile_latency {corner kind slew} {
  global tile_views_text
  if {![info exists tile_views_text($corner)]} {
    set file [open [tile_view $corner]]
    set tile_views_text($corner) [read $file]
    close $file
  }
  set text $tile_views_text($corner)
  set pin_pattern {pin\("?core_clk"?\)\s*\{(.*?)\n    \}}
  set table_pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"}]
  if {![regexp $pin_pattern $text -> pin_text] || ![regexp $table_pattern $pin_text -> template values]} {
    error "no $kind clock tree path at the clock pin of [tile_view $corner]"
  }
  set index_pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"}]
  regexp $index_pattern $text -> slews
  set slews [split [string map {" " ""} $slews] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set s0 [lindex $slews $i-1]
  set s1 [lindex $slews $i]
  set v0 [lindex $values $i-1]
  set v1 [lindex $values $i]
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Collect the clock arrivals at one corner, each midway between early and late: the tile clock pins as
# {arrival slew} and the top's registers
proc clock_arrivals {corner} {
  global clock_port tile_cell
  set pins {}
  set registers {}
  foreach pin [concat [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell"] -filter "name == $clock_port"] \
                 [all_registers -clock $clock_port -clock_pins -edge_triggered]] {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock_port \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "no rising arrival of $clock_port at [get_full_name $pin]"
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $tile_cell} {
      with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
      regexp {\^ (\S+):(\S+)} $text -> rise_min rise_max
      lappend pins [list [expr {($early + $late) / 2.0}] $rise_max]
    } else {
      lappend registers [expr {($early + $late) / 2.0}]
    }
  }
  return [list $pins $registers]
}

# Time by which the top's registers lead the tiles' registers on average, at one corner
proc clock_gap {corner} {
  lassign [clock_arrivals $corner] pins registers
  set tiles [lmap pin $pins {
    lassign $pin arrival slew
    expr {$arrival + ([tile_latency $corner min $slew] + [tile_latency $corner max $slew]) / 2}
  }]
  return [expr {[tcl::mathop::+ {*}$tiles] / [llength $tiles] - [tcl::mathop::+ {*}$registers] / [llength $registers]}]
}

# Report the clock at the tile pins and the top's registers at each corner, with the block's skew and
# insertion counting the tiles' own latency behind their pins
proc report_top_clock {stage} {
  global corners
  set lines [list [format "%-6s %8s %8s %8s %8s %8s %8s %8s %8s" corner pin_min pin_max pin_skew reg_min reg_max \
    reg_mean block_max block_skew]]
  foreach corner $corners {
    lassign [clock_arrivals $corner] pins registers
    set pin_min [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
    set pin_max [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 0}]]
    set reg_min [tcl::mathfunc::min {*}$registers]
    set reg_max [tcl::mathfunc::max {*}$registers]
    set reg_mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set block_min $reg_min
    set block_max $reg_max
    foreach pin $pins {
      lassign $pin arrival slew
      set block_min [expr {min($block_min, $arrival + [tile_latency $corner min $slew])}]
      set block_max [expr {max($block_max, $arrival + [tile_latency $corner max $slew])}]
    }
    lappend lines [format "%-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $pin_min $pin_max \
      [expr {$pin_max - $pin_min}] $reg_min $reg_max $reg_mean $block_max [expr {$block_max - $block_min}]]
  }
  set report [open [stage_dir $stage]/clock.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
}

# Clock tree
set clock_port core_clk
set register_clock_port reg_clk
set trunk_buffer_cell BUFx16f_ASAP7_75t_L
# Put the root buffer this far below the north tiles' top edge, in the centre channel clear of the port band
set root_inset 2.0
set branch_buffer_cell BUFx12f_ASAP7_75t_L
set clock_root_buffer BUFx12f_ASAP7_75t_L
set delay_buffer_cell BUFx4_ASAP7_75t_L
# Delay of one such buffer in front of a branch at the slow corner, and the most that a branch gets
set delay_stage 15.0
set max_delay_stages 8
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Price clock wires as M6, where the trunk runs along the spine, because the platform's estimate is four times it
set clock_wire_layer M6
set clock_cluster_size 24
set clock_cluster_diameter 20
set clock_max_skew 30
set clock_max_slew 70
set setup_margin 10
set hold_margin 6
# The kit's delay cells serve hold repair alone, because the xp rule bars them from every other step
set hold_cells HB*xp67_ASAP7_75t_L

# Routing
set route_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M7
set route_iterations 64
# Repair hold at global route to just under zero, which stops the padding of ends that already meet it:
# with the tree's margin kept, that padding took 1,250 buffers in a trial
set route_hold_margin -0.1
# Keep some hold margin on the extracted wires, because flat timing reads the tiles' own wires and paths
set final_hold_margin 4
# Detailed routing starts only within this much of met timing at global route
set route_slack_floor 10

# Settings of another speed grade, whose file make names, override those above
if {[info exists ::env(GRADE_SETUP)] && $::env(GRADE_SETUP) ne ""} {
  source $::env(GRADE_SETUP)
}
