# Champagne-FCU tile, 1.25 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
# Ceiling: twice the planned 26,000 cells
cells = 52000

[limits]
# Tile share of the 2.4% static drop allowed at workload power (3% at 1.25x)
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Link, queue-manager and lookup budgets: the same share of the cycle as in the 1.0 GHz grade
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["qd_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["lk_req_*"]
modes = ["func"]
input_ns = [0.0, 0.28]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["lk_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift: every port at 30% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Outline: a 2:1 rectangle at 58% utilization (127.44 x 63.72 um at RTL freeze), with 1% for rounding to rows
[[goal]]
figure = "die_area_um2"
max = 8200.0
