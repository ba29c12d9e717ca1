# Stage databases and reports

proc stage_dir {stage} {
  set dir $::env(RESULTS)/$stage
  file mkdir $dir
  return $dir
}

# Reopen the database of an earlier stage with its timing views
proc open_stage {stage} {
  global design
  read_db [stage_dir $stage]/$design.odb
  read_corner_libs SS
  read_sdc $::env(SDC)
  set_wire_values
}

proc save_stage {stage} {
  global design start_time
  set dir [stage_dir $stage]
  write_db $dir/$design.odb
  write_def $dir/$design.def
  puts [format "stage %s saved after %.1f s" $stage [expr {([clock milliseconds] - $start_time) / 1000.0}]]
}

proc report_stage {stage} {
  set dir [stage_dir $stage]
  file delete -force $dir/timing.rpt $dir/design.rpt
  estimate_parasitics -placement
  foreach command {
    {report_worst_slack -max}
    {report_worst_slack -min}
    report_tns
    {report_checks -path_delay max -group_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -group_count 5 -digits 1}
  } {
    tee -file $dir/timing.rpt -append $command
  }
  tee -file $dir/design.rpt -append report_vt_share
  foreach command {
    report_design_area
    report_cell_usage
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $dir/design.rpt -append $command
  }
}

# Count the cells of each threshold flavor, physical cells left out
proc report_vt_share {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr counts $flavor
    incr total
  }
  dict for {flavor count} $counts {
    puts [format "vt %-3s %6d cells  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
  }
}

# Let the scan enable switch, with the shift mode's minimum delay alone
# The functional constraints hold it at 0, which leaves its tree out of hold repair. Sign-off's shift mode times
# it from the registers' mean clock arrival with no minimum delay, and gives its setup 7 ns, which a functional
# period can't express, so its setup is left to that mode. Call this after the tree is built.
proc free_scan_enable {port clock} {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
}
