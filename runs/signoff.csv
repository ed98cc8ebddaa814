name,figure,value
pregel_tad,bench_asperity_latency_cycles,18
pregel_tad,bench_cycles_per_sample,8
pregel_tad,cell_area_um2,717152
pregel_tad,core_area_um2,2.61142e+06
pregel_tad,die_area_um2,2.68337e+06
pregel_tad,excepted_endpoints,9102
pregel_tad,exceptions,10
pregel_tad,hold_slack_ns,0.043491
pregel_tad,max_delays_ns,8.333
pregel_tad,period_ns,8.333
pregel_tad,power_mw,8.69296
pregel_tad,setup_slack_ns,0.605384
pregel_tad,synth_cells,30574
pregel_tad,timed_endpoints,33233
pregel_tad,wire_length_um,2.82892e+06
pregel_tad-eco2,bench_asperity_latency_cycles,18
pregel_tad-eco2,bench_cycles_per_sample,8
pregel_tad-eco2,cell_area_um2,721797
pregel_tad-eco2,core_area_um2,2.61142e+06
pregel_tad-eco2,die_area_um2,2.68337e+06
pregel_tad-eco2,excepted_endpoints,9102
pregel_tad-eco2,exceptions,10
pregel_tad-eco2,hold_slack_ns,0.099203
pregel_tad-eco2,max_delays_ns,8.333
pregel_tad-eco2,period_ns,8.333
pregel_tad-eco2,power_mw,8.5544
pregel_tad-eco2,setup_slack_ns,0.819266
pregel_tad-eco2,synth_cells,30497
pregel_tad-eco2,timed_endpoints,33221
pregel_tad-eco2,wire_length_um,2.83107e+06
pregel_tad_140,bench_asperity_latency_cycles,18
pregel_tad_140,bench_cycles_per_sample,8
pregel_tad_140,cell_area_um2,728866
pregel_tad_140,core_area_um2,2.61142e+06
pregel_tad_140,die_area_um2,2.68337e+06
pregel_tad_140,excepted_endpoints,9102
pregel_tad_140,exceptions,16
pregel_tad_140,hold_slack_ns,0.052935
pregel_tad_140,max_delays_ns,15.476
pregel_tad_140,period_ns,7.143
pregel_tad_140,power_mw,10.1405
pregel_tad_140,setup_slack_ns,0.155174
pregel_tad_140,synth_cells,30992
pregel_tad_140,timed_endpoints,33233
pregel_tad_140,wire_length_um,2.76967e+06
pregel_tad_140-eco2,bench_asperity_latency_cycles,18
pregel_tad_140-eco2,bench_cycles_per_sample,8
pregel_tad_140-eco2,cell_area_um2,723481
pregel_tad_140-eco2,core_area_um2,2.61142e+06
pregel_tad_140-eco2,die_area_um2,2.68337e+06
pregel_tad_140-eco2,excepted_endpoints,9102
pregel_tad_140-eco2,exceptions,16
pregel_tad_140-eco2,hold_slack_ns,0.100284
pregel_tad_140-eco2,max_delays_ns,15.476
pregel_tad_140-eco2,period_ns,7.143
pregel_tad_140-eco2,power_mw,10.0858
pregel_tad_140-eco2,setup_slack_ns,0.256692
pregel_tad_140-eco2,synth_cells,30841
pregel_tad_140-eco2,timed_endpoints,33221
pregel_tad_140-eco2,wire_length_um,2.78795e+06
pregel_tad_compact,bench_asperity_latency_cycles,18
pregel_tad_compact,bench_cycles_per_sample,8
pregel_tad_compact,cell_area_um2,719078
pregel_tad_compact,core_area_um2,1.80825e+06
pregel_tad_compact,die_area_um2,2.27755e+06
pregel_tad_compact,excepted_endpoints,9102
pregel_tad_compact,exceptions,10
pregel_tad_compact,hold_slack_ns,0.085707
pregel_tad_compact,max_delays_ns,8.333
pregel_tad_compact,period_ns,8.333
pregel_tad_compact,power_mw,8.59207
pregel_tad_compact,setup_slack_ns,0.490152
pregel_tad_compact,synth_cells,30574
pregel_tad_compact,timed_endpoints,33233
pregel_tad_compact,wire_length_um,2.58314e+06
pregel_tad_compact-eco2,bench_asperity_latency_cycles,18
pregel_tad_compact-eco2,bench_cycles_per_sample,8
pregel_tad_compact-eco2,cell_area_um2,715852
pregel_tad_compact-eco2,core_area_um2,1.80825e+06
pregel_tad_compact-eco2,die_area_um2,2.27755e+06
pregel_tad_compact-eco2,excepted_endpoints,9102
pregel_tad_compact-eco2,exceptions,10
pregel_tad_compact-eco2,hold_slack_ns,0.05971
pregel_tad_compact-eco2,max_delays_ns,8.333
pregel_tad_compact-eco2,period_ns,8.333
pregel_tad_compact-eco2,power_mw,8.54892
pregel_tad_compact-eco2,setup_slack_ns,0.567768
pregel_tad_compact-eco2,synth_cells,30497
pregel_tad_compact-eco2,timed_endpoints,33221
pregel_tad_compact-eco2,wire_length_um,2.56259e+06
pregel_tad_t4,bench_asperity_latency_cycles,18
pregel_tad_t4,bench_cycles_per_sample,8
pregel_tad_t4,cell_area_um2,808459
pregel_tad_t4,core_area_um2,2.7605e+06
pregel_tad_t4,die_area_um2,2.83446e+06
pregel_tad_t4,excepted_endpoints,11154
pregel_tad_t4,exceptions,10
pregel_tad_t4,hold_slack_ns,0.089543
pregel_tad_t4,max_delays_ns,8.333
pregel_tad_t4,period_ns,8.333
pregel_tad_t4,power_mw,9.52223
pregel_tad_t4,setup_slack_ns,0.553955
pregel_tad_t4,synth_cells,35286
pregel_tad_t4,timed_endpoints,36785
pregel_tad_t4,wire_length_um,3.07638e+06
pregel_tad_t4-eco2,bench_asperity_latency_cycles,18
pregel_tad_t4-eco2,bench_cycles_per_sample,8
pregel_tad_t4-eco2,cell_area_um2,806934
pregel_tad_t4-eco2,core_area_um2,2.7605e+06
pregel_tad_t4-eco2,die_area_um2,2.83446e+06
pregel_tad_t4-eco2,excepted_endpoints,11154
pregel_tad_t4-eco2,exceptions,10
pregel_tad_t4-eco2,hold_slack_ns,0.096678
pregel_tad_t4-eco2,max_delays_ns,8.333
pregel_tad_t4-eco2,period_ns,8.333
pregel_tad_t4-eco2,power_mw,9.52708
pregel_tad_t4-eco2,setup_slack_ns,0.411463
pregel_tad_t4-eco2,synth_cells,35315
pregel_tad_t4-eco2,timed_endpoints,36773
pregel_tad_t4-eco2,wire_length_um,3.16956e+06
pregel_tad_w1024,bench_asperity_latency_cycles,18
pregel_tad_w1024,bench_cycles_per_sample,8
pregel_tad_w1024,cell_area_um2,831991
pregel_tad_w1024,core_area_um2,3.96338e+06
pregel_tad_w1024,die_area_um2,4.0519e+06
pregel_tad_w1024,excepted_endpoints,9212
pregel_tad_w1024,exceptions,10
pregel_tad_w1024,hold_slack_ns,0.032629
pregel_tad_w1024,max_delays_ns,8.333
pregel_tad_w1024,period_ns,8.333
pregel_tad_w1024,power_mw,8.74769
pregel_tad_w1024,setup_slack_ns,0.462447
pregel_tad_w1024,synth_cells,34238
pregel_tad_w1024,timed_endpoints,37791
pregel_tad_w1024,wire_length_um,3.30816e+06
