name,figure,value
pregel_tad,bench_asperity_latency_cycles,18
pregel_tad,bench_cycles_per_sample,8
pregel_tad,cell_area_um2,713825
pregel_tad,core_area_um2,2.61142e+06
pregel_tad,die_area_um2,2.68337e+06
pregel_tad,excepted_endpoints,8956
pregel_tad,exceptions,10
pregel_tad,hold_slack_ns,0.099508
pregel_tad,max_delays_ns,8.333
pregel_tad,period_ns,8.333
pregel_tad,power_mw,8.5333
pregel_tad,setup_slack_ns,0.976054
pregel_tad,synth_cells,30217
pregel_tad,timed_endpoints,33191
pregel_tad,wire_length_um,2.82012e+06
pregel_tad_140,bench_asperity_latency_cycles,18
pregel_tad_140,bench_cycles_per_sample,8
pregel_tad_140,cell_area_um2,712782
pregel_tad_140,core_area_um2,2.61142e+06
pregel_tad_140,die_area_um2,2.68337e+06
pregel_tad_140,excepted_endpoints,8956
pregel_tad_140,exceptions,16
pregel_tad_140,hold_slack_ns,0.091455
pregel_tad_140,max_delays_ns,15.476
pregel_tad_140,period_ns,7.143
pregel_tad_140,power_mw,9.97888
pregel_tad_140,setup_slack_ns,0.396734
pregel_tad_140,synth_cells,30530
pregel_tad_140,timed_endpoints,33191
pregel_tad_140,wire_length_um,2.73052e+06
