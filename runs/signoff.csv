name,figure,value
bombarral,bench_priority_lost,0
bombarral,bench_read_latency_cycles,6
bombarral,bench_throughput_pct,100
bombarral,cell_area_um2,963731
bombarral,core_area_um2,4.83019e+06
bombarral,die_area_um2,8.2944e+06
bombarral,excepted_endpoints,11108
bombarral,exceptions,15
bombarral,hold_slack_ns,0.060826
bombarral,max_delays_ns,107
bombarral,multicycles,3
bombarral,period_ns,8.51
bombarral,power_mw,70.2003
bombarral,setup_slack_ns,0.607235
bombarral,synth_cells,32048
bombarral,timed_endpoints,77176
bombarral,wire_length_um,2.99469e+06
bombarral_125,bench_priority_lost,0
bombarral_125,bench_read_latency_cycles,6
bombarral_125,bench_throughput_pct,100
bombarral_125,cell_area_um2,961157
bombarral_125,core_area_um2,4.83019e+06
bombarral_125,die_area_um2,8.2944e+06
bombarral_125,excepted_endpoints,11108
bombarral_125,exceptions,15
bombarral_125,hold_slack_ns,0.063875
bombarral_125,max_delays_ns,106
bombarral_125,multicycles,3
bombarral_125,period_ns,8
bombarral_125,power_mw,71.8562
bombarral_125,setup_slack_ns,0.529581
bombarral_125,synth_cells,31753
bombarral_125,timed_endpoints,77176
bombarral_125,wire_length_um,2.99115e+06
bombarral_eco1,bench_priority_lost,0
bombarral_eco1,bench_read_latency_cycles,6
bombarral_eco1,bench_throughput_pct,100
bombarral_eco1,cell_area_um2,957617
bombarral_eco1,core_area_um2,4.83019e+06
bombarral_eco1,die_area_um2,8.2944e+06
bombarral_eco1,excepted_endpoints,11108
bombarral_eco1,exceptions,15
bombarral_eco1,hold_slack_ns,0.059684
bombarral_eco1,max_delays_ns,107
bombarral_eco1,multicycles,3
bombarral_eco1,period_ns,8.51
bombarral_eco1,power_mw,70.7881
bombarral_eco1,setup_slack_ns,0.363785
bombarral_eco1,synth_cells,31810
bombarral_eco1,timed_endpoints,77176
bombarral_eco1,wire_length_um,2.96209e+06
swcore,bench_priority_lost,0
swcore,bench_read_latency_cycles,6
swcore,bench_throughput_pct,100
swcore,cell_area_um2,699399
swcore,core_area_um2,2.00658e+06
swcore,die_area_um2,2.02004e+06
swcore,excepted_endpoints,0
swcore,exceptions,2
swcore,hold_slack_ns,0.084734
swcore,period_ns,8.51
swcore,power_mw,27.1548
swcore,setup_slack_ns,0.572036
swcore,synth_cells,24145
swcore,timed_endpoints,59723
swcore,wire_length_um,3.60212e+06
swcore_125,bench_priority_lost,0
swcore_125,bench_read_latency_cycles,6
swcore_125,bench_throughput_pct,100
swcore_125,cell_area_um2,710085
swcore_125,core_area_um2,2.00658e+06
swcore_125,die_area_um2,2.02004e+06
swcore_125,excepted_endpoints,0
swcore_125,exceptions,2
swcore_125,hold_slack_ns,0.075632
swcore_125,period_ns,8
swcore_125,power_mw,28.9685
swcore_125,setup_slack_ns,0.309636
swcore_125,synth_cells,24270
swcore_125,timed_endpoints,59723
swcore_125,wire_length_um,3.52747e+06
swcore_eco1,bench_priority_lost,0
swcore_eco1,bench_read_latency_cycles,6
swcore_eco1,bench_throughput_pct,100
swcore_eco1,cell_area_um2,712718
swcore_eco1,core_area_um2,2.00658e+06
swcore_eco1,die_area_um2,2.02004e+06
swcore_eco1,excepted_endpoints,0
swcore_eco1,exceptions,2
swcore_eco1,hold_slack_ns,0.09739
swcore_eco1,period_ns,8.51
swcore_eco1,power_mw,27.3118
swcore_eco1,setup_slack_ns,0.411681
swcore_eco1,synth_cells,24230
swcore_eco1,timed_endpoints,59803
swcore_eco1,wire_length_um,3.6656e+06
