name,figure,value
pregel_tad,bench_asperity_latency_cycles,18
pregel_tad,bench_cycles_per_sample,8
pregel_tad,cell_area_um2,706137
pregel_tad,core_area_um2,2.61142e+06
pregel_tad,die_area_um2,2.68337e+06
pregel_tad,excepted_endpoints,8948
pregel_tad,exceptions,10
pregel_tad,hold_slack_ns,0.088895
pregel_tad,max_delays_ns,8.333
pregel_tad,period_ns,8.333
pregel_tad,power_mw,10.002
pregel_tad,setup_slack_ns,0.778503
pregel_tad,synth_cells,30117
pregel_tad,timed_endpoints,33962
pregel_tad,wire_length_um,2.74065e+06
