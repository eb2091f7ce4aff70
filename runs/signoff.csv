name,figure,value
huanuco_irt,bench_cycles,28981
huanuco_irt,bench_events_per_kcycle,500
huanuco_irt,bench_latency_cycles,8
huanuco_irt,cell_area_um2,7065.58
huanuco_irt,core_area_um2,23325.7
huanuco_irt,die_area_um2,24748.7
huanuco_irt,die_aspect,2
huanuco_irt,excepted_endpoints,8
huanuco_irt,exceptions,12
huanuco_irt,hold_slack_ns,0.005552
huanuco_irt,max_delays_ns,0.5
huanuco_irt,period_ns,1
huanuco_irt,power_mw,63.3965
huanuco_irt,setup_slack_ns,0.005693
huanuco_irt,synth_cells,43367
huanuco_irt,timed_endpoints,30590
huanuco_irt,wire_length_um,433293
huanuco_irt_eco1,bench_cycles,28981
huanuco_irt_eco1,bench_events_per_kcycle,500
huanuco_irt_eco1,bench_latency_cycles,8
huanuco_irt_eco1,cell_area_um2,7066.82
huanuco_irt_eco1,core_area_um2,23325.7
huanuco_irt_eco1,die_area_um2,24748.7
huanuco_irt_eco1,die_aspect,2
huanuco_irt_eco1,excepted_endpoints,8
huanuco_irt_eco1,exceptions,12
huanuco_irt_eco1,hold_slack_ns,0.005505
huanuco_irt_eco1,max_delays_ns,0.5
huanuco_irt_eco1,period_ns,1
huanuco_irt_eco1,power_mw,63.404
huanuco_irt_eco1,setup_slack_ns,0.005693
huanuco_irt_eco1,synth_cells,43278
huanuco_irt_eco1,timed_endpoints,30602
huanuco_irt_eco1,wire_length_um,433456
