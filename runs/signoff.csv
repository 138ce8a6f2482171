name,figure,value
vtu,bench_classifications_per_cycle,2
vtu,bench_latency_max_cycles,15
vtu,bench_latency_min_cycles,15
vtu,cell_area_um2,722617
vtu,core_area_um2,5.12957e+06
vtu,die_area_um2,5.22779e+06
vtu,excepted_endpoints,4612
vtu,exceptions,10
vtu,hold_slack_ns,0.087471
vtu,latency_spread_cycles,0
vtu,max_delays_ns,13.333
vtu,period_ns,13.333
vtu,power_mw,104.927
vtu,setup_slack_ns,0.646251
vtu,synth_cells,39990
vtu,timed_endpoints,58938
vtu,wire_length_um,6.24589e+06
vtu-ring-eco,bench_classifications_per_cycle,2
vtu-ring-eco,bench_latency_max_cycles,15
vtu-ring-eco,bench_latency_min_cycles,15
vtu-ring-eco,cell_area_um2,723020
vtu-ring-eco,core_area_um2,5.12957e+06
vtu-ring-eco,die_area_um2,5.22779e+06
vtu-ring-eco,excepted_endpoints,4498
vtu-ring-eco,exceptions,12
vtu-ring-eco,hold_slack_ns,0.078008
vtu-ring-eco,latency_spread_cycles,0
vtu-ring-eco,max_delays_ns,21.333
vtu-ring-eco,period_ns,13.333
vtu-ring-eco,power_mw,104.95
vtu-ring-eco,setup_slack_ns,0.591076
vtu-ring-eco,synth_cells,39929
vtu-ring-eco,timed_endpoints,58865
vtu-ring-eco,wire_length_um,6.24674e+06
