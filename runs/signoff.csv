name,figure,value
axc_array,bench_bubble_symbols_per_kcycle,999
axc_array,bench_symbols_per_kcycle,1000
axc_array,cell_area_um2,506.116
axc_array,core_area_um2,105886
axc_array,die_area_um2,107020
axc_array,excepted_endpoints,112
axc_array,exceptions,10
axc_array,hold_slack_ns,0.002075
axc_array,max_delays_ns,16
axc_array,period_ns,1
axc_array,power_mw,187.136
axc_array,setup_slack_ns,0.136342
axc_array,synth_cells,1676
axc_array,timed_endpoints,11284
axc_array,wire_length_um,117600
axc_tile,bench_bubble_symbols_per_kcycle,999
axc_tile,bench_symbols_per_kcycle,1000
axc_tile,cell_area_um2,3747.95
axc_tile,core_area_um2,6259.37
axc_tile,die_area_um2,6569.16
axc_tile,excepted_endpoints,608
axc_tile,exceptions,22
axc_tile,hold_slack_ns,0.00675
axc_tile,max_delays_ns,1
axc_tile,period_ns,1
axc_tile,power_mw,15.3574
axc_tile,setup_slack_ns,0.005488
axc_tile,synth_cells,28182
axc_tile,timed_endpoints,10564
axc_tile,wire_length_um,146815
axc_tile_eco,bench_bubble_symbols_per_kcycle,999
axc_tile_eco,bench_symbols_per_kcycle,1000
axc_tile_eco,cell_area_um2,3753.42
axc_tile_eco,core_area_um2,6259.37
axc_tile_eco,die_area_um2,6569.16
axc_tile_eco,excepted_endpoints,624
axc_tile_eco,exceptions,22
axc_tile_eco,hold_slack_ns,0.006658
axc_tile_eco,max_delays_ns,1
axc_tile_eco,period_ns,1
axc_tile_eco,power_mw,15.3683
axc_tile_eco,setup_slack_ns,0.005103
axc_tile_eco,synth_cells,27274
axc_tile_eco,timed_endpoints,10580
axc_tile_eco,wire_length_um,147709
