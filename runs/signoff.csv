name,figure,value
fme,bench_lanes,2
fme,bench_latency_cycles,613
fme,bench_mb_cycles,576
fme,cell_area_um2,10792.2
fme,core_area_um2,20969.1
fme,die_area_um2,23615.4
fme,excepted_endpoints,308
fme,exceptions,13
fme,hold_slack_ns,0.009448
fme,latency_over_interval,37
fme,latency_spread,0
fme,max_delays_ns,1
fme,mb_cycles_times_lanes,1152
fme,period_ns,1
fme,power_mw,45.9353
fme,setup_slack_ns,0.029548
fme,synth_cells,66047
fme,timed_endpoints,56028
fme,wire_length_um,383825
fme_eco,bench_lanes,2
fme_eco,bench_latency_cycles,613
fme_eco,bench_mb_cycles,576
fme_eco,cell_area_um2,10759.2
fme_eco,core_area_um2,20969.1
fme_eco,die_area_um2,23615.4
fme_eco,excepted_endpoints,308
fme_eco,exceptions,13
fme_eco,hold_slack_ns,0.009595
fme_eco,latency_over_interval,37
fme_eco,latency_spread,0
fme_eco,max_delays_ns,1
fme_eco,mb_cycles_times_lanes,1152
fme_eco,period_ns,1
fme_eco,power_mw,72.3823
fme_eco,setup_slack_ns,0.02815
fme_eco,synth_cells,66048
fme_eco,timed_endpoints,55911
fme_eco,wire_length_um,388532
