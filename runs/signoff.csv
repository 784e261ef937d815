name,figure,value
helston,bench_frame_cycles,136861
helston,bench_power_from_ns,8.19242e+06
helston,bench_power_to_ns,8.20134e+06
helston,cell_area_um2,581813
helston,core_area_um2,4.29037e+06
helston,die_area_um2,7.7841e+06
helston,excepted_endpoints,10138
helston,exceptions,36
helston,hold_slack_ns,0.134904
helston,max_delays_ns,50
helston,multicycles,3
helston,period_ns,10
helston,power_mw,60.659
helston,setup_slack_ns,0.277381
helston,synth_cells,29969
helston,timed_endpoints,43317
helston,wire_length_um,2.40203e+06
helston_compact,bench_frame_cycles,136864
helston_compact,bench_power_from_ns,8.19242e+06
helston_compact,bench_power_to_ns,8.20134e+06
helston_compact,cell_area_um2,622183
helston_compact,core_area_um2,3.4441e+06
helston_compact,die_area_um2,6.6049e+06
helston_compact,excepted_endpoints,10236
helston_compact,exceptions,36
helston_compact,hold_slack_ns,0.097272
helston_compact,max_delays_ns,50
helston_compact,multicycles,3
helston_compact,period_ns,10
helston_compact,power_mw,61.6673
helston_compact,setup_slack_ns,0.221864
helston_compact,synth_cells,31342
helston_compact,timed_endpoints,43790
helston_compact,wire_length_um,2.28059e+06
helston_eco1,bench_frame_cycles,136861
helston_eco1,bench_power_from_ns,8.19242e+06
helston_eco1,bench_power_to_ns,8.20134e+06
helston_eco1,cell_area_um2,581813
helston_eco1,core_area_um2,4.29037e+06
helston_eco1,die_area_um2,7.7841e+06
helston_eco1,excepted_endpoints,10138
helston_eco1,exceptions,36
helston_eco1,hold_slack_ns,0.1349
helston_eco1,max_delays_ns,50
helston_eco1,multicycles,3
helston_eco1,period_ns,10
helston_eco1,power_mw,60.659
helston_eco1,setup_slack_ns,0.277382
helston_eco1,synth_cells,29985
helston_eco1,timed_endpoints,43317
helston_eco1,wire_length_um,2.40205e+06
helston_eco2-func,bench_frame_cycles,136861
helston_eco2-func,bench_power_from_ns,8.19242e+06
helston_eco2-func,bench_power_to_ns,8.20134e+06
helston_eco2-func,cell_area_um2,582843
helston_eco2-func,core_area_um2,4.29037e+06
helston_eco2-func,die_area_um2,7.7841e+06
helston_eco2-func,excepted_endpoints,10106
helston_eco2-func,exceptions,36
helston_eco2-func,hold_slack_ns,0.134912
helston_eco2-func,max_delays_ns,50
helston_eco2-func,multicycles,3
helston_eco2-func,period_ns,10
helston_eco2-func,power_high_margin_mw,0.6123
helston_eco2-func,power_low_margin_mw,0.6077
helston_eco2-func,power_mw,60.6577
helston_eco2-func,setup_slack_ns,0.276407
helston_eco2-func,synth_cells,30011
helston_eco2-func,timed_endpoints,42017
helston_eco2-func,wire_length_um,2.41296e+06
