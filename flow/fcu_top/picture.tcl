# Top layout picture

source [file join [file dirname [info script]] setup.tcl]
set stage $::env(STAGE)

read_cell_views
read_lef $tile_lef
read_def [stage_dir $stage]/$design.def

# Colour the stations, the centre, the register port and the port buffers, with the clock trunk and, once
# routed, the upper signal layers over them
proc draw_layout {} {
  global design station_cells stage
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$stage ne "place"} {
    foreach layer {M4 M5 M6 M7} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }
  set colour 0
  foreach pattern [list [string map {%d *} $station_cells] {u_packer.* u_sender.* u_summary.*} \
                     {u_registers.* u_age_tick.*} {u_reg_port.* u_reg_reset_sync.*} {input* output*} {clock_*}] {
    foreach name $pattern {
      select -name $name -type Inst -highlight $colour
    }
    incr colour
  }
  set width [expr {[info exists ::env(WIDTH)] && $::env(WIDTH) ne "" ? $::env(WIDTH) : 1600}]
  save_image -width $width [file normalize [stage_dir $stage]/$design.png]
}

gui::show draw_layout false
