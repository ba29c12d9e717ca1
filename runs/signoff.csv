name,figure,value
fcu_tile,bench_beat_to_lookup_cycles,4
fcu_tile,bench_cell_interval_cycles,8
fcu_tile,bench_depth_to_cell_cycles,16
fcu_tile,bench_lookup_cycles,2
fcu_tile,bench_rx_beats_per_cycle,128
fcu_tile,cell_area_um2,4611.92
fcu_tile,core_area_um2,7846.96
fcu_tile,die_area_um2,8120.48
fcu_tile,excepted_endpoints,0
fcu_tile,exceptions,1
fcu_tile,hold_slack_ns,0.007123
fcu_tile,period_ns,1
fcu_tile,power_mw,16.7205
fcu_tile,setup_slack_ns,0.113064
fcu_tile,synth_cells,26058
fcu_tile,timed_endpoints,27203
fcu_tile,wire_length_um,247671
fcu_top,bench_beat_to_lookup_cycles,4
fcu_top,bench_cell_interval_cycles,8
fcu_top,bench_depth_to_cell_cycles,16
fcu_top,bench_lookup_cycles,2
fcu_top,bench_rx_beats_per_cycle,128
fcu_top,cell_area_um2,4467.43
fcu_top,core_area_um2,83640.2
fcu_top,die_area_um2,84402.1
fcu_top,excepted_endpoints,11491
fcu_top,exceptions,19
fcu_top,hold_slack_ns,0.004899
fcu_top,max_delays_ns,11
fcu_top,period_ns,1
fcu_top,power_mw,152.304
fcu_top,setup_slack_ns,0.092929
fcu_top,synth_cells,15062
fcu_top,timed_endpoints,49361
fcu_top,wire_length_um,337533
