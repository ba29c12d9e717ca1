# Champagne-FCU tile, release 1.1: the link fault ECO on the release 1.0 layout
include = "signoff/fcu_tile.limits.toml"
design = "designs/fcu_tile_eco.json"

# Folder of the layouts and views, which a trial run can point elsewhere with -D layout=FOLDER
[vars]
layout = "build/eco"

[files]
synth = "$layout/fcu_tile/synth/fcu_tile.v"
def = "$layout/fcu_tile/final/fcu_tile.def"
gds = "$layout/fcu_tile/final/fcu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Tile-to-top budgets: every spine path is registered on both sides, so each side takes about half the period
[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["fs_*", "cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan chains run from tile to tile, registered at both ends
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The ECO starts from the rebuilt release 1.0 tile and keeps its ports, pins, outline, placement and clock tree
[frozen]
start = "build/fcu_tile/final/fcu_tile.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cell_receive.g_link*.u_link.framing_error$_SDFF_PP0_", "u_cell_receive.g_link*.u_link.fault$_SDFFE_PP0P_"]
reason = "release 1.1 is a functional ECO on the release 1.0 layout, whose abstract is in use at the chip; the 32 new registers are the only new clock sinks, each on its link's ungated receive leaf, and the patch sweeps no gate"

# Targets of the change request
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

# The sweep of the patch's dead gates finds none, so no released cell may go
[[goal]]
figure = "cells_removed"
max = 0
