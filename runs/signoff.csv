name,figure,value
pregel_tad,bench_asperity_latency_cycles,18
pregel_tad,bench_cycles_per_sample,8
pregel_tad,cell_area_um2,706106
pregel_tad,core_area_um2,2.61142e+06
pregel_tad,die_area_um2,2.68337e+06
pregel_tad,excepted_endpoints,8956
pregel_tad,exceptions,10
pregel_tad,hold_slack_ns,0.100933
pregel_tad,max_delays_ns,8.333
pregel_tad,period_ns,8.333
pregel_tad,power_mw,9.94032
pregel_tad,setup_slack_ns,0.594699
pregel_tad,synth_cells,30117
pregel_tad,timed_endpoints,33966
pregel_tad,wire_length_um,2.7475e+06
pregel_tad-eco1,bench_asperity_latency_cycles,18
pregel_tad-eco1,bench_cycles_per_sample,8
pregel_tad-eco1,cell_area_um2,706161
pregel_tad-eco1,core_area_um2,2.61142e+06
pregel_tad-eco1,die_area_um2,2.68337e+06
pregel_tad-eco1,excepted_endpoints,8956
pregel_tad-eco1,exceptions,10
pregel_tad-eco1,hold_slack_ns,0.100933
pregel_tad-eco1,max_delays_ns,8.333
pregel_tad-eco1,period_ns,8.333
pregel_tad-eco1,power_mw,9.94053
pregel_tad-eco1,setup_slack_ns,0.594699
pregel_tad-eco1,synth_cells,30108
pregel_tad-eco1,timed_endpoints,33542
pregel_tad-eco1,wire_length_um,2.7477e+06
