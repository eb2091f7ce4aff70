name,figure,value
huanuco_irt,bench_cycles,28981
huanuco_irt,bench_events_per_kcycle,500
huanuco_irt,bench_latency_cycles,8
huanuco_irt,cell_area_um2,7015.41
huanuco_irt,core_area_um2,23325.7
huanuco_irt,die_area_um2,24748.7
huanuco_irt,die_aspect,2
huanuco_irt,excepted_endpoints,8
huanuco_irt,exceptions,12
huanuco_irt,hold_slack_ns,0.00802
huanuco_irt,max_delays_ns,0.5
huanuco_irt,period_ns,1
huanuco_irt,power_mw,63.1977
huanuco_irt,setup_slack_ns,0.011222
huanuco_irt,synth_cells,43363
huanuco_irt,timed_endpoints,30588
huanuco_irt,wire_length_um,428112
