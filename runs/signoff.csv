name,figure,value
pce,bench_evaluation_cycles,23
pce,bench_intra_latency_cycles,47
pce,bench_lanes,4
pce,cell_area_um2,34652.3
pce,core_area_um2,57112.5
pce,die_area_um2,59204.6
pce,evaluation_lane_cycles,92
pce,excepted_endpoints,66862
pce,exceptions,13
pce,hold_slack_ns,0.007769
pce,intra_latency_fixed_cycles,15
pce,max_delays_ns,10.689
pce,period_ns,0.689
pce,power_mw,204.049
pce,setup_slack_ns,0.003534
pce,synth_cells,155472
pce,timed_endpoints,167989
pce,wire_length_um,1.21654e+06
