# Synthesis of one level

# Settings from make, as name and value pairs
array set setting {blackbox {} keep {}}
array set setting $argv
set top $setting(top)
set out $setting(out)
file mkdir $out
puts "synthesis of $top into $out"

# Slow corner, LVT first so that it gives the units
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# Cells the layout can't use
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Map every register to DFFHQNx1 to x3, which placement swaps for SDFHx1 to x3 of the same pins.
# DFFHQx4 has no scan twin, and no scan flop has a falling edge or an asynchronous reset.
set_dont_use {SDF* DFFHQx4_* DFFLQ* DFFASRHQNx1_* DHLx* DLLx*}

# Keep flops and clock gates in LVT, because the flops alone are a fifth of the cells and would take most of the SLVT allowance
set_dont_use {DFFHQNx*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Price SLVT by its leakage, so that it goes only where a path needs it.
# Lengthen paths by 5% beyond the constraints' derate, as room for what placement loses.
set_layout_estimate -figures {leak_price 0.1 derate 0.05}

# Each constant output gets a tie cell of its own, which the scan stitching replaces
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Keep the registers of the text under their names and polarity, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $setting(threads)

# Read the design
set boxes {}
foreach box $setting(blackbox) {
  lappend boxes -blackbox $box
}
# Keep the named modules whole, so that their logic stays beside their registers in layout
if {[llength $setting(keep)]} {
  set_keep_hierarchy {*}$setting(keep)
}

read_rtl -top $top {*}$boxes {*}$setting(sources)
read_sdc -read_dir /opt/signoff $setting(sdc)

# Time the ports from the registers' clock edge, where the budgets count from, by giving the clocks no tree
set_clock_latency 0 [all_clocks]

# Keep every instantiated clock gate, also one whose enable is constant
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Synthesize, keeping the stages for the equivalence check
synthesize -stages $out/stages

# Reports
report_results > $out/$top.results.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_checks -path_count 20 -format end > $out/$top.ends.txt
report_checks -path_count 5 > $out/$top.paths.txt
report_cell_usage > $out/$top.cells.txt

# Count cells, flops and Vt from the mapped netlist
set cells 0
set flops 0
set slvt 0
set blocks 0
set area 0.0
foreach cell [get_cells *] {
  set kind [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $kind]} {
    incr blocks
    continue
  }
  incr cells
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $kind]} { incr flops }
  if {[string match *_ASAP7_75t_SL $kind]} { incr slvt }
}
set summary [open $out/$top.summary.txt w]
puts $summary "cells $cells"
puts $summary "flops $flops"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $summary [format "area_um2 %.1f" $area]
puts $summary "blocks $blocks"
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
puts "[file tail $out/$top.summary.txt]: $cells cells, $flops flops, $slvt SLVT, area [format %.1f $area]"

write_netlist $out/$top.v
