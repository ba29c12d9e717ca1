# Block, scan shift, 1.25 GHz grade: shift is the same as in the 1.0 GHz grade; the asynchronous bounds
# take one core period of this grade

# Shift clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Budgets count from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set register_side [at_mean_arrival reg_clk]

# Every port at 30% of the shift period
set core_inputs {scan_en rx_valid rx_sop rx_data tx_ready qd_depth lk_req_valid lk_req_group lk_req_prio}
set core_outputs {tx_valid tx_sop tx_data lk_rsp_valid lk_rsp_mask}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set register_inputs [get_ports {reg_req reg_we reg_addr reg_wdata scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata scan_out[16]}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
set_input_delay {*}$register_side -max 3000 $register_inputs
set_input_delay {*}$register_side -min 0 $register_inputs
set_output_delay {*}$register_side -max 3000 $register_outputs
set_output_delay {*}$register_side -min 0 $register_outputs

# Scan enable, against each domain's own clock
# One pin enables the scan flops of both domains, so it is timed to the reg_clk chain against reg_clk too.
set_input_delay {*}$register_side -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$register_side -min 0 -add_delay [get_ports scan_en]
# Bound its launch against core_clk into reg_clk registers by the shift period, which both clocks share here
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
# Bound its launch against reg_clk into core_clk registers by the shift period as well
set_max_delay 10000 -ignore_clock_latency -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# Bound the asynchronous core reset from its pin to the first synchronizer stage
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
# Check no hold on the core reset, because its synchronizer takes any arrival
set_false_path -hold -from [get_ports rst_n]

# Bound the asynchronous register port reset from its pin to the first synchronizer stage
set_max_delay 800 -ignore_clock_latency -from [get_ports reg_rst_n]
# Check no hold on the register port reset, because its synchronizer takes any arrival
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between core_clk and reg_clk
# Keep the functional mode's bound on the register port's crossings, since the shift clocks are not related either.
set_max_delay 800 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Check no hold from reg_clk to core_clk, because the clocks are asynchronous
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Keep the functional mode's bound from core_clk to reg_clk as well
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Check no hold from core_clk to reg_clk, because the clocks are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
