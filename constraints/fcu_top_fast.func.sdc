# Block, functional mode, 1.25 GHz grade

# Clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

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

# Link receive
set_input_delay {*}$outside -max 320 [get_ports {rx_valid rx_sop rx_data}]
set_input_delay {*}$outside -min 0 [get_ports {rx_valid rx_sop rx_data}]

# Link transmit
set_output_delay {*}$outside -max 320 [get_ports {tx_valid tx_sop tx_data}]
set_output_delay {*}$outside -min 0 [get_ports {tx_valid tx_sop tx_data}]
set_input_delay {*}$outside -max 320 [get_ports tx_ready]
set_input_delay {*}$outside -min 0 [get_ports tx_ready]

# Queue depths
set_input_delay {*}$outside -max 360 [get_ports qd_depth]
set_input_delay {*}$outside -min 0 [get_ports qd_depth]

# Lookup
set_input_delay {*}$outside -max 280 [get_ports {lk_req_valid lk_req_group lk_req_prio}]
set_input_delay {*}$outside -min 0 [get_ports {lk_req_valid lk_req_group lk_req_prio}]
set_output_delay {*}$outside -max 400 [get_ports {lk_rsp_valid lk_rsp_mask}]
set_output_delay {*}$outside -min 0 [get_ports {lk_rsp_valid lk_rsp_mask}]

# Core scan chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$outside -max 400 [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max 400 [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0 [get_ports $core_scan_out]

# Bound the asynchronous core reset from its pin to the first synchronizer stage
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# Check no hold on the core reset, because its synchronizer takes any arrival
set_false_path -hold -from [get_ports rst_n]

# Register port
set register_side [at_mean_arrival reg_clk]
set_input_delay {*}$register_side -max 2000 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_input_delay {*}$register_side -min 0 [get_ports {reg_req reg_we reg_addr reg_wdata}]
set_output_delay {*}$register_side -max 2000 [get_ports {reg_ack reg_rdata}]
set_output_delay {*}$register_side -min 0 [get_ports {reg_ack reg_rdata}]

# Register port scan chain
set_input_delay {*}$register_side -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$register_side -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$register_side -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$register_side -min 0 [get_ports {scan_out[16]}]

# Bound the asynchronous register port reset from its pin to the first synchronizer stage
set_max_delay 800 -ignore_clock_latency -from [get_ports reg_rst_n]
# Check no hold on the register port reset, because its synchronizer takes any arrival
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between core_clk and reg_clk
# Bound the request and its held fields to one core period, because the core samples the fields two or more
# core cycles after the request's synchronizer first sees it.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Check no hold from reg_clk to core_clk, because the clocks are asynchronous
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Bound the completion, the core's reset state and the read data to one core period, well inside the two
# reg_clk cycles that the completion's synchronizer takes.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Check no hold from core_clk to reg_clk, because the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
