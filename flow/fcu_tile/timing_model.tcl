# Tile timing model of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set views [stage_dir views]
read_db [stage_dir place]/$design.odb
read_corner_libs $corner

# Read the constraints without their input drivers, whose slow-corner cell would enter every arc
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc [open $views/${design}_$corner.sdc w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $model_sdc $line
  }
}
close $model_sdc
read_sdc $views/${design}_$corner.sdc

set_wire_values
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
