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
