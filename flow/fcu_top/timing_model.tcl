# Block timing model of one corner

source [file join [file dirname [info script]] setup.tcl]
set corner $::env(CORNER)
set views $::env(VIEWS)
set final $::env(FINAL)
read_db $final/$design.odb
read_corner_libs $corner
read_liberty [tile_view $corner]
set_wire_values
read_spef $final/$design.spef
set ::clock_tree_built 1

# Read the constraints without their input drivers and without the hold on scan_en
# A driver's slow-corner cell would enter every arc, and a held scan_en leaves the model without the scan
# shift arcs of scan_en, scan_in and scan_out.
set source [open $::env(SDC)]
set lines [split [read $source] "\n"]
close $source
set model_sdc [open $::env(RUN)/${design}_$corner.sdc w]
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} continue
  if {[regexp {^\s*set_case_analysis\M.*\mscan_en\M} $line]} continue
  puts $model_sdc $line
}
close $model_sdc
read_sdc $::env(RUN)/${design}_$corner.sdc

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
