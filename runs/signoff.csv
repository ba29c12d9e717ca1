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
fcu_tile_eco,bench_beat_to_lookup_cycles,4
fcu_tile_eco,bench_cell_interval_cycles,8
fcu_tile_eco,bench_depth_to_cell_cycles,16
fcu_tile_eco,bench_lookup_cycles,2
fcu_tile_eco,bench_rx_beats_per_cycle,128
fcu_tile_eco,cell_area_um2,4647.03
fcu_tile_eco,core_area_um2,7846.96
fcu_tile_eco,die_area_um2,8120.48
fcu_tile_eco,excepted_endpoints,0
fcu_tile_eco,exceptions,1
fcu_tile_eco,hold_slack_ns,0.006966
fcu_tile_eco,period_ns,1
fcu_tile_eco,power_mw,16.8438
fcu_tile_eco,setup_slack_ns,0.112128
fcu_tile_eco,synth_cells,26236
fcu_tile_eco,timed_endpoints,27363
fcu_tile_eco,wire_length_um,249473
fcu_tile_fast,bench_beat_to_lookup_cycles,4
fcu_tile_fast,bench_cell_interval_cycles,8
fcu_tile_fast,bench_depth_to_cell_cycles,16
fcu_tile_fast,bench_lookup_cycles,2
fcu_tile_fast,bench_rx_beats_per_cycle,128
fcu_tile_fast,cell_area_um2,4666.81
fcu_tile_fast,core_area_um2,7846.96
fcu_tile_fast,die_area_um2,8120.48
fcu_tile_fast,excepted_endpoints,0
fcu_tile_fast,exceptions,1
fcu_tile_fast,hold_slack_ns,0.008029
fcu_tile_fast,period_ns,0.8
fcu_tile_fast,power_mw,20.6951
fcu_tile_fast,setup_slack_ns,0.011503
fcu_tile_fast,synth_cells,25893
fcu_tile_fast,timed_endpoints,27363
fcu_tile_fast,wire_length_um,242060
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
fcu_top_eco,bench_beat_to_lookup_cycles,4
fcu_top_eco,bench_cell_interval_cycles,8
fcu_top_eco,bench_depth_to_cell_cycles,16
fcu_top_eco,bench_lookup_cycles,2
fcu_top_eco,bench_rx_beats_per_cycle,128
fcu_top_eco,cell_area_um2,4468.6
fcu_top_eco,core_area_um2,83640.2
fcu_top_eco,die_area_um2,84402.1
fcu_top_eco,excepted_endpoints,11491
fcu_top_eco,exceptions,19
fcu_top_eco,hold_slack_ns,0.004899
fcu_top_eco,max_delays_ns,11
fcu_top_eco,period_ns,1
fcu_top_eco,power_mw,153.292
fcu_top_eco,setup_slack_ns,0.092912
fcu_top_eco,synth_cells,15114
fcu_top_eco,timed_endpoints,49361
fcu_top_eco,wire_length_um,337785
fcu_top_fast,bench_beat_to_lookup_cycles,4
fcu_top_fast,bench_cell_interval_cycles,8
fcu_top_fast,bench_depth_to_cell_cycles,16
fcu_top_fast,bench_lookup_cycles,2
fcu_top_fast,bench_rx_beats_per_cycle,128
fcu_top_fast,cell_area_um2,4256.16
fcu_top_fast,core_area_um2,83640.2
fcu_top_fast,die_area_um2,84402.1
fcu_top_fast,excepted_endpoints,11491
fcu_top_fast,exceptions,19
fcu_top_fast,hold_slack_ns,0.004322
fcu_top_fast,max_delays_ns,10.8
fcu_top_fast,period_ns,0.8
fcu_top_fast,power_mw,187.95
fcu_top_fast,setup_slack_ns,0.033807
fcu_top_fast,synth_cells,15263
fcu_top_fast,timed_endpoints,49361
fcu_top_fast,wire_length_um,344753
