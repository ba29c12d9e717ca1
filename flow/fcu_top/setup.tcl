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
set tile_lib [glob $::env(TILE_VIEWS)/$tile_cell*{SS,ss,slow}*.lib]
if {[llength $tile_lef] != 1 || [llength $tile_lib] != 1} {
  error "expected one tile LEF and one slow tile Liberty in $::env(TILE_VIEWS)"
}

proc read_views {} {
  global tile_lef tile_lib
  read_cell_views
  read_lef $tile_lef
  read_corner_libs SS
  read_liberty $tile_lib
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
set spine_rows 60
# Start every tile on a common step of the M3 and M5 tracks and of the sites, so that
# the pins of a tile land on the top's tracks in either orientation
set tile_step 0.432
set halo_x 0.54
set halo_y 0.27
set tap_distance 25

# Pins
set west_layers {M4 M6}
set clock_layer M7

# Power grid
set rail_width 0.018
set m7_width 0.544
set m7_clearance 0.3
set upper_width 1.6
set upper_pitch 10.0
set upper_shift 2.5
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.6
set station_cells {u_station_%d.*}
set station_margin 2.0
set register_port_width 12.0
