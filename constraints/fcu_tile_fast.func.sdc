# Tile, functional mode, 1.25 GHz grade

# Core clock
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Hold scan_en low, because functional operation never shifts and the clock gates then follow their enables
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The outer edge is held tighter than the block's budgets by what the block's port buffer, its wire and the
# offset of the two levels' references cost on each interface, measured on release 1.1 (the specification's
# section on the 1.25 GHz grade gives the table and its run).

# Link receive: the block's 320 ps and 80 ps of boundary cost
set_input_delay {*}$outside -max 400 [get_ports {rx_valid rx_sop rx_data}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid rx_sop rx_data}]

# Link transmit: the block's 320 ps, and 160 ps of boundary cost out and 85 ps in
set_output_delay {*}$outside -max 480 [get_ports {tx_valid tx_sop tx_data}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_sop tx_data}]
set_input_delay {*}$outside -max 405 [get_ports tx_ready]
set_input_delay {*}$outside -min 0 [get_ports tx_ready]

# Queue depths: the block's 360 ps and 80 ps of boundary cost
set_input_delay {*}$outside -max 440 [get_ports qd_depth]
set_input_delay {*}$outside -min 0 [get_ports qd_depth]

# Lookup: the block's 280 ps and 80 ps of boundary cost in, its 400 ps and 200 ps of boundary cost out
set_input_delay {*}$outside -max 360 [get_ports {lk_req_valid lk_req_group lk_req_prio}]
set_input_delay {*}$outside -min 0 [get_ports {lk_req_valid lk_req_group lk_req_prio}]
set_output_delay {*}$outside -max 600 [get_ports {lk_rsp_valid lk_rsp_mask}]
set_output_delay {*}$outside -min 0 [get_ports {lk_rsp_valid lk_rsp_mask}]

# Spine, registered on both sides of the boundary, with the split for 0.8 ns that the specification derives
set_output_delay {*}$outside -max 440 [get_ports {st_valid st_seg st_data st_drop st_rx_error}]
set_output_delay {*}$outside -min 0 [get_ports {st_valid st_seg st_data st_drop st_rx_error}]
set_input_delay {*}$outside -max 285 [get_ports {fs_valid fs_sop fs_data}]
set_input_delay {*}$outside -min 0 [get_ports {fs_valid fs_sop fs_data}]
set_input_delay {*}$outside -max 400 [get_ports {cfg_thr_we cfg_thr_addr cfg_thr_data cfg_age_tick}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_thr_we cfg_thr_addr cfg_thr_data cfg_age_tick}]

# Reset, already synchronous to core_clk
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains between tiles, whose hop at the block crosses up to the die's width
set_input_delay {*}$outside -max 600 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 620 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
