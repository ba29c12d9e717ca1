# Platform views

proc read_cell_views {} {
  global platform_dir vt_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
}

# Read the Liberty of one corner (SS, TT or FF) for every threshold flavor
proc read_corner_libs {corner} {
  global platform_dir vt_flavors
  foreach vt $vt_flavors {
    set flavor [dict get {L LVT SL SLVT R RVT} $vt]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set files [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_*.lib*]
      if {[llength $files] != 1} {
        error "expected one $group $flavor $corner library, found: $files"
      }
      read_liberty [lindex $files 0]
    }
  }
}

proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}
