# Champagne-FCU tile, 1.25 GHz grade: built afresh from the release 1.1 RTL at a 0.8 ns core clock
include = "signoff/fcu_tile_fast.limits.toml"
design = "designs/fcu_tile_fast.json"

# Folder of the layouts and views, which a trial run can point elsewhere with -D layout=FOLDER
[vars]
layout = "build/fast"

[files]
synth = "$layout/fcu_tile/synth/fcu_tile.v"
def = "$layout/fcu_tile/final/fcu_tile.def"
gds = "$layout/fcu_tile/final/fcu_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcu_tile_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu_tile_fast.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Tile-to-top budgets at 0.8 ns: every spine path is registered on both sides; the split is the specification's
# (section on the 1.25 GHz grade), from the time that each side took in release 1.1
[[timing.port]]
name = ["st_*"]
modes = ["func"]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["fs_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan chains run from tile to tile, registered at both ends; the block's hop takes what the two tiles leave
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Workload power at the grade's clock
[power]
workload = "test=workload +period_ns=0.8"

# The grade starts from the rebuilt release 1.1 tile and keeps its abstract: ports, pins, pin order and outline
[frozen]
start = "build/eco/fcu_tile/final/fcu_tile.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip floorplan takes either grade in the same place, so the 1.25 GHz tile keeps release 1.1's abstract; placement, clock tree and routing are built afresh at 0.8 ns"
