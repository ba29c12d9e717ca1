# Champagne-FCU block, 1.25 GHz grade: built afresh from the release 1.1 RTL at a 0.8 ns core clock, with the grade's tile
include = ["signoff/fcu_top_fast.limits.toml", "signoff/fcu_top.bumps.toml"]
design = "designs/fcu_top_fast.json"
# The block is timed and simulated flat with eight tiles, so give every tool three times its usual time
patience = 3

# Folder of the layouts and views, which a trial run can point elsewhere with -D layout=FOLDER
[vars]
layout = "build/fast"

[files]
synth = "$layout/fcu_top/synth/fcu_top.v"
def = "$layout/fcu_top/final/fcu_top.def"
gds = "$layout/fcu_top/final/fcu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcu_top_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcu_top_fast.shift.sdc"]

# Hardened tile, from its own layout
[[macro]]
name = "fcu_tile"
lef = "$layout/fcu_tile/views/fcu_tile.lef"
gds = "$layout/fcu_tile/final/fcu_tile.gds"
lib = { slow = "$layout/fcu_tile/views/fcu_tile_SS.lib", typical = "$layout/fcu_tile/views/fcu_tile_TT.lib", fast = "$layout/fcu_tile/views/fcu_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Scan chains, registered at the block's pins, at the same share of the 0.8 ns cycle as at 1.0 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["core_clk", "rst_n", "scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
stages = 3
reason = "asynchronous core reset pin, synchronized in core_clk by three stages"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
modes = ["func"]
reason = "asynchronous register port reset pin, synchronized in reg_clk by two stages"

# Resets in shift mode, which times scan_en and is therefore searched for crossings too
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
stages = 3
reason = "asynchronous core reset pin, synchronized in core_clk by three stages, which shift leaves in place"

[[crossing]]
scheme = "synchroniser"
from = ["reg_rst_n"]
modes = ["shift"]
reason = "asynchronous register port reset pin, synchronized in reg_clk by two stages, which shift leaves in place"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level*"]
reason = "request level of the register port, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.done_level*", "u_reg_port.core_ready*"]
reason = "completion and the core's reset state, synchronized into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_we*", "u_reg_port.request_addr*", "u_reg_port.request_wdata*"]
reason = "request fields, held from the request's rise until its completion; core_clk loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold*"]
reason = "read data, written with the completion and held until the next request; reg_clk loads it only on the synchronized completion"

# Register write data above bit 15
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 15; the port keeps the interface's 32 bits, and writes ignore those bits"

# Workload power at the grade's clock
[power]
workload = "test=workload +period_ns=0.8"

# The grade starts from the rebuilt release 1.1 block and keeps its abstract: ports, pins, pin order and outline
[frozen]
start = "build/eco/fcu_top/final/fcu_top.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip floorplan takes either grade in the same place, so the 1.25 GHz block keeps release 1.1's abstract; its own placement, clock tree and routing are built afresh at 0.8 ns around the grade's tiles"
