# Tile settings

set design fcu_tile
set start_time [clock milliseconds]
set platform_dir $::env(PLATFORM_DIR)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/platform.tcl
source $flow_dir/lib/stage.tcl
source $flow_dir/lib/ports.tcl
set_thread_count $::env(THREADS)

# Libraries
set vt_flavors {L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set tap_master TAPCELL_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L

# Floorplan
set site asap7sc7p5t
set target_utilization 58.0
# Cell area grows by the scan-enable tree, the clock tree and timing repair
set area_growth 1.10
set outline_ratio 2.0
set core_margin 0.54
# Rows and M5 straps stop this far below the north edge, leaving the band to the pins
set pin_band 1.08

# Pins
set link_buses {rx_valid rx_sop rx_data tx_valid tx_sop tx_data tx_ready qd_depth}
set lookup_buses {lk_req_valid lk_req_group lk_req_prio lk_rsp_valid lk_rsp_mask}
set spine_row {fs_valid fs_sop fs_data cfg_thr_we cfg_thr_addr cfg_thr_data cfg_age_tick
  core_clk rst_n scan_en st_valid st_seg st_data st_drop st_rx_error}
set edge_pin_tracks {M3 2 M5 3}
set spine_pin_tracks {M3 4}
set scan_pin_layer M5
set pin_length 0.2

# Power grid
set tap_distance 20
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_pairs_per_column 3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4

# Scan
set scan_enable scan_en
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set sync_first_stage {sync.*stage\W*0\W}

# Placement
set signal_layers M2-M6
set place_density 0.65
set spine_band_height 5.4
# Hold output slew to half the limit of the top's port buffers, since the pin adds the top's wire
set output_max_slew 150
set spine_cells {
  u_status_builder.*
  u_cell_inject.g_slot* u_cell_inject.stored* u_cell_inject.wrote* u_cell_inject.newest_half*
  u_cell_inject.start_window* u_cell_inject.window_closed* u_cell_inject.u_drop_count.*
  u_cell_receive.u_error_count.*
  u_depth_compare.threshold* u_depth_compare.write_*
}

# Timing scenes
# Read each further corner's libraries into a scene of its own, the slow one already read, so that repair and
# reports see every corner at once
proc define_corner_scenes {corners} {
  foreach corner [lrange $corners 1 end] {
    read_corner_libs $corner
  }
  foreach corner $corners {
    define_scene $corner -liberty [lmap lib [get_libs *_${corner}_*] {get_name $lib}]
  }
}

# Report each corner's register clock latency, skew and slew, and how far the port registers lie from the mean
proc report_clock_tree {stage corners} {
  global clock_port scan_enable
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] $scan_enable]
  set port_registers {}
  foreach cell [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
  }
  set lines [list [format "%-6s %8s %8s %8s %8s %8s %9s" corner min max mean skew slew port_off]]
  foreach corner $corners {
    set latencies {}
    set slew 0.0
    foreach pin [all_registers -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp "\\($clock_port \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising arrival of $clock_port at $name"
      }
      dict set latencies $name [expr {($early + $late) / 2.0}]
      with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
      regexp {\^ (\S+):(\S+) v (\S+):(\S+)} $text -> rise_min rise_max fall_min fall_max
      set slew [expr {max($slew, $rise_max, $fall_max)}]
    }
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set port_off 0.0
    dict for {name latency} $latencies {
      if {[dict exists $port_registers [string range $name 0 [string last / $name]-1]]} {
        set port_off [expr {max($port_off, abs($latency - $mean))}]
      }
    }
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    lappend lines [format "%-6s %8.1f %8.1f %8.1f %8.1f %8.1f %9.1f" $corner $min $max $mean [expr {$max - $min}] $slew $port_off]
  }
  set report [open [stage_dir $stage]/clock.rpt w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
}

# Clock tree
set clock_port core_clk
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Price clock wires as M5, where the trunk runs, because the platform's estimate (51 ohm/um) is nearly thrice it
set clock_wire_layer M5
set clock_layers M4-M6
set clock_cluster_columns 2
set clock_cluster_size 24
set clock_max_skew 30
# Aim register clock slew at 70 ps at the slow corner, which lands near 40 ps at the typical one
set clock_max_slew 70
set setup_margin 10
# Leave hold margin over the 8 ps uncertainty, since flat timing at the top reads 4 to 6 ps worse
set hold_margin 6
# The kit's delay cells serve hold repair alone, because the xp rule bars them from every other step
set hold_cells HB*xp67_ASAP7_75t_L

# Routing
set route_adjustment 0.25
set route_bottom_layer M2
set route_top_layer M6
set route_iterations 64
# Detailed routing starts only within this much of met timing at global route
set route_slack_floor 10

# Settings of another speed grade, whose file make names, override those above
if {[info exists ::env(GRADE_SETUP)] && $::env(GRADE_SETUP) ne ""} {
  source $::env(GRADE_SETUP)
}
