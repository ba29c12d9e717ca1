# Tile timing model of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set views [stage_dir views]
read_db [stage_dir $stage]/$design.odb
read_corner_libs $corner
set ::clock_tree_built [expr {$stage in {cts route final}}]

# Read the constraints without their input drivers, whose slow-corner cell would enter every arc
# Leave scan_en free as well, because a view written with it held gives the top no arc into the scan enables,
# and the top's shift mode then leaves the tile's part of the scan_en tree untimed.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc [open $views/${design}_$corner.sdc w]
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  if {[regexp {^\s*set_case_analysis\M.*\mscan_en\M} $line]} continue
  puts $model_sdc $line
}
close $model_sdc
read_sdc $views/${design}_$corner.sdc

# Time the final database by its extracted wires, an earlier one by estimates
set_wire_values
if {[file exists [stage_dir $stage]/$design.spef]} {
  read_spef [stage_dir $stage]/$design.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
