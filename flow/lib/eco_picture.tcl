# Layout picture of an ECO

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# Read a list of instance names, one a line
proc names {file} {
  set source [open $file]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  return $lines
}

# Draw the cells alone, the added ones in one colour and the released ones wired anew in another
proc draw_layout {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  set block [ord::get_db_block]
  foreach {file colour} [list $::env(ADDED) 0 $::env(REWIRED) 4] {
    foreach name [names $file] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name of $file in $::env(DEF)"
      }
      gui::highlight_inst $name $colour
    }
  }
  save_image -width $::env(WIDTH) $::env(IMAGE)
}

gui::show draw_layout false
