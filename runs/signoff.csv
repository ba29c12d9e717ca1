name,figure,value
fcu_tile,bench_beat_to_lookup_cycles,4
fcu_tile,bench_cell_interval_cycles,8
fcu_tile,bench_depth_to_cell_cycles,16
fcu_tile,bench_lookup_cycles,2
fcu_tile,bench_rx_beats_per_cycle,128
fcu_tile,cell_area_um2,4626.06
fcu_tile,core_area_um2,7846.96
fcu_tile,die_area_um2,8120.48
fcu_tile,excepted_endpoints,0
fcu_tile,exceptions,2
fcu_tile,hold_slack_ns,0.006957
fcu_tile,period_ns,1
fcu_tile,power_mw,16.7671
fcu_tile,setup_slack_ns,0.121095
fcu_tile,synth_cells,26058
fcu_tile,timed_endpoints,22012
fcu_tile,wire_length_um,249505
fcu_top,bench_beat_to_lookup_cycles,4
fcu_top,bench_cell_interval_cycles,8
fcu_top,bench_depth_to_cell_cycles,16
fcu_top,bench_lookup_cycles,2
fcu_top,bench_rx_beats_per_cycle,128
fcu_top,cell_area_um2,4260.76
fcu_top,core_area_um2,83640.2
fcu_top,die_area_um2,84402.1
fcu_top,excepted_endpoints,280
fcu_top,exceptions,18
fcu_top,hold_slack_ns,0.005975
fcu_top,max_delays_ns,1
fcu_top,period_ns,1
fcu_top,power_mw,152.455
fcu_top,setup_slack_ns,0.085487
fcu_top,synth_cells,15062
fcu_top,timed_endpoints,45624
fcu_top,wire_length_um,358482
