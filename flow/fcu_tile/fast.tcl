# Tile settings of the 1.25 GHz grade, sourced after setup.tcl

# Keep the release 1.1 outline: its 230 rows give the 127.44 x 63.72 um die, whatever the netlist's area
set fixed_core_rows 230
