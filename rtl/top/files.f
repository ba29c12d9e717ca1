rtl/top/fcu_event_counter.sv
rtl/top/fcu_station.sv
rtl/top/fcu_packer.sv
rtl/top/fcu_summary.sv
rtl/top/fcu_sender.sv
rtl/top/fcu_age_tick.sv
rtl/top/fcu_registers.sv
rtl/top/fcu_reg_port.sv
rtl/top/fcu_top.sv
