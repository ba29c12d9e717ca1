# Champagne-FCU tile
include = "signoff/fcu_tile.limits.toml"
design = "designs/fcu_tile.json"

# Folder of the layouts and views, which a trial run can point elsewhere with -D layout=FOLDER
[vars]
layout = "build"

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
