# Block settings of the 1.25 GHz grade, sourced after setup.tcl
