# Tile detailed placement

source [file join [file dirname [info script]] setup.tcl]
open_stage place_global
set_dont_use $dont_use_cells

# Limit the slew at the outputs, which reach the top's port buffers
set_max_transition $output_max_slew [all_outputs]

# Buffer the scan enable, long outputs and high-fanout nets
# The functional constraints hold the scan enable at 0, and repair leaves a constant net unbuffered.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# Legalize
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

report_stage place
save_stage place
write_verilog -remove_cells $tap_master [stage_dir place]/$design.v
