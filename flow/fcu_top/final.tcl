# Top final database and GDS

source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
# Start from the routed database, or from the timing ECO stage where make names it
open_top_stage [expr {[info exists ::env(FINAL_FROM)] && $::env(FINAL_FROM) ne "" ? $::env(FINAL_FROM) : "route"}]
set final [stage_dir final]
set block [ord::get_db_block]

# Fill the rows
set fill_cells [concat {*}[lmap vt $vt_flavors {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
filler_placement $fill_cells
global_connect
check_placement

# Save the database before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $final/$design.v

# Time the extracted wires at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$design.spef
foreach corner $corners {
  read_spef -corner $corner $final/$design.spef
}
set lines {}
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    lappend lines [format "%-2s %-5s worst %7.1f ps  total %9.1f ps" $corner [dict get {max setup min hold} $side] \
      [expr {1e12 * [sta::worst_slack_scene $scene $side]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
}
set report [open $final/slack.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
report_top_clock final
file delete -force $final/timing.rpt $final/design.rpt
foreach command {
  {report_checks -path_delay max -scenes SS -group_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  {report_checks -path_delay min -scenes FF -group_count 10 -digits 1}
  {report_checks -path_delay min -scenes SS -group_count 5 -digits 1}
} {
  tee -file $final/timing.rpt -append $command
}
tee -file $final/design.rpt -append report_vt_share
foreach command {
  report_design_area
  report_cell_usage
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
} {
  tee -file $final/design.rpt -append $command
}

# Count wire and vias on the signal nets by layer, each segment by its centre line
set lengths {}
set vias 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
    } else {
      dict incr lengths [[$shape getTechLayer] getName] [expr {abs([$shape getDX] - [$shape getDY])}]
    }
  }
}
set report [open $final/wires.rpt w]
set total 0
foreach layer [lsort [dict keys $lengths]] {
  set length [microns [dict get $lengths $layer]]
  set total [expr {$total + $length}]
  puts $report [format "%-3s %10.0f um" $layer $length]
}
puts $report [format "all %10.0f um, %d vias" $total $vias]
close $report
puts [format "signal wire %.0f um, %d vias" $total $vias]

# Stream the GDS from the DEF, the kit's cells and the tile's own GDS as instances
set stream [open $final/stream.py w]
puts $stream {
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
# Take no cell from its LEF, so that each keeps its own layout
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Read the tile first, then only the kit's cells that it does not bring, so that no cell is drawn twice
for library in [tile_gds] + cell_gds.split():
    library_options = pya.LoadLayoutOptions()
    library_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(library, library_options)

empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
if empty:
    raise RuntimeError("cells without layout: " + " ".join(sorted(empty)[:20]))

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(gds, save)
print("wrote %s with %d cells" % (gds, len(top.called_cells())))
}
close $stream
set lefs [concat $platform_dir/lef/asap7_tech_1x_201209.lef \
  [lmap vt $vt_flavors {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}] [file normalize $tile_lef]]
set cell_gds [lmap vt $vt_flavors {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
exec klayout -zz -r $final/stream.py -rd lyt=$platform_dir/KLayout/asap7.lyt -rd design=$design \
  -rd def_file=$final/$design.def -rd gds=$final/$design.gds -rd lefs=$lefs -rd cell_gds=$cell_gds \
  -rd tile_gds=[file normalize $::env(TILE_GDS)] >@ stdout 2>@ stderr
