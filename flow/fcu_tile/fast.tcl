# Tile settings of the 1.25 GHz grade, sourced after setup.tcl

# Keep the release 1.1 outline: its 230 rows give the 127.44 x 63.72 um die, whatever the netlist's area
set fixed_core_rows 230

# Repair hold to 9 ps, not 6: flat timing reads the paths from the block's queue-depth ports into the tiles'
# depth registers 4 to 5 ps worse than the tile alone, and 6 ps left +1.2 ps flat at FF
set hold_margin 9
