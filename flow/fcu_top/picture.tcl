# Top layout picture

source [file join [file dirname [info script]] setup.tcl]

read_cell_views
read_lef $tile_lef
read_def [stage_dir place]/$design.def

# Colour the stations, the centre, the register port and the port buffers
proc draw_layout {} {
  global design station_cells
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set colour 0
  foreach pattern [list [string map {%d *} $station_cells] {u_packer.* u_sender.* u_summary.*} \
                     {u_registers.* u_age_tick.*} {u_reg_port.* u_reg_reset_sync.*} {input* output*}] {
    foreach name $pattern {
      select -name $name -type Inst -highlight $colour
    }
    incr colour
  }
  save_image -width 1600 [file normalize [stage_dir place]/$design.png]
}

gui::show draw_layout false
