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
