# Layout picture

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M3" visible true
  gui::set_display_controls "Layers/M5" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {[info exists ::env(GRID)] && $::env(GRID)} {
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
  }

  # Colour each group of instance name patterns apart
  if {[info exists ::env(HIGHLIGHT)]} {
    set colour 0
    foreach group $::env(HIGHLIGHT) {
      foreach pattern $group {
        select -name $pattern -type Inst -highlight [expr {$colour % 8}]
      }
      incr colour
    }
  }

  # Zoom on a box of the given width and height at the middle of the north edge
  if {[info exists ::env(NORTH_CENTRE)]} {
    lassign $::env(NORTH_CENTRE) width height
    set die [ord::get_die_area]
    set x [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]
    set y [lindex $die 3]
    save_image -area [list [expr {$x - $width / 2.0}] [expr {$y - $height}] [expr {$x + $width / 2.0}] $y] \
      -width $::env(WIDTH) $::env(IMAGE)
  } else {
    save_image -width $::env(WIDTH) $::env(IMAGE)
  }
}

gui::show draw_layout false
